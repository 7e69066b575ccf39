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
lassign $m7_strap width spacing pitch offset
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

# context macros, whose rails run on M4 under the spine's M5 straps
define_pdn_grid -name contexts -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid contexts -layers {M4 M5}

pdngen
save_stage $::env(OUT)
