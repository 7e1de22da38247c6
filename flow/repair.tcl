source flow/common.tcl
source flow/strap_ends.tcl

# repair before the detailed route, on the global route's parasitics
# The global route stage repairs setup with a margin of 10 ps and hold with 5 ps. This stage adds the
# margins that the routed block needs: slew and load with 10% margin against the Liberty limits, and hold
# with 15 ps, since buses on the reserved M7 tracks cost up to 10 ps of hold (R14) and the detailed route
# moves hold slack by up to 10 ps against the global route's estimate (runs 020 and 024). Setup is not
# repaired again: it reads the same estimate as the global route stage, which is pessimistic by about
# 18 ps against the routed wires at SS (run 024: -9.1 ps at global route, +8.6 ps extracted after the
# detailed route), so hold buffers may use setup slack down to 0 ps on the estimate. What the routed wires
# still miss is repaired by Vt swaps on the routed database (flow/vt_repair.tcl), which move no wire.
# Runs 020 to 025 made this repair on the extraction of a first detailed route and then routed every
# signal net again, which cost a second detailed route of about 95 minutes.

proc elapsed {step start} {
  set seconds [expr {[clock seconds] - $start}]
  puts [format "repair: %s took %d:%02d" $step [expr {$seconds / 60}] [expr {$seconds % 60}]]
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

read_db $flow_dir/5_1_groute.odb
read_corner_libs
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports scan_en]
# scan_en is left free so that hold repair sees the shift paths. It changes only between slow shift
# cycles, so its setup at the functional period is left out here.
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# timing on the global route
set start [clock seconds]
estimate_parasitics -global_routing
report_stage 5_2_repair_before
elapsed "timing before repair" $start

# cells before repair
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair; the routes of changed nets are redone incrementally
set start [clock seconds]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 15 -setup_margin 0 -max_buffer_percent 10
elapsed "repair" $start

# placement of new and resized cells
# every cell that repair left alone is locked, so that detailed placement moves none of them
set start [clock seconds]
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED" && [$inst getLocation] eq $location} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
puts "repair: $added cells added, $resized resized, $removed removed"
global_route -end_incremental -congestion_report_file $report_dir/5_2_repair_congestion.rpt
global_connect
check_supplies
elapsed "placement and global route" $start

# the grid's VSS M7 straps end 4 nm past their outermost V7 cut (see flow/strap_ends.tcl); the router
# sees the longer ends
set dbu [$block getDbUnitsPerMicron]
puts "repair: [extend_strap_ends $block M7 V7 [expr {round(0.011 * $dbu)}]] M7 strap ends extended to 11 nm past their V7 cuts"

# timing after repair, on the global route
set start [clock seconds]
estimate_parasitics -global_routing
report_stage 5_2_repair
report_endpoint_summary 50 $report_dir/5_2_repair_endpoints.rpt
elapsed "timing after repair" $start

finish_stage 5_2_repair
