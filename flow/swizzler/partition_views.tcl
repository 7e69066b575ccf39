set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl

set corner $::env(CORNER)
set partition_root_buffer BUFx12f_ASAP7_75t_L
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
set_thread_count $::env(NUM_CORES)

# one corner a session, or every view gets the slow clock-to-output
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_*.lib*] {
      if {![string match *_250407.* $file]} { read_liberty $file }
    }
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_db $::env(IN)

# A database with a built tree is timed with its propagated clock. Before the tree, the clock
# port drives every sink directly and the view is timed with an ideal clock.
set clock_port_net [[[ord::get_db_block] findBTerm clk] getNet]
set ::clock_tree_built [expr {[llength [$clock_port_net getITerms]] < 64}]

# write_timing_model folds the input driver into every arc, so the views are timed without one
proc set_driving_cell {args} {}
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# the top's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(OUT)
write_timing_model -library_name swizzler_partition_$corner -cell_name swizzler_partition \
  $::env(OUT)/swizzler_partition_$corner.lib

# tied outputs
# The model leaves a tied-off output with no arc, so the top would see its port as unconstrained.
# Each such pin gets its constant as a function, which the top's timing propagates.
proc tied_value {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getInst] getMaster]
    switch -glob [$master getName] {
      TIEHI* { return 1 }
      TIELO* { return 0 }
      BUF* {
        foreach iterm [[$driver getInst] getITerms] {
          if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
      }
      default { return "" }
    }
  }
  return ""
}

set model_file $::env(OUT)/swizzler_partition_$corner.lib
set in [open $model_file]
set model [read $in]
close $in
set tied 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set value [tied_value [$bterm getNet]]
  if {$value eq ""} continue
  set pin "pin(\"[$bterm getName]\") \{\n      direction : output;\n"
  if {[string first $pin $model] < 0} { error "no output pin [$bterm getName] in the model" }
  set model [string map [list $pin "$pin      function : \"$value\";\n"] $model]
  incr tied
}
# With an ideal clock, the model takes its clock tree path and its clock pin's capacitance from
# the unbuffered net, and the top's tree would balance to the one and drive the other. Such a view
# states no insertion delay, and gives the pin the input of the root buffer that the partition's
# tree will present (an estimate until the partition has its tree).
if {!$::clock_tree_built} {
  set tree_path {\n *timing\(\) \{\n *timing_sense : positive_unate;\n *timing_type : (min|max)_clock_tree_path;\n( *cell_(rise|fall)\(scalar\) \{\n *values\("[-0-9.]+"\);\n *\}\n){2} *\}}
  set found [regsub -all $tree_path $model "" model]
  if {$found != 2} { error "expected two clock tree paths in $model_file, found $found" }
  set root_input [get_property [get_lib_pins */$partition_root_buffer/A] capacitance]
  set clock_pin {(pin\("clk"\) \{\n *direction : input;\n *clock : true;\n *capacitance : )[0-9.]+;}
  if {[regsub $clock_pin $model "\\1$root_input;" model] != 1} { error "no clock pin capacitance in $model_file" }
  puts "untreed view: clock pin given $root_input fF, no insertion delay"
}

set out [open $model_file w]
puts -nonewline $out $model
close $out
puts "$tied tied outputs given a constant function"

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/swizzler_partition.lef
}
