# A timing model leaves an output that a tie cell drives with no arc, so the level above would
# see its port as unconstrained. Each such pin gets its constant as a function in the model,
# which the level above propagates.

# The constant on a net, through buffers, or "" when it is driven by logic.
proc tied_value {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    switch -glob [[[$driver getInst] getMaster] getName] {
      TIEHI* { return 1 }
      TIELO* { return 0 }
      BUF* {
        foreach iterm [[$driver getInst] getITerms] {
          if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
      }
      default { return "" }
    }
  }
  return ""
}

proc mark_tied_outputs {model_file} {
  set in [open $model_file]
  set model [read $in]
  close $in
  set tied {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set value [tied_value [$bterm getNet]]
    if {$value eq ""} continue
    set pin "pin(\"[$bterm getName]\") \{\n      direction : output;\n"
    if {[string first $pin $model] < 0} { error "no output pin [$bterm getName] in $model_file" }
    set model [string map [list $pin "$pin      function : \"$value\";\n"] $model]
    lappend tied "[$bterm getName]=$value"
  }
  set out [open $model_file w]
  puts -nonewline $out $model
  close $out
  puts "[llength $tied] tied outputs given a constant function: $tied"
}
