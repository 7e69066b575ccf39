set eco_script [file normalize [info script]]
set here [file dirname $eco_script]
source $here/../common/setup.tcl
source $here/../common/extraction.tcl
source $here/../common/eco_route.tcl
source $here/../eco/route_repair.tcl
source $here/../common/scan.tcl
source $here/../swizzler_partition/settings.tcl
source $here/../swizzler_partition/route_settings.tcl

# setup margin of the threshold voltage repair, in ps, as in the base partition's ECO
set eco_setup_margin 5

# Each step runs in a session of its own, as in the base partition's ECO.
set scratch [file join [file dirname $::env(OUT)] eco]
if {![info exists ::env(ECO_STEP)]} {
  proc run_step {step args} {
    set start [clock seconds]
    set ::env(ECO_STEP) $step
    foreach {key value} $args { set ::env($key) $value }
    exec openroad -no_init -no_splash -exit $::eco_script >@ stdout 2>@ stderr
    foreach {key value} $args { unset ::env($key) }
    unset ::env(ECO_STEP)
    puts "eco: step $step [expr {[clock seconds] - $start}] s"
  }
  file mkdir $scratch
  run_step extract ECO_DB $::env(IN) ECO_SPEF $scratch/before.spef
  run_step report ECO_DB $::env(IN) ECO_SPEF $scratch/before.spef ECO_CORNER slow ECO_LABEL before
  run_step report ECO_DB $::env(IN) ECO_SPEF $scratch/before.spef ECO_CORNER fast ECO_LABEL before
  run_step apply
  run_step legalize
  run_step route
  run_step splice
  eco_repair_loop run_step $scratch/spliced.odb $scratch $eco_repair_rounds
  run_step extract ECO_DB $scratch/spliced.odb ECO_SPEF $scratch/after.spef
  run_step repair
  run_step hold
  run_step report ECO_DB $::env(OUT) ECO_SPEF $scratch/after.spef ECO_CORNER slow ECO_LABEL after
  run_step report ECO_DB $::env(OUT) ECO_SPEF $scratch/after.spef ECO_CORNER fast ECO_LABEL after
  exit
}

# One corner a session, the SPEF read before the constraints, as sign-off times the layout.
proc open_extracted {db spef corner} {
  global platform_dir dont_use clock_wire_layer
  set_thread_count $::env(NUM_CORES)
  read_corner_libraries [list $corner]
  read_db $db
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  read_spef -corner $corner $spef
  read_constraints $::env(SDC)
  set_dont_use $dont_use
}

# Swapping a master calls the global router's callbacks, which crashed without a global route
# in the session, so one is made first, as in the base partition's ECO. The SPEF then replaces
# that estimate on every routed net.
proc open_for_swaps {db spef corner} {
  global platform_dir dont_use clock_wire_layer signal_layers clock_layers route_adjustments
  set_thread_count $::env(NUM_CORES)
  read_corner_libraries [list $corner]
  read_db $db
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
  read_spef -corner $corner $spef
  read_constraints $::env(SDC)
  set_dont_use $dont_use
}

# The database spells brackets in instance names with a backslash, the netlists without.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { set inst [$block findInst $name] }
  if {$inst eq "NULL"} { error "the patch names $name, which the database lacks" }
  return $inst
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [inst_center $a] ax ay
  lassign [inst_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# the clock gate or port whose clock reaches a register, through the tree's buffers
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    if {[regexp {^ICG} [[$source getMaster] getName]]} { return [list gate [$source getName]] }
    if {![is_repeater [$source getMaster]]} { return "" }
    set iterm [signal_iterm $source INPUT]
  }
  return ""
}

# A port is read behind its input buffer, and an output port is driven through its own.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "the patch names port $name, which the database lacks" }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 1 && [is_repeater [[[lindex $loads 0] getInst] getMaster]]} {
    return [[signal_iterm [[lindex $loads 0] getInst] OUTPUT] getNet]
  }
  return $net
}

proc output_driver {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "the patch names port $name, which the database lacks" }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_repeater [[$driver getInst] getMaster]]} {
    return [signal_iterm [$driver getInst] INPUT]
  }
  return $bterm
}

# A threshold voltage twin keeps the outline and the pins, so the wiring and its SPEF stay valid.
proc swap_vt {inst vt} {
  set master [[$inst getMaster] getName]
  if {![regsub {_(R|L|SL)$} $master "_$vt" twin] || $twin eq $master} { return 0 }
  set twin [[ord::get_db] findMaster $twin]
  if {$twin eq "NULL"} { return 0 }
  $inst swapMaster $twin
  return 1
}

