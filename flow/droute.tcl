source flow/common.tcl

read_db $flow_dir/5_1_groute.odb
set block [ord::get_db_block]

# detailed route
set_routing_layers -signal $signal_layers -clock $clock_layers
# the markers left after the fifth pass sit at the grid's via stacks and fell by a few a pass after that,
# at four minutes a pass, so the router stops there and the ECO stage takes what is left.
detailed_route -output_drc $report_dir/5_2_droute_drc.rpt -output_maze $report_dir/5_2_droute_maze.log \
  -droute_end_iter 5 -verbose 1
set markers 0
foreach marker_category [$block getMarkerCategories] {
  incr markers [$marker_category getMarkerCount]
}
puts "droute: $markers markers"
check_antennas -report_file $report_dir/5_2_droute_antenna.rpt

finish_stage 5_2_droute
