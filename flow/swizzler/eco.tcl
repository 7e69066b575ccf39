set eco_script [file normalize [info script]]
set here [file dirname $eco_script]
source $here/../common/setup.tcl
source $here/../common/extraction.tcl
source $here/../common/eco_route.tcl
source $here/../eco/route_repair.tcl
source $here/clocks.tcl
source $here/settings.tcl

# The top's ECO swaps cells for their twins of another threshold voltage, which keep their
# outline and pins: the wiring stays as routed, and the extracted SPEF stays valid, so the
# timing below is that of sign-off. Each step runs in a session of one corner.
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
  run_step extract ECO_DB $::env(IN) ECO_SPEF $scratch/routed.spef
  run_step hold ECO_CORNER slow ECO_DB $::env(IN) ECO_OUT $scratch/hold_slow.odb
  run_step hold ECO_CORNER fast ECO_DB $scratch/hold_slow.odb ECO_OUT $scratch/hold.odb
  run_step setup ECO_DB $scratch/hold.odb ECO_OUT $scratch/setup.odb
  run_step clock_slew
  run_step buffers

  # Delay cells need wiring: they are legalized and their nets routed, and the result
  # is extracted again.
  set in [open $scratch/buffers.txt]
  set buffers [string trim [read $in]]
  close $in
  if {$buffers > 0} {
    run_step legalize
    run_step route
    run_step splice
    eco_repair_loop run_step $::env(OUT) $scratch $eco_repair_rounds
    run_step extract ECO_DB $::env(OUT) ECO_SPEF $scratch/final.spef
  } else {
    file copy -force $scratch/setup.odb $::env(OUT)
    file copy -force $scratch/routed.spef $scratch/final.spef
  }
  foreach corner {slow typical fast} { run_step report ECO_CORNER $corner }
  exit
}

# Sign-off reads clock slew at TT against 60 ps. A register pin over this aim gets a clock
# buffer of its own, in ps.
set clock_slew_aim 55
set clock_slew_cell BUFx8_ASAP7_75t_L
# buffer sizes for a driver over the slew limit that is SLVT already
set eco_slew_sizes {4 5 6 8 10 12 16}

# hold margin and setup margin of the swaps, in ps
set eco_hold_margin 2
set eco_setup_margin 5
# Hold at a partition's pin is read here from the partition's view, and flat timing reads it a
# few ps worse (specification, Port budgets): rf_grant_bank[6] into u_partition_1 read -0.6 ps
# flat at FF, 2.9 ps under the top's own figure (clean_build_2). A partition's capture is
# therefore mended below the margin plus 4 ps for that difference.
set eco_partition_hold_margin [expr {$eco_hold_margin + 4}]

# Hold left at FF after the swaps is mended by a delay cell in front of the endpoint's pin,
# to this margin, in ps. An endpoint with less than setup_guard of setup slack at SS is left
# alone and reported.
set eco_buffer_margin 3
set eco_buffer_cell BUFx2_ASAP7_75t_R
set setup_guard 25
set route_adjustments [list $signal_layers $route_adjustment]
set route_iterations 20

# The SPEF is read before the SDC: the SDC counts the ports' budgets from the register
# nearest the mean clock arrival, which it picks when it is read, and sign-off picks it on
# the extracted layout. Swapping a master calls the global router's callbacks, which crashed
# without a global route in the session (in the partition's ECO), so one is run first.
proc open_routed {db spef corner} {
  global platform_dir vt_tags macro_masters dont_use signal_layers clock_layers clock_wire_layer
  set_thread_count $::env(NUM_CORES)
  define_corners $corner
  source $platform_dir/liberty_suppressions.tcl
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt $vt_tags {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*] {
        if {![string match *_250407.* $file]} { read_liberty $file }
      }
    }
  }
  foreach master $macro_masters { read_liberty $platform_dir/lib/NLDM/$master.lib }
  read_liberty [string map [list _ss.lib _[string tolower $tag].lib] $::env(PARTITION_LIB)]
  read_db $db
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route
  estimate_parasitics -global_routing
  read_spef $spef
  read_constraints $::env(SDC)
  set_dont_use $dont_use
}

proc report_routed_timing {} {
  foreach side {max min} {
    report_worst_slack -$side -digits 2
    report_tns -digits 1
    report_checks -path_delay $side -format end -group_path_count 20 -slack_max 0 -digits 2
  }
  report_check_types -max_slew -max_capacitance -violators
}

