source flow/common.tcl
source flow/reserved_buses.tcl

# hand-off views, one step a session
# Each timing model is written in a session with only its own corner loaded, because with both loaded the
# fast model gets the slow clock-to-output.
foreach name {VIEWS_STEP VIEWS_ODB VIEWS_DIR} {
  if {![info exists ::env($name)]} {
    stage_fail "views: $name is not set"
  }
}
set step $::env(VIEWS_STEP)
set design_odb $::env(VIEWS_ODB)
set views_dir $::env(VIEWS_DIR)
set trial [expr {[info exists ::env(VIEWS_TRIAL)] && $::env(VIEWS_TRIAL)}]
set work_dir $views_dir/work
set bus_dir $views_dir/buses
set bus_odb $work_dir/buses.odb
set switching_spef $work_dir/buses_switching.spef
set model_sdc $work_dir/dsc_func_views.sdc
set rc_rules $platform/rcx_patterns.rules

set steps {extract func shift slow fast buses buses_slow buses_fast}
if {$step ni $steps} {
  stage_fail "views: VIEWS_STEP must be one of [join $steps {, }], not '$step'"
}
if {$trial && [string match buses* $step]} {
  stage_fail "views: a placed-only trial has no bus-loaded views"
}
foreach file [list $design_odb $rc_rules] {
  if {![file exists $file]} {
    stage_fail "views: $file is missing"
  }
}
file mkdir $work_dir $bus_dir

proc is_routed {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# the tree is built once the clock port drives buffers alone
proc tree_built {block} {
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc write_spef_checked {spef} {
  file delete $spef
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    stage_fail "views: no SPEF written to $spef"
  }
}

proc estimate_from_placement {} {
  global platform design_odb
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "views: parasitics estimated from placement of $design_odb"
}

# constraints
# the port budgets count from the mean arrival of the built tree, so the SDC must see it as built
proc read_mode_constraints {sdc block} {
  set built [tree_built $block]
  if {$built} {
    set ::clock_tree_built 1
  }
  read_constraints $sdc
  check_constraints
  if {$built} {
    set_propagated_clock [all_clocks]
  }
  puts "views: $sdc read, clock tree [expr {$built ? {built} : {not built}}]"
}

# abstract, netlist and parasitics
if {$step eq "extract"} {
  read_db $design_odb
  set block [ord::get_db_block]
  set routed [is_routed $block]
  if {!$routed && !$trial} {
    stage_fail "views: $design_odb is not routed"
  }
  write_abstract_lef -bloat_occupied_layers $work_dir/dsc_top_raw.lef

  # pins as placed, in dbu from the die's lower left corner, for the LEF check
  set die [$block getDieArea]
  set out [open $work_dir/pins.txt w]
  puts $out "dbu [$block getDbUnitsPerMicron]"
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out [list [$bterm getName] [[$box getTechLayer] getName] \
          [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
          [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
      }
    }
  }
  close $out

  # taps, fillers and decaps are physical only
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [$master getName] ni $physical} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $views_dir/dsc_top.v
  puts "views: netlist without [join [lsort $physical] {, }]"

  # extract_parasitics re-encodes every wire it reads, so nothing is written from the database after it
  if {$routed && !$trial} {
    set cuts [set_cut_resistance]
    extract_parasitics -ext_model_file $rc_rules
    write_spef_checked $views_dir/dsc_top_ss.spef
    file copy -force $views_dir/dsc_top_ss.spef $views_dir/dsc_top_ff.spef
    puts "views: parasitics extracted with [file tail $rc_rules], cut resistance of [join $cuts {, }] from setRC.tcl, written to dsc_top_ss.spef and dsc_top_ff.spef"
  }
  puts "STAGE DONE: views $step"
  exit 0
}

# constraints of one mode, with both corners loaded
# at_mean_arrival picks the register nearest the mean clock arrival at every corner loaded
if {$step in {func shift}} {
  read_db $design_odb
  set block [ord::get_db_block]
  read_corner_libs
  if {$trial} {
    estimate_from_placement
  } else {
    foreach scene {slow fast} tag {ss ff} {
      read_spef -corner $scene $views_dir/dsc_top_$tag.spef
    }
  }
  read_mode_constraints constraints/dsc_$step.sdc $block
  set sdc $views_dir/dsc_top_$step.sdc
  write_sdc -no_timestamp $sdc

  # each derate on a macro is written once for each corner's library
  set in [open $sdc]
  set lines [split [read -nonewline $in] "\n"]
  close $in
  set seen {}
  set out [open $sdc w]
  foreach line $lines {
    if {[string match set_timing_derate* $line]} {
      if {[dict exists $seen $line]} continue
      dict set seen $line 1
    }
    puts $out $line
  }
  close $out
  puts "STAGE DONE: views $step"
  exit 0
}

