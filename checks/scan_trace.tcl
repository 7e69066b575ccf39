# arguments come from the environment, as flow/checks.mk sets them
set out $env(SCAN_OUT)
set platform_dir $env(FLOW_HOME)/platforms/asap7

# design, from its database or from a netlist
if {[info exists env(SCAN_NETLIST)] && $env(SCAN_NETLIST) ne ""} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {[info exists env(SCAN_LEFS)]} {
    foreach lef [split $env(SCAN_LEFS)] {
      if {$lef ne ""} { read_lef $lef }
    }
  }
  read_verilog $env(SCAN_NETLIST)
  link_design $env(SCAN_TOP)
} else {
  read_db $env(SCAN_DB)
  write_verilog $out/netlist.v
}
set block [ord::get_db_block]
set top [$block getName]

# chains of hardened blocks, as their own runs traced them
set block_chains {}
if {[info exists env(SCAN_BLOCK_CHAINS)]} {
  foreach {module file} $env(SCAN_BLOCK_CHAINS) {
    set in [open $file]
    foreach line [split [read $in] "\n"] {
      if {[regexp {^chain \d+ (\S+) (\S+) length (\d+) invert (\d)$} $line -> in_pin out_pin length invert]} {
        dict set block_chains $module $in_pin [list $out_pin $length $invert]
      }
    }
    close $in
  }
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc pin_of {iterm} {
  return [[$iterm getMTerm] getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isInputSignal]} { lappend inputs $iterm }
  }
  return $inputs
}

# a net that comes from the port through buffers alone
proc driven_from_port {net port} {
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [master_of $driver]]} { return 0 }
    set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
  }
  return 0
}

# Steps from one net to the next scan element. Buffers, inverters and an AND with
# scan_en (the top's scan output gates) pass the shift data on.
proc next_element {net} {
  global block_chains
  set found {}
  set ports {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item current invert
    # a chain's last flop may drive a functional output as well
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend ports [list [$bterm getName] $invert]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [master_of $iterm]
      set pin [pin_of $iterm]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $inst $invert]
      } elseif {[dict exists $block_chains $master $pin]} {
        lappend found [list block $iterm $invert]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend frontier [list [[output_of $inst] getNet] $invert]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend frontier [list [[output_of $inst] getNet] [expr {!$invert}]]
      } elseif {[regexp {^AND2} $master]} {
        set other [lsearch -inline -not [signal_inputs $inst] $iterm]
        if {[driven_from_port [$other getNet] scan_en]} {
          lappend frontier [list [[output_of $inst] getNet] $invert]
        }
      }
    }
  }
  return [list $found $ports]
}

proc trace_chain {in_port} {
  global block block_chains
  set net [[$block findBTerm $in_port] getNet]
  set length 0
  set invert 0
  set seen {}
  while {1} {
    if {$net eq "NULL"} { return [list broken "unconnected after $length flops"] }
    lassign [next_element $net] found ports
    if {[llength $found] > 1} { return [list broken "forks after $length flops"] }
    if {[llength $found] == 0} {
      if {[llength $ports] == 1} {
        lassign [lindex $ports 0] port extra
        return [list $port $length [expr {$invert ^ $extra}]]
      }
      if {[llength $ports] == 0} { return [list broken "ends after $length flops without reaching a scan output"] }
      return [list broken "reaches several scan outputs after $length flops"]
    }
    lassign [lindex $found 0] kind element extra
    set invert [expr {$invert ^ $extra}]
    if {$kind eq "flop"} {
      if {[dict exists $seen $element]} { return [list broken "loops after $length flops"] }
      dict set seen $element 1
      incr length
      set invert [expr {!$invert}]
      set net [[$element findITerm QN] getNet]
    } else {
      set inst [$element getInst]
      lassign [dict get $block_chains [master_of $element] [pin_of $element]] out_pin block_length block_invert
      incr length $block_length
      set invert [expr {$invert ^ $block_invert}]
      set net [[$inst findITerm $out_pin] getNet]
    }
  }
}

# every scan input, in index order
set indices {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend indices $index }
}
set indices [lsort -integer $indices]
if {[llength $indices] == 0} { error "$top has no scan_in port" }

set file [open $out/chains.txt w]
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr flops }
}
puts $file "design $top scan_flops $flops"
foreach index $indices {
  set result [trace_chain "scan_in\[$index\]"]
  if {[lindex $result 0] eq "broken"} {
    puts $file "chain $index scan_in\[$index\] broken [lindex $result 1]"
  } else {
    lassign $result port length invert
    puts $file "chain $index scan_in\[$index\] $port length $length invert $invert"
  }
}
close $file

# testbench instance, with every input but the clocks and scan pins held
set widths {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bit -1
  regexp {^([^\[]+)\[(\d+)\]$} $name -> name bit
  if {![dict exists $widths $name] || $bit + 1 > [lindex [dict get $widths $name] 0]} {
    dict set widths $name [list [expr {$bit + 1}] [$bterm getIoType]]
  }
}
set file [open $out/scan_dut.vh w]
puts $file "  $top dut ("
set connections {}
dict for {name entry} $widths {
  lassign $entry width direction
  set bits [expr {max($width, 1)}]
  if {$direction eq "OUTPUT"} {
    if {$name eq "scan_out"} { lappend connections "    .scan_out (scan_out)" }
    continue
  }
  switch -glob $name {
    clk - pclk { set value clk }
    scan_in { set value scan_in }
    scan_en - scan_mode - rst_n - presetn { set value "1'b1" }
    default { set value "{$bits{1'b0}}" }
  }
  lappend connections "    .$name ($value)"
}
puts $file [join $connections ",\n"]
puts $file "  );"
close $file
