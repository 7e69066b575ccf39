set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl
source $here/../common/pins.tcl
source $here/../common/checks.tcl
source $here/settings.tcl

set_thread_count $::env(NUM_CORES)
read_technology
read_partition_views
read_libraries
read_partition_timing
read_verilog $::env(NETLIST)
link_design swizzler
read_constraints $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value} {
  global placement_grid
  return [expr {round($value / $placement_grid) * $placement_grid}]
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# partitions, in the order of their index
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "swizzler_partition"} continue
  if {![regexp {([0-9]+)$} [$inst getName] -> index]} {
    error "cannot tell the index of [$inst getName]"
  }
  dict set partitions $index $inst
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3}} {
  error "expected partitions 0 to 3, found [dict keys $partitions]"
}
set partition_master [$db findMaster swizzler_partition]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

# outline
set die_width [snap [expr {2 * $side_margin + 4 * $partition_width + 3 * $partition_gap}]]
set die_height [snap [expr {$partition_lift + $partition_height + $spine_height}]]

# The core starts at the partitions' halo, so the strip under them has no rows and carries
# only the write-port stubs.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 [expr {$partition_lift - $partition_halo}] $die_width [expr {$die_height - $core_inset_top}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um from partitions of %.3f x %.3f um" $die_width $die_height $partition_width $partition_height]

set core [$block getCoreArea]
set core_top [microns [$core yMax]]
set spine_bottom [expr {$partition_lift + $partition_height}]

# partition row
dict for {index inst} $partitions {
  set x [snap [expr {$side_margin + $index * ($partition_width + $partition_gap)}]]
  place_macro -macro_name [$inst getName] -location [list $x $partition_lift] -orientation R0
  $inst setPlacementStatus FIRM
  puts [format "partition %d: %s at %.3f %.3f" $index [$inst getName] $x $partition_lift]
}

# context macros
# They stand either side of the return intake with their pins facing it, against the north
# edge. Centred in the spine they left two slivers for its horizontal wiring, and global
# routing overflowed beside them.
set contexts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { lappend contexts [list [$inst getName] $inst] }
}
if {[llength $contexts] != 2} { error "expected two context macros, found [llength $contexts]" }
set middle [expr {$die_width / 2}]
foreach entry [lsort -index 0 $contexts] side {west east} {
  set inst [lindex $entry 1]
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set y [snap [expr {$core_top - $height}]]
  if {$side eq "west"} {
    place_macro -macro_name [$inst getName] -location [list [snap [expr {$middle - $context_offset - $width}]] $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [snap [expr {$middle + $context_offset}]] $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
  puts "context macro [$inst getName] on the $side of the intake"
}
check_macros

# pins under the partitions
# Each write-port and grant pin of the top sits straight below the partition pin on its net.
set stubs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match rf_wr_* $name] && ![string match rf_grant_bank* $name]} continue
  set found ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "swizzler_partition"} { set found $iterm }
  }
  if {$found eq ""} { error "$name reaches no partition pin" }
  set shape [lindex [[lindex [[$found getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set pin_box [$found getBBox]
  set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set width [microns [expr {[$pin_box xMax] - [$pin_box xMin]}]]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$pin_length / 2}]] -pin_size [list $width $pin_length] \
    -force_to_die_boundary
  incr stubs
}
puts "south edge: $stubs pins below their partition pins"

# texture pins and the clock at the middle of the north edge
set texture {}
foreach bterm [$block getBTerms] {
  if {[string match tex_* [$bterm getName]]} { lappend texture [$bterm getName] }
}
set texture [lsort -dictionary $texture]
set half [expr {[llength $texture] / 2}]
set north [concat [lrange $texture 0 [expr {$half - 1}]] clk rst_n [lrange $texture $half end]]
lassign $m5_strap strap_width strap_spacing strap_pitch strap_offset
set blocked [strap_columns M5 $strap_offset $strap_width $strap_spacing $strap_pitch 0 $die_width]
place_edge_pins $north north [expr {$middle - $north_span / 2}] [expr {$middle + $north_span / 2}] \
  $north_layers $pin_length $blocked

# intake, apb and scan on the west edge of the spine
set west {}
foreach pattern {issue_* apb_* pclk presetn scan_*} {
  set group {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend group [$bterm getName] }
  }
  lappend west {*}[lsort -dictionary $group]
}
set layer [[ord::get_db_tech] findLayer $west_layer]
set slots {}
set keep 0
foreach track [[$block findTrackGrid $layer] getGridY] {
  set y [microns $track]
  if {$y < $spine_bottom + $partition_halo || $y > $core_top} continue
  if {[incr keep] % 2} { lappend slots $y }
}
if {[llength $slots] < [llength $west]} {
  error "[llength $west] west pins do not fit in the spine ([llength $slots] tracks)"
}
set slots [lsort -real -decreasing $slots]
set width [microns [$layer getWidth]]
foreach name $west y $slots {
  if {$name eq ""} break
  place_pin -pin_name $name -layer $west_layer -location [list [expr {$pin_length / 2}] $y] -pin_size [list $pin_length $width] \
    -force_to_die_boundary
}

# every port placed
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend loose [$bterm getName] }
}
if {[llength $loose]} { error "[llength $loose] ports have no place: [lrange $loose 0 9]" }

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0] \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

save_stage $::env(OUT)
