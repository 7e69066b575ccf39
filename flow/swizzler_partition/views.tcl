set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl
source $here/settings.tcl
source $here/route_settings.tcl
source $here/../common/tied_outputs.tcl

set view $::env(VIEW)
set out $::env(OUT)
set_thread_count $::env(NUM_CORES)

# Each corner is written in a session of its own, or every view gets the slow
# corner's clock-to-output.
set corner [dict get {ss slow tt typical ff fast func slow shift slow} $view]
read_corner_libraries $corner
read_db $::env(IN)
source $platform_dir/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

set ::clock_tree_built 1
if {$view in {func shift}} {
  read_constraints [file join [file dirname $::env(SDC)] swizzler_partition_$view.sdc]
  write_sdc -no_timestamp -digits 3 $out/swizzler_partition_$view.sdc
  exit
}

write_spef $out/swizzler_partition_$view.spef
if {![file exists $out/swizzler_partition_$view.spef]} { error "no parasitics extracted for $view" }

# write_timing_model folds the input driver into every arc, so the views are
# timed without one. The top's tree supplies the source latency.
proc set_driving_cell {args} {}
read_constraints $::env(SDC)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name swizzler_partition_$view -cell_name swizzler_partition \
  $out/swizzler_partition_$view.lib
mark_tied_outputs $out/swizzler_partition_$view.lib

if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/swizzler_partition.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $out/final.v
}
