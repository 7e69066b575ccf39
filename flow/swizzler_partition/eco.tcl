set eco_script [file normalize [info script]]
set here [file dirname $eco_script]
source $here/../common/setup.tcl
source $here/../common/extraction.tcl
source $here/../common/eco_route.tcl
source $here/settings.tcl
source $here/route_settings.tcl

# setup margin of the threshold voltage repair, in ps
set eco_setup_margin 5

# hold margin at FF on the register file grants, in ps
# The top reads these inputs against its own reference register, which its tree clocks earlier
# at FF, against the partition's registers, than the partition's own reference: the partition
# read +11.6 ps of hold at FF from rf_grant_bank[2] into u_drain_control.written[2], where the
# top's sign-off read -4.6 ps on the views of the same layout (16.2 ps apart). The grants are
# repaired to this margin, the rest of the inputs to none; the specification's port budgets
# give its derivation. At 0 the step is left out.
set grant_hold_margin 20
set grant_hold_cell BUFx2_ASAP7_75t_R

# Each step runs in a session of its own, started by this script without ECO_STEP, so that
# no session holds the design while the router runs.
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
  run_step setup
  if {$grant_hold_margin > 0} { run_step hold }
  run_step legalize
  run_step route
  run_step splice
  run_step extract ECO_DB $::env(OUT) ECO_SPEF $scratch/after.spef
  run_step report ECO_CORNER slow
  run_step report ECO_CORNER typical
  run_step report ECO_CORNER fast
  exit
}

# One corner a session, its SPEF read before the constraints, as sign-off times the layout.
# The input and output delays count from the register nearest the mean clock arrival, which
# the SDC picks when it is read: read before the SPEF, it picked a register 12 ps early at the
# slow corner, and setup read -24.8 ps where sign-off read -37.6. With both corners in one
# session, hold read -8.0 ps where sign-off read +0.6.
# Swapping a cell's master calls the global router's callbacks, which crashed (signal 11)
# without a global route in the session, so each session routes globally first. The SPEF
# then replaces that estimate on every routed net.
proc open_routed {db spef corner} {
  global platform_dir dont_use signal_layers clock_layers clock_wire_layer route_adjustments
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

proc report_routed_timing {side} {
  report_worst_slack -$side -digits 2
  report_tns -digits 1
  report_checks -path_delay $side -format end -group_path_count 40 -slack_max 0 -digits 2
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# A cell swapped for its twin of another threshold voltage keeps its outline and its pins,
# so the wiring and its SPEF stay valid.
proc swap_vt {inst vt} {
  set master [[$inst getMaster] getName]
  if {![regsub {_(R|L|SL)$} $master "_$vt" twin] || $twin eq $master} { return 0 }
  set twin [[ord::get_db] findMaster $twin]
  if {$twin eq "NULL"} { return 0 }
  $inst swapMaster $twin
  return 1
}

# {offset register}: the registers in the fan-out of a data input or the fan-in of an output
# whose clock arrives more than aim ps after the mean, by the measure of the SDC's helper.
# The clock and the scan controls, which both modes hold by case analysis, are left out.
proc late_port_registers {aim} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [lindex [dict values $means] 0]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk" && ![string match scan_* [get_full_name $port]]} { lappend inputs $port }
  }
  set fed {}
  foreach end [get_fanout -from $inputs -endpoints_only -flat] {
    if {![get_property $end is_port]} { dict set fed [get_full_name [get_cells -of_objects $end]] 1 }
  }
  set late {}
  dict for {pin corners} $pins {
    set offset [expr {([lindex [dict values $corners] 0] - $mean) * 1e12}]
    if {$offset <= $aim} continue
    set register [$pin instance]
    set port [dict exists $fed [get_full_name $register]]
    if {!$port} {
      set outputs [get_pins -of_objects $register -filter "direction == output"]
      foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        if {[get_property $end is_port]} { set port 1; break }
      }
    }
    if {$port} { lappend late [list $offset [sta::sta_to_db_inst $register]] }
  }
  return $late
}

