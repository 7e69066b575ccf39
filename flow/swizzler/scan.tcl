set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl
source $here/../common/scan.tcl
source $here/settings.tcl

# Chain order by clock gate. The return intake's eight entries each have a clock gate of
# their own, and their registers lie interleaved bit by bit, so the order by place alone
# hopped from one gated branch to another at 1,831 of the intake's 2,212 scan inputs. At the
# final layout of the build from an empty folder, 1,814 of those hops had a hold buffer,
# against 4 of the 381 hops that stay on one branch. Within each stripe the flops are now
# grouped by the clock gate that drives them, and each group is ordered by place as before.
rename order_stripe order_stripe_by_place

proc clock_gate_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return "" }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[regexp {^ICG} [$master getName]]} { return [$source getName] }
    if {![is_repeater $master]} { return "" }
    set iterm [signal_iterm $source INPUT]
  }
  return ""
}

proc order_stripe {flops band} {
  set groups {}
  foreach flop $flops { dict lappend groups [clock_gate_of [lindex $flop 0]] $flop }
  set insts {}
  foreach gate [lsort [dict keys $groups]] {
    lappend insts {*}[order_stripe_by_place [dict get $groups $gate] $band]
  }
  return $insts
}

read_partition_timing
open_stage $::env(IN)
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# The reset synchronizers keep their flops, because no ASAP7 scan flop has an asynchronous reset.
# In scan_mode their reset input passes straight through, so they need no chain.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![is_flop $name] || [is_scan_flop $inst]} continue
  set twin [scan_twin $name]
  if {$twin eq ""} {
    if {[$inst findITerm RESETN] eq "NULL" && [$inst findITerm SETN] eq "NULL"} {
      error "[$inst getName] ($name) has no scan twin"
    }
    lappend kept [$inst getName]
    continue
  }
  replace_master $inst [$db findMaster $twin]
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] reset synchronizer flops kept: $kept"

# A quick placement without timing gives the locations that order the chains.
# The next stage places everything again from scratch.
global_placement -density $place_density

set chains {}
dict for {clock indices} $scan_chains {
  foreach index $indices {
    dict lappend chains $clock [list "scan_in\[$index\]" "scan_out\[$index\]"]
  }
}
set lengths [stitch_scan_chains $chains $scan_enable $scan_max_length 2.7 $synchronizer_first_stages]
puts "scan: chains of $lengths flops"

# no chain ends on a synchronizer's first stage; hops between clock gates are counted
set gate_hops 0
dict for {clock indices} $scan_chains {
  foreach index $indices {
    set members [lindex [trace_scan_chain "scan_in\[$index\]" "scan_out\[$index\]"] 1]
    for {set k 1} {$k < [llength $members]} {incr k} {
      if {[clock_gate_of [lindex $members $k-1]] ne [clock_gate_of [lindex $members $k]]} { incr gate_hops }
    }
    set last [lindex $members end]
    foreach pattern $synchronizer_first_stages {
      if {[string match $pattern [$last getName]]} { error "chain $index ends on [$last getName]" }
    }
  }
}

puts "scan: $gate_hops hops between clock gates"

# scan output gates
# Every scan output is ANDed with scan_en, so that it is constant outside shift and needs no
# budget in the functional mode.
set enable [[$block findBTerm $scan_enable] getNet]
set gate_master [$db findMaster $scan_output_gate]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set chain_net [$bterm getNet]
  set index [string map {scan_out "" [ "" ] ""} [$bterm getName]]
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
  $bterm disconnect
  set port_net [odb::dbNet_create $block scan_out_gated_$index]
  $bterm connect $port_net
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $port_net
}
global_connect

save_stage $::env(OUT)
