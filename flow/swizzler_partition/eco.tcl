set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl
source $here/settings.tcl
source $here/route_settings.tcl

set ::clock_tree_built 1
open_stage $::env(IN) {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# timing on the router's wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup >= 0 && $hold >= 0} {
  puts "eco: nothing to repair, setup $setup ps, hold $hold ps"
  save_stage $::env(OUT)
  exit
}

# Cells that the repair adds, resizes or moves lose the wires on their nets,
# and only those nets are routed again.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file [report_path congestion_eco.rpt]
global_connect

set_thread_count $::env(ROUTE_CORES)
detailed_route -output_drc [report_path eco_drc.rpt] \
  -droute_end_iter $route_iterations -verbose 1
set in [open [report_path eco_drc.rpt]]
set markers [regexp -all -line {^\s*violation type:} [read $in]]
close $in
puts "eco route: $markers violations"
if {$markers} { error "eco route ended with $markers violations" }

save_stage $::env(OUT)
