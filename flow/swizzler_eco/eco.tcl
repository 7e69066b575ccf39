set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl
source $here/../swizzler/settings.tcl
source $here/../eco/route_repair.tcl

# The base top's ECO steps are run as they stand, each in a session of one corner. They keep
# their files in the folder beside OUT.
set base_eco [file normalize $here/../swizzler/eco.tcl]
set scratch [file join [file dirname $::env(OUT)] eco]
file mkdir $scratch

proc run_step {script step args} {
  set start [clock seconds]
  set ::env(ECO_STEP) $step
  foreach {key value} $args { set ::env($key) $value }
  exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  foreach {key value} $args { unset ::env($key) }
  unset ::env(ECO_STEP)
  puts "eco: step $step [expr {[clock seconds] - $start}] s"
}

# the base top's steps, for the route's check and repair loop
proc run_base_step {step args} { run_step $::base_eco $step {*}$args }

# partition abstract
proc box_text {box} {
  if {[$box isVia]} {
    set layer "via [[$box getTechVia] getName]"
  } else {
    set layer [[$box getTechLayer] getName]
  }
  return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A pin's use is left out: the top's database marks the partition's clk as a clock pin, where
# the abstract says signal. Only a supply pin's use is compared.
proc master_lines {master} {
  set lines [list [list outline [$master getType] [$master getWidth] [$master getHeight]]]
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    set use [$mterm getSigType]
    lappend lines [list pin $pin [$mterm getIoType] [expr {$use in {POWER GROUND} ? $use : "-"}]]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { lappend lines [list shape $pin {*}[box_text $box]] }
    }
  }
  foreach box [$master getObstructions] { lappend lines [list obstruction {*}[box_text $box]] }
  return [lsort -unique $lines]
}

