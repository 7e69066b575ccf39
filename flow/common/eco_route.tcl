# Both levels' ECOs legalize only new and resized cells, and route again only the nets that
# change, from a DEF in which every other net is held as special wiring.

# an instance's master, place and orientation; the threshold voltage is left out, since its
# twins share outline and pins and need no new wiring
proc footprint {inst} {
  set box [$inst getBBox]
  regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} master
  return [list $master [$box xMin] [$box yMin] [$inst getOrient]]
}

# a net's pins, sorted
proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

# the placed cells and the nets' pins, before any cell is added
proc eco_record {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  foreach inst [$block getInsts] { puts $out [list inst [$inst getName] [footprint $inst]] }
  foreach net [$block getNets] {
    if {![$net isSpecial]} { puts $out [list net [$net getName] [connections $net]] }
  }
  close $out
}

# A buffer goes in front of one endpoint's own pin, built by odb: insert_buffer -load_pins
# stopped on a floating-point exception.
proc eco_buffer_pin {master pin name} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  set driven [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $driven
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc eco_legalize {db scratch} {
  global signal_layers clock_layers route_adjustments
  read_db $db
  set block [ord::get_db_block]
  set before {}
  set nets_before {}
  set in [open $scratch/before.txt]
  while {[gets $in line] >= 0} {
    lassign $line kind name value
    if {$kind eq "inst"} { dict set before $name $value } else { dict set nets_before $name $value }
  }
  close $in

  # only new and resized cells are legalized
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] ne [lindex [footprint $inst] 0]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # every net whose pins changed, and the nets of new, resized or moved cells
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [connections $net]} {
      dict set touched $name $net
    }
  }
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      if {[dict get $before $name] eq [footprint $inst]} continue
      puts "eco: changed $name from [dict get $before $name] to [footprint $inst]"
      incr changed
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  # Held M1 and M2 wiring over a new or moved cell can leave the router no access to its
  # pins, and shorted there, so the nets that have such wiring are routed again as well.
  set tile 2000
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} continue
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set x [expr {[$box xMin] / $tile}]} {$x <= [$box xMax] / $tile} {incr x} {
      for {set y [expr {[$box yMin] / $tile}]} {$y <= [$box yMax] / $tile} {incr y} {
        dict lappend cells $x,$y $outline
      }
    }
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set covering 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    $paths begin $wire
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
        } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} continue
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        for {set x [expr {$x1 / $tile}]} {!$hit && $x <= $x2 / $tile} {incr x} {
          for {set y [expr {$y1 / $tile}]} {!$hit && $y <= $y2 / $tile} {incr y} {
            if {![dict exists $cells $x,$y]} continue
            foreach outline [dict get $cells $x,$y] {
              lassign $outline cx1 cy1 cx2 cy2
              if {$x1 < $cx2 && $cx1 < $x2 && $y1 < $cy2 && $cy1 < $y2} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      dict set touched [$net getName] $net
      incr covering
    }
  }
  puts "eco: $covering nets with wiring over new or moved cells"

  # nets under the router's markers are routed again too
  set in [open [report_path route_drc.rpt]]
  foreach {match name} [regexp -all -inline -line {^\s*srcs:.*net:(\S+)} [read $in]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "no net $name from the route's markers" }
    dict set touched [$net getName] $net
  }
  close $in

  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: $added cells added, $changed changed, [dict size $touched] nets routed again"

  # Guides for the changed nets come from a global route of the whole design, which the
  # route step reads for those nets only.
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file [report_path congestion_eco.rpt]
  global_connect

  # design, guides and net list for the route
  set out [open $scratch/touched.txt w]
  set guides [open $scratch/touched.guide w]
  dict for {name net} $touched {
    if {![llength [$net getGuides]]} { error "net $name has no route guide" }
    puts $out $name
    puts $guides "$name\n("
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $guides "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $guides ")"
  }
  close $out
  close $guides
  write_def $scratch/held.def
  save_stage $scratch/patched.odb
}

