source flow/common.tcl

read_db $flow_dir/5_2_repair.odb
set block [ord::get_db_block]

# detailed route
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $report_dir/5_3_droute_drc.rpt -output_maze $report_dir/5_3_droute_maze.log -verbose 1
set markers 0
foreach marker_category [$block getMarkerCategories] {
  incr markers [$marker_category getMarkerCount]
}
puts "droute: $markers markers"
if {$markers} {
  write_db $flow_dir/5_3_droute_markers.odb
  stage_fail "the router left $markers markers (see $report_dir/5_3_droute_drc.rpt)"
}
check_antennas -report_file $report_dir/5_3_droute_antenna.rpt

finish_stage 5_3_droute
