# arguments come from the environment, as flow/partition.mk and flow/checks.mk set them
set here [file dirname [file normalize [info script]]]
set level $env(CHECK_LEVEL)
set check floorplan-$level
foreach name {CHECK_DB CHECK_FLOORPLAN CHECK_SETTINGS} {
  if {![info exists env($name)] || ![file readable $env($name)]} {
    puts "FAIL $check: cannot run: $name names no readable file"
    exit 1
  }
}

# specification targets
# The partition's outline is snapped to the row and track grids, so its start utilization
# and aspect ratio are held to a band around the specification's figure. The top's outline
# and partition positions are the specification's own figures, met to the nanometre.
set targets(partition) {
  aspect 1.5 aspect_tolerance 0.02 start_utilization 50.0 utilization_tolerance 2.0
  late_change_free 15.0 chain_length 700 chain_clocks {clk {0 1 2 3 4 5 6 7}}
  north {clk rst_n scan_* beat_* slot_free_*} south {rf_wr_* rf_grant_*} west {} east {}
}
set targets(top) {
  die {507.744 224.64} partition_x {4.608 131.760 258.912 386.064} partition_lift 5.04 channel_limit 12.0
  contexts 2 context_size {8.36 28.0}
  chain_length 700 partition_chains 8 chain_clocks {clk {32 33 34 35 36 37 38} pclk {39}}
  edges {
    north {ports {tex_req_* tex_ret_*} count 375 layers {M3 M5}}
    west {ports {issue_* apb_* pclk presetn scan_*} count 295 layers {M4}}
    south {ports {rf_wr_* rf_grant_bank*} count 4416 layers {M3 M5}}
    any {ports {clk rst_n} count 2 layers {}}
  }
}

source $here/../flow/common/scan.tcl
source $here/../flow/common/pins.tcl
source $env(CHECK_SETTINGS)
if {[info exists env(CHECK_OVERRIDE)] && $env(CHECK_OVERRIDE) ne ""} {
  source $env(CHECK_OVERRIDE)
}
if {![info exists targets($level)]} {
  puts "FAIL $check: cannot run: no targets for level $level"
  exit 1
}
set target $targets($level)

set judged 0
set failed 0
set missed {}
proc result {ok name detail} {
  global judged failed missed
  incr judged
  if {!$ok} {
    incr failed
    if {$name ni $missed} { lappend missed $name }
  }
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

proc pin_box {bterm} {
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

proc layer_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} { return -1 }
  return [$layer getRoutingLevel]
}

# starting utilization and outline
read_db $env(CHECK_DB)
set block [ord::get_db_block]
set design [$block getName]
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $env(CHECK_FLOORPLAN)
set floorplan_block [[$floorplan getChip] getBlock]
set start [utilization $floorplan_block]
if {[dict exists $target start_utilization]} {
  set goal [dict get $target start_utilization]
  result [expr {abs($start - $goal) <= [dict get $target utilization_tolerance]}] start_utilization \
    [format "%.1f%% of the core at the floorplan, target %.1f%%" $start $goal]
} else {
  puts [format "INFO start utilization %.1f%% of the core with the partitions, no target at this level" $start]
}

set die [$block getDieArea]
set die_left [um [$die xMin]]
set die_bottom [um [$die yMin]]
set width [um [$die dx]]
set height [um [$die dy]]
if {[dict exists $target aspect]} {
  set ratio [expr {$height / $width}]
  result [expr {abs($ratio - [dict get $target aspect]) <= [dict get $target aspect_tolerance]}] outline \
    [format "%.2f by %.2f um, height/width %.3f" $width $height $ratio]
}
if {[dict exists $target die]} {
  lassign [dict get $target die] goal_width goal_height
  result [expr {abs($width - $goal_width) < 0.0005 && abs($height - $goal_height) < 0.0005}] outline \
    [format "die %.3f by %.3f um, specification %.3f by %.3f" $width $height $goal_width $goal_height]
}
if {$level eq "partition"} {
  result [expr {abs($width - $die_width) < 0.01 && abs($height - $die_height) < 0.01}] outline_settings \
    [format "die %.2f by %.2f um, settings %.2f by %.2f" $width $height $die_width $die_height]
}
puts [format "INFO placed utilization %.1f%%" [utilization $block]]

