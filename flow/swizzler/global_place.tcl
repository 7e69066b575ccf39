set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl
source $here/../common/checks.tcl
source $here/settings.tcl

read_partition_timing
open_stage $::env(IN)
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -density $place_density -timing_driven -routability_driven
global_connect

check_unconstrained
check_macros
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage $::env(OUT)
