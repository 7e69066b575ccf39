# libraries
set vt_tags {L R SL}
set macro_masters {fakeregfile_64x64}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# The partition's views are built, so they come from the build tree and not the platform.
proc read_partition_views {} {
  read_lef $::env(PARTITION_LEF)
}

proc read_partition_timing {} {
  read_liberty $::env(PARTITION_LIB)
}

# From the clock tree on, setup is repaired at the slow corner and hold at both.
proc read_corner_libraries {} {
  global platform_dir vt_tags macro_masters
  define_corners slow fast
  source $platform_dir/liberty_suppressions.tcl
  foreach corner {slow fast} tag {SS FF} view {ss ff} {
    foreach vt $vt_tags {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*] {
          if {![string match *_250407.* $file]} { read_liberty -corner $corner $file }
        }
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
    read_liberty -corner $corner [string map [list _ss.lib _$view.lib] $::env(PARTITION_LIB)]
  }
}

proc open_corner_stage {db} {
  global platform_dir dont_use
  set_thread_count $::env(NUM_CORES)
  read_corner_libraries
  read_db $db
  read_constraints $::env(SDC)
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
}

# outline
# Positions snap to 0.144 um, a common multiple of the M3 and M5 track pitches,
# so every partition pin lands on a track of the top.
set placement_grid 0.144
set side_margin 4.608
set partition_gap 10.08
set partition_lift 5.04
set spine_height 44.16
set core_inset_top 1.08
set partition_halo 2.0

# context macros
set context_offset 24.0

# pins
set pin_length 0.384
set north_layers {M5 M3}
set north_span 48.0
set west_layer M4

# power grid
set rail_pitch 0.54
# The first M5 pair starts clear of the west pins, whose M4 shapes reach 0.384 um into the
# die. At 0.3 um its M4 vias met them (top_signoff_1).
set m5_strap {0.12 0.072 2.7 1.2}
set m6_strap {0.544 0.096 2.7 0.513}
# M7 pairs are 0.544 um wide, the widest the rules allow, so the grid gets its conductance from
# their number. The pitch and offset come from the partitions' positions in pdn.tcl.
set m7_strap {0.544 0.192}
set m7_pairs_per_partition 48
set context_m5_strap {0.12 0.072 0.54 0.3}
set v6_cut_pitch {0.08 0.08}
set supply_pin_layer M7

# scan
set scan_enable scan_en
set scan_max_length 700
set scan_output_gate AND2x2_ASAP7_75t_R
set synchronizer_first_stages {*.first_stage*}
set scan_chains {
  clk {32 33 34 35 36 37 38}
  pclk {39}
}

# placement
set place_density 0.60
set signal_layers M2-M7
# Over the spine the grid takes 44% of M6 and more of M5 over the context SRAMs, and a clock
# leaf held to M4 and M5 was detoured into 870 ps of wire delay at global route, so clocks
# may climb to M7, which the grid leaves mostly free for signals.
set clock_layers M4-M7
set top_routing_layer M7

# clock tree
# The platform estimates clock wires at 51 ohm/um, while M5 has 19.
set clock_wire_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set trunk_buffer BUFx24_ASAP7_75t_L
set partition_clock_buffer BUFx8_ASAP7_75t_L
set top_clock_tolerance 12.0
# Delay buffers 80 um apart took 95 to 135 ps each on the global route's wires, against about
# 50 ps on the placement's estimate, so they stand 20 um apart.
set top_clock_spacing 20.0
set setup_margin 10
set hold_margin 10
# The kit's delay cells (HB1xp67 to HB4xp67), which the *xp* pattern bars everywhere else,
# serve hold repair alone. With BUFx2 only, the tree stage put 4,234 hold buffers into the
# spine, most of them on scan hops between gated and free branches; with the delay cells it
# took 2,088 on the same placement, and the global route after the repair kept its wires
# (trial on top_route_5's placement).
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# Fifteen spine data pins read 410 ps on the extracted layout, where the estimate stayed
# under the 320 ps limit, so the repair after global routing aims below it. Aiming at 256 ps
# (20%) left five at up to 360.5 ps (top_signoff_4), each at the end of a 120 um wire from a
# placement buffer beside the other spine copy's register: 1.41 times the aim at most, so
# the repair aims at 224 ps.
set slew_margin 30

# routing
set route_adjustment 0.15
# Signals start at M2 as in the partition. Routed on M1, they met the fill cells that the
# final stage places over them (top_signoff_1).
set route_layers {M2 M7}

# finishing
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# scan ports in the functional mode
# The functional SDC holds the scan controls and the chain inputs constant, and the repairs leave
# a constant net alone: in top_signoff_1 the chain ports had no buffers, a scan output gate drove
# 100.8 fF, and the chain inputs missed hold by up to 88.7 ps in shift. Around each repair the
# ports are freed, and the chain inputs take the shift mode's hold budget (0 ps from the mean
# clock arrival; chain 39 is pclk's).
proc free_scan_ports {} {
  unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]
  set core_chains {}
  foreach port [get_ports {scan_in[*]}] {
    if {[get_full_name $port] ne "scan_in\[39\]"} { lappend core_chains $port }
  }
  set_input_delay {*}[at_mean_arrival clk] -min 0 $core_chains
  set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports {scan_in[39]}]
}

proc hold_scan_ports {} {
  set_case_analysis 0 [get_ports {scan_en scan_mode scan_in*}]
}

proc repair_hold {margin} {
  global hold_cells
  set cells {}
  foreach pattern $hold_cells { lappend cells {*}[get_lib_cells */$pattern] }
  if {![llength $cells]} { error "no hold delay cells match $hold_cells" }
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent 50 -verbose
  set_dont_use $cells
}

# A tie cell drove 135 pins at 461 ps in top_signoff_1. Each pin gets one of its own beside it.
set tie_cells {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}
