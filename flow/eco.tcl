source flow/common.tcl

read_db $flow_dir/5_2_droute.odb
read_corner_libs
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
set block [ord::get_db_block]

proc report_stage {name} {
  global report_dir
  tee -quiet -file $report_dir/${name}_slack.rpt {report_worst_slack -max -digits 1}
  tee -quiet -append -file $report_dir/${name}_slack.rpt {report_tns -digits 1}
  tee -quiet -append -file $report_dir/${name}_slack.rpt {report_worst_slack -min -digits 1}
  tee -quiet -append -file $report_dir/${name}_slack.rpt {report_tns -min -digits 1}
  puts [exec cat $report_dir/${name}_slack.rpt]
}

# timing on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage 5_3_eco_before
tee -quiet -file $report_dir/5_3_eco_before_paths.rpt {report_checks -path_delay min_max -group_path_count 10 -digits 1}

# repair
# only new and resized cells may move, and the nets on them are routed again
set before {}
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin 3 -skip_pin_swap
repair_timing -hold -hold_margin 3 -max_buffer_percent 10
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
check_placement
global_connect
check_supplies

# detailed route of the changed nets
detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter 12 -verbose 1

# timing after the repair
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage 5_3_eco
tee -quiet -file $report_dir/5_3_eco_paths.rpt {report_checks -path_delay min_max -group_path_count 10 -digits 1}
report_endpoint_summary 50 $report_dir/5_3_eco_endpoints.rpt

finish_stage 5_3_eco
