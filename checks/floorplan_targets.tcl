# arguments come from the environment, as flow/partition.mk sets them
set here [file dirname [file normalize [info script]]]
source $here/../flow/common/scan.tcl
source $here/../flow/common/pins.tcl
source $env(CHECK_SETTINGS)
if {[info exists env(CHECK_OVERRIDE)] && $env(CHECK_OVERRIDE) ne ""} {
  source $env(CHECK_OVERRIDE)
}
set level $env(CHECK_LEVEL)

# specification targets
# The outline is snapped to the row and track grids, so the start utilization
# and the aspect ratio are held to a band around the specification's figure.
set targets(partition) {
  aspect 1.5 aspect_tolerance 0.02 start_utilization 50.0 utilization_tolerance 2.0
  late_change_free 15.0 chain_count 8 chain_length 700
  north {clk rst_n scan_* beat_* slot_free_*} south {rf_wr_* rf_grant_*} west {} east {}
}
set targets(top) {
  partition_gap 12.0 partition_lift 5.0 chain_count 8 chain_length 700
  north {tex_*} south {rf_wr_* rf_grant_*} west {clk rst_n pclk presetn issue_* apb_* scan_*} east {}
}
if {![info exists targets($level)]} { error "unknown level $level" }
set target $targets($level)

set failures 0
proc result {ok name detail} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc is_physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

proc utilization {block} {
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    if {[is_physical [$inst getMaster]]} continue
    set used [expr {$used + [area_of $inst]}]
  }
  return [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
}

proc limit_value {file table key} {
  set in [open $file]
  set text [read $in]
  close $in
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\[([^\]]+)\]\s*$} $line -> section]} continue
    if {$section eq $table && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]+)\"" $line -> value]} {
      return $value
    }
  }
  return ""
}

# starting utilization and outline
if {[info exists env(CHECK_FLOORPLAN)] && $env(CHECK_FLOORPLAN) ne ""} {
  read_db $env(CHECK_DB)
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $env(CHECK_FLOORPLAN)
  set start [utilization [[$floorplan getChip] getBlock]]
  if {[dict exists $target start_utilization]} {
    set goal [dict get $target start_utilization]
    result [expr {abs($start - $goal) <= [dict get $target utilization_tolerance]}] start_utilization \
      [format "%.1f%% of the core at the floorplan, target %.1f%%" $start $goal]
  }
} else {
  read_db $env(CHECK_DB)
}
set block [ord::get_db_block]
set design [$block getName]

set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {[dict exists $target aspect]} {
  set ratio [expr {$height / $width}]
  result [expr {abs($ratio - [dict get $target aspect]) <= [dict get $target aspect_tolerance]}] outline \
    [format "%.2f by %.2f um, height/width %.3f" $width $height $ratio]
}
result [expr {abs($width - $die_width) < 0.01 && abs($height - $die_height) < 0.01}] outline_settings \
  [format "die %.2f by %.2f um, settings %.2f by %.2f" $width $height $die_width $die_height]
puts [format "INFO placed utilization %.1f%%" [utilization $block]]

# macros: side, orientation, pins facing the channel
lassign [core_box] core_left core_bottom core_right core_top
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  set name [$inst getName]
  set want [macro_target $name]
  if {$want eq ""} {
    result 0 macro_known "$name has no place in the settings"
    continue
  }
  lassign $want side orientation
  set box [$inst getBBox]
  set flush [expr {$side eq "west" ? abs([um [$box xMin]] - $core_left) < 0.06 : abs([um [$box xMax]] - $core_right) < 0.06}]
  result [expr {[$inst getOrient] eq $orientation && $flush}] macro_place \
    "$name [$inst getOrient] at [format %.3f [um [$box xMin]]] [format %.3f [um [$box yMin]]], wants $orientation against the $side edge"
}
if {[info exists macro_count_expected]} {
  result [expr {$macro_count == $macro_count_expected}] macro_count "$macro_count macros, $macro_count_expected expected"
}

