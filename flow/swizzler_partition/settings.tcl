# libraries
set vt_tags {L R SL}
set macro_masters {fakeram7_64x256}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# outline
set die_width 117.072
set die_height 175.5
set core_inset {0.216 1.08 0.216 1.08}

# slot SRAMs
# The stack's origins are multiples of 0.048 um, so the pins sit on M4 tracks.
set macro_halo 2.0
set stack_bottom 51.072

# Abutted, the upper SRAM's rd_out[0] sat 48 nm from the lower one's M4 blockage,
# under the 72 nm that M4 asks, and no route could reach it clean. The gap keeps
# both on the 0.048 um grid.
set stack_gap 2.16
set macro_places {
  0 {west upper MY}
  1 {west lower MY}
  2 {east upper R0}
  3 {east lower R0}
}
set macro_count_expected 4

# The merge stall and SRAM enables sit in a strip beside each macro's pins. The
# strip is held to 85% during global placement to leave room for the late change.
set late_change_width 12.0
set late_change_density 85

proc slot_ram_texel {name} {
  set name [string map {\\ ""} $name]
  foreach pattern {{slot_ram_?([0-3])} {\[([0-3])\][^\[]*slot_ram} {([0-3])[^0-9]*slot_ram}} {
    if {[regexp $pattern $name -> texel]} { return $texel }
  }
  return ""
}

proc macro_target {name} {
  global macro_places
  set texel [slot_ram_texel $name]
  if {$texel eq "" || ![dict exists $macro_places $texel]} { return "" }
  lassign [dict get $macro_places $texel] side level orientation
  return [list $side $orientation]
}

# pins
set pin_length 0.384
set pin_layers {north {M5} south {M5 M3}}
set north_ports {
  rst_n beat_valid beat_slot* beat_texel* beat_row* beat_lanes* beat_last beat_format*
  beat_offset beat_swizzle* beat_reg* beat_mask* beat_data* beat_credit slot_free_valid slot_free_id*
}
set scan_ports {scan_en scan_mode}
set scan_chain_count 8
set south_buses {rf_grant_bank rf_wr_valid rf_wr_reg rf_wr_row rf_wr_mask rf_wr_data}

# The register file's ports leave the south edge, each port's pins grouped
# under the part of the crossbar that drives it.
proc south_group {port} {
  global south_buses
  set group {}
  foreach bus $south_buses {
    set share [expr {[bus_width $bus] / 4}]
    lappend group {*}[lrange [expand_ports [list "$bus\\\[*"]] [expr {$port * $share}] [expr {($port + 1) * $share - 1}]]
  }
  return $group
}

proc pin_span {name} {
  global die_width south_buses
  if {![regexp {^([a-z_]+)\[([0-9]+)\]$} $name -> bus bit] || $bus ni $south_buses} { return "" }
  set port [expr {$bit / ([bus_width $bus] / 4)}]
  set quarter [expr {$die_width / 4}]
  return [list [expr {$port * $quarter + 0.5}] [expr {($port + 1) * $quarter - 0.5}]]
}

# power grid
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
set supply_pin_layer M6

# scan
set scan_clock clk
set scan_enable scan_en
set scan_max_length 700

# placement
set place_density 0.55
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
