proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}x${drive}_$suffix
  }
  return ""
}

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master_name]
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
}

proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]}]
}

proc signal_iterm {inst io} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $io} { return $iterm }
  }
  return NULL
}

# swapMaster refuses a master with more pins, so the flop is rebuilt under its
# own name with the same connections.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set twin [odb::dbInst_create $block $master "${name}_scan"]
  if {$twin eq "NULL"} { error "could not create a [$master getName] for $name" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    set target [$twin findITerm $pin]
    if {$target eq "NULL"} { error "[$master getName] has no pin $pin for $name" }
    $target connect $net
  }
  $twin setOrient [$inst getOrient]
  $twin setLocation {*}[$inst getLocation]
  $twin setPlacementStatus [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  $twin rename $name
  return $twin
}

proc swap_scan_flops {} {
  set db [ord::get_db]
  set swapped 0
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![is_flop $name] || [is_scan_flop $inst]} continue
    set twin [scan_twin $name]
    if {$twin eq ""} {
      lappend missing "[$inst getName] ($name)"
      continue
    }
    replace_master $inst [$db findMaster $twin]
    incr swapped
  }
  if {[llength $missing]} {
    error "[llength $missing] flops have no scan twin: [lrange $missing 0 9]"
  }
  return $swapped
}

# The port whose clock reaches this flop, through clock gates and repeaters.
proc clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return "" }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[regexp {^ICG} [$master getName]]} {
      set iterm [$source findITerm CLK]
    } elseif {[is_repeater $master]} {
      set iterm [signal_iterm $source INPUT]
    } else {
      return ""
    }
  }
  return ""
}

proc net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Flops in boustrophedon order: down the western half of the stripe in bands,
# then up the eastern half, so a chain starts and ends near the north edge.
proc order_stripe {flops band} {
  set xs {}
  foreach flop $flops { lappend xs [lindex $flop 1] }
  set xs [lsort -real $xs]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set half [expr {$x < $middle ? 0 : 1}]
    set row [expr {int($y / $band)}]
    set rank [expr {$half ? $row : -$row}]
    set sweep [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $half $rank $sweep $inst]
  }
  set ordered [lsort -real -index 2 $keyed]
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set insts {}
  foreach item $ordered { lappend insts [lindex $item 3] }
  return $insts
}

proc cut_from_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  # a tie cell left with no load goes too
  if {[llength [$net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0} {
      foreach tie $ties { odb::dbInst_destroy $tie }
      odb::dbNet_destroy $net
    }
  }
}

# chains is a dict of clock port -> list of {scan_in_port scan_out_port}.
# Each clock's flops are cut into as many stripes across x as it has chains.
proc stitch_scan_chains {chains enable_port max_length {band 2.7} {keep_off_end {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set enable [net_of_port $enable_port]

  set flops {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set domain [clock_domain $inst]
    if {![dict exists $chains $domain]} {
      error "scan flop [$inst getName] is clocked from '$domain', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    [$inst findITerm SE] connect $enable
  }

  set lengths {}
  dict for {domain ports} $chains {
    if {![dict exists $flops $domain]} { error "no scan flops on $domain" }
    set members [lsort -real -index 1 [dict get $flops $domain]]
    set count [llength $ports]
    set total [llength $members]
    if {$total > $count * $max_length} {
      error "$total flops on $domain need more than $count chains of $max_length"
    }
    for {set k 0} {$k < $count} {incr k} {
      lassign [lindex $ports $k] in_port out_port
      set first [expr {$k * $total / $count}]
      set last [expr {($k + 1) * $total / $count - 1}]
      set chain [order_stripe [lrange $members $first $last] $band]
      foreach pattern $keep_off_end {
        if {[string match $pattern [[lindex $chain end] getName]]} {
          set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
        }
      }

      # SDFH has only QN, so the chain inverts at every flop.
      set net [net_of_port $in_port]
      foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_${k}_[$inst getName]"]
          [$inst findITerm QN] connect $net
        }
      }
      set out [$block findBTerm $out_port]
      cut_from_port $out
      $out connect $net
      lappend lengths [llength $chain]
    }
  }
  return $lengths
}

# Follows each chain from its input port through SI and QN, across repeaters,
# and returns {clock {flop ...}} for each, or raises an error where it breaks.
proc trace_scan_chain {in_port out_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_port] getNet]
  set flops {}
  set domains {}
  while {1} {
    if {$net eq "NULL"} { error "chain $in_port breaks after [llength $flops] flops" }
    set next {}
    set ended 0
    set frontier [list $net]
    while {[llength $frontier]} {
      set frontier [lassign $frontier current]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $out_port} { set ended 1 }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next $inst
        } elseif {[is_repeater [$inst getMaster]]} {
          lappend frontier [[signal_iterm $inst OUTPUT] getNet]
        }
      }
    }
    if {[llength $next] > 1} { error "chain $in_port forks after [llength $flops] flops" }
    if {[llength $next] == 0} {
      if {$ended} break
      error "chain $in_port ends after [llength $flops] flops without reaching $out_port"
    }
    set inst [lindex $next 0]
    if {[llength $flops] > 100000} { error "chain $in_port loops" }
    lappend flops $inst
    dict set domains [clock_domain $inst] 1
    set net [[$inst findITerm QN] getNet]
  }
  return [list [dict keys $domains] $flops]
}
