set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl
source $here/settings.tcl

read_partition_timing
open_stage $::env(IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# The write ports and grants run straight from the die edge to the partition pins, with no buffer.
set block [ord::get_db_block]
set stubs {}
foreach bterm [$block getBTerms] {
  if {[string match rf_* [$bterm getName]]} { lappend stubs [get_nets [[$bterm getNet] getName]] }
}
set_dont_touch $stubs

buffer_ports -inputs -outputs

# The functional SDC holds the scan controls constant, and repair_design leaves a constant net
# alone. They are freed for the repair, so that scan_en gets a buffer tree for shift.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage $::env(OUT)
