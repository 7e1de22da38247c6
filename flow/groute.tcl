source flow/common.tcl

read_db $flow_dir/4_cts.odb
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
set block [ord::get_db_block]

# M7 tracks
# the M7 grid keeps the vertical tracks between reserved ones and drops the horizontal ones, so that
# no wrong-way M7 jog can cross a reserved track.
set m7 [[ord::get_db_tech] findLayer M7]
set old [$block findTrackGrid $m7]
set patterns {}
for {set index 0} {$index < [$old getNumGridPatternsX]} {incr index} {
  lappend patterns [$old getGridPatternX $index]
}
odb::dbTrackGrid_destroy $old
set grid [odb::dbTrackGrid_create $block $m7]
foreach pattern $patterns {
  $grid addGridPatternX {*}$pattern
}

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 30 -congestion_report_iter_step 10 \
  -congestion_report_file $report_dir/5_1_groute_congestion.rpt -verbose

# timing on routed estimates
estimate_parasitics -global_routing
tee -quiet -file $report_dir/5_1_groute_slack.rpt {report_worst_slack -max -digits 1}
tee -quiet -append -file $report_dir/5_1_groute_slack.rpt {report_tns -digits 1}
tee -quiet -append -file $report_dir/5_1_groute_slack.rpt {report_worst_slack -min -digits 1}
tee -quiet -file $report_dir/5_1_groute_paths.rpt {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -quiet -append -file $report_dir/5_1_groute_paths.rpt {report_checks -path_delay min -group_path_count 10 -digits 1}
tee -quiet -file $report_dir/5_1_groute_electrical.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_endpoint_summary 50 $report_dir/5_1_groute_endpoints.rpt
puts [exec cat $report_dir/5_1_groute_slack.rpt]

finish_stage 5_1_groute
