source flow/common.tcl

# hand-off views
# CORNER=none writes the abstract, netlist, parasitics and SDC. Each timing model is written in a session
# with only its own corner loaded, because with both loaded the fast model gets the slow clock-to-output.
set views_dir build/views
set work_dir $views_dir/work
foreach name {CORNER VIEWS_ODB} {
  if {![info exists ::env($name)]} {
    stage_fail "views: $name is not set"
  }
}
set corner $::env(CORNER)
set design_odb $::env(VIEWS_ODB)
set timing_sdc $work_dir/dsc_func_views.sdc
set spef $views_dir/dsc_top.spef
set rc_rules $platform/rcx_patterns.rules
foreach file [list $design_odb $timing_sdc $rc_rules] {
  if {![file exists $file]} {
    stage_fail "views: $file is missing"
  }
}

set tags {none SS slow SS fast FF}
if {![dict exists $tags $corner]} {
  stage_fail "views: CORNER must be none, slow or fast, not $corner"
}
set tag [dict get $tags $corner]
read_db $design_odb
read_one_corner $tag
set block [ord::get_db_block]

# a routed database is extracted, a placed one estimated
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# the tree is built once the clock port drives buffers alone
set tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
    set tree_built 0
  }
}
puts "views: $design_odb, [expr {$routed ? {routed} : {not routed}}], clock tree [expr {$tree_built ? {built} : {not built}}], $tag Liberty"

if {$corner eq "none"} {
  write_abstract_lef -bloat_occupied_layers $work_dir/dsc_top_raw.lef

  # taps, fillers and decaps are physical only
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [$master getName] ni $physical} {
      lappend physical [$master getName]
    }
  }
  puts "views: netlist without [join $physical {, }]"
  write_verilog -remove_cells $physical $views_dir/dsc_top.v
}

# parasitics
if {$routed && $corner eq "none"} {
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  puts "views: parasitics extracted with [file tail $rc_rules], written to $spef"
} elseif {$routed} {
  if {![file exists $spef]} {
    stage_fail "views: $spef is missing, so the corner-free part has not run"
  }
  read_spef $spef
  puts "views: parasitics read from $spef"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "views: parasitics estimated from placement, since $design_odb has no routing"
}

# constraints
# the port budgets count from the mean arrival of the built tree, so the SDC must see it as built.
if {$tree_built} {
  set ::clock_tree_built 1
}
read_constraints $timing_sdc
check_constraints
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

if {$corner eq "none"} {
  write_sdc -no_timestamp $views_dir/dsc_top.sdc
} else {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set model [string tolower $tag]
  write_timing_model -library_name dsc_top_$model -cell_name dsc_top $views_dir/dsc_top_$model.lib
}
puts "STAGE DONE: views $corner"
