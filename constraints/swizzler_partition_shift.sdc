create_clock -name clk -period 10000 [get_ports clk]

# shift mode holds both scan controls high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] swizzler_partition_common.sdc]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port at the tester's budget
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