# Changed nets are routed from a DEF in which every other net is special wiring. On the
# routed database itself the router visits every net in its first pass and takes as long as
# the full route, while special wiring is only an obstacle to it. The caller reads the
# technology and the DEF.
proc eco_route {scratch iterations} {
  global signal_layers clock_layers
  set block [ord::get_db_block]
  set in [open $scratch/touched.txt]
  set touched [dict create]
  foreach name [split [string trim [read $in]] "\n"] { dict set touched $name 1 }
  close $in

  # held nets as special boxes
  set held 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set box [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
            [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  puts "eco: $held nets held, [dict size $touched] to route"

  read_guides $scratch/touched.guide
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc [report_path eco_drc.rpt] \
    -droute_end_iter $iterations -verbose 1

  # wiring of the routed nets, one decoder step a line
  set out [open $scratch/wires.txt w]
  set decoder [odb::dbWireDecoder]
  set opcodes {0 path 1 junction 2 short 3 vwire 4 point 5 point_ext 6 via 7 tech_via
    8 rect 9 iterm 10 bterm 11 rule}
  dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in the routed design" }
    puts $out [list net $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set code [$decoder next]] != 12} {
      if {![dict exists $opcodes $code]} { error "unknown wire opcode $code on $name" }
      set op [dict get $opcodes $code]
      switch $op {
        path { puts $out [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
        junction - short - vwire {
          puts $out [list $op [$decoder getJunctionValue] [[$decoder getLayer] getName] \
            [$decoder getWireType]]
        }
        point { puts $out [list point {*}[$decoder getPoint] [$decoder getJunctionId]] }
        point_ext {
          puts $out [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
        }
        via { puts $out [list via [[$decoder getVia] getName] [$decoder getJunctionId]] }
        tech_via {
          puts $out [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
        }
        rect {
          # the decoder returns a patch only by reference, so it is read from the wire
          set id [$decoder getJunctionId]
          set deltas {}
          for {set i 0} {$i < 4} {incr i} { lappend deltas [$wire getData [expr {$id + $i}]] }
          puts $out [list rect {*}$deltas]
        }
        iterm {
          set iterm [$decoder getITerm]
          puts $out [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        bterm { puts $out [list bterm [[$decoder getBTerm] getName]] }
        rule { puts $out [list rule [[[$decoder getRule] getNonDefaultRule] getName]] }
      }
    }
  }
  close $out
}

proc eco_find_layer {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} { error "no layer $name" }
  return $layer
}

# A path's rule, if any, comes on the line after it.
proc eco_start_path {encoder pending rule} {
  global eco_junctions
  lassign $pending op arg layer type
  set options [list $type]
  if {$rule ne ""} {
    set ndr [[ord::get_db_block] findNonDefaultRule $rule]
    if {$ndr eq "NULL"} { set ndr [[ord::get_db_tech] findNonDefaultRule $rule] }
    if {$ndr eq "NULL"} { error "no non-default rule $rule" }
    lappend options [$ndr getLayerRule [eco_find_layer $layer]]
  }
  switch $op {
    path { $encoder newPath [eco_find_layer $layer] {*}$options }
    junction { $encoder newPath [dict get $eco_junctions $arg] {*}$options }
    short { $encoder newPathShort [dict get $eco_junctions $arg] [eco_find_layer $layer] {*}$options }
    vwire {
      $encoder newPathVirtualWire [dict get $eco_junctions $arg] [eco_find_layer $layer] {*}$options
    }
  }
}

# the routed wiring onto the patched database
proc eco_splice {scratch out} {
  global eco_junctions
  read_db $scratch/patched.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  set net NULL
  set pending {}
  set in [open $scratch/wires.txt]
  while {[gets $in line] >= 0} {
    set op [lindex $line 0]
    if {$pending ne "" && $op ne "rule"} {
      eco_start_path $encoder $pending ""
      set pending {}
    }
    switch $op {
      net {
        if {$net ne "NULL"} { $encoder end }
        set name [lindex $line 1]
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "no net $name for the routed wiring" }
        if {[$net getWire] ne "NULL"} { error "net $name is wired already" }
        set eco_junctions {}
        $encoder begin [odb::dbWire_create $net]
      }
      path { set pending [list path - [lindex $line 1] [lindex $line 2]] }
      junction - short - vwire { set pending $line }
      rule {
        eco_start_path $encoder $pending [lindex $line 1]
        set pending {}
      }
      point {
        lassign $line op x y id
        dict set eco_junctions $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $line op x y ext id
        dict set eco_junctions $id [$encoder addPoint $x $y $ext]
      }
      tech_via {
        set via [$tech findVia [lindex $line 1]]
        if {$via eq "NULL"} { error "no technology via [lindex $line 1]" }
        dict set eco_junctions [lindex $line 2] [$encoder addTechVia $via]
      }
      via {
        set via [$block findVia [lindex $line 1]]
        if {$via eq "NULL"} { error "the router made via [lindex $line 1], which this design lacks" }
        dict set eco_junctions [lindex $line 2] [$encoder addVia $via]
      }
      rect { $encoder addRect {*}[lrange $line 1 4] }
      iterm {
        set iterm [$block findITerm "[lindex $line 1]/[lindex $line 2]"]
        if {$iterm eq "NULL"} { error "no pin [lindex $line 1]/[lindex $line 2]" }
        $encoder addITerm $iterm
      }
      bterm { $encoder addBTerm [$block findBTerm [lindex $line 1]] }
      default { error "unknown wiring line: $line" }
    }
  }
  if {$pending ne ""} { eco_start_path $encoder $pending "" }
  if {$net ne "NULL"} { $encoder end }
  close $in

  set in [open $scratch/touched.txt]
  set unrouted {}
  foreach name [split [string trim [read $in]] "\n"] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
  }
  close $in
  if {[llength $unrouted]} {
    error "[llength $unrouted] changed nets came back unrouted: [lrange $unrouted 0 9]"
  }

  set in [open [report_path eco_drc.rpt]]
  set markers [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
  puts "eco route: $markers violations"
  save_stage $out
}
