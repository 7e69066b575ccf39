set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl
source $here/../common/extraction.tcl
source $here/settings.tcl
source $here/route_settings.tcl
source $here/../common/tied_outputs.tcl
source $here/../common/input_slew_limits.tcl

set view $::env(VIEW)
set out $::env(OUT)
set_thread_count $::env(NUM_CORES)

# Each corner is written in a session of its own, or every view gets the slow
# corner's clock-to-output.
set corner [dict get {ss slow tt typical ff fast func slow shift slow} $view]
read_corner_libraries $corner
read_db $::env(IN)
source $platform_dir/setRC.tcl

set_kit_via_resistances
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
# The timer does not take the extractor's parasitics within the session: the registers' mean
# clock arrival read 185 ps at SS from them and 288 ps from the same parasitics read back as a
# SPEF, as the sign-off's timing has it. The views are timed on the SPEF.
read_spef $out/swizzler_partition_$view.spef

# write_timing_model folds the input driver into every arc, so the views are
# timed without one. The top's tree supplies the source latency.
proc set_driving_cell {args} {}
read_constraints $::env(SDC)
set_clock_latency -source 0 [all_clocks]

# The model's clock tree path is not the registers' latency: the top balances its tree to the
# mean clock arrival at the partition's registers, measured here on the extracted wires.
if {$view eq "ss"} {
  set insertion [mean_clock_arrival clk]
  if {$insertion <= 0} { error "no clock arrival at the partition's registers" }
  set file [open $out/swizzler_partition_clock.txt w]
  puts $file [format "register_insertion_ps %.1f" $insertion]
  close $file
  puts [format "mean clock arrival at the registers (SS, extracted): %.1f ps" $insertion]
}
write_timing_model -library_name swizzler_partition_$view -cell_name swizzler_partition \
  $out/swizzler_partition_$view.lib
mark_tied_outputs $out/swizzler_partition_$view.lib
mark_input_slew_limits $out/swizzler_partition_$view.lib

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