# macros and ports where the floorplan put them
set moved {}
foreach inst [$floorplan_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set placed [$block findInst [$inst getName]]
  if {$placed eq "NULL"} {
    lappend moved "[$inst getName] is missing"
  } elseif {[$placed getLocation] ne [$inst getLocation] || [$placed getOrient] ne [$inst getOrient]} {
    lappend moved "[$inst getName] at [$placed getLocation] [$placed getOrient], floorplan [$inst getLocation] [$inst getOrient]"
  }
}
set kept 0
foreach bterm [$floorplan_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed [$block findBTerm [$bterm getName]]
  if {$placed eq "NULL" || [llength [$placed getBPins]] != 1 || [llength [$bterm getBPins]] != 1} {
    lappend moved "[$bterm getName] has no single pin in both databases"
    continue
  }
  set old [pin_box $bterm]
  set new [pin_box $placed]
  if {[list [$old xMin] [$old yMin] [$old xMax] [$old yMax]] ne [list [$new xMin] [$new yMin] [$new xMax] [$new yMax]]} {
    lappend moved "[$bterm getName] moved"
  } else {
    incr kept
  }
}
result [expr {![llength $moved] && $kept > 0}] floorplan_kept "$kept ports and every macro as at the floorplan, [llength $moved] not"
foreach line [lrange $moved 0 9] { puts "     $line" }

# macros: side, orientation, pins facing the channel
if {$level eq "partition"} {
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
  result [expr {$macro_count == $macro_count_expected}] macro_count "$macro_count macros, $macro_count_expected expected"
}

