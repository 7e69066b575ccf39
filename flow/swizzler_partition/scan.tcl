set here [file dirname [file normalize [info script]]]
source $here/../common/setup.tcl
source $here/../common/scan.tcl
source $here/settings.tcl

open_stage $::env(IN)

set swapped [swap_scan_flops]
puts "scan: $swapped flops swapped for scan flops"

# A quick placement without timing gives the locations that order the chains.
# The next stage places everything again from scratch.
global_placement -density $place_density

set ports {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  lappend ports [list "scan_in\[$k\]" "scan_out\[$k\]"]
}
set lengths [stitch_scan_chains [dict create $scan_clock $ports] $scan_enable $scan_max_length]
puts "scan: chains of $lengths flops"

save_stage $::env(OUT)
