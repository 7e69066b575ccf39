set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl
source $here/../common/extraction.tcl
source $here/settings.tcl

set_thread_count $::env(NUM_CORES)
read_libraries
read_partition_timing
read_db $::env(IN)

# a filler must match the implant of its neighbours, so every Vt of each fill cell is offered
set fillers {}
foreach cell $fill_cells {
  foreach vt $vt_tags { lappend fillers [regsub {_[A-Z]+$} $cell _$vt] }
}
filler_placement $fillers
global_connect
check_placement -verbose

# The scan stage moved each partition chain's scan output behind its gate, and the net of
# the chain's end kept the port's name, which a written netlist then joins to the port.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq $net} continue
  $net rename [regsub {^([A-Za-z0-9_]+)} $name {\1_chain_end}]
}

set base [file rootname $::env(OUT)]
save_stage $::env(OUT)
write_def $base.def
write_verilog $base.v

# Parasitics for flat timing across the levels, one file a corner; the kit has one extraction
# model, so both hold the same values. Extraction comes after the database and DEF are
# written, since it drops the router's patches.
source $platform_dir/setRC.tcl
set_kit_via_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss ff} {
  set spef [file join [file dirname $base] swizzler_$corner.spef]
  write_spef $spef
  if {![file exists $spef]} { error "no parasitics written to $spef" }
}

# supply feed points
source $here/feeds.tcl
write_feed_points [report_path power_sources.toml]