# partitions in a row above the south edge
if {$level eq "top"} {
  set partition_count [llength [dict get $target partition_x]]
  set counts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict incr counts [[$inst getMaster] getName] }
  }
  set expected [dict create swizzler_partition $partition_count fakeregfile_64x64 [dict get $target contexts]]
  set counts [lsort -stride 2 $counts]
  set expected [lsort -stride 2 $expected]
  result [expr {$counts eq $expected}] macro_count "macros $counts, specification $expected"

  set lift [dict get $target partition_lift]
  set limit [dict get $target channel_limit]
  set row_top 0.0
  set previous ""
  for {set index 0} {$index < $partition_count} {incr index} {
    set name u_partition_$index
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "swizzler_partition"} {
      result 0 partition_place "$name is not a placed swizzler_partition"
      set previous ""
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[um [$box xMin]] - $die_left}]
    set x1 [expr {[um [$box xMax]] - $die_left}]
    set y0 [expr {[um [$box yMin]] - $die_bottom}]
    set y1 [expr {[um [$box yMax]] - $die_bottom}]
    set goal [lindex [dict get $target partition_x] $index]
    result [expr {abs($x0 - $goal) < 0.0005 && [$inst getOrient] in {R0 MY}}] partition_place \
      [format "%s %s at x %.3f um, specification %.3f with its north edge up" $name [$inst getOrient] $x0 $goal]
    result [expr {abs($y0 - $lift) < 0.0005}] partition_lift \
      [format "%s south edge %.3f um above the die's, specification %.3f" $name $y0 $lift]
    if {$previous ne ""} {
      set gap [expr {$x0 - $previous}]
      result [expr {$gap > 0 && $gap <= $limit}] partition_channel \
        [format "%s %.3f um from its western neighbour, at most %.1f" $name $gap $limit]
    }
    set previous $x1
    set row_top [expr {max($row_top, $y1)}]
  }

  # context macros beside the return intake, which takes the texture ports at the middle
  # Beside is taken as no farther from the texture ports' group than one macro's width.
  set texture {}
  foreach bterm [$block getBTerms] {
    if {![string match tex_* [$bterm getName]] || ![llength [$bterm getBPins]]} continue
    set box [pin_box $bterm]
    lappend texture [expr {([um [$box xMin]] + [um [$box xMax]]) / 2 - $die_left}]
  }
  lassign [dict get $target context_size] context_width context_height
  set contexts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { lappend contexts $inst }
  }
  if {![llength $contexts]} {
    result 0 context_place "no fakeregfile_64x64 in the design"
  }
  foreach inst $contexts {
    set name [$inst getName]
    if {![llength $texture]} {
      result 0 context_place "$name has no texture ports to stand beside"
      continue
    }
    set texture_low [tcl::mathfunc::min {*}$texture]
    set texture_high [tcl::mathfunc::max {*}$texture]
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x0 [expr {[um [$box xMin]] - $die_left}]
    set x1 [expr {[um [$box xMax]] - $die_left}]
    set y0 [expr {[um [$box yMin]] - $die_bottom}]
    set y1 [expr {[um [$box yMax]] - $die_bottom}]
    set sized [expr {abs([um [$master getWidth]] - $context_width) < 0.005 && abs([um [$master getHeight]] - $context_height) < 0.005}]
    set in_spine [expr {$y0 >= $row_top && $y1 <= $height}]
    if {$x1 <= $texture_low} {
      set gap [format "%.2f um west" [expr {$texture_low - $x1}]]
      set beside [expr {$texture_low - $x1 <= $context_width}]
    } elseif {$x0 >= $texture_high} {
      set gap [format "%.2f um east" [expr {$x0 - $texture_high}]]
      set beside [expr {$x0 - $texture_high <= $context_width}]
    } else {
      set gap "under"
      set beside 0
    }
    result [expr {$sized && $in_spine && $beside}] context_place \
      [format "%s %s, %.2f by %.2f um at %.3f %.3f, %s of the texture ports, spine above %.3f" $name [$inst getOrient] \
        [um [$master getWidth]] [um [$master getHeight]] $x0 $y0 $gap $row_top]
  }

  # each write port and grant pin straight below the partition pin it joins
  # Port i of a bus of 16 ports is port i % 4 of partition i / 4.
  set offset {}
  set aligned 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match rf_* $name]} continue
    if {![regexp {^(rf_[a-z_]+)\[([0-9]+)\]$} $name -> bus bit]} {
      lappend offset "$name is no bit of a bus"
      continue
    }
    set share [expr {[bus_width $bus] / $partition_count}]
    set partition [expr {$bit / $share}]
    set pin "$bus\[[expr {$bit - $partition * $share}]\]"
    set inner ""
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set inner $iterm }
      }
    }
    if {$inner eq "" || [[$inner getInst] getName] ne "u_partition_$partition" || [[$inner getMTerm] getName] ne $pin} {
      lappend offset "$name does not reach u_partition_$partition/$pin"
      continue
    }
    if {[llength [$bterm getBPins]] != 1} {
      lappend offset "$name has [llength [$bterm getBPins]] pins"
      continue
    }
    set box [pin_box $bterm]
    set layer [[$box getTechLayer] getName]
    set inner_box [$inner getBBox]
    set inner_layer ""
    foreach mpin [[$inner getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] { set inner_layer [[$geometry getTechLayer] getName] }
    }
    if {[$box xMin] + [$box xMax] != [$inner_box xMin] + [$inner_box xMax] || $layer ne $inner_layer} {
      lappend offset "$name on $layer at x [format %.3f [um [expr {([$box xMin] + [$box xMax]) / 2}]]], partition pin on $inner_layer at x [format %.3f [um [expr {([$inner_box xMin] + [$inner_box xMax]) / 2}]]]"
    } else {
      incr aligned
    }
  }
  result [expr {![llength $offset] && $aligned > 0}] port_stubs "$aligned pins straight below their partition pin, [llength $offset] not"
  foreach line [lrange $offset 0 9] { puts "     $line" }
}