# partitions in a row above the south edge
if {[dict exists $target partition_gap]} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "swizzler_partition"} {
      set box [$inst getBBox]
      lappend rows [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [$inst getName]]
    }
  }
  set rows [lsort -real -index 0 $rows]
  result [expr {[llength $rows] == 4}] partition_count "[llength $rows] partitions"
  set previous ""
  foreach row $rows {
    lassign $row x0 x1 y0 name
    result [expr {abs($y0 - [um [$die yMin]] - [dict get $target partition_lift]) < 0.01}] partition_lift \
      [format "%s south edge %.3f um above the die's" $name [expr {$y0 - [um [$die yMin]]}]]
    if {$previous ne ""} {
      set gap [expr {$x0 - $previous}]
      result [expr {$gap <= [dict get $target partition_gap]}] partition_gap [format "%s %.2f um from its neighbour" $name $gap]
    }
    set previous $x1
  }

  # each write port and grant pin straight below the partition pin it joins
  set offset 0
  set aligned 0
  foreach bterm [$block getBTerms] {
    if {![string match rf_* [$bterm getName]]} continue
    set net [$bterm getNet]
    set inner ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set inner $iterm }
      }
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$inner eq ""} { incr offset; continue }
    set pin_box [$inner getBBox]
    set pin_layer ""
    foreach mpin [[$inner getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] { set pin_layer [[$geometry getTechLayer] getName] }
    }
    if {[$box xMin] + [$box xMax] != [$pin_box xMin] + [$pin_box xMax] || $layer ne $pin_layer} {
      incr offset
    } else {
      incr aligned
    }
  }
  result [expr {$offset == 0 && $aligned > 0}] port_stubs "$aligned pins below their partition pin, $offset not"
}

# keep-outs
set intrusions 0
set halos {}
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend halos [list [expr {[um [$box xMin]] - $macro_halo + 0.001}] [expr {[um [$box yMin]] - $macro_halo + 0.001}] \
    [expr {[um [$box xMax]] + $macro_halo - 0.001}] [expr {[um [$box yMax]] + $macro_halo - 0.001}]]
  if {[info exists late_change_width]} {
    # the strip lies on the side where the macro's pins are
    set pin_x 0
    set pin_count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin_box [$iterm getBBox]
      incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      incr pin_count
    }
    if {$pin_count && $pin_x / $pin_count > ([$box xMin] + [$box xMax]) / 2} {
      set x0 [expr {[um [$box xMax]] + $macro_halo}]
    } else {
      set x0 [expr {[um [$box xMin]] - $macro_halo - $late_change_width}]
    }
    lappend strips [list $x0 [um [$box yMin]] [expr {$x0 + $late_change_width}] [um [$box yMax]]]
  }
}
set strip_used [lrepeat [llength $strips] 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} continue
  set box [$inst getBBox]
  set bx0 [um [$box xMin]]; set by0 [um [$box yMin]]; set bx1 [um [$box xMax]]; set by1 [um [$box yMax]]
  foreach halo $halos {
    lassign $halo hx0 hy0 hx1 hy1
    if {$bx0 < $hx1 && $hx0 < $bx1 && $by0 < $hy1 && $hy0 < $by1} { incr intrusions; break }
  }
  for {set i 0} {$i < [llength $strips]} {incr i} {
    lassign [lindex $strips $i] sx0 sy0 sx1 sy1
    set dx [expr {min($bx1, $sx1) - max($bx0, $sx0)}]
    set dy [expr {min($by1, $sy1) - max($by0, $sy0)}]
    if {$dx > 0 && $dy > 0} { lset strip_used $i [expr {[lindex $strip_used $i] + $dx * $dy}] }
  }
}
result [expr {$intrusions == 0}] macro_halo "$intrusions cells within $macro_halo um of a macro"
if {[dict exists $target late_change_free]} {
  if {![llength $strips]} {
    result 0 late_change_free "no strips beside the macros to measure"
  }
  for {set i 0} {$i < [llength $strips]} {incr i} {
    lassign [lindex $strips $i] sx0 sy0 sx1 sy1
    set free [expr {100.0 * (1 - [lindex $strip_used $i] / (($sx1 - $sx0) * ($sy1 - $sy0)))}]
    result [expr {$free >= [dict get $target late_change_free]}] late_change_free \
      [format "%.1f%% free in %.1f %.1f %.1f %.1f, at least %.0f%%" $free $sx0 $sy0 $sx1 $sy1 [dict get $target late_change_free]]
  }
}

