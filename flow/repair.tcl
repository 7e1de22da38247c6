source flow/common.tcl
source flow/strap_ends.tcl
source flow/stage_report.tcl
source flow/locking.tcl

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

read_repair_session $flow_dir/5_1_groute.odb
set block [ord::get_db_block]
set_global_routing_layer_adjustment $signal_layers 0.25

# timing on the global route
set start [clock seconds]
estimate_parasitics -global_routing
report_stage 5_2_repair_before
elapsed repair "timing before repair" $start

# cells before repair
set cells_before [cell_snapshot $block]

# repair; the routes of changed nets are redone incrementally
set start [clock seconds]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 15 -setup_margin 0 -max_buffer_percent 10
elapsed repair "repair" $start

# placement of new and resized cells
set start [clock seconds]
lassign [place_changed_cells $block $cells_before] added resized removed
puts "repair: $added cells added, $resized resized, $removed removed"
global_route -end_incremental -congestion_report_file $report_dir/5_2_repair_congestion.rpt
global_connect
check_supplies
elapsed repair "placement and global route" $start

# the grid's VSS M7 straps end 4 nm past their outermost V7 cut (see flow/strap_ends.tcl); the router
# sees the longer ends
set dbu [$block getDbUnitsPerMicron]
puts "repair: [extend_strap_ends $block M7 V7 [expr {round(0.011 * $dbu)}]] M7 strap ends extended to 11 nm past their V7 cuts"

# timing after repair, on the global route
set start [clock seconds]
estimate_parasitics -global_routing
report_stage 5_2_repair
report_endpoint_summary 50 $report_dir/5_2_repair_endpoints.rpt
elapsed repair "timing after repair" $start

finish_stage 5_2_repair
