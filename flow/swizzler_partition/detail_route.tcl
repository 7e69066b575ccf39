set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl
source $here/settings.tcl
source $here/route_settings.tcl

set_thread_count $::env(NUM_CORES)
read_db $::env(IN)
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc [report_path route_drc.rpt] \
  -droute_end_iter $route_iterations -verbose 1
set in [open [report_path route_drc.rpt]]
set markers [regexp -all -line {^\s*violation type:} [read $in]]
close $in
puts "detailed route: $markers violations"

# An unclean route is kept, so that the later stages and sign-off show every
# class of violation. The routing check of sign-off fails on any marker.
save_stage $::env(OUT)
