# timing session, step times and figures at SS and FF of the repair and ECO stages

# timing session of a stage that repairs after the tree, on the given database
# scan_en is left free so that hold repair sees the shift paths. It changes only between slow shift
# cycles, so its setup at the functional period is left out here.
proc read_repair_session {odb} {
  global func_sdc platform dont_use_cells signal_layers clock_layers
  read_db $odb
  read_corner_libs
  set ::clock_tree_built 1
  read_constraints $func_sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# time of a step, under the stage's tag
proc elapsed {tag step start} {
  set seconds [expr {[clock seconds] - $start}]
  puts [format "%s: %s took %d:%02d" $tag $step [expr {$seconds / 60}] [expr {$seconds % 60}]]
}

# worst slack, negative total and violating endpoints at one corner
# the next search frees the paths that find_timing_paths returned, so each slack is read at once
proc corner_timing {scene} {
  set result {}
  foreach {check delay} {setup max hold min} {
    set worst [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1]
    if {[llength $worst] != 1} {
      stage_fail "no $check path at $scene"
    }
    dict set result $check [sta::time_sta_ui [[lindex $worst 0] slack]]
    set failing [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1]
    set total 0.0
    foreach path_end $failing {
      set total [expr {$total + [sta::time_sta_ui [$path_end slack]]}]
    }
    dict set result ${check}_tns $total
    dict set result ${check}_violators [llength $failing]
  }
  return $result
}

# pins over their slew or capacitance limit at one corner
proc electrical_violators {scene file} {
  tee -quiet -file $file [list report_check_types -scenes $scene -max_slew -max_capacitance -violators]
  set count 0
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\S+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line]]} {
      incr count
    } elseif {![regexp {^(|max slew|max capacitance|Pin\s+Limit\s+(Slew|Cap)\s+Slack|-+)$} [string trim $line]]} {
      stage_fail "can't read '$line' in $file"
    }
  }
  close $in
  return $count
}

proc report_stage {name} {
  global report_dir
  set figures {}
  foreach scene {slow fast} {
    set timing [corner_timing $scene]
    dict set timing electrical [electrical_violators $scene $report_dir/${name}_electrical_$scene.rpt]
    dict set figures $scene $timing
  }
  set out [open $report_dir/${name}_slack.rpt w]
  puts $out [format "%-6s %9s %10s %9s %8s %8s %10s" corner "setup ps" "tns ps" "hold ps" "hold tns" "hold eps" "slew/cap"]
  dict for {scene timing} $figures {
    puts $out [format "%-6s %9.1f %10.1f %9.1f %8.1f %8d %10d" $scene [dict get $timing setup] \
      [dict get $timing setup_tns] [dict get $timing hold] [dict get $timing hold_tns] \
      [dict get $timing hold_violators] [dict get $timing electrical]]
  }
  close $out
  puts [exec cat $report_dir/${name}_slack.rpt]
  tee -quiet -file $report_dir/${name}_paths.rpt {report_checks -path_delay min_max -group_path_count 10 -digits 1}
  return $figures
}
