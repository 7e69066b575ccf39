# Supply feed points for sign-off's IR analysis, written as the lines of a [power] table.
# The final stage writes them from its database, and the sources check reads them from the
# grid stage's database, since only the grid and the partitions' positions decide them.
# The grid is fed at the points where a bump array would land, not over every strap, which
# would hide the drop in the grid. The array is centered on the die with rows 50 um apart, so
# the spine has a row of its own. Its columns are a third of the partition pitch apart, so each
# partition has one on its center line. Each point is moved onto the nearest crossing of an M7
# strap with an M6 strap or partition pin of its net, where the bump's via stack lands.
proc write_feed_points {path} {
  global supply_pin_layer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set row_pitch [expr {50.0 * $dbu}]

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "swizzler_partition"} { lappend partitions $inst }
  }
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
  set first [[lindex $partitions 0] getBBox]
  set column_pitch [expr {([[[lindex $partitions 1] getBBox] xMin] - [$first xMin]) / 3.0}]
  set center [expr {([$first xMin] + [$first xMax]) / 2.0}]
  set columns {}
  for {set x [expr {fmod($center, $column_pitch)}]} {$x < [$die xMax]} {set x [expr {$x + $column_pitch}]} {
    lappend columns $x
  }
  set row_count [expr {int([$die dy] / $row_pitch) + 1}]
  set rows {}
  for {set i 0} {$i < $row_count} {incr i} {
    lappend rows [expr {([$die dy] - ($row_count - 1) * $row_pitch) / 2.0 + $i * $row_pitch}]
  }

  set out [open $path w]
  foreach net_name {VDD VSS} {
    set straps {}
    set bars {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer eq $supply_pin_layer && [$box getDY] > [$die dy] / 2} {
          lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {$layer eq "M6"} {
          lappend bars [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    foreach inst $partitions {
      if {[$inst getOrient] ne "R0"} { error "[$inst getName] is not placed R0" }
      lassign [$inst getOrigin] origin_x origin_y
      foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] ne "M6"} continue
          lappend bars [list [expr {$origin_x + [$shape xMin]}] [expr {$origin_x + [$shape xMax]}] \
            [expr {$origin_y + ([$shape yMin] + [$shape yMax]) / 2}]]
        }
      }
    }

    set points {}
    foreach column $columns {
      set x ""
      foreach strap $straps {
        if {$x eq "" || abs($strap - $column) < abs($x - $column)} { set x $strap }
      }
      foreach row $rows {
        set y ""
        foreach bar $bars {
          lassign $bar bar_left bar_right bar_y
          if {$x < $bar_left || $x > $bar_right} continue
          if {$y eq "" || abs($bar_y - $row) < abs($y - $row)} { set y $bar_y }
        }
        if {$y eq ""} { error "no M6 shape of $net_name crosses the M7 strap at [expr {$x / double($dbu)}] um" }
        lappend points [format {["%s", %.3f, %.3f]} $supply_pin_layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
    puts $out "sources.$net_name = \[[join $points {, }]\]"
    puts "$net_name: [llength $points] feed points"
  }
  close $out
}
