set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl

set corner $::env(CORNER)
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
set_thread_count $::env(NUM_CORES)

# one corner a session, or every view gets the slow clock-to-output
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_*.lib*] {
      if {![string match *_250407.* $file]} { read_liberty $file }
    }
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_db $::env(IN)

# write_timing_model folds the input driver into every arc, so the views are timed without one
proc set_driving_cell {args} {}
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# the top's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(OUT)
write_timing_model -library_name swizzler_partition_$corner -cell_name swizzler_partition \
  $::env(OUT)/swizzler_partition_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/swizzler_partition.lef
}
