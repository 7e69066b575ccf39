# Traces the markers that an ECO route's check found on routed nets (eco_check in
# route_repair.tcl) to the held wiring that they stand against.
#
#   DB=.../layout/eco/spliced.odb MARKERS=.../layout/eco/markers_1.txt \
#   ROUTED=.../layout/eco/touched.txt WIRES=.../layout/eco/wires.txt OUT=<folder> \
#   openroad -no_init -exit flow/eco/trace_markers.tcl
#
# For each marker it prints, for each of its nets, whether the stage routed it, and each
# shape of the net's wiring within 40 nm of the marker's box: those that the wire path
# iterator returns (what eco_hold_as_obstructions turns into obstructions) and the
# RECT patches of the net's wiring in a DEF written from the same database, which that
# iterator does not return. The database may hold a later repair round's wiring, so for a
# routed net it also prints the points of the checked route's own wiring (WIRES, written by
# the route's step) on the marker's layer within that distance. A marker that it cannot parse, or a net that it cannot find,
# stops it with an error.

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin 40

set routed {}
set f [open $::env(ROUTED)]
foreach line [split [read $f] \n] { if {$line ne ""} { dict set routed $line 1 } }
close $f

proc touches {box x0 y0 x1 y1 m} {
  lassign $box a b c d
  expr {$c >= $x0 - $m && $a <= $x1 + $m && $d >= $y0 - $m && $b <= $y1 + $m}
}

# each net's RECT patches, from a DEF of the database
file mkdir $::env(OUT)
write_def $::env(OUT)/trace.def
set patches {}
set f [open $::env(OUT)/trace.def]
set net ""
while {[gets $f line] >= 0} {
  if {[regexp {^\s*- (\S+) } $line -> name]} { set net $name }
  if {[regexp {^\s*END NETS} $line]} { set net "" }
  if {$net ne "" && [regexp {(?:NEW|\+ ROUTED) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
        $line -> layer x y a b c d]} {
    dict lappend patches $net [list $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
  }
}
close $f

# each routed net's points on each layer, from the route's own wiring
set points {}
set f [open $::env(WIRES)]
set net ""
set layer ""
while {[gets $f line] >= 0} {
  switch -- [lindex $line 0] {
    net { set net [lindex $line 1] }
    path { set layer [lindex $line 1] }
    point { dict lappend points $net [list $layer [lindex $line 1] [lindex $line 2]] }
  }
}
close $f

set f [open $::env(MARKERS)]
set count 0
foreach line [split [read $f] \n] {
  if {$line eq ""} continue
  if {[catch {lassign $line rule layer x0 y0 x1 y1 nets}] || [llength $nets] == 0} {
    error "trace: marker line not parsed: $line"
  }
  incr count
  foreach v {x0 y0 x1 y1} { set $v [expr {round([set $v] * $dbu)}] }
  puts "marker $count: $rule on $layer at $x0 $y0 $x1 $y1 (dbu $dbu)"
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "trace: no net $name" }
    set role [expr {[dict exists $routed $name] ? "routed" : "held"}]
    puts "  net $name ($role)"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set ps [odb::dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $ps]} {
          set s [odb::dbWirePathShape_shape_get $ps]
          set box [list [$s xMin] [$s yMin] [$s xMax] [$s yMax]]
          if {![touches $box $x0 $y0 $x1 $y1 $margin]} continue
          if {[$s isVia]} {
            puts "    path shape: via at $box"
          } else {
            puts "    path shape: [[$s getTechLayer] getName] $box"
          }
        }
      }
    }
    if {$role eq "routed" && [dict exists $points $name]} {
      foreach p [lsort -unique [dict get $points $name]] {
        lassign $p player x y
        if {$player eq $layer && [touches [list $x $y $x $y] $x0 $y0 $x1 $y1 $margin]} {
          puts "    checked route's point: $player $x $y"
        }
      }
    }
    if {[dict exists $patches $name]} {
      foreach p [dict get $patches $name] {
        lassign $p player a b c d
        if {$player eq $layer && [touches [list $a $b $c $d] $x0 $y0 $x1 $y1 $margin]} {
          puts "    RECT patch: $player $a $b $c $d (not returned by the path iterator)"
        }
      }
    }
  }
}
close $f
if {!$count} { error "trace: no marker in $::env(MARKERS)" }
