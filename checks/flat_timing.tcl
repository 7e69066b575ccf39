# arguments come from the environment, as checks/flat_timing.sh sets them
set platform_dir $env(FLOW_HOME)/platforms/asap7
set corner $env(FLAT_CORNER)
set mode $env(FLAT_MODE)
set out $env(FLAT_OUT)

# one corner a session
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] {
      if {![string match *_250407.* $file]} { read_liberty $file }
    }
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

# both levels, the partition as its own netlist in each instance
read_verilog $env(FLAT_PARTITION_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design swizzler

set partitions [get_cells -filter "ref_name == swizzler_partition" *]
if {[llength $partitions] != 4} { error "[llength $partitions] partition instances, not 4" }
set inside [llength [get_cells u_partition_0/*]]
if {$inside == 0} { error "u_partition_0 is empty, so the partition netlist was not linked" }
puts "FLAT partition_cells $inside"

# The parasitics come before the constraints: at_mean_arrival picks its reference register when
# the constraints are read, from the clock arrivals of that moment.
# parasitics of the top, and of each partition at its instance
read_spef $env(FLAT_TOP_SPEF)
foreach cell $partitions {
  read_spef -path [get_full_name $cell] $env(FLAT_PARTITION_SPEF)
}

set clock_tree_built 1
read_sdc constraints/swizzler_$mode.sdc
foreach name [array names ::clock_arrival::chosen] {
  lassign [split $name ,] clock pin
  puts "FLAT reference_register $clock $pin"
}
puts [format "FLAT mean_clock_arrival_ps %.1f" [mean_clock_arrival clk]]

# The partition's slot SRAMs have only a typical view, so they take the same 10% as in the
# partition's own constraints, which the top's constraints do not repeat.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

if {$env(FLAT_OVERRIDE) ne ""} {
  source $env(FLAT_OVERRIDE)
}

# Every loaded net must carry parasitics. An input that drives nothing has no wire to extract.
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} { return 0 }
  return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}

report_parasitic_annotation -report_unannotated > $out/annotation.txt
set in [open $out/annotation.txt]
set section ""
set unannotated 0
set partly 0
set unloaded 0
foreach line [split [read $in] "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section none
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partly
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "none"} {
      if {[load_count $name] > 0} { incr unannotated } else { incr unloaded }
    } elseif {$section eq "partly"} {
      incr partly
    }
  }
}
close $in
puts "FLAT unannotated $unannotated"
puts "FLAT partly_annotated $partly"
puts "FLAT unloaded_drivers $unloaded"

# worst slacks, and the paths behind them
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "FLAT setup_slack_ps %.1f" $setup]
puts [format "FLAT hold_slack_ps %.1f" $hold]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/hold_paths.txt
report_check_types -violators > $out/violators.txt

# Electrical limits across the boundary: a net into a partition is judged here at the cells
# behind the pin, which neither level sees alone. The maximum slew, capacitance and fanout
# sections count; min capacitance, the lower end of the FF Liberty's tables, is listed in
# violators.txt but not counted.
set in [open $out/violators.txt]
set section ""
set counts [dict create slew 0 capacitance 0 fanout 0]
foreach line [split [read $in] "\n"] {
  if {[regexp {^(max|min) [a-z ]+$} $line] || [regexp {^Group\s} $line]} {
    # a section's heading: only the maximum slew, capacitance and fanout count
    set section ""
    regexp {^max (slew|capacitance|fanout)$} $line -> section
  } elseif {$section ne "" && [regexp {\(VIOLATED\)$} $line]} {
    dict incr counts $section
  }
}
close $in
foreach kind {slew capacitance fanout} {
  puts "FLAT max_${kind}_violations [dict get $counts $kind]"
}
