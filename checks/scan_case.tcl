# arguments come from the environment, as flow/checks.mk sets them
read_db $env(SCAN_DB)
set block [ord::get_db_block]

# the flop that takes position (1 and up) in a chain, through buffers and inverters
proc chain_flop {index position} {
  global block
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flop NULL
  for {set count 0} {$count < $position} {incr count} {
    set flop NULL
    set frontier [list $net]
    while {$flop eq "NULL" && [llength $frontier]} {
      set frontier [lassign $frontier current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set flop $inst
          break
        }
        if {[regexp {^(BUF|HB|INV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend frontier [$output getNet] }
          }
        }
      }
    }
    if {$flop eq "NULL"} { error "chain $index has fewer than $position flops" }
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

set in [open $env(SCAN_CASE)]
set case [read $in]
close $in
foreach line [split $case "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[regexp {^cross (\d+) (\d+) (\d+)$} $line -> first second position]} {
    # the two flops swap their scan inputs
    set one [[chain_flop $first $position] findITerm SI]
    set other [[chain_flop $second $position] findITerm SI]
    set one_net [$one getNet]
    set other_net [$other getNet]
    $one disconnect
    $other disconnect
    $one connect $other_net
    $other connect $one_net
    puts "crossed chains $first and $second at flop $position"
  } elseif {[regexp {^cut (\d+) (\d+)$} $line -> index position]} {
    # the flop's scan input is left undriven
    set pin [[chain_flop $index $position] findITerm SI]
    $pin disconnect
    $pin connect [odb::dbNet_create $block scan_cut_$index]
    puts "cut chain $index before flop $position"
  } else {
    error "unknown case line: $line"
  }
}
write_verilog $env(SCAN_NETLIST)