proc inside_any {line boxes} {
  lassign $line kind layer x1 y1 x2 y2
  foreach box $boxes {
    lassign $box other bx1 by1 bx2 by2
    if {$other eq $layer && $x1 >= $bx1 && $y1 >= $by1 && $x2 <= $bx2 && $y2 <= $by2} { return 1 }
  }
  return 0
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(PARTITION_LEF)
set view [[ord::get_db] findMaster swizzler_partition]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(IN)
set placed [$start_db findMaster swizzler_partition]
if {$view eq "NULL" || $placed eq "NULL"} { error "no swizzler_partition in $::env(PARTITION_LEF) or $::env(IN)" }
set new_lines [master_lines $view]
set old_lines [master_lines $placed]
set old_set {}
foreach line $old_lines { dict set old_set $line 1 }
set new_set {}
foreach line $new_lines { dict set new_set $line 1 }
set added {}
set removed {}
foreach line $new_lines { if {![dict exists $old_set $line]} { lappend added $line } }
foreach line $old_lines { if {![dict exists $new_set $line]} { lappend removed $line } }

# The pins and the outline are frozen, so only a smaller blockage can be taken in: the top's
# wiring was built against the larger one. Any other change stops the stage.
set old_blockages {}
foreach line $old_lines {
  if {[lindex $line 0] eq "obstruction"} { lappend old_blockages [lrange $line 1 end] }
}
set refused {}
foreach line $added {
  if {[lindex $line 0] ne "obstruction" || ![inside_any $line $old_blockages]} { lappend refused "new: $line" }
}
foreach line $removed {
  if {[lindex $line 0] ne "obstruction"} { lappend refused "gone: $line" }
}
set report [open [report_path partition_lef.txt] w]
set pins [llength [$view getMTerms]]
set shapes [llength [lsearch -all -index 0 $new_lines shape]]
set blockages [llength [lsearch -all -index 0 $new_lines obstruction]]
puts $report "$::env(PARTITION_LEF): $pins pins, $shapes pin shapes, $blockages obstructions"
puts $report "against the master in $::env(IN): [llength $added] entries new, [llength $removed] gone"
foreach line [lrange $added 0 49] { puts $report "new $line" }
foreach line [lrange $removed 0 49] { puts $report "gone $line" }
close $report
puts "eco: partition abstract with $pins pins, $shapes pin shapes and $blockages obstructions,\
  [llength $added] entries new and [llength $removed] gone against the start database"
if {[llength $refused]} {
  error "the partition's abstract differs from the placed master beyond a smaller blockage:\n[join [lrange $refused 0 19] \n]"
}
if {[llength $added] || [llength $removed]} {
  puts "eco: the start database keeps its larger blockage, which holds the new one"
}
odb::dbDatabase_destroy $start_db

# the top's parasitics, by the base flow's extraction
run_step $base_eco extract ECO_DB $::env(IN) ECO_SPEF $scratch/routed.spef

# each corner in each mode, against the partition's new views
proc time_corners {db spef tag} {
  global here scratch
  set rows {}
  foreach corner {slow typical fast} {
    foreach mode {func shift} {
      set file $scratch/timing_${tag}_${corner}_$mode.txt
      file delete $file
      run_step $here/timing.tcl timing TIMING_DB $db TIMING_SPEF $spef TIMING_CORNER $corner \
        TIMING_MODE $mode TIMING_OUT $file
      set in [open $file]
      lappend rows [string trim [read $in]]
      close $in
    }
  }
  return $rows
}

proc misses {rows} {
  set found {}
  foreach row $rows {
    lassign $row corner mode setup hold slews loads
    if {$setup < 0} { lappend found "setup $setup ps at $corner $mode" }
    if {$hold < 0} { lappend found "hold $hold ps at $corner $mode" }
    if {$slews > 0} { lappend found "$slews slew violations at $corner $mode" }
    if {$loads > 0} { lappend found "$loads capacitance violations at $corner $mode" }
  }
  return $found
}

proc write_table {rows title} {
  set out [open [report_path eco_timing.txt] a]
  puts $out $title
  puts $out [format "%-8s %-6s %10s %10s %6s %6s" corner mode setup_ps hold_ps slew cap]
  foreach row $rows { puts $out [format "%-8s %-6s %10s %10s %6s %6s" {*}$row] }
  close $out
}

file delete [report_path eco_timing.txt]
set before [time_corners $::env(IN) $scratch/routed.spef start]
write_table $before "start database, partition views of $::env(PARTITION_LIB)"
set found [misses $before]
if {![llength $found]} {
  puts "eco: every corner meets setup, hold, slew and capacitance in both modes; the start database is kept"
  # a copy keeps the start's date, which would leave make to run the stage again
  file copy -force $::env(IN) $::env(OUT)
  file mtime $::env(OUT) [clock seconds]
  file copy -force $scratch/routed.spef $scratch/final.spef
  exit
}
puts "eco: [join $found {, }]"

# Repairs in the functional mode, as the base top's ECO makes them: threshold voltage swaps for
# hold at SS and FF, for setup and slew at SS, then delay cells for the hold left at FF.
run_step $base_eco hold ECO_CORNER slow ECO_DB $::env(IN) ECO_OUT $scratch/hold_slow.odb
run_step $base_eco hold ECO_CORNER fast ECO_DB $scratch/hold_slow.odb ECO_OUT $scratch/hold.odb
run_step $base_eco setup ECO_DB $scratch/hold.odb ECO_OUT $scratch/setup.odb
run_step $base_eco clock_slew
run_step $base_eco buffers

set in [open $scratch/buffers.txt]
set buffers [string trim [read $in]]
close $in
if {$buffers > 0} {
  # The start database is filled, so the fill goes before the delay cells are legalized, and
  # the final stage places it again.
  set fill_db [odb::dbDatabase_create]
  odb::read_db $fill_db $scratch/buffered.odb
  set fill 0
  foreach inst [[[$fill_db getChip] getBlock] getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr fill
    }
  }
  odb::write_db $fill_db $scratch/buffered.odb
  odb::dbDatabase_destroy $fill_db
  puts "eco: $fill fill cells removed"

  run_step $base_eco legalize
  run_step $base_eco route
  run_step $base_eco splice
  eco_repair_loop run_base_step $::env(OUT) $scratch $eco_repair_rounds
  run_step $base_eco extract ECO_DB $::env(OUT) ECO_SPEF $scratch/final.spef
} else {
  # Swaps that found nothing to do still leave a database rewritten with its global route, so
  # the start database is kept unless a master changed.
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(IN)
  set masters {}
  foreach inst [[[$start_db getChip] getBlock] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  odb::dbDatabase_destroy $start_db
  set swapped_db [odb::dbDatabase_create]
  odb::read_db $swapped_db $scratch/setup.odb
  set swaps 0
  foreach inst [[[$swapped_db getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} { incr swaps }
  }
  odb::dbDatabase_destroy $swapped_db
  puts "eco: $swaps cells swapped, no delay cells"
  if {$swaps} {
    file copy -force $scratch/setup.odb $::env(OUT)
  } else {
    file copy -force $::env(IN) $::env(OUT)
    file mtime $::env(OUT) [clock seconds]
  }
  file copy -force $scratch/routed.spef $scratch/final.spef
}

set after [time_corners $::env(OUT) $scratch/final.spef repaired]
write_table $after "after the repairs"
set left [misses $after]
if {[llength $left]} {
  puts "eco: left after the repairs: [join $left {, }]"
} else {
  puts "eco: every corner meets setup, hold, slew and capacitance in both modes after the repairs"
}
