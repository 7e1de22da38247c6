source flow/global_place.tcl

# electrical and setup repair
estimate_parasitics -placement
repair_design
repair_timing -setup

# legal placement
detailed_placement
optimize_mirroring
check_placement
global_connect
check_supplies
check_macros
check_constraints

# reports
estimate_parasitics -placement
tee -quiet -file $report_dir/3_place_slack.rpt {report_worst_slack -max -digits 1}
tee -quiet -append -file $report_dir/3_place_slack.rpt {report_tns -digits 1}
tee -quiet -append -file $report_dir/3_place_slack.rpt {report_worst_slack -min -digits 1}
tee -quiet -file $report_dir/3_place_paths.rpt {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -quiet -file $report_dir/3_place_electrical.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -file $report_dir/3_place_area.rpt {report_design_area}
report_endpoint_summary 50 $report_dir/3_place_endpoints.rpt
puts [exec cat $report_dir/3_place_slack.rpt $report_dir/3_place_area.rpt]

finish_stage 3_place
