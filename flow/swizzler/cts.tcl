set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl
source $here/clocks.tcl
source $here/settings.tcl

open_corner_stage $::env(IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set block [ord::get_db_block]

# The tree builder would put the context SRAMs on the partitions' macro tree, clocked well
# ahead of the flops that feed them. Their clock pins leave the net here and join the
# register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

# The partitions' clock pins leave the net as well. On the tree they set its latency by their
# view's clock tree path, and the builder delays each clock gate's branch on its own to match.
# They join a trunk of their own once the tree is built.
set partition_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "swizzler_partition"} continue
  set iterm [$inst findITerm clk]
  dict set partition_clocks [$inst getName] $iterm
  $iterm disconnect
}
if {[lsort [dict keys $partition_clocks]] ne {u_partition_0 u_partition_1 u_partition_2 u_partition_3}} {
  error "expected partitions 0 to 3, found [dict keys $partition_clocks]"
}

# The clock gate wrapper names the RVT cell. On the tree it is swapped for its LVT twin, as the
# clock buffers are, so that gated and free branches scale alike between corners.
set lvt_gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { $inst swapMaster $lvt_gate }
}

repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# A leaf below a clock gate would stop the SRAM's clock with the gate's registers, so only
# leaves that reach the clock port through buffers alone are taken.
proc ungated_leaf {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} { set input [$iterm getNet] }
    }
    if {$input eq "NULL"} { return 0 }
    if {[llength [$input getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKBUF|INV)} [[$driver getMaster] getName]]} { return 0 }
    set inst $driver
  }
  return 0
}

# context SRAMs on the nearest ungated leaf of the register tree
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![ungated_leaf $inst]} continue
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [list $inst $net]
      break
    }
  }
}
if {![llength $leaves]} { error "the clock tree has no leaf buffers" }
set dbu [$block getDbUnitsPerMicron]
set srams {}
set index 0
foreach iterm $sram_clocks { dict set srams [[$iterm getInst] getName] [$iterm getInst] }
dict for {name inst} $srams {
  set pins [list [$inst findITerm wclk] [$inst findITerm rclk]]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} { error "$name has no clock pin shape" }
    set x [expr {$x + $pin_x / 2}]
    set y [expr {$y + $pin_y / 2}]
  }
  set best ""
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [lindex $leaf 1]] }
  }
  foreach pin $pins { $pin connect [lindex $best 1] }

  # A buffer beside the pins drives the macro's clock, so the long wire from the leaf is not
  # its clock slew.
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins [list $name/wclk $name/rclk]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
  puts "$name clock pins on [[lindex $best 1] getName], [format %.1f [expr {[lindex $best 0] / double($dbu)}]] um away"
  incr index
}

move_far_sinks 50

# partition clock trunk
# A root buffer beside the port, and for each pair of partitions a buffer halfway, one between
# the two pins and one beside each pin, so no pin is driven over the 64 um to its pair's buffer.
proc drive_pins {cell iterms x y name} {
  set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] -buffer_name $name -net_name $name
  foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] findITerm A] }
  }
  error "no buffer drives $name"
}

set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[[$block getCoreArea] yMax] / double($dbu) - 2.0}]
set halves {}
foreach pair {{0 1} {2 3}} {
  set name [join $pair _]
  set leaves {}
  set pair_x 0.0
  foreach index $pair {
    set iterm [dict get $partition_clocks u_partition_$index]
    $iterm connect $port_net
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "u_partition_$index has no clock pin shape" }
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    lappend leaves [drive_pins $partition_clock_buffer [list $iterm] $x [expr {$y + 2.0}] partition_clock_leaf_$index]
    set pair_x [expr {$pair_x + $x / 2}]
  }
  set input [drive_pins $trunk_buffer $leaves $pair_x [expr {$y + 4.0}] partition_clock_pair_$name]
  lappend halves [drive_pins $trunk_buffer [list $input] [expr {($pair_x + $port_x) / 2}] [expr {($y + $port_y) / 2}] \
    partition_clock_half_$name]
}
set trunk [[drive_pins $trunk_buffer $halves $port_x $port_y partition_clock_root] getInst]

detailed_placement
set ::clock_tree_built 1
delay_top_clock $trunk $top_clock_tolerance $trunk_buffer $cts_root_buffer $top_clock_spacing
detailed_placement
estimate_parasitics -placement

# The SDC is read again with the tree built, so that port budgets count from the mean arrival.
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_arrivals [report_path clock_arrivals_cts.txt]

# Scan hops between gated and free branches need many hold buffers, which the default cap stops.
free_scan_ports
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_hold $hold_margin
hold_scan_ports
# optimize_mirroring is left out: on ties it flips cells differently from run to run, and
# three runs of this stage on one input gave three databases.
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_arrivals [report_path clock_arrivals.txt]
save_stage $::env(OUT)
