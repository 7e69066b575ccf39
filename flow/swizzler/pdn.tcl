set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl
source $here/settings.tcl

read_partition_timing
open_stage $::env(IN)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows and spine straps
# M5 and M6 stop at the partitions, whose abstracts block M1 to M6. M7 crosses everything.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset

# M7 pairs repeat with the partitions and straddle each partition's center line, where a bump
# column stands. Each partition then sees the same straps and feed points.
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "swizzler_partition"} { lappend partitions [$inst getBBox] }
}
set partitions [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $partitions]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set partition_pitch [expr {double([[lindex $partitions 1] xMin] - [[lindex $partitions 0] xMin]) / $dbu}]
set partition_center [expr {([[lindex $partitions 0] xMin] + [[lindex $partitions 0] xMax]) / 2.0 / $dbu}]
lassign $m7_strap width spacing
set pitch [expr {$partition_pitch / $m7_pairs_per_partition}]
set offset [expr {fmod($partition_center - ($width + $spacing) / 2, $pitch)}]
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default M6 to M7 via array puts cuts 34 nm apart, under the 45 nm that the rules ask.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# partitions, joined from M7 to their M6 straps
# The halo reaches down to the die edge, so no strap of the top crosses the write-port stubs.
define_pdn_grid -name partitions -macro -cells swizzler_partition -voltage_domains CORE \
  -halo [list $partition_halo $partition_lift $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_cut_pitch

# context macros, whose rails run on M4
# Each macro draws its current through the vias to its M4 rails, so it gets M5 straps of its
# own, five times as dense as the spine's.
define_pdn_grid -name contexts -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
lassign $context_m5_strap width spacing pitch offset
add_pdn_stripe -grid contexts -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid contexts -layers {M4 M5}
add_pdn_connect -grid contexts -layers {M5 M6}

pdngen
save_stage $::env(OUT)