# keep-outs
# The specification gives no keep-out width, so the cells are held to the flow's own halo.
set halo [expr {$level eq "top" ? $partition_halo : $macro_halo}]
set intrusions 0
set halos {}
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend halos [list [expr {[um [$box xMin]] - $halo + 0.001}] [expr {[um [$box yMin]] - $halo + 0.001}] \
    [expr {[um [$box xMax]] + $halo - 0.001}] [expr {[um [$box yMax]] + $halo - 0.001}]]
  if {[info exists late_change_width]} {
    # the strip lies on the side where the macro's pins are
    set pin_x 0
    set pin_count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set inner_box [$iterm getBBox]
      incr pin_x [expr {([$inner_box xMin] + [$inner_box xMax]) / 2}]
      incr pin_count
    }
    if {$pin_count && $pin_x / $pin_count > ([$box xMin] + [$box xMax]) / 2} {
      set x0 [expr {[um [$box xMax]] + $halo}]
    } else {
      set x0 [expr {[um [$box xMin]] - $halo - $late_change_width}]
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
  foreach zone $halos {
    lassign $zone hx0 hy0 hx1 hy1
    if {$bx0 < $hx1 && $hx0 < $bx1 && $by0 < $hy1 && $hy0 < $by1} { incr intrusions; break }
  }
  for {set i 0} {$i < [llength $strips]} {incr i} {
    lassign [lindex $strips $i] sx0 sy0 sx1 sy1
    set dx [expr {min($bx1, $sx1) - max($bx0, $sx0)}]
    set dy [expr {min($by1, $sy1) - max($by0, $sy0)}]
    if {$dx > 0 && $dy > 0} { lset strip_used $i [expr {[lindex $strip_used $i] + $dx * $dy}] }
  }
}
result [expr {$intrusions == 0 && [llength $halos]}] macro_halo \
  "$intrusions cells within $halo um of [llength $halos] macros"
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
if {$level eq "partition"} {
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
    set box [pin_box $bterm]
    set layer [[$box getTechLayer] getName]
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
}

# At the top the texture ports are at the middle when their group is centred on it within
# a micron, and the west ports stand in the spine above the partitions.
if {$level eq "top"} {
  set edges [dict get $target edges]
  set groups {}
  set strays {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge ""
    dict for {side rule} $edges {
      foreach pattern [dict get $rule ports] {
        if {$edge eq "" && [string match $pattern $name]} { set edge $side }
      }
    }
    if {$edge eq ""} {
      lappend strays $name
    } else {
      dict lappend groups $edge $bterm
    }
  }
  if {[llength $strays]} {
    result 0 pin_sides "[llength $strays] ports in no edge's group: [lrange $strays 0 9]"
  } else {
    result 1 pin_sides "every port in an edge's group"
  }

  dict for {side rule} $edges {
    set members [expr {[dict exists $groups $side] ? [dict get $groups $side] : {}}]
    set off {}
    set layers {}
    set xs {}
    set wrong_layer 0
    foreach bterm $members {
      set name [$bterm getName]
      if {[llength [$bterm getBPins]] != 1} {
        lappend off "$name has [llength [$bterm getBPins]] pins"
        continue
      }
      set box [pin_box $bterm]
      set layer [[$box getTechLayer] getName]
      set x0 [expr {[um [$box xMin]] - $die_left}]
      set x1 [expr {[um [$box xMax]] - $die_left}]
      set y0 [expr {[um [$box yMin]] - $die_bottom}]
      set y1 [expr {[um [$box yMax]] - $die_bottom}]
      set north [expr {abs($y1 - $height) < 0.001}]
      set south [expr {abs($y0) < 0.001}]
      set west [expr {abs($x0) < 0.001}]
      set east [expr {abs($x1 - $width) < 0.001}]
      switch $side {
        north { set at $north }
        south { set at $south }
        west { set at [expr {$west && $y0 >= $row_top && $y1 <= $height}] }
        any { set at [expr {$north || $south || $west || $east}] }
      }
      dict incr layers $layer
      lappend xs [expr {($x0 + $x1) / 2}]
      if {[llength [dict get $rule layers]] && $layer ni [dict get $rule layers]} { incr wrong_layer }
      if {!$at} {
        lappend off [format "%s on %s at %.3f %.3f" $name $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      }
    }
    set count [dict get $rule count]
    set ok [expr {[llength $members] == $count && ![llength $off] && !$wrong_layer}]
    set detail "$side: [llength $members] of $count ports, [llength $off] off the edge, layers $layers"
    if {[llength [dict get $rule layers]]} { append detail ", specification [join [dict get $rule layers] { and }]" }
    if {$side eq "north"} {
      set middle [expr {$width / 2}]
      set centre [expr {[llength $xs] ? ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 : -1}]
      set ok [expr {$ok && abs($centre - $middle) <= 1.0}]
      append detail [format ", centred at %.3f um, middle %.3f" $centre $middle]
    }
    if {$side eq "west"} { append detail [format ", spine above %.3f um" $row_top] }
    result $ok pin_sides $detail
    foreach line [lrange $off 0 9] { puts "     $line" }
  }
}

# routing layers
if {[info exists env(CHECK_LIMITS)] && $env(CHECK_LIMITS) ne ""} {
  set limits $env(CHECK_LIMITS)
} else {
  set limits $here/../signoff/$design.limits.toml
}
if {![file readable $limits]} {
  puts "FAIL $check: cannot run: no limits file $limits"
  exit 1
}
set top_layer [limit_value $limits routing top_layer]
set supply_layer [limit_value $limits routing top_supply_layer]
set highest [layer_level $top_layer]
if {$top_layer eq "" || $highest < 0} {
  puts "FAIL $check: cannot run: no routing layer as top_layer under \[routing\] in $limits"
  exit 1
}
result [expr {[lindex [split $signal_layers -] 1] eq $top_layer && $top_routing_layer eq $top_layer \
  && [layer_level [lindex [split $clock_layers -] 1]] > 0 && [layer_level [lindex [split $clock_layers -] 1]] <= $highest}] \
  routing_layers "signals $signal_layers, clock $clock_layers, router up to $top_routing_layer, specification's top layer $top_layer"
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $highest} { incr high_pins }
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
set off_supply [expr {$supply_layer eq "" ? "" : " or supply shapes off $supply_layer"}]
result [expr {$high_pins == 0 && $supply_pins > 0}] pin_layers \
  "$high_pins pin shapes above $top_layer$off_supply, $supply_pins supply pin shapes"

