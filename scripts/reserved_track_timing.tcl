source flow/common.tcl
source flow/reserved_buses.tcl

# the steps run in separate sessions, in this order: plain, buses, slow, fast, report
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : ""}]
if {$step ni {plain buses slow fast report}} {
  stage_fail "STEP must be plain, buses, slow, fast or report, not '$step'"
}
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/6_final.odb"}]
set out_dir [expr {[info exists ::env(R14_DIR)] ? $::env(R14_DIR) : "build/reserved_tracks"}]
file mkdir $out_dir
set bus_odb $out_dir/[file rootname [file tail $odb]]_buses.odb
set plain_spef $out_dir/dsc_top_no_buses.spef
set bus_spef $out_dir/dsc_top_buses.spef
set switching_spef $out_dir/dsc_top_bus_coupling.spef
set rc_rules $platform/rcx_patterns.rules

proc save_results {file values} {
  set out [open $file w]
  dict for {key value} $values {
    puts $out [list $key $value]
  }
  close $out
}

proc load_results {file} {
  if {![file exists $file]} {
    stage_fail "$file is missing, so an earlier step has not run"
  }
  set in [open $file]
  set values [read $in]
  close $in
  return $values
}

proc open_routed {odb} {
  if {![file exists $odb]} {
    stage_fail "no database $odb"
  }
  read_db $odb
  set block [ord::get_db_block]
  set routed 0
  set open {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      incr routed
    } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
      lappend open [$net getName]
    }
  }
  if {!$routed} {
    stage_fail "$odb has no detailed wires, so it is not routed"
  }
  if {[llength $open]} {
    stage_fail "$odb has [llength $open] connected nets without wires, for example [lindex $open 0]"
  }
  return $block
}

proc extract {spef} {
  global rc_rules bus_coupling_threshold
  file delete $spef
  set_cut_resistance
  extract_parasitics -ext_model_file $rc_rules -coupling_threshold $bus_coupling_threshold
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    stage_fail "no SPEF written to $spef"
  }
}

# plain extraction
if {$step eq "plain"} {
  file delete $plain_spef
  open_routed $odb
  extract $plain_spef
  puts "reserved_track_timing: $odb extracted without buses to $plain_spef"
  exit 0
}

# bus on every reserved track
if {$step eq "buses"} {
  file delete $bus_odb $bus_spef $switching_spef $out_dir/buses.txt
  set block [open_routed $odb]
  set buses [add_reserved_buses $block $odb]
  write_db $bus_odb

  # the buses have no pins, so the extractor warns once for each of them
  suppress_message RCX 114
  extract $out_dir/all_nets.spef
  split_bus_spef $out_dir/all_nets.spef $bus_spef $switching_spef [llength $buses]

  # coupling to the buses
  set coupling {}
  set bus_to_bus 0.0
  foreach bus $buses {
    foreach node [$bus getCapNodes] {
      foreach segment [$node getCCSegs] {
        set other [$segment getSourceNet]
        if {$other eq $bus} {
          set other [$segment getTargetNet]
        }
        set capacitance [$segment getCapacitance 0]
        set name [$other getName]
        if {[string match $bus_prefix* $name]} {
          set bus_to_bus [expr {$bus_to_bus + $capacitance / 2.0}]
        } elseif {[dict exists $coupling $name]} {
          dict set coupling $name [expr {[dict get $coupling $name] + $capacitance}]
        } else {
          dict set coupling $name $capacitance
        }
      }
    }
  }
  set total [tcl::mathop::+ 0.0 {*}[dict values $coupling]]
  if {$total <= 0} {
    stage_fail "no net of $odb couples to the buses"
  }
  set top {}
  foreach {name capacitance} [lrange [lsort -stride 2 -index 1 -real -decreasing $coupling] 0 19] {
    set net [$block findNet $name]
    lappend top [list $name $capacitance [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]]
  }
  set dbu [$block getDbUnitsPerMicron]
  set tracks [reserved_track_positions $block]
  save_results $out_dir/buses.txt [dict create odb $odb buses [llength $buses] \
    first_um [expr {double([lindex $tracks 0]) / $dbu}] \
    last_um [expr {double([lindex $tracks end]) / $dbu}] \
    coupled_nets [dict size $coupling] coupling_fF $total bus_to_bus_fF $bus_to_bus top $top]
  puts "reserved_track_timing: [llength $buses] buses in $bus_odb, [dict size $coupling] nets coupled to them with [format %.2f $total] fF"
  exit 0
}

