set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl
source $here/../common/scan.tcl
source $here/settings.tcl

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

# no chain ends on a synchronizer's first stage
dict for {clock indices} $scan_chains {
  foreach index $indices {
    set last [lindex [lindex [trace_scan_chain "scan_in\[$index\]" "scan_out\[$index\]"] 1] end]
    foreach pattern $synchronizer_first_stages {
      if {[string match $pattern [$last getName]]} { error "chain $index ends on [$last getName]" }
    }
  }
}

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
