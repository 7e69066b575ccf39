set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl
source $here/settings.tcl
source $here/route_settings.tcl

set_thread_count $::env(NUM_CORES)
read_db $::env(IN)

set fillers {}
foreach master $fill_masters {
  foreach vt $vt_tags { lappend fillers ${master}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage $::env(OUT)
set final [file dirname $::env(OUT)]
write_def $final/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $final/final.v