# timing of one corner
if {$step in {slow fast}} {
  file delete $out_dir/$step.txt
  set buses [load_results $out_dir/buses.txt]
  if {[dict get $buses odb] ne $odb} {
    stage_fail "the buses were added to [dict get $buses odb], not to $odb"
  }
  foreach file [list $bus_odb $switching_spef $plain_spef] {
    if {![file exists $file]} {
      stage_fail "$file is missing"
    }
  }
  read_db $bus_odb
  set block [ord::get_db_block]
  set found 0
  foreach net [$block getNets] {
    if {[string match $bus_prefix* [$net getName]] && [$net getWire] ne "NULL"} {
      incr found
    }
  }
  if {$found == 0 || $found != [dict get $buses buses]} {
    stage_fail "$bus_odb holds $found buses, not [dict get $buses buses]"
  }

  # libraries
  set tag [dict get {slow SS fast FF} $step]
  read_one_corner $tag

  # the port budgets count from the register nearest the mean clock arrival, which is chosen with the
  # parasitics present when the constraints are read
  read_spef $plain_spef
  set ::clock_tree_built 1
  read_constraints $func_sdc
  set_propagated_clock [all_clocks]

  # cases
  # the design is timed without the buses first. With them, the coupling to the buses counts once when they
  # are quiet, not at all when they switch with the victim and twice when they switch against it. The
  # split case takes the same-direction factor on early paths and the opposite one on late paths, so that
  # each side of a check gets its own worst. read_spef scales only the coupling it keeps: without
  # -keep_capacitive_coupling any factor but 0 counts as 1.
  set cases {none {} quiet {1 1} same {0 0} opposite {2 2} split {0 2}}
  set probe [lindex [dict get $buses top] 0 0]
  set results {}
  set paths $out_dir/paths_$step.rpt
  file delete $paths
  foreach {case factors} $cases {
    lassign $factors early late
    if {$case eq "none"} {
      read_spef $plain_spef
      check_annotation $plain_spef
    } elseif {$early == $late} {
      read_spef -keep_capacitive_coupling -coupling_reduction_factor $late $switching_spef
      check_annotation $switching_spef
    } else {
      read_spef -min -keep_capacitive_coupling -coupling_reduction_factor $early $switching_spef
      read_spef -max -keep_capacitive_coupling -coupling_reduction_factor $late $switching_spef
      check_annotation $switching_spef
    }
    tee -quiet -variable net_report [list report_net -digits 4 $probe]
    if {![regexp {Wire capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $net_report -> probe_early probe_late]} {
      stage_fail "no capacitance of $probe in:\n$net_report"
    }
    if {$probe_late eq ""} {
      set probe_late $probe_early
    }
    set setup [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    foreach value [list $setup $tns $hold] {
      if {![string is double -strict $value] || abs($value) > 1e20} {
        stage_fail "no slack for the $case case at $step: $value"
      }
    }
    dict set results $case [dict create setup $setup tns $tns hold $hold probe_early $probe_early probe_late $probe_late]
    puts [format "reserved_track_timing: %s %-8s setup %8.1f  tns %10.1f  hold %8.1f ps" $step $case $setup $tns $hold]
  }

  # worst path of the split case
  tee -quiet -file $paths [list report_checks -path_delay [dict get {slow max fast min} $step] \
    -format full_clock_expanded -fields {capacitance slew} -digits 1]

  save_results $out_dir/$step.txt [dict create odb $odb probe $probe results $results]
  puts "reserved_track_timing: $step done"
  exit 0
}

# report
# named after the folder, so that the report of each database keeps its own name
set report build/reports/[file tail $out_dir].rpt
file delete $report
set buses [load_results $out_dir/buses.txt]
set corners {}
foreach corner {slow fast} {
  dict set corners $corner [load_results $out_dir/$corner.txt]
  if {[dict get $corners $corner odb] ne [dict get $buses odb]} {
    stage_fail "the $corner corner timed [dict get $corners $corner odb], not [dict get $buses odb]"
  }
}

# factors seen on the most strongly coupled net
# each step from same to quiet to opposite must add its coupling to the buses to its wire capacitance,
# and the split case must match the same case early and the opposite case late.
lassign [lindex [dict get $buses top] 0] probe bus_coupling
set cases {quiet same opposite split}
set tolerance [expr {0.02 * $bus_coupling + 0.01}]
foreach corner {slow fast} {
  set caps [dict get $corners $corner results]
  foreach case [concat none $cases] {
    set $case [list [dict get $caps $case probe_early] [dict get $caps $case probe_late]]
  }
  set consistent [expr {abs([lindex $quiet 1] - [lindex $same 1] - $bus_coupling) <= $tolerance
    && abs([lindex $opposite 1] - [lindex $quiet 1] - $bus_coupling) <= $tolerance
    && abs([lindex $split 0] - [lindex $same 0]) <= 1e-3 && abs([lindex $split 1] - [lindex $opposite 1]) <= 1e-3}]
  foreach case {none quiet same opposite} {
    if {abs([lindex [set $case] 0] - [lindex [set $case] 1]) > 1e-3} {
      set consistent 0
    }
  }
  if {!$consistent} {
    stage_fail "$probe has $none, $quiet, $same, $opposite and $split fF (early, late) of wire without buses and in the quiet, same, opposite and split cases at $corner, which do not follow its $bus_coupling fF to the buses"
  }
}

proc change {with without} {
  set delta [expr {$with - $without}]
  return [format %.1f [expr {abs($delta) < 0.05 ? 0.0 : $delta}]]
}

set failed {}
file mkdir build/reports
set out [open $report w]
puts $out "timing with buses on the reserved M7 tracks"
puts $out ""
puts $out "database        [dict get $buses odb]"
puts $out "copy            $bus_odb"
puts $out "buses           [dict get $buses buses] on M7, from [format %.3f [dict get $buses first_um]] to [format %.3f [dict get $buses last_um]] um, over the die height"
puts $out "extraction      [file tail $rc_rules], coupling threshold $bus_coupling_threshold fF"
puts $out "SPEF            $bus_spef, timed as $switching_spef"
puts $out "                $plain_spef without buses"
puts $out "constraints     $func_sdc, propagated clocks"
puts $out "cases           coupling to the buses counted 1 (quiet), 0 (same), 2 (opposite), 0 early and 2 late (split)"
puts $out "                times, all other coupling counted once"
puts $out ""
puts $out [format "coupling to the buses  %.3f fF on %d nets (%.3f fF between neighbouring buses not counted)" \
  [dict get $buses coupling_fF] [dict get $buses coupled_nets] [dict get $buses bus_to_bus_fF]]
puts $out ""
puts $out [format "%-50s %12s %12s" net "to buses fF" "total fF"]
foreach entry [lrange [dict get $buses top] 0 9] {
  puts $out [format "%-50s %12.3f %12.3f" {*}$entry]
}
puts $out ""
puts $out [format "%-6s %-9s %10s %10s %12s %10s %10s %10s" corner case "setup" "delta" "tns" "delta" "hold" "delta"]
foreach corner {slow fast} {
  set name [dict get {slow ss fast ff} $corner]
  set without [dict get $corners $corner results none]
  puts $out [format "%-6s %-9s %10.1f %10s %12.1f %10s %10.1f %10s" $name "no buses" \
    [dict get $without setup] "" [dict get $without tns] "" [dict get $without hold] ""]
  puts "FIGURE r14_setup_${name}_no_buses_ps [format %.1f [dict get $without setup]]"
  puts "FIGURE r14_hold_${name}_no_buses_ps [format %.1f [dict get $without hold]]"
  foreach case $cases {
    set with [dict get $corners $corner results $case]
    set row {}
    foreach key {setup tns hold} {
      lappend row [dict get $with $key] [change [dict get $with $key] [dict get $without $key]]
    }
    puts $out [format "%-6s %-9s %10.1f %10s %12.1f %10s %10.1f %10s" $name $case {*}$row]
    puts "FIGURE r14_setup_${name}_${case}_ps [format %.1f [dict get $with setup]]"
    puts "FIGURE r14_tns_${name}_${case}_ps [format %.1f [dict get $with tns]]"
    puts "FIGURE r14_hold_${name}_${case}_ps [format %.1f [dict get $with hold]]"
    foreach key {setup hold} {
      if {[dict get $with $key] < 0} {
        lappend failed "$key at $name in the $case case"
      }
    }
  }
}
puts $out "slack in ps, and its change from the design without buses"
puts $out ""
foreach {key corner case} {setup slow opposite setup slow split hold fast same hold fast split} {
  set name [dict get {slow ss fast ff} $corner]
  set with [dict get $corners $corner results $case $key]
  set without [dict get $corners $corner results none $key]
  puts $out [format "%-5s  %s %-8s  %7.1f ps, %7.1f ps without buses" $key $name $case $with $without]
  puts "FIGURE r14_${key}_delta_${name}_${case}_ps [change $with $without]"
}
puts $out [expr {[llength $failed] ? "FAILED: negative slack for [join $failed {, }]" : "passed"}]
puts $out ""
close $out
foreach corner {slow fast} {
  set in [open $out_dir/paths_$corner.rpt]
  set text [read $in]
  close $in
  set out [open $report a]
  puts $out "worst [dict get {slow setup fast hold} $corner] path at [dict get {slow ss fast ff} $corner], split case"
  puts $out $text
  close $out
}

puts "FIGURE r14_buses [dict get $buses buses]"
puts "FIGURE r14_bus_coupling_fF [format %.3f [dict get $buses coupling_fF]]"
puts "FIGURE r14_bus_coupled_nets [dict get $buses coupled_nets]"
if {[llength $failed]} {
  puts "reserved_track_timing: FAILED, negative slack for [join $failed {, }], see $report"
  exit 1
}
puts "reserved_track_timing: passed, see $report"
