# An ECO's route that sees the corners of held wiring, and the markers that are left beside
# the routed nets, found on the spliced layout and routed away.
#
# The ECO routes its changed nets from a DEF in which every other net is held (eco_route). As
# special wiring, held nets were invisible to the detailed router's corner-spacing rule: its
# own count after the late change's route was 0, and sign-off's routing check found 22
# corners against held wiring. Held as obstructions (eco_hold_as_obstructions), their corners
# are seen. Then, after each splice, the router's checker reads the layout around the nets
# that the stage routed, with every net regular wiring again. Each marker on such a net
# becomes an obstruction over the marker's box, grown a little, in the next route's scratch
# design only; one routed net of the marker is routed again with the obstructions found so
# far, and the layout is checked again, up to eco_repair_rounds times. The stage fails if
# markers are left. No obstruction reaches the database.
#
# Files in the scratch folder: routed.txt (every net that the stage has routed), markers_N.txt
# (round N's markers on those nets), obstructions.txt (every round's boxes, each with the nets
# that it keeps in place) and a folder repair_N for each repair route.

# the square of this size, in um, around each routed net's wiring is checked
set eco_check_margin 1.0
# the checker reads tiles of this size at most, in um; one read of a whole partition took
# more than 29 GB
set eco_check_tile 30.0
# the checker's grid, in um
set eco_check_grid 3.0
# routes after the first, at most
set eco_repair_rounds 4
# An obstruction over the marker's box alone let the next route keep the same corner one
# track over (18 markers fell to 6 in the first trial, three of them one pitch of 36 nm from
# where they were), so the box grows by this much each side, in um: a pitch and a bit.
set eco_obstruction_bloat 0.04

proc eco_read_lines {file} {
  set in [open $file]
  set lines [split [string trim [read $in]] "\n"]
  close $in
  return [lsearch -all -inline -not $lines {}]
}

proc eco_write_lines {file lines} {
  set out [open $file w]
  foreach line $lines { puts $out $line }
  close $out
}

proc eco_find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
  if {$net eq "NULL"} { error "no net $name in the design" }
  return $net
}

# Tiles of the checker's grid that hold a routed net's wiring, with the margin.
proc eco_check_tiles {block names} {
  global eco_check_margin eco_check_tile
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($eco_check_margin * $dbu)}]
  set tile [expr {round($eco_check_tile * $dbu)}]
  set tiles {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach name $names {
    set wire [[eco_find_net $block $name] getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set x1 [expr {([$shape xMin] - $margin) / $tile}]
        set y1 [expr {([$shape yMin] - $margin) / $tile}]
        set x2 [expr {([$shape xMax] + $margin) / $tile}]
        set y2 [expr {([$shape yMax] + $margin) / $tile}]
        for {set x $x1} {$x <= $x2} {incr x} {
          for {set y $y1} {$y <= $y2} {incr y} { dict set tiles $x,$y 1 }
        }
      }
    }
  }
  set die [$block getDieArea]
  set boxes {}
  foreach key [lsort [dict keys $tiles]] {
    lassign [split $key ,] x y
    lappend boxes [list [expr {max($x * $tile, [$die xMin])}] [expr {max($y * $tile, [$die yMin])}] \
      [expr {min(($x + 1) * $tile, [$die xMax])}] [expr {min(($y + 1) * $tile, [$die yMax])}]]
  }
  return $boxes
}

# The checker's report: a list of {type layer x1 y1 x2 y2 nets}, coordinates in um.
proc eco_parse_markers {file} {
  set in [open $file]
  set text [read $in]
  close $in
  set markers {}
  set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  set count [regexp -all {violation type:} $text]
  foreach {match type srcs x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
    set nets {}
    foreach src $srcs {
      if {[string match net:* $src]} { lappend nets [string range $src 4 end] }
    }
    lappend markers [list [string trim $type] $layer $x1 $y1 $x2 $y2 $nets]
  }
  if {[llength $markers] != $count} {
    error "$file: [llength $markers] of $count markers read"
  }
  return $markers
}