# pin sides, groups and layers
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  foreach side {north south west east} {
    foreach pattern [dict get $target $side] {
      if {$want eq "" && [string match $pattern $name]} { set want $side }
    }
  }
  set pins [$bterm getBPins]
  if {$want eq "" || [llength $pins] != 1} {
    lappend misplaced "$name has no side or [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set cx [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set cy [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  switch $want {
    north { set at [expr {abs([um [$box yMax]] - $height) < 0.001}] }
    south { set at [expr {[um [$box yMin]] < 0.001}] }
    west { set at [expr {[um [$box xMin]] < 0.001}] }
    east { set at [expr {abs([um [$box xMax]] - $width) < 0.001}] }
  }
  set layers [dict get $pin_layers $want]
  if {!$at || $layer ni $layers} {
    lappend misplaced "$name on $layer at [format %.3f $cx] [format %.3f $cy], wants the $want edge on $layers"
    continue
  }
  set span [pin_span $name]
  if {$span ne "" && ($cx < [lindex $span 0] || $cx > [lindex $span 1])} {
    lappend misplaced "$name at x [format %.3f $cx], outside its group [lindex $span 0] to [lindex $span 1]"
    continue
  }
  incr checked
}
result [expr {[llength $misplaced] == 0}] pin_sides "$checked pins in place, [llength $misplaced] not"
foreach line [lrange $misplaced 0 9] { puts "     $line" }

# routing layers
if {[info exists env(CHECK_LIMITS)] && $env(CHECK_LIMITS) ne ""} {
  set limits $env(CHECK_LIMITS)
} else {
  set limits $here/../signoff/$design.limits.toml
}
set top_layer [limit_value $limits routing top_layer]
set supply_layer [limit_value $limits routing top_supply_layer]
if {$top_layer eq ""} {
  result 0 routing_layers "no top_layer under \[routing\] in $limits"
} else {
  result [expr {[lindex [split $signal_layers -] 1] eq $top_layer && [lindex [split $clock_layers -] 1] eq $top_layer \
    && $top_routing_layer eq $top_layer}] routing_layers \
    "signals $signal_layers, clock $clock_layers, specification's top layer $top_layer"
}
set tech [ord::get_db_tech]
set highest [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $highest} { incr high_pins }
      if {[$bterm getSigType] in {POWER GROUND} && $supply_layer ne "" && [[$box getTechLayer] getName] ne $supply_layer} {
        incr high_pins
      }
    }
  }
}
set supply_pins 0
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} continue
  foreach bpin [$bterm getBPins] { incr supply_pins [llength [$bpin getBoxes]] }
}
result [expr {$high_pins == 0 && $supply_pins > 0}] pin_layers \
  "$high_pins pin shapes above $top_layer or supply shapes off $supply_layer, $supply_pins supply pin shapes"

# scan chains
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} { lappend chain_ports $index }
}
set chain_ports [lsort -integer $chain_ports]
if {[info exists scan_chain_indexes]} { set chain_ports $scan_chain_indexes }
set chained {}
set lengths {}
set chain_faults {}
foreach index $chain_ports {
  if {[catch {trace_scan_chain "scan_in\[$index\]" "scan_out\[$index\]"} traced]} {
    lappend chain_faults $traced
    continue
  }
  lassign $traced domains flops
  lappend lengths [llength $flops]
  if {[llength $domains] != 1} { lappend chain_faults "chain $index mixes clocks: $domains" }
  if {[llength $flops] > [dict get $target chain_length]} {
    lappend chain_faults "chain $index holds [llength $flops] flops"
  }
  foreach flop $flops { dict set chained [$flop getName] 1 }
}
set unchained 0
foreach inst [$block getInsts] {
  if {[is_flop [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} { incr unchained }
}
result [expr {[llength $chain_ports] == [dict get $target chain_count]}] chain_count \
  "[llength $chain_ports] chains, [dict get $target chain_count] planned"
result [expr {[llength $chain_faults] == 0 && [llength $lengths]}] chain_trace \
  "lengths $lengths, at most [dict get $target chain_length], one clock each"
foreach line [lrange $chain_faults 0 9] { puts "     $line" }
result [expr {$unchained == 0}] full_scan "$unchained flops on no chain"

puts [expr {$failures ? "FAIL $failures targets missed" : "PASS all targets met"}]
exit [expr {$failures ? 1 : 0}]
