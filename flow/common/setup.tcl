set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc read_technology {} {
  global platform_dir vt_tags macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# slow corner only, as synthesis and placement are judged there
proc read_libraries {} {
  global platform_dir vt_tags macro_masters
  source $platform_dir/liberty_suppressions.tcl
  foreach vt $vt_tags {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    }
  }
  foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
}

# A name in the SDC that matches nothing is only a warning in OpenSTA, so any
# warning from read_sdc stops the stage.
proc read_constraints {sdc} {
  tee -variable sdc_log [list read_sdc $sdc]
  set misses {}
  foreach line [split $sdc_log "\n"] {
    if {[regexp -nocase {warning|not found|matches nothing} $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses]} {
    error "$sdc does not read cleanly:\n[join $misses \n]"
  }
}

# One STA corner each, from the tree on: setup is repaired at slow, hold at fast.
proc read_corner_libraries {corners} {
  global platform_dir vt_tags macro_masters
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach vt $vt_tags {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*] {
          if {![string match *_250407.* $file]} { read_liberty -corner $corner $file }
        }
      }
    }
    # the slot SRAMs have a typical view only
    foreach master $macro_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
  }
}

proc open_stage {db {corners {}}} {
  global platform_dir dont_use
  set_thread_count $::env(NUM_CORES)
  if {[llength $corners]} {
    read_corner_libraries $corners
  } else {
    read_libraries
  }
  read_db $db
  read_constraints $::env(SDC)
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
}

proc save_stage {db} {
  file mkdir [file dirname $db]
  write_db $db
}

proc report_path {name} {
  file mkdir $::env(REPORTS)
  return [file join $::env(REPORTS) $name]
}