proc report_extracted_timing {label corner} {
  foreach side {max min} {
    puts "eco: $label $corner [expr {$side eq {max} ? {setup} : {hold}}]"
    report_worst_slack -$side -digits 2
    report_tns -digits 1
    report_checks -path_delay $side -format end -group_path_count 20 -slack_max 0 -digits 2
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

set ::clock_tree_built 1
switch $::env(ECO_STEP) {
  extract {
    read_db $::env(ECO_DB)
    set_kit_via_resistances
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
  }

  report {
    set corner $::env(ECO_CORNER)
    open_extracted $::env(ECO_DB) $::env(ECO_SPEF) $corner
    report_extracted_timing $::env(ECO_LABEL) $corner
    # timing at the endpoints that the patch reconnected or added
    if {$::env(ECO_LABEL) eq "after" && [file exists $scratch/endpoints.txt]} {
      set in [open $scratch/endpoints.txt]
      set side [expr {$corner eq "fast" ? "min" : "max"}]
      foreach pin [split [string trim [read $in]] "\n"] {
        report_checks -to [get_pins $pin] -path_delay $side -format end -digits 2
      }
      close $in
    }
  }

  apply {
    set_thread_count $::env(NUM_CORES)
    read_db $::env(IN)
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Fill goes, so that new cells find room, and is placed again by the final stage.
    set fill 0
    foreach inst [$block getInsts] {
      if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill
      }
    }
    puts "eco: $fill fill cells removed"
    eco_record $scratch/before.txt

    set in [open $::env(PATCH)]
    set commands [split [string trim [read $in]] "\n"]
    close $in

    # new cells and their nets
    set nets {}
    set added {}
    set flops {}
    foreach command $commands {
      if {[lindex $command 0] ne "add"} continue
      lassign $command kind name master pins
      set twin [$db findMaster $master]
      if {$twin eq "NULL"} { error "no master $master for $name" }
      set inst [odb::dbInst_create $block $twin [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} { error "could not create $name" }
      dict set added [$inst getName] $pins
      if {[is_scan_flop $inst]} { lappend flops $inst }
      foreach {pin reference} $pins {
        if {[lindex $reference 0] eq "net" && ![dict exists $nets [lindex $reference 1]]} {
          dict set nets [lindex $reference 1] [odb::dbNet_create $block [lindex $reference 1]]
        }
      }
    }

    proc resolve {reference} {
      upvar nets nets block block
      lassign $reference kind name pin
      switch $kind {
        net { return [dict get $nets $name] }
        port { return [port_net $name] }
        pin {
          set iterm [[find_inst $name] findITerm $pin]
          if {$iterm eq "NULL"} { error "$name has no pin $pin" }
          set net [$iterm getNet]
          if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "late_eco_[[$iterm getInst] getName]_$pin"]
            $iterm connect $net
          }
          return $net
        }
        default { error "no net for $reference in this stage" }
      }
    }

    dict for {name pins} $added {
      set inst [$block findInst $name]
      foreach {pin reference} $pins {
        if {[lindex $reference 0] eq "clock"} continue
        [$inst findITerm $pin] connect [resolve $reference]
      }
    }

    # endpoints
    set lost {}
    set endpoints {}
    foreach command $commands {
      if {[lindex $command 0] ne "reconnect"} continue
      if {[lindex $command 1] eq "output"} {
        lassign $command kind side port reference
        set target [output_driver $port]
        set label "port $port"
      } else {
        lassign $command kind side name pin reference
        set target [[find_inst $name] findITerm $pin]
        set label "[[$target getInst] getName]/$pin"
      }
      set old [$target getNet]
      $target disconnect
      $target connect [resolve $reference]
      if {$old ne "NULL"} { lappend lost [$old getName] }
      lappend endpoints $label
      puts "eco: $label reconnected"
    }

    # removed registers, each chain closed over its place
    set floating {}
    set removed 0
    foreach command $commands {
      if {[lindex $command 0] ne "remove"} continue
      set inst [find_inst [lindex $command 1]]
      set scan_in [[$inst findITerm SI] getNet]
      set output [[$inst findITerm QN] getNet]
      set data [[$inst findITerm D] getNet]
      if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
          if {$iterm eq [$inst findITerm QN]} continue
          set load [$iterm getInst]
          set chained [expr {[[$iterm getMTerm] getName] eq "SI"}]
          if {!$chained && [is_repeater [$load getMaster]]} {
            foreach next [[[signal_iterm $load OUTPUT] getNet] getBTerms] {
              if {[string match scan_out* [$next getName]]} { set chained 1 }
            }
          }
          if {$chained} {
            $iterm disconnect
            $iterm connect $scan_in
            puts "eco: chain closed to [$load getName] over [$inst getName]"
          }
        }
        lappend floating [$output getName]
      }
      if {$data ne "NULL"} { lappend lost [$data getName] }
      puts "eco: [$inst getName] removed"
      odb::dbInst_destroy $inst
      incr removed
    }

    # gates left without loads
    # Only logic is swept: clock, scan enable and port buffers, registers and macros stay.
    set swept 0
    while {[llength $lost]} {
      set lost [lassign $lost name]
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      if {[$net getSigType] in {CLOCK POWER GROUND} || [llength [$net getBTerms]]} continue
      set loaded 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set loaded 1; break }
      }
      if {$loaded} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock] || [regexp {^(SDF|DFF|ICG|fakeram|TAP)} $master]} continue
      set busy 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal]} { set busy 1 }
          }
        }
      }
      if {$busy} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend lost [[$iterm getNet] getName] }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr swept
    }
    puts "eco: $swept gates swept"

    foreach name $floating {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      set loads {}
      foreach iterm [$net getITerms] { lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
      if {[llength $loads]} { error "a removed register still drives [lrange $loads 0 5]" }
      odb::dbNet_destroy $net
    }

    # places at the centre of each new cell's nets
    # A cell that meets only new cells takes its place from theirs, so the pass is repeated.
    set new_cells [dict keys $added]
    set places {}
    for {set round 0} {$round < 3} {incr round} {
      foreach name $new_cells {
        set inst [$block findInst $name]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
          set members [$net getITerms]
          # a wide net counts by its driver only
          if {[llength $members] > 16} { set members [list [$net getFirstOutput]] }
          foreach member $members {
            if {$member eq "NULL" || $member eq $iterm} continue
            set other [$member getInst]
            if {[dict exists $added [$other getName]]} {
              if {![dict exists $places [$other getName]]} continue
              lassign [dict get $places [$other getName]] x y
            } else {
              lassign [inst_center $other] x y
            }
            lappend xs $x
            lappend ys $y
          }
        }
        if {![llength $xs]} continue
        dict set places $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach name $new_cells {
      if {![dict exists $places $name]} { error "no place found for $name" }
      set inst [$block findInst $name]
      lassign [dict get $places $name] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend xs [expr {$x / double($dbu)}]
      lappend ys [expr {$y / double($dbu)}]
    }
    if {[llength $xs]} {
      puts [format "eco: new cells placed within x %.1f to %.1f um, y %.1f to %.1f um" \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    }

    # nearest copy of each existing signal
    # A new load takes the net of the nearest buffer below the driver that the patch names. On
    # the driver's own net, rst_n's first buffer, three new loads 40 um away slowed the reset
    # to the queue's clock gates by 12 ps at SS.
    set moved 0
    foreach name $new_cells {
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $nets [$net getName]]} continue
        if {[$net getSigType] ne "SIGNAL"} continue
        set best $net
        set driver [$net getFirstOutput]
        set best_distance [expr {$driver eq "NULL" ? 1e12 : [distance $inst [$driver getInst]]}]
        set frontier [list $net]
        for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
          set next {}
          foreach copy $frontier {
            foreach load [$copy getITerms] {
              set buffer [$load getInst]
              if {![$load isInputSignal] || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} continue
              if {[dict exists $added [$buffer getName]]} continue
              set output [[signal_iterm $buffer OUTPUT] getNet]
              if {$output eq "NULL" || [llength [$output getBTerms]] || [$output getSigType] ne "SIGNAL"} continue
              lappend next $output
              set d [distance $inst $buffer]
              if {$d < $best_distance} {
                set best $output
                set best_distance $d
              }
            }
          }
          set frontier $next
        }
        if {$best ne $net} {
          $iterm disconnect
          $iterm connect $best
          incr moved
        }
      }
    }
    puts "eco: $moved new loads on a nearer copy of their signal"

    # New flops hang on the clock leaf of the nearest register behind the same clock gate or
    # port, take its scan enable, and enter its chain just ahead of it.
    set registers {}
    foreach inst [$block getInsts] {
      if {[is_scan_flop $inst] && [lsearch -exact $flops $inst] < 0} { lappend registers $inst }
    }
    foreach flop $flops {
      lassign [dict get [dict get $added [$flop getName]] CLK] kind source name
      set wanted [list $source [string map {[ \\[ ] \\]} $name]]
      set best ""
      foreach register $registers {
        if {[clock_source $register] ne $wanted} continue
        set d [distance $flop $register]
        if {$best eq "" || $d < $best_distance} {
          set best $register
          set best_distance $d
        }
      }
      if {$best eq ""} { error "no register is clocked from $wanted for [$flop getName]" }
      [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
      [$flop findITerm SE] connect [[$best findITerm SE] getNet]
      set scan_in [[$best findITerm SI] getNet]
      [$best findITerm SI] disconnect
      [$flop findITerm SI] connect $scan_in
      [$best findITerm SI] connect [[$flop findITerm QN] getNet]
      lappend endpoints "[$flop getName]/D"
      puts [format "eco: %s on the clock leaf of %s, %.1f um away, ahead of it in its chain" [$flop getName] \
        [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }

    set out [open $scratch/endpoints.txt w]
    foreach label $endpoints {
      if {![string match "port *" $label]} { puts $out $label }
    }
    close $out
    puts "eco: [llength $new_cells] cells added ([llength $flops] flops), $removed registers removed"
    save_stage $scratch/applied.odb
  }

  legalize { eco_legalize $scratch/applied.odb $scratch }

  route {
    set_thread_count $::env(ROUTE_CORES)
    read_technology
    read_def $scratch/held.def
    eco_hold_as_obstructions $scratch
    eco_route $scratch $route_iterations
  }

  splice { eco_splice $scratch $scratch/spliced.odb }

  check {
    set_thread_count $::env(ROUTE_CORES)
    read_db $::env(ECO_DB)
    eco_check $scratch $::env(ECO_ROUND)
  }

  repair_prepare {
    read_db $::env(ECO_DB)
    eco_repair_prepare $scratch $::env(ECO_ROUND)
  }

  repair_route {
    set_thread_count $::env(ROUTE_CORES)
    read_technology
    read_def $scratch/repair_$::env(ECO_ROUND)/held.def
    eco_hold_as_obstructions $scratch/repair_$::env(ECO_ROUND)
    eco_add_obstructions $scratch/repair_$::env(ECO_ROUND)
    eco_route $scratch/repair_$::env(ECO_ROUND) $route_iterations
  }

  repair_splice { eco_splice $scratch/repair_$::env(ECO_ROUND) $::env(ECO_DB) }

  repair {
    open_for_swaps $scratch/spliced.odb $scratch/after.spef slow

    # setup on the extracted layout, by threshold voltage alone
    report_worst_slack -max -digits 2
    set total 0
    for {set round 0} {$round < 10} {incr round} {
      set swapped 0
      foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
          -slack_max $eco_setup_margin] {
        foreach point [get_property $end points] {
          set pin [get_property $point pin]
          if {[get_property $pin is_port]} continue
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          if {[regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]]} continue
          incr swapped [swap_vt $inst SL]
        }
      }
      puts "eco: setup round $round, $swapped cells in SLVT"
      incr total $swapped
      if {!$swapped} break
    }
    puts "eco: $total cells in SLVT"
    report_worst_slack -max -digits 2
    save_stage $::env(OUT)
  }

  hold {
    # Hold at FF, by the opposite swap: each cell of a short path but its ends goes one
    # threshold voltage slower (SLVT to LVT, LVT to RVT).
    open_for_swaps $::env(OUT) $scratch/after.spef fast
    report_worst_slack -min -digits 2
    set total 0
    for {set round 0} {$round < 3} {incr round} {
      set swapped 0
      foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
          -slack_max 0] {
        foreach point [get_property $end points] {
          set pin [get_property $point pin]
          if {[get_property $pin is_port]} continue
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          set master [[$inst getMaster] getName]
          if {[regexp {^(SDF|DFF|ICG|fakeram)} $master]} continue
          if {[string match *_SL $master]} {
            incr swapped [swap_vt $inst L]
          } elseif {[string match *_L $master]} {
            incr swapped [swap_vt $inst R]
          }
        }
      }
      puts "eco: hold round $round, $swapped cells one threshold voltage slower"
      incr total $swapped
      if {!$swapped} break
    }
    puts "eco: $total cells slower for hold"
    report_worst_slack -min -digits 2
    save_stage $::env(OUT)
  }
}
