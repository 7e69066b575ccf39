set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl
source $here/settings.tcl

open_stage $::env(IN)

# The detailed placer takes a partial blockage for a hard one and would empty
# the late change strips, so they go once global placement has spread the cells.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage $::env(OUT)
