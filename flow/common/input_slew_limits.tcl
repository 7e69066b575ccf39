# A timing model gives its input pins no slew limit, so the level above judges the slew
# on a net into the block only at the net's driver, and the wire from the driver to the
# first cell inside the block goes unseen. Each input pin of the model gets a limit: the
# tightest Liberty limit among the cells that the pin drives, less the slew that the
# block's own wire from the pin adds before them, measured on this session's corner and
# parasitics. Called once the model is written, since it sets the input transition.
proc mark_input_slew_limits {model_file} {
  # above every cell's limit, so that each load of an input is reported with its limit
  set probe 1000.0
  set_input_transition $probe [all_inputs]
  tee -variable report -quiet {report_check_types -max_slew -violators}
  set load_limit [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew]} {
      dict set load_limit $pin [list $limit $slew]
    }
  }

  set in [open $model_file]
  set model [read $in]
  close $in
  set marked 0
  set unloaded 0
  set worst_added 0.0
  set worst_port ""
  foreach port [get_ports * -filter "direction == input"] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    set loads {}
    if {$net ne ""} { set loads [get_pins -quiet -of_objects $net -filter "direction == input"] }
    if {$loads eq ""} {
      incr unloaded
      continue
    }
    set port_limit ""
    foreach load $loads {
      set load_name [get_full_name $load]
      if {![dict exists $load_limit $load_name]} {
        error "input $name: its load $load_name was not reported over the slew limit at an input transition of $probe ps"
      }
      lassign [dict get $load_limit $load_name] limit slew
      set added [expr {$slew - $probe}]
      if {$added < 0} { error "input $name: $load_name reads $slew ps at an input transition of $probe ps" }
      if {$added > $worst_added} {
        set worst_added $added
        set worst_port $name
      }
      set value [expr {floor(($limit - $added) * 10.0) / 10.0}]
      if {$port_limit eq "" || $value < $port_limit} { set port_limit $value }
    }
    set pin "pin(\"$name\") \{\n      direction : input;\n"
    if {[string first $pin $model] < 0} { error "no input pin $name in $model_file" }
    set model [string map [list $pin "$pin      max_transition : [format %.1f $port_limit];\n"] $model]
    incr marked
  }
  set out [open $model_file w]
  puts -nonewline $out $model
  close $out
  # the views are timed with no input driver: the inputs go back to a sharp edge
  set_input_transition 0 [all_inputs]
  puts [format "input slew limits: %d inputs given a max_transition, %d drive nothing; the most that a block's wire adds is %.1f ps (%s)" \
    $marked $unloaded $worst_added $worst_port]
}