# scan chains
# Repeaters, and at the top the AND with scan_en on each scan output, pass the shift data on.
proc from_scan_enable {net} {
  global scan_enable
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_enable} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![is_repeater [[$driver getInst] getMaster]]} { return 0 }
    set net [[signal_iterm [$driver getInst] INPUT] getNet]
  }
  return 0
}

proc scan_next {net} {
  set elements {}
  set ports {}
  set seen {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    if {$current eq "NULL" || [dict exists $seen $current]} continue
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend ports [$bterm getName] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} { lappend elements [list block $iterm] }
      } elseif {$pin eq "SI" && [is_scan_flop $inst]} {
        lappend elements [list flop $inst]
      } elseif {[is_repeater $master]} {
        lappend frontier [[signal_iterm $inst OUTPUT] getNet]
      } elseif {[regexp {^AND2} [$master getName]]} {
        foreach other [$inst getITerms] {
          if {$other ne $iterm && [$other isInputSignal] && [[$other getMTerm] getSigType] eq "SIGNAL" \
            && [from_scan_enable [$other getNet]]} {
            lappend frontier [[signal_iterm $inst OUTPUT] getNet]
          }
        }
      }
    }
  }
  return [list $elements $ports]
}

# Returns {flops crossings} for the chain from scan_in[index] to scan_out[index], where a
# crossing is {instance chain} for a hardened block that the chain passes through.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} { error "chain $index has no port scan_in\[$index\]" }
  set net [$port getNet]
  set flops {}
  set crossings {}
  set seen {}
  while {1} {
    if {$net eq "NULL"} { error "chain $index breaks after [llength $flops] flops" }
    lassign [scan_next $net] elements ports
    if {[llength $elements] > 1} { error "chain $index forks after [llength $flops] flops" }
    if {![llength $elements]} {
      if {$ports ne [list "scan_out\[$index\]"]} {
        error "chain $index ends after [llength $flops] flops at [expr {[llength $ports] ? $ports : {no scan output}}]"
      }
      break
    }
    lassign [lindex $elements 0] kind element
    if {$kind eq "flop"} {
      if {[dict exists $seen $element]} { error "chain $index loops after [llength $flops] flops" }
      dict set seen $element 1
      lappend flops $element
      set output [$element findITerm QN]
      if {$output eq "NULL"} { set output [$element findITerm Q] }
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    } else {
      set inst [$element getInst]
      regexp {\[([0-9]+)\]} [[$element getMTerm] getName] -> inner
      if {[dict exists $seen "$inst $inner"]} { error "chain $index loops through [$inst getName]" }
      dict set seen "$inst $inner" 1
      lappend crossings [list [$inst getName] $inner]
      set output [$inst findITerm "scan_out\[$inner\]"]
      if {$output eq "NULL"} { error "chain $index enters [$inst getName] at scan_in\[$inner\], which has no scan_out\[$inner\]" }
      set net [$output getNet]
    }
  }
  return [list $flops $crossings]
}

