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

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 30 -congestion_report_iter_step 10 \
  -congestion_report_file $report_dir/5_1_groute_congestion.rpt -verbose

# repair on routed estimates
# the routes of repaired nets are redone incrementally
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
detailed_placement
check_placement
global_connect
check_supplies
global_route -end_incremental -congestion_report_file $report_dir/5_1_groute_congestion_repair.rpt

# reports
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
