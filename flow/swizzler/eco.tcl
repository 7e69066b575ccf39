set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl
source $here/../common/extraction.tcl
source $here/clocks.tcl
source $here/settings.tcl

set ::clock_tree_built 1
open_corner_stage $::env(IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# timing on the router's wires
# Extraction in a session of two corners annotates only one of them, so the parasitics go
# through a SPEF that each corner reads.
set_kit_via_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join [file dirname $::env(OUT)] eco_extracted.spef]
write_spef $spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# cells that the repair adds, resizes or moves
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
free_scan_ports
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_hold $hold_margin
hold_scan_ports
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
set in [open [report_path route_drc.rpt]]
foreach {match name} [regexp -all -inline -line {^\s*srcs:.*net:(\S+)} [read $in]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
  if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
}
close $in

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets given new guides"
global_route -end_incremental -congestion_report_file [report_path congestion_eco.rpt]
global_connect

# The router takes up every net that has a guide and routes over the old wires of the
# others, so every signal wire is removed and the top is routed again from its guides.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set_thread_count $::env(ROUTE_CORES)
set_routing_layers -signal [join $route_layers -] -clock $clock_layers
detailed_route -output_drc [report_path eco_drc.rpt] -droute_end_iter 10 -verbose 1
set in [open [report_path eco_drc.rpt]]
set markers [regexp -all -line {^\s*violation type:} [read $in]]
close $in
puts "eco route: $markers violations"
save_stage $::env(OUT)

# the database is saved first, since extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