# buses on the reserved tracks
if {$step eq "buses"} {
  read_db $design_odb
  set block [ord::get_db_block]
  if {![is_routed $block]} {
    stage_fail "views: $design_odb is not routed"
  }
  set buses [add_reserved_buses $block $design_odb]
  file delete $bus_odb
  write_db $bus_odb

  # extraction with the buses
  set cuts [set_cut_resistance]
  suppress_message RCX 114
  set all_nets $work_dir/buses_all_nets.spef
  extract_parasitics -ext_model_file $rc_rules -coupling_threshold $bus_coupling_threshold
  write_spef_checked $all_nets
  split_bus_spef $all_nets $bus_dir/dsc_top_ss.spef $switching_spef [llength $buses]
  file copy -force $bus_dir/dsc_top_ss.spef $bus_dir/dsc_top_ff.spef
  puts "views: [llength $buses] buses on M7 in $bus_odb, extracted with [file tail $rc_rules], cut resistance of [join $cuts {, }] from setRC.tcl, coupling threshold $bus_coupling_threshold fF, written to buses/dsc_top_ss.spef and buses/dsc_top_ff.spef"
  puts "STAGE DONE: views $step"
  exit 0
}

# timing model of one corner
# the constraints are the functional SDC as written above, less set_driving_cell, so that the written
# SDC is read back once before it is handed over
if {![file exists $model_sdc]} {
  stage_fail "views: $model_sdc is missing"
}
set corner [regsub {^buses_} $step {}]
set tag [dict get {slow SS fast FF} $corner]
set model [string tolower $tag]
if {[string match buses* $step]} {
  if {![file exists $bus_odb] || ![file exists $switching_spef]} {
    stage_fail "views: $bus_odb or $switching_spef is missing, so the buses step has not run"
  }
  read_db $bus_odb
  read_one_corner $tag

  # the buses switch with early paths and against late ones: their coupling counts 0 times on the
  # early side and twice on the late side, all other coupling once. read_spef scales only the
  # coupling that it keeps.
  read_spef -min -keep_capacitive_coupling -coupling_reduction_factor 0 $switching_spef
  read_spef -max -keep_capacitive_coupling -coupling_reduction_factor 2 $switching_spef
  check_annotation $switching_spef
  puts "views: every loaded driver annotated from $switching_spef"
  set library dsc_top_${model}_buses
  set lib_file $bus_dir/dsc_top_$model.lib
} else {
  read_db $design_odb
  read_one_corner $tag
  if {$trial} {
    estimate_from_placement
  } else {
    read_spef $views_dir/dsc_top_$model.spef
    check_annotation $views_dir/dsc_top_$model.spef
    puts "views: every loaded driver annotated from $views_dir/dsc_top_$model.spef"
  }
  set library dsc_top_$model
  set lib_file $views_dir/dsc_top_$model.lib
}
set block [ord::get_db_block]
read_mode_constraints $model_sdc $block
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set nominal_lib $work_dir/[file rootname [file tail $lib_file]]_[expr {[string match buses* $step] ? "buses_" : ""}]nominal.lib
set early_file [file rootname $lib_file]_early.lib
file delete $lib_file $early_file $nominal_lib
write_timing_model -library_name $library -cell_name dsc_top $nominal_lib

# the derates' share of each port's timing (flow/port_slacks.tcl)
source flow/port_slacks.tcl
set shares_file $work_dir/[file rootname [file tail $lib_file]]_[expr {[string match buses* $step] ? "buses_" : ""}]shares.txt
if {[catch {write_derate_shares $shares_file $library $model_sdc} message]} {
  stage_fail "views: $message"
}
if {[catch {exec python3 flow/model_ocv.py $nominal_lib $shares_file $lib_file $early_file 2>@1} message]} {
  stage_fail "views: flow/model_ocv.py failed: $message"
}
puts "views: $tag models written to $lib_file (late) and $early_file (early), derate shares in $shares_file"
puts "STAGE DONE: views $step"