# the clock pins with the most slew, in ps
proc report_clock_slew {count} {
  set slews {}
  foreach pin [sta::all_registers -clock_pins] {
    lappend slews [list [expr {[get_property $pin slew_max] * 1.0}] [get_full_name $pin]]
  }
  foreach slew [lrange [lsort -real -decreasing -index 0 $slews] 0 [expr {$count - 1}]] {
    puts [format "eco: clock slew %.1f ps at %s" {*}$slew]
  }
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

  setup {
    open_routed $::env(IN) $scratch/before.spef slow
    set block [ord::get_db_block]
    report_routed_timing max

    eco_record $scratch/before.txt

    # threshold voltages, by swap_vt, so that the timing below stays that of sign-off
    # The worst setup paths ran from rst_n into clock gate enables (-37.6 ps at SS): the tree
    # clocks the gates about 170 ps before the registers, and a gate asked 87 ps of setup of
    # an enable with 171 ps of slew. The gates go to SLVT, which asks less setup and passes
    # the clock sooner. So that the free registers keep their place beside the gated ones,
    # the delay buffers at the root of the register tree go to SLVT as well. Both move the
    # mean clock arrival, from which the ports' budgets count, about 20 ps earlier.
    set count 0
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] || [string match delaybuf_* [$inst getName]]} {
        incr count [swap_vt $inst SL]
      }
    }
    puts "eco: $count clock gates and root delay buffers in SLVT"
    report_routed_timing max

    # port registers clocked late
    # A port register clocked more than port_skew_aim after the mean at SS gets its leaf
    # buffer in SLVT, or the branch buffer above once the leaf is, in up to three rounds;
    # sign-off allows 44.65 ps. The registers behind the far copy at y = 51 um read 57 ps.
    set port_skew_aim 38.0
    for {set round 0} {$round < 3} {incr round} {
      set swapped {}
      foreach late [late_port_registers $port_skew_aim] {
        lassign $late offset register
        set net [[$register findITerm CLK] getNet]
        for {set level 0} {$level < 2 && $net ne "NULL"} {incr level} {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL"} break
          set buffer [$driver getInst]
          if {![regexp {^BUF} [[$buffer getMaster] getName]]} break
          if {[dict exists $swapped [$buffer getName]]} break
          if {[swap_vt $buffer SL]} {
            dict set swapped [$buffer getName] 1
            puts [format "eco: %s clocked %.1f ps after the mean, %s in SLVT" [$register getName] $offset [$buffer getName]]
            break
          }
          set net [[$buffer findITerm A] getNet]
        }
      }
      if {![dict size $swapped]} break
    }

    # setup on the extracted layout
    # The cells of each path under eco_setup_margin at SS, registers, clock gates and the
    # SRAMs aside, go to SLVT, until no path has a cell left to swap.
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
      if {!$swapped} break
    }
    report_routed_timing max

    # far clock sinks
    # A register more than far_branch_distance from its clock buffer moves to the buffer
    # nearest to it among that buffer's siblings (buffers on the same net), when that one is
    # at most half as far, so it keeps its depth. u_drain_control.first_reg[6] hung 52 um from
    # its buffer and saw 67.5 ps of clock slew at TT, over the 60 ps that sign-off allows.
    # This changes clock nets, whose parasitics this session could not estimate again
    # (EST-0104), so it comes last, and the routed result is timed afresh.
    set dbu [$block getDbUnitsPerMicron]
    set far [expr {round($far_branch_distance * $dbu)}]
    proc distance {a b} {
      lassign [$a getLocation] ax ay
      lassign [$b getLocation] bx by
      return [expr {abs($ax - $bx) + abs($ay - $by)}]
    }
    set moves {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set driver [$driver getInst]
      if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
      set siblings {}
      foreach iterm [[[$driver findITerm A] getNet] getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $driver || ![$iterm isInputSignal]} continue
        if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_u_slot_ram* [$inst getName]]} continue
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        lappend siblings $inst
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {![regexp {^(SDF|DFF)} $master]} continue
        set now [distance $driver $load]
        if {$now <= $far} continue
        set best ""
        foreach sibling $siblings {
          set d [distance $sibling $load]
          if {$best eq "" || $d < $best_distance} {
            set best $sibling
            set best_distance $d
          }
        }
        if {$best eq "" || 2 * $best_distance > $now} continue
        lappend moves [list $iterm [[$best findITerm Y] getNet]]
        puts [format "eco: clock load %s moves from %s (%.1f um) to %s (%.1f um)" [$load getName] \
          [$driver getName] [expr {double($now) / $dbu}] [$best getName] [expr {double($best_distance) / $dbu}]]
      }
    }
    foreach move $moves {
      lassign $move iterm net
      $iterm disconnect
      $iterm connect $net
    }
    puts "eco: [llength $moves] clock loads moved"

    save_stage $scratch/setup.odb
  }

  hold {
    # The grants' hold at FF with the top's margin. A buffer goes in front of each short
    # endpoint's own pin: the repair's own choice, at the port, lengthened the grant's path to
    # the slot SRAM's address by 26 ps at SS.
    open_routed $scratch/setup.odb $scratch/before.spef fast
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $grant_hold_cell]
    set grants [get_ports rf_grant_bank*]
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$grant_hold_margin}] $grants
    set count 0
    for {set round 0} {$round < 4} {incr round} {
      set ends {}
      foreach path [find_timing_paths -from $grants -path_delay min -group_path_count 100 \
          -endpoint_path_count 1 -slack_max 0] {
        lappend ends [get_property $path endpoint]
      }
      if {![llength $ends]} break
      foreach pin $ends {
        set name grant_hold_$count
        eco_buffer_pin $master $pin $name
        puts [format "eco: %s in front of %s" $name [get_full_name $pin]]
        incr count
      }
      estimate_parasitics -placement
      read_spef -corner fast $scratch/before.spef
    }
    puts "eco: $count hold buffers on the grants"
    report_checks -from $grants -path_delay min -group_path_count 8 -endpoint_path_count 1 \
      -format end -digits 2
    save_stage $scratch/setup.odb
  }

  legalize { eco_legalize $scratch/setup.odb $scratch }

  route {
    set_thread_count $::env(ROUTE_CORES)
    read_technology
    read_def $scratch/held.def
    eco_route $scratch $route_iterations
  }

  splice { eco_splice $scratch $::env(OUT) }

  report {
    set corner $::env(ECO_CORNER)
    open_routed $::env(OUT) $scratch/after.spef $corner
    report_routed_timing max
    report_routed_timing min
    report_clock_slew 3
    foreach late [lsort -real -decreasing -index 0 [late_port_registers 40.0]] {
      puts [format "eco: port register %s clocked %.1f ps after the mean" [[lindex $late 1] getName] [lindex $late 0]]
    }
  }
}