set in_ports 0
set out_ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} { incr in_ports }
  if {[regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} { incr out_ports }
}
set passed 0
if {[dict exists $target partition_chains]} {
  set passed [expr {$partition_count * [dict get $target partition_chains]}]
}
set own {}
dict for {clock indices} [dict get $target chain_clocks] {
  foreach index $indices { dict set own $index $clock }
}
set planned [expr {$passed + [dict size $own]}]
result [expr {$in_ports == $planned && $out_ports == $planned}] chain_count \
  "$in_ports scan inputs and $out_ports outputs, $planned chains planned"

set chained {}
set lengths {}
set chain_faults {}
set crossing_faults {}
for {set index 0} {$index < $passed} {incr index} {
  set partition [expr {$index / [dict get $target partition_chains]}]
  set inner [expr {$index % [dict get $target partition_chains]}]
  if {[catch {trace_chain $index} traced]} {
    lappend crossing_faults $traced
    continue
  }
  lassign $traced flops crossings
  if {[llength $flops] || $crossings ne [list [list u_partition_$partition $inner]]} {
    lappend crossing_faults "chain $index passes [llength $flops] top flops and [expr {[llength $crossings] ? $crossings : {no partition}}], wants chain $inner of u_partition_$partition alone"
  }
}
if {$passed} {
  result [expr {![llength $crossing_faults]}] partition_chains \
    "[expr {$passed - [llength $crossing_faults]}] of $passed chains straight through their partition's chain"
  foreach line [lrange $crossing_faults 0 9] { puts "     $line" }
}
dict for {index clock} $own {
  if {[catch {trace_chain $index} traced]} {
    lappend chain_faults $traced
    continue
  }
  lassign $traced flops crossings
  lappend lengths [llength $flops]
  set domains {}
  foreach flop $flops { dict set domains [clock_domain $flop] 1 }
  if {[dict keys $domains] ne [list $clock]} { lappend chain_faults "chain $index is clocked by [dict keys $domains], wants $clock" }
  if {[llength $crossings]} { lappend chain_faults "chain $index passes through $crossings" }
  if {[llength $flops] > [dict get $target chain_length]} {
    lappend chain_faults "chain $index holds [llength $flops] flops"
  }
  if {[llength $flops] && [string match *first_stage* [[lindex $flops end] getName]]} {
    lappend chain_faults "chain $index ends on [[lindex $flops end] getName]"
  }
  foreach flop $flops { dict set chained [$flop getName] 1 }
}
result [expr {[llength $chain_faults] == 0 && [llength $lengths]}] chain_trace \
  "lengths $lengths, at most [dict get $target chain_length], clocks as planned"
foreach line [lrange $chain_faults 0 9] { puts "     $line" }

# The reset synchronizers keep their asynchronous flops, which have no scan twin.
set unchained 0
set excepted 0
foreach inst [$block getInsts] {
  if {![is_flop [[$inst getMaster] getName]] || [dict exists $chained [$inst getName]]} continue
  if {[string match *_reset_sync.* [$inst getName]] && [$inst findITerm RESETN] ne "NULL"} {
    incr excepted
  } else {
    incr unchained
  }
}
result [expr {$unchained == 0}] full_scan "$unchained flops on no chain, $excepted reset synchronizer flops excepted"

if {$failed} {
  puts "FAIL $check: $failed of $judged targets missed ([join $missed {, }])"
  exit 1
}
puts "PASS $check: all $judged targets met"
exit 0
