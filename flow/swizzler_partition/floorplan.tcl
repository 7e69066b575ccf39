set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl
source $here/../common/pins.tcl
source $here/settings.tcl

set_thread_count $::env(NUM_CORES)
read_technology
read_libraries
read_verilog $::env(NETLIST)
link_design swizzler_partition
read_constraints $::env(SDC)

# outline
lassign $core_inset inset_left inset_bottom inset_right inset_top
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset_left $inset_bottom [expr {$die_width - $inset_right}] [expr {$die_height - $inset_top}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# starting utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "start: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# slot SRAMs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set texel [slot_ram_texel [$inst getName]]
  if {$texel eq "" || [dict exists $macros $texel]} {
    error "cannot tell the texel of [$inst getName]"
  }
  dict set macros $texel $inst
}
if {[lsort [dict keys $macros]] ne {0 1 2 3}} {
  error "expected slot SRAMs for texels 0 to 3, found [dict keys $macros]"
}

dict for {texel inst} $macros {
  lassign [dict get $macro_places $texel] side level orientation
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {$side eq "west" ? $core_left : $core_right - $width}]
  set y [expr {$level eq "lower" ? $stack_bottom : $stack_bottom + $height + $stack_gap}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM

  # Merge stall and SRAM enable logic sits here, and keeps room for the late change.
  if {$side eq "west"} {
    set strip [list [expr {$x + $width + $macro_halo}] $y [expr {$x + $width + $macro_halo + $late_change_width}] [expr {$y + $height}]]
  } else {
    set strip [list [expr {$x - $macro_halo - $late_change_width}] $y [expr {$x - $macro_halo}] [expr {$y + $height}]]
  }
  create_blockage -region $strip -max_density $late_change_density
  puts "texel $texel: [$inst getName] at $x $y $orientation"
}

# pins
set north [expand_ports $north_ports]
set spacing [expr {[llength $north] / $scan_chain_count}]
for {set k [expr {$scan_chain_count - 1}]} {$k >= 0} {incr k -1} {
  set north [linsert $north [expr {$k * $spacing + $spacing / 2}] "scan_in\[$k\]" "scan_out\[$k\]"]
}
set north [linsert $north [expr {[llength $north] / 2}] clk]
set north [concat $scan_ports $north]

lassign $m5_strap strap_width strap_spacing strap_pitch strap_offset
set blocked [strap_columns M5 $strap_offset $strap_width $strap_spacing $strap_pitch $core_left $core_right]

place_edge_pins $north north 1.0 [expr {$die_width - 1.0}] [dict get $pin_layers north] $pin_length $blocked
for {set port 0} {$port < 4} {incr port} {
  set group [south_group $port]
  place_edge_pins $group south {*}[pin_span [lindex $group end]] [dict get $pin_layers south] $pin_length $blocked
}

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage $::env(OUT)
