source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $handoff_dir/../common/tied_outputs.tcl
source $handoff_dir/../common/input_slew_limits.tcl

set view $::env(VIEW)
set out $::env(OUT)
file mkdir $out

# Parasitics are extracted once. The kit has one set of extraction rules, so the three
# corners' files hold the same values.
if {$view eq "spef"} {
  read_kit_libraries slow
  read_db $::env(IN)
  source $platform_dir/setRC.tcl
  set_kit_via_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  foreach corner {ss tt ff} {
    write_spef $out/swizzler_$corner.spef
    if {![file exists $out/swizzler_$corner.spef]} { error "no parasitics written for $corner" }
  }
  exit
}

# Each corner is written in a session of its own, or every view gets the slow
# corner's clock-to-output.
set corner [dict get {ss slow tt typical ff fast} $view]
read_handoff_libraries $corner
read_db $::env(IN)
read_spef $out/swizzler_$view.spef

# write_timing_model folds the input driver into every arc, so the model is timed
# without one. The chip's tree supplies the source latency.
set ::clock_tree_built 1
proc set_driving_cell {args} {}
read_constraints $::env(SDC)
set_clock_latency -source 0 [all_clocks]

# The chip balances its tree to the mean clock arrival at the top's own registers,
# measured from each clock pin with no driver.
set lines {}
foreach clock {clk pclk} {
  set arrival [mean_clock_arrival $clock]
  if {$arrival <= 0} { error "no clock arrival at the registers of $clock" }
  lappend lines [format "%s %s register_insertion_ps %.1f" $clock $view $arrival]
}
write_text $out/clock_$view.txt "[join $lines \n]\n"
puts [join $lines \n]

write_timing_model -library_name swizzler_$view -cell_name swizzler $out/swizzler_$view.lib
mark_tied_outputs $out/swizzler_$view.lib
mark_input_slew_limits $out/swizzler_$view.lib

if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/swizzler.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $out/swizzler.v
}
