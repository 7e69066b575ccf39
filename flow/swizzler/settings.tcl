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
set m5_strap {0.12 0.072 5.4 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.192 10.8 2.0}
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
set clock_layers M4-M7
set top_routing_layer M7
