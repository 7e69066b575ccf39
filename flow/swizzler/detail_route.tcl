set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl
source $here/settings.tcl

set_thread_count $::env(NUM_CORES)
read_db $::env(IN)

set_routing_layers -signal [join $route_layers -] -clock $clock_layers
# The route is bounded in passes, and an unclean result is kept for sign-off to report.
# Beyond the ninth pass the router works in guide tiles, and one tile near the west pins
# took 96 minutes for 17 fewer violations (top_route_3).
detailed_route -output_drc [report_path route_drc.rpt] -drc_report_iter_step 5 -droute_end_iter 8 -verbose 1
check_antennas -report_file [report_path antennas.rpt]
save_stage $::env(OUT)
