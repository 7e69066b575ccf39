create_clock -name clk -period 893 [get_ports clk]

# functional mode holds both scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] swizzler_partition_common.sdc]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# register file grants
# The top's budget is 330 ps at its south pins, and the 5 um wire up to this edge adds 10 ps.
set_input_delay {*}$outside -max 340 [get_ports rf_grant_bank*]
set_input_delay {*}$outside -min 0 [get_ports rf_grant_bank*]

# register file write ports
# The top's budget is 360 ps, and the wire down to its pins adds 10 ps.
set_output_delay {*}$outside -max 370 [get_ports rf_wr_*]
set_output_delay {*}$outside -min 0 [get_ports rf_wr_*]

# spine, with the top's spine register on the far side
set spine_inputs [get_ports -filter "direction == input" {rst_n beat_* scan_*}]
set_input_delay {*}$outside -max 450 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set spine_outputs [get_ports -filter "direction == output" {beat_* slot_free_* scan_*}]
set_output_delay {*}$outside -max 450 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
