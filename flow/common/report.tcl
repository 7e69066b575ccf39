proc unit_of {name} {
  set name [string map {\\ ""} $name]
  set cut [string last . $name]
  if {$cut < 0} { return "(top)" }
  return [string range $name 0 [expr {$cut - 1}]]
}

# One line a path: slack, depth in cells, start, end, and the units it passes.
proc report_worst_paths {count file} {
  set out [open $file w]
  puts $out [format "%8s %5s  %-50s %-50s %s" slack depth startpoint endpoint units]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set depth 0
    set units {}
    set counting 0
    foreach pin [lreverse [[$path_end path] pins]] {
      if {$pin eq $start} { set counting 1 }
      if {!$counting} continue
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} continue
      if {[$pin is_driver]} { incr depth }
      set unit [unit_of [get_full_name $inst]]
      if {$unit ne "(top)" && [lindex $units end] ne $unit} { lappend units $unit }
    }
    puts $out [format "%8.1f %5d  %-50s %-50s %s" [sta::time_sta_ui [$path_end slack]] [expr {max($depth - 1, 0)}] \
      [get_full_name $start] [get_full_name $end] [join $units " > "]]
  }
  close $out
}

proc report_cell_summary {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create cells 0 flops 0 buffers 0 taps 0 macros 0 L 0 R 0 SL 0]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { dict incr counts macros; continue }
    if {[regexp {^TAPCELL} $name]} { dict incr counts taps; continue }
    dict incr counts cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {^(SDF|DFF)} $name]} { dict incr counts flops }
    if {[regexp {^BUF} $name]} { dict incr counts buffers }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr counts $vt }
  }
  set cells [dict get $counts cells]
  set out [open $file w]
  puts $out [format "cells %d (flops %d, buffers %d), taps %d, macros %d" $cells \
    [dict get $counts flops] [dict get $counts buffers] [dict get $counts taps] [dict get $counts macros]]
  puts $out [format "cell area %.1f um2" $area]
  foreach vt {L R SL} {
    puts $out [format "%-2s %6d cells %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($cells, 1)}]]
  }
  puts $out [format "setup wns %.1f ps, tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $out [format "hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $out
  set in [open $file]
  puts [read $in]
  close $in
}
