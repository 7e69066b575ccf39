# Holds the macros of an ECO's database where they stand in its start database: each macro
# of the start keeps its name, master, place, orientation and a fixed placement status, and
# the ECO adds no macro. Sign-off's frozen check keeps pins, pin order, outline and the clock
# tree of the late change's partition; this check holds its macros.
# arguments come from the environment, as flow/checks_eco.mk sets them:
#   FROZEN_START  the start database (the base partition's final layout)
#   FROZEN_DB     the checked database (the ECO's final layout)
# The last line is PASS frozen-macros or FAIL frozen-macros.
set check frozen-macros

proc fail {text} {
  global check
  puts "FAIL $check: $text"
  exit 1
}

foreach name {FROZEN_START FROZEN_DB} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "cannot run: $name names no readable file"
  }
}
if {[file normalize $::env(FROZEN_START)] eq [file normalize $::env(FROZEN_DB)]} {
  fail "cannot run: the start and the checked database are one file"
}

proc open_block {file} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    fail "cannot run: $file does not read ($message)"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || $chip eq ""} { fail "cannot run: $file holds no chip" }
  return [$chip getBlock]
}

proc is_macro {master} {
  return [expr {[$master isBlock] || [$master getType] in {BLOCK BLOCK_BLACKBOX}}]
}

# name -> {master x y orientation status}, in database units
proc macros {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_macro $master]} continue
    lassign [$inst getLocation] x y
    dict set found [$inst getName] [list [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $found
}

set start_block [open_block $::env(FROZEN_START)]
set block [open_block $::env(FROZEN_DB)]
set start [macros $start_block]
set final [macros $block]
if {[dict size $start] == 0} { fail "cannot run: the start database $::env(FROZEN_START) holds no macro" }
if {[$start_block getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]} {
  fail "cannot run: the two databases have different units"
}
set dbu [$block getDbUnitsPerMicron]

set faults {}
dict for {name want} $start {
  if {![dict exists $final $name]} {
    lappend faults "$name removed"
    continue
  }
  lassign $want master x y orientation status
  lassign [dict get $final $name] got_master got_x got_y got_orientation got_status
  if {$got_master ne $master} { lappend faults "$name is $got_master, was $master" }
  if {$got_x != $x || $got_y != $y} {
    lappend faults [format "%s at (%.3f, %.3f) um, was (%.3f, %.3f)" $name \
      [expr {$got_x / double($dbu)}] [expr {$got_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  if {$got_orientation ne $orientation} { lappend faults "$name is $got_orientation, was $orientation" }
  if {$got_status ni {FIRM LOCKED COVER}} { lappend faults "$name is $got_status, not fixed" }
}
dict for {name got} $final {
  if {![dict exists $start $name]} { lappend faults "$name added ([lindex $got 0])" }
}

dict for {name want} $start {
  lassign $want master x y orientation status
  puts [format "INFO %s %s (%.3f, %.3f) %s %s" $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orientation $status]
}
if {[llength $faults] > 0} {
  foreach fault $faults { puts "MOVED $fault" }
  fail "[llength $faults] macro faults: [join $faults {; }]"
}
puts "PASS $check: [dict size $start] macros in place, orientation and master as in the start"
