# Counts a layout's hold buffers by the endpoints that they delay: from each, the logic is
# followed to the register, clock gate and macro pins it feeds (up to 200 nets), which are
# grouped by unit and pin. A buffer that feeds several endpoints counts once for each.
read_db $::env(IN)
set block [ord::get_db_block]

proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] < 2} { return (top) }
  set unit [lindex $parts 0]
  if {[string match u_return_router* $unit] && [llength $parts] > 2} {
    regsub {\[[0-9]+\]} [lindex $parts 1] {[*]} branch
    append unit .$branch.[lindex $parts 2]
  }
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  return $unit
}

set groups {}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} continue
  set pending [list [$output getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {![regexp {^(SDF|DFF|ICG)} $master] && ![[$sink getMaster] isBlock]} {
        if {[dict size $seen] < 200} {
          foreach output [$sink getITerms] {
            if {[$output isOutputSignal]} { lappend pending [$output getNet] }
          }
        }
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[[$sink getMaster] isBlock]} {
        set key "[$sink getName] (macro pin)"
      } else {
        set key "[unit_of [$sink getName]] [string range $master 0 2] $pin"
      }
      dict incr groups $key
    }
    foreach bterm [$net getBTerms] { dict incr groups "output port" }
  }
}
puts "HOLD buffers $total"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
  puts [format "HOLD %6d  %s" $count $key]
}