proc swap_vt {inst vt} {
  set master [[$inst getMaster] getName]
  if {![regsub {_(R|L|SL)$} $master "_$vt" twin] || $twin eq $master} { return 0 }
  set twin [[ord::get_db] findMaster $twin]
  if {$twin eq "NULL"} { return 0 }
  $inst swapMaster $twin
  puts "eco: [$inst getName] $master to [$twin getName]"
  return 1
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

  hold {
    # Sign-off's hold misses were scan hops with no cell between two spine registers, the
    # launching one on a clock buffer of its own, worst at SS (-10.5 ps, top_signoff_5).
    # The register that launches a path under the margin, and a clock buffer that clocks it
    # alone, go one threshold voltage slower, which delays the launch. Run at SS, then at FF.
    open_routed $::env(ECO_DB) $scratch/routed.spef $::env(ECO_CORNER)
    report_routed_timing
    set slower {SL L L R}
    set count 0
    foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $eco_hold_margin] {
      set start [get_property $end startpoint]
      if {[get_property $start is_port]} continue
      set register [sta::sta_to_db_inst [get_cells -of_objects $start]]
      if {![regexp {^(SDF|DFF)[^_]*_ASAP7_75t_(L|SL)$} [[$register getMaster] getName] -> kind vt]} continue
      incr count [swap_vt $register [dict get $slower $vt]]
      set clock [[$register findITerm CLK] getNet]
      set sinks 0
      foreach iterm [$clock getITerms] { if {[$iterm isInputSignal]} { incr sinks } }
      set driver [$clock getFirstOutput]
      if {$sinks == 1 && $driver ne "NULL"} {
        set buffer [$driver getInst]
        if {[regexp {^BUF.*_ASAP7_75t_(L|SL)$} [[$buffer getMaster] getName] -> vt]} {
          incr count [swap_vt $buffer [dict get $slower $vt]]
        }
      }
    }
    puts "eco: $count cells one threshold voltage slower for hold at $::env(ECO_CORNER)"

    # A grant stub runs from the port straight to the partition pin, with no cell of the top to
    # delay (rf_grant_bank into u_partition_1 missed by 0.89 ps at FF in top_route_9). Such a
    # miss is mended at the capture side: the buffer that clocks that partition alone goes one
    # threshold voltage faster.
    set faster {R L L SL}
    set captures 0
    foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $eco_partition_hold_margin] {
      set pin [get_property $end endpoint]
      if {[get_property $pin is_port]} continue
      set partition [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      # the SRAMs are blocks too, with a clock pin of another name
      if {[[$partition getMaster] getName] ne "swizzler_partition"} continue
      set clock [[$partition findITerm clk] getNet]
      if {[llength [$clock getITerms]] != 2} continue
      set driver [$clock getFirstOutput]
      if {$driver eq "NULL"} continue
      set buffer [$driver getInst]
      if {[regexp {^BUF.*_ASAP7_75t_(R|L)$} [[$buffer getMaster] getName] -> vt]} {
        incr captures [swap_vt $buffer [dict get $faster $vt]]
      }
    }
    puts "eco: $captures partition clock buffers one threshold voltage faster for hold at $::env(ECO_CORNER)"
    report_routed_timing
    save_stage $::env(ECO_OUT)
  }

  setup {
    # The cells of each path under the margin at SS, registers, clock gates, the SRAMs and
    # the partitions aside, go to SLVT, until no path has a cell left to swap.
    open_routed $::env(ECO_DB) $scratch/routed.spef slow
    report_routed_timing
    for {set round 0} {$round < 10} {incr round} {
      set swapped 0
      foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
          -slack_max $eco_setup_margin] {
        foreach point [get_property $end points] {
          set pin [get_property $point pin]
          if {[get_property $pin is_port]} continue
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          set master [$inst getMaster]
          if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
          incr swapped [swap_vt $inst SL]
        }
      }
      puts "eco: setup round $round, $swapped cells in SLVT"
      if {!$swapped} break
    }
    report_routed_timing

    # slew over the limit at SS: the pin's driver goes to SLVT
    for {set round 0} {$round < 3} {incr round} {
      tee -variable slews {report_check_types -max_slew -violators}
      set swapped 0
      foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slews] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
          set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
          if {[$inst getMaster] ne "NULL" && ![[$inst getMaster] isBlock]} { incr swapped [swap_vt $inst SL] }
        }
      }
      puts "eco: slew round $round, $swapped drivers in SLVT"
      if {!$swapped} break
    }
    # A driver that is SLVT already and still over the limit goes one size up in the buffers
    # step, which legalizes it and routes its nets (a spine register's D pin read 326 ps behind
    # an SLVT BUFx3, scan_order_1).
    set out [open $scratch/slew_drivers.txt w]
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slews] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[$inst getMaster] ne "NULL" && ![[$inst getMaster] isBlock]} { puts $out [$inst getName] }
      }
    }
    close $out
    report_routed_timing

    # endpoints that a hold delay cell would take below the setup guard
    set out [open $scratch/setup_critical.txt w]
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $setup_guard] {
      puts $out [get_full_name [get_property $end endpoint]]
    }
    close $out
    save_stage $::env(ECO_OUT)
  }

  clock_slew {
    open_routed $scratch/setup.odb $scratch/routed.spef typical
    set out [open $scratch/clock_slew.txt w]
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew > $clock_slew_aim} {
        puts $out [get_full_name $pin]
        puts [format "eco: %s clock slew %.1f ps at TT" [get_full_name $pin] $slew]
      }
    }
    close $out
  }

  buffers {
    open_routed $scratch/setup.odb $scratch/routed.spef fast
    eco_record $scratch/before.txt

    # A register on a long detour from its leaf read 70.9 ps of clock slew at TT
    # (u_request_splitter.free_tag[2], top_signoff_7). With a buffer beside it, its clock came
    # 8.7 ps earlier at FF, and a context SRAM address pin that it drives missed hold by
    # 0.25 ps, so the hold repair below also takes the context SRAMs' pins.
    set in [open $scratch/clock_slew.txt]
    set clock_pins [split [string trim [read $in]] "\n"]
    close $in
    set clock_buffers 0
    foreach name $clock_pins {
      eco_buffer_pin [[ord::get_db] findMaster $clock_slew_cell] [get_pins $name] clock_slew_$clock_buffers
      puts "eco: clock_slew_$clock_buffers in front of $name"
      incr clock_buffers
    }
    if {$clock_buffers} {
      estimate_parasitics -placement
      read_spef $scratch/routed.spef
    }
    # drivers left over the slew limit at SS: the next buffer size of the same threshold voltage
    set in [open $scratch/slew_drivers.txt]
    set slew_names [lsort -unique [split [string trim [read $in]] "\n"]]
    close $in
    set resized 0
    foreach name $slew_names {
      set inst [[ord::get_db_block] findInst $name]
      set cell [[$inst getMaster] getName]
      set stronger ""
      if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(R|L|SL)$} $cell -> size vt]} {
        foreach candidate $eco_slew_sizes {
          if {$candidate > $size} {
            set master [[ord::get_db] findMaster BUFx${candidate}_ASAP7_75t_$vt]
            if {$master eq "NULL"} { set master [[ord::get_db] findMaster BUFx${candidate}f_ASAP7_75t_$vt] }
            if {$master ne "NULL"} { set stronger $master; break }
          }
        }
      }
      if {$stronger eq ""} {
        puts "eco: $name ($cell) over the slew limit has no larger buffer size"
        continue
      }
      $inst swapMaster $stronger
      puts "eco: $name $cell to [$stronger getName] for slew"
      incr resized
    }
    if {$resized} {
      estimate_parasitics -placement
      read_spef $scratch/routed.spef
    }

    set critical {}
    set in [open $scratch/setup_critical.txt]
    foreach name [split [string trim [read $in]] "\n"] { dict set critical $name 1 }
    close $in
    set master [[ord::get_db] findMaster $eco_buffer_cell]
    set count 0
    set guarded {}
    for {set round 0} {$round < 3} {incr round} {
      set ends {}
      foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
          -slack_max $eco_buffer_margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set cell [[$inst getMaster] getName]
        if {![regexp {^(SDF|DFF)} $cell] && $cell ni $macro_masters} continue
        if {[dict exists $critical [get_full_name $pin]]} {
          dict set guarded [get_full_name $pin] [get_property $path slack]
          continue
        }
        lappend ends $pin
      }
      if {![llength $ends]} break
      foreach pin $ends {
        set name hold_delay_$count
        eco_buffer_pin $master $pin $name
        puts [format "eco: %s in front of %s" $name [get_full_name $pin]]
        incr count
      }
      estimate_parasitics -placement
      read_spef $scratch/routed.spef
    }
    dict for {name slack} $guarded {
      puts "eco: $name left with $slack ps of hold, under the setup guard at SS"
    }
    puts "eco: $count hold delay cells"
    set out [open $scratch/buffers.txt w]
    puts $out [expr {$count + $clock_buffers + $resized}]
    close $out
    report_routed_timing
    save_stage $scratch/buffered.odb
  }

  legalize { eco_legalize $scratch/buffered.odb $scratch }

  route {
    set_thread_count $::env(ROUTE_CORES)
    read_technology
    read_partition_views
    read_def $scratch/held.def
    eco_hold_as_obstructions $scratch
    eco_route $scratch $route_iterations
  }

  splice { eco_splice $scratch $::env(OUT) }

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
    read_partition_views
    read_def $scratch/repair_$::env(ECO_ROUND)/held.def
    eco_hold_as_obstructions $scratch/repair_$::env(ECO_ROUND)
    eco_add_obstructions $scratch/repair_$::env(ECO_ROUND)
    eco_route $scratch/repair_$::env(ECO_ROUND) $route_iterations
  }

  repair_splice { eco_splice $scratch/repair_$::env(ECO_ROUND) $::env(ECO_DB) }

  report {
    open_routed $::env(OUT) $scratch/final.spef $::env(ECO_CORNER)
    report_routed_timing
  }
}
