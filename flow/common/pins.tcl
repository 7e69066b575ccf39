# Ports whose names match each pattern in turn, bits in index order.
proc expand_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend names [$bterm getName] }
  }
  set ports {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
    if {![llength $found]} { error "no port matches $pattern" }
    lappend ports {*}$found
  }
  return $ports
}

proc bus_width {bus} {
  global bus_widths
  if {![info exists bus_widths($bus)]} {
    set bus_widths($bus) [llength [expand_ports [list "$bus\\\[*"]]]
  }
  return $bus_widths($bus)
}

# Columns where a layer's own supply straps run, as {layer {x_low x_high} ...}
# in microns. A pin is kept clear of them by the layer's spacing.
proc strap_columns {layer offset width spacing pitch x_origin x_end} {
  set columns {}
  set tech [ord::get_db_tech]
  set clearance [expr {[[$tech findLayer $layer] getSpacing] / 1000.0 + 0.024}]
  for {set x [expr {$x_origin + $offset}]} {$x < $x_end} {set x [expr {$x + $pitch}]} {
    lappend columns [list [expr {$x - $clearance}] [expr {$x + 2 * $width + $spacing + $clearance}]]
  }
  return [list $layer $columns]
}

# Ports go on the vertical tracks of the given layers between x_low and
# x_high, every second track on each layer, spread evenly over the span.
proc place_edge_pins {ports edge x_low x_high layers length {blocked {}}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set y [expr {$edge eq "north" ? [$die yMax] / double($dbu) - $length / 2 : [$die yMin] / double($dbu) + $length / 2}]

  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set columns {}
    if {[dict exists $blocked $layer_name]} { set columns [dict get $blocked $layer_name] }
    set keep 0
    foreach track [[$block findTrackGrid $layer] getGridX] {
      set x [expr {$track / double($dbu)}]
      if {$x < $x_low || $x > $x_high} continue
      set clear 1
      foreach column $columns {
        if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} { set clear 0; break }
      }
      if {!$clear} continue
      if {[incr keep] % 2} { lappend slots [list $x $layer_name [expr {[$layer getWidth] / double($dbu)}]] }
    }
  }
  set slots [lsort -real -index 0 $slots]

  set count [llength $ports]
  set room [llength $slots]
  if {$room < $count} {
    error "$count pins do not fit between $x_low and $x_high um on the $edge edge ($room tracks)"
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int(($i + 0.5) * $room / $count)}]] x layer width
    place_pin -pin_name [lindex $ports $i] -layer $layer -location [list $x $y] \
      -pin_size [list $width $length] -force_to_die_boundary
  }
}
