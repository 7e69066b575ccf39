set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl
source $here/../common/report.tcl
source $here/settings.tcl

open_stage $::env(IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > [report_path timing_setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 > [report_path timing_hold.rpt]
report_worst_paths 30 [report_path worst_paths.txt]
report_cell_summary [report_path cells.txt]
