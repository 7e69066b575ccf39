set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl
source $here/settings.tcl
source $here/route_settings.tcl

open_stage $::env(IN) {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform estimates clock wires at 51 ohm/um, where the tree runs on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# slot SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the flops that feed them, so their pins join the register tree after it is built.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set pin [$inst findITerm clk]
  $pin disconnect
  lappend sram_clock_pins $pin
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# far branches
# The builder can hang a leaf 100 um from its branch buffer, whose fanout then sees
# 180 ps of slew on that wire. A copy of the branch buffer is placed among such leaves
# and fed from the branch buffer's own input, so the leaves keep their depth.
set dbu [$block getDbUnitsPerMicron]
set far_branch [expr {round($far_branch_distance * $dbu)}]
set branches {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  lassign [$inst getLocation] x y
  set groups {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {![string match clkbuf* [$load getName]]} continue
    lassign [$load getLocation] lx ly
    set dx [expr {$lx - $x}]
    set dy [expr {$ly - $y}]
    if {abs($dx) + abs($dy) <= $far_branch} continue
    # one copy for each direction, so no copy sits between two far groups
    if {abs($dy) >= abs($dx)} {
      set direction [expr {$dy > 0 ? "north" : "south"}]
    } else {
      set direction [expr {$dx > 0 ? "east" : "west"}]
    }
    dict lappend groups $direction $iterm
  }
  dict for {direction far} $groups { lappend branches [list $inst $direction $far] }
}

foreach branch $branches {
  lassign $branch inst direction far
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] lx ly
    incr sum_x $lx
    incr sum_y $ly
  }
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$direction]
  set net [odb::dbNet_create $block [[[$inst findITerm Y] getNet] getName]_$direction]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  puts "[$inst getName]: [llength $far] far loads to the $direction on [$copy getName]"
}
detailed_placement

# A leaf qualifies when its buffers lead back to the clock port without a clock gate.
proc ungated_leaf {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  while {1} {
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return 0 }
    set upstream [[$inst findITerm A] getNet]
    if {[llength [$upstream getBTerms]]} { return 1 }
    set driver [$upstream getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers && [ungated_leaf $net]} { lappend leaves $net }
}
if {![llength $leaves]} { error "no ungated leaf of the clock tree" }

# Each SRAM gets a buffer of its own beside its clock pin, driven from the register
# branch buffer nearest to it, so it is clocked with the flops around it. Chosen by the
# nearest leaf instead, one SRAM hung 47 um from a far branch's copy and was clocked
# 60 ps after the registers, and the hold buffers on its address cost 90 ps of setup.
foreach pin $sram_clock_pins {
  set macro [$pin getInst]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf ""
  set leaf_distance 0
  foreach net $leaves {
    set branch_driver [[[[[$net getFirstOutput] getInst] findITerm A] getNet] getFirstOutput]
    lassign [[$branch_driver getInst] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
      set leaf $net
      set leaf_distance $distance
    }
  }
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set branch [[$leaf_buffer findITerm A] getNet]

  set name clkbuf_[string map {. _} [$macro getName]]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set net [odb::dbNet_create $block clknet_[string map {. _} [$macro getName]]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $pin connect $net

  set clearance [expr {round(($macro_halo + 1.0) * $dbu)}]
  set macro_box [$macro getBBox]
  if {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set bx [expr {[$macro_box xMax] + $clearance}]
  } else {
    set bx [expr {[$macro_box xMin] - $clearance - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  puts [format "%s/clk on %s, %.1f um from the branch of %s" [$macro getName] $name \
    [expr {$leaf_distance / double($dbu)}] [$leaf_buffer getName]]
}
detailed_placement

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 10 -digits 1 > [report_path cts_setup.rpt]
report_checks -path_delay min -group_path_count 10 -digits 1 > [report_path cts_hold.rpt]
save_stage $::env(OUT)
