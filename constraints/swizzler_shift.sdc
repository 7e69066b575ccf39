set core_period 10000
set apb_period 10000
source [file join [file dirname [info script]] swizzler_common.sdc]

# the tester's fixture loads every output alike
set_load 6 [get_ports rf_wr_*]

# shift mode holds both scan controls high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# every port at the tester's budget
# Chain 39 and the APB group belong to pclk, every other port to clk.
set apb_side [get_ports {apb_* presetn scan_in[39] scan_out[39]}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {$port ni $apb_side} { lappend core_inputs $port }
}
set core_outputs {}
foreach port [all_outputs] {
  if {$port ni $apb_side} { lappend core_outputs $port }
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* presetn scan_in[39]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[39]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# The scan enable and test mode reach registers of both clocks.
set_input_delay {*}$apb -max 4000 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$apb -min 0 -add_delay [get_ports {scan_en scan_mode}]