# The check of one round: the markers that touch a routed net, written to markers_ROUND.txt;
# returns their count. The caller has read the database.
proc eco_check {scratch round} {
  global eco_check_grid
  set block [ord::get_db_block]
  set routed {}
  foreach name [eco_read_lines $scratch/routed.txt] { dict set routed [string map {\\ {}} $name] $name }
  # Only rerouted wiring can bring a new marker: after a repair route, the tiles of the nets
  # that it routed are read, and a marker on any net that the stage routed counts.
  set previous $scratch/repair_[expr {$round - 1}]/touched.txt
  if {$round > 1 && [file exists $previous]} {
    set boxes [eco_check_tiles $block [eco_read_lines $previous]]
  } else {
    set boxes [eco_check_tiles $block [dict values $routed]]
  }
  # Read with the global route's guides and grid, one tile took more than 28 GB: the check
  # session drops the guides and reads the layout on a grid of its own, and saves nothing.
  foreach net [$block getNets] {
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  }
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} { set grid [odb::dbGCellGrid_create $block] }
  set die [$block getDieArea]
  set step [expr {round($eco_check_grid * [$block getDbUnitsPerMicron])}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  puts "eco check $round: [dict size $routed] routed nets, [llength $boxes] tiles"
  set found {}
  set others 0
  set index 0
  foreach box $boxes {
    set file $scratch/check_${round}_$index.rpt
    file delete $file
    drt::check_drc -box $box -output_file $file
    if {![file exists $file]} { error "the checker wrote no report for the tile $box" }
    foreach marker [eco_parse_markers $file] {
      lassign $marker type layer x1 y1 x2 y2 nets
      set ours 0
      foreach net $nets {
        if {[dict exists $routed [string map {\\ {}} $net]]} { set ours 1 }
      }
      if {!$ours} {
        incr others
        continue
      }
      dict set found [list $type $layer $x1 $y1 $x2 $y2] $nets
    }
    incr index
  }
  set lines {}
  dict for {key nets} $found { lappend lines [list {*}$key $nets] }
  eco_write_lines $scratch/markers_$round.txt $lines
  foreach line $lines {
    lassign $line type layer x1 y1 x2 y2 nets
    puts "eco check $round: $type on $layer at $x1 $y1 - $x2 $y2 um: [join $nets {, }]"
  }
  puts "eco check $round: [llength $lines] markers on routed nets, $others on held nets only (not the stage's)"
  return [llength $lines]
}

# The next route's design. Of each marker's nets, one that the stage routed loses its wiring:
# the one with fewer pins where the stage routed both, so that the other stays where it is.
# The marker's box, grown by eco_obstruction_bloat, becomes an obstruction that remembers the
# net left in place. A route keeps every obstruction found so far but those whose net left in
# place is routed again in it: that net's corner moves anyway, and an obstruction beside its
# own pins held it from a clean route once (a short against it in the second trial round).
# The caller has read the database.
proc eco_repair_prepare {scratch round} {
  global eco_obstruction_bloat
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bloat [expr {round($eco_obstruction_bloat * $dbu)}]
  set routed {}
  foreach name [eco_read_lines $scratch/routed.txt] { dict set routed [string map {\\ {}} $name] $name }
  set folder $scratch/repair_$round
  file mkdir $folder
  set nets {}
  set boxes {}
  if {[file exists $scratch/obstructions.txt]} { set boxes [eco_read_lines $scratch/obstructions.txt] }
  foreach marker [eco_read_lines $scratch/markers_$round.txt] {
    lassign $marker type layer x1 y1 x2 y2 names
    set ours {}
    set kept {}
    foreach name $names {
      set key [string map {\\ {}} $name]
      if {[dict exists $routed $key]} {
        set net [eco_find_net $block [dict get $routed $key]]
        lappend ours [list [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] $key $net]
      } else {
        lappend kept $key
      }
    }
    set ours [lsort -index 1 $ours]
    set ours [lsort -integer -index 0 $ours]
    lassign [lindex $ours 0] pins key net
    dict set nets [$net getName] $net
    foreach other [lrange $ours 1 end] { lappend kept [lindex $other 1] }
    lappend boxes [list $layer [expr {round($x1 * $dbu) - $bloat}] [expr {round($y1 * $dbu) - $bloat}] \
      [expr {round($x2 * $dbu) + $bloat}] [expr {round($y2 * $dbu) + $bloat}] $kept]
  }
  set boxes [lsort -unique $boxes]
  eco_write_lines $scratch/obstructions.txt $boxes

  set moving {}
  dict for {name net} $nets { dict set moving [string map {\\ {}} $name] 1 }
  set active {}
  foreach box $boxes {
    set free 1
    foreach key [lindex $box 5] {
      if {[dict exists $moving $key]} { set free 0 }
    }
    if {$free} { lappend active [lrange $box 0 4] }
  }
  eco_write_lines $folder/obstructions.txt $active

  set guides [open $folder/touched.guide w]
  dict for {name net} $nets {
    if {![llength [$net getGuides]]} { error "net $name has no route guide" }
    puts $guides "$name\n("
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $guides "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $guides ")"
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  close $guides
  eco_write_lines $folder/touched.txt [dict keys $nets]
  puts "eco repair $round: [dict size $nets] nets routed again, [llength $active] of [llength $boxes] obstructions in the route"
  write_def $folder/held.def
  save_stage $folder/patched.odb
}

