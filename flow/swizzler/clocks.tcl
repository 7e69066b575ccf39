# Mean clock arrival at a partition's registers behind its clock pin, as the partition's
# hand-off measured it on its extracted wires. The view's own clock tree path is not that mean.
proc view_insertion_delay {} {
  set name $::env(PARTITION_CLOCK)
  if {![file exists $name]} { error "no partition clock latency in $name" }
  set in [open $name]
  set text [read $in]
  close $in
  if {![regexp {register_insertion_ps ([0-9.]+)} $text -> delay]} { error "$name states no register latency" }
  return $delay
}

proc arrival_summary {pins} {
  set values {}
  foreach pin $pins { lappend values [get_property $pin arrival_max_rise] }
  if {![llength $values]} { return "none" }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [format "%4d registers, mean %6.1f, from %6.1f to %6.1f ps" [llength $values] \
    [expr {$sum / [llength $values]}] [lindex $values 0] [lindex $values end]]
}

# Clock arrival at a pin at SS, midway between early and late, as the top registers' mean is
# taken. Late arrivals alone put 5% of derate on the top's whole tree but none on the
# partition's latency from its view, which biases the balance by about 13 ps.
proc slow_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} { error "$pin_name has no clk arrival at the slow corner" }
  return [sta::time_sta_ui [dict get $times clk slow]]
}

# Late clock arrival at each partition's registers (its pin plus the partition's latency)
# against the top's registers of the spine bank above it and the top as a whole, then the
# boundary skew against the top registers' mean.
proc report_clock_arrivals {file} {
  set insertion [view_insertion_delay]
  set out [open $file w]
  puts $out [format "partition register latency %.1f ps" $insertion]
  foreach pin [get_pins u_partition_*/clk] {
    set arrival [get_property $pin arrival_max_rise]
    puts $out [format "%s pin %6.1f ps, registers %6.1f ps" [get_full_name $pin] $arrival [expr {$arrival + $insertion}]]
  }
  set registers {}
  set banks {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
    set name [get_full_name $pin]
    if {[string match u_partition_* $name]} continue
    lappend registers $pin
    if {[regexp {g_partition\[([0-3])\]} $name -> index]} { dict lappend banks $index $pin }
  }
  foreach index {0 1 2 3} {
    if {[dict exists $banks $index]} {
      puts $out "spine bank $index: [arrival_summary [dict get $banks $index]]"
    }
  }
  puts $out "top clk: [arrival_summary $registers]"
  set mean [mean_clock_arrival clk slow]
  puts $out [format "top registers' mean at SS, early and late: %.1f ps" $mean]
  foreach pin [get_pins u_partition_*/clk] {
    set arrival [slow_arrival [get_full_name $pin]]
    puts $out [format "%s at SS, early and late: pin %6.1f ps, boundary skew %+.1f ps" [get_full_name $pin] $arrival \
      [expr {$arrival + $insertion - $mean}]]
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}

# The partitions' registers are the tree's longest fixed delay, so their pins hang near the clock
# port and the top's own tree is delayed until its registers' mean, from which both levels' port
# budgets count, meets the partitions' register latency. The delay goes in at the head
# of the top's tree, one buffer at a time, where every top register shares it and common path
# pessimism removal takes its derate off the paths between them. The partitions' trunk is mostly
# wire and keeps more of its SS delay at FF than buffers side by side do, so while the gap is
# wide each buffer stands $spacing from the last. The last steps use small buffers side by side.
proc delay_top_clock {trunk tolerance wide_buffer buffer spacing} {
  set insertion [view_insertion_delay]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[$block findBTerm clk] getNet]
  lassign [$trunk getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  for {set step 0} {$step < 24} {incr step} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk slow]
    set partitions 0.0
    foreach index {0 1 2 3} {
      set partitions [expr {$partitions + [slow_arrival u_partition_$index/clk] / 4}]
    }
    set gap [expr {$partitions + $insertion - $mean}]
    puts [format "top registers' mean %.1f ps, partition registers' mean %.1f ps, %d delay buffers" $mean \
      [expr {$partitions + $insertion}] $step]
    if {$gap < -$tolerance} { error [format "the top's tree alone is %.1f ps later than the partitions' registers" [expr {-$gap}]] }
    if {$gap <= $tolerance} return
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $trunk} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {$gap > 3 * $tolerance} {
      set cell $wide_buffer
      set offset [expr {($step % 2 ? 0.5 : -0.5) * $spacing}]
    } else {
      set cell $buffer
      set offset 0.0
    }
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list [expr {$x + $offset}] $y] \
      -buffer_name top_clock_delay_$step -net_name top_clock_delay_$step
  }
  error "the top's tree is still early after $step delay buffers"
}

# A register far from its leaf buffer got a 114 ps clock slew at typical (top_signoff_1). Such a
# register moves to the nearest leaf of the same subtree, which the tree clocks at the same
# latency. A wire buffer added after the tree instead unbalanced it by 150 ps (top_route_4).
# A register with no leaf of its subtree within the limit gets a buffer of its own beside it,
# on the wire from its nearest leaf.
proc move_far_sinks {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far_sink [expr {$limit * $dbu}]
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    regsub {^clknet_leaf_[0-9]+_} [$net getName] {} group
    dict lappend groups $group [list $inst $net]
  }
  set moved 0
  set lone {}
  dict for {group group_leaves} $groups {
    foreach leaf $group_leaves {
      lassign $leaf driver net
      lassign [$driver getLocation] driver_x driver_y
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $far_sink} { lappend sinks $iterm }
      }
      foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        set best [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $driver $net]
        foreach other $group_leaves {
          lassign $other other_driver other_net
          lassign [$other_driver getLocation] other_x other_y
          set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$distance < [lindex $best 0]} { set best [list $distance $other_driver $other_net] }
        }
        lassign $best distance nearest nearest_net
        if {$distance > $far_sink} { lappend lone [list $iterm $nearest $distance] }
        if {$nearest_net eq $net} continue
        $iterm disconnect
        $iterm connect $nearest_net
        incr moved
        puts "[[$iterm getInst] getName] from [$net getName] to [$nearest_net getName]"
      }
    }
  }
  puts "$moved far registers moved to a nearer leaf"

  foreach entry $lone {
    lassign $entry iterm leaf
    set name [[$iterm getInst] getName]
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins [get_pins $name/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name far_sink_buffer -net_name far_sink_clock
    puts "$name: a clock buffer of its own, [format %.1f [expr {[lindex $entry 2] / double($dbu)}]] um from [$leaf getName]"
  }
}