# The route's obstructions, after its DEF is read.
proc eco_add_obstructions {folder} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach line [eco_read_lines $folder/obstructions.txt] {
    lassign $line name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "no layer $name for an obstruction" }
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  }
}

# Held wiring as obstructions. The router's checker found the corners between routed nets
# and held wiring once the held shapes were obstructions: on the spliced layout of the first
# trial round, over x 38 to 52 um and y 110 to 122 um, it found none of the four corner
# markers there with the held nets as special wiring and all four with them as obstructions.
# So before the route, every net that it does not route gives each shape of its wiring, via
# enclosures and cuts included, to an obstruction on that layer, loses the wiring and is made
# special, which the router leaves alone; eco_route then holds nothing more. Each obstruction
# stands alone, so the seams inside a held net show corners of their own, which only makes
# the route more careful near them. The router's patches are not read (dbWirePathItr skips
# them); the check after the splice reads the real layout, patches included. The caller has
# read the route's DEF.
proc eco_hold_as_obstructions {folder} {
  set block [ord::get_db_block]
  set touched {}
  foreach name [eco_read_lines $folder/touched.txt] { dict set touched $name 1 }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held 0
  set boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set origin [$via getBBox]
          set dx [expr {[$shape xMin] - [$origin xMin]}]
          set dy [expr {[$shape yMin] - [$origin yMin]}]
          foreach box [$via getBoxes] {
            odb::dbObstruction_create $block [$box getTechLayer] [expr {[$box xMin] + $dx}] \
              [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
            incr boxes
          }
        } else {
          odb::dbObstruction_create $block [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax]
          incr boxes
        }
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  puts "eco: $held nets held as $boxes obstructions"
}

# The driver's loop: check the database DB, route the markers' nets again, splice, check
# again, at most ROUNDS times. RUN is the driver's step runner.
proc eco_repair_loop {run db scratch rounds} {
  file copy -force $scratch/touched.txt $scratch/routed.txt
  file delete $scratch/obstructions.txt {*}[glob -nocomplain $scratch/markers_*.txt $scratch/check_*.rpt]
  file delete -force {*}[glob -nocomplain -type d $scratch/repair_*]
  for {set round 1} {1} {incr round} {
    $run check ECO_DB $db ECO_ROUND $round
    set markers [llength [eco_read_lines $scratch/markers_$round.txt]]
    if {!$markers} {
      puts "eco repair: no markers on routed nets after [expr {$round - 1}] repair rounds"
      return
    }
    if {$round > $rounds} {
      error "$markers markers on routed nets are left after $rounds repair rounds"
    }
    $run repair_prepare ECO_DB $db ECO_ROUND $round
    $run repair_route ECO_ROUND $round
    $run repair_splice ECO_DB $db ECO_ROUND $round
    set routed [eco_read_lines $scratch/routed.txt]
    eco_write_lines $scratch/routed.txt \
      [lsort -unique [concat $routed [eco_read_lines $scratch/repair_$round/touched.txt]]]
  }
}
