source flow/common.tcl
source flow/clock_tree.tcl

read_db $flow_dir/3_stitch.odb
read_corner_libs
read_constraints $func_sdc
unset_case_analysis [get_ports scan_en]
# scan_en is left free so that hold repair sees the shift paths. It changes only between slow shift
# cycles, so its setup at the functional period is left out here.
set_false_path -setup -from [get_ports scan_en]
source $platform/setRC.tcl
# the platform's clock wire estimate (51 ohm/um) is far above M5's, where the tree's trunks run
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set clock_net [[$block findBTerm clk] getNet]

# gate regions
# The requantizer's one gate clocked 2,891 registers across the die's width, and its farthest leaves took
# 108 ps in one stage (run 027). A gate whose registers span more than 40 um gets a clone for each region.
puts "cts: [split_clock_gates $clock_net 40000 24] clock gate clones"

# the tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops
set stand_ins [add_ram_stand_ins DFFHQNx1_ASAP7_75t_L]

# clock tree
# With BUFx8 and BUFx4 the gates' tree drove 57 to 62 fF of wire at a 107 ps slew, and a leaf behind it took
# 116 ps, so that legalisation and repair moved whole branches by up to 20 ps after balancing.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
centre_clock_buffers 20
replace_ram_stand_ins $stand_ins
buffer_ram_clocks BUFx12f_ASAP7_75t_L
add_clock_root BUFx24_ASAP7_75t_L

# constraints against the built tree
# port budgets count from the mean arrival at the registers, so the SDC is read again.
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports scan_en]
# scan_en is left free so that hold repair sees the shift paths. It changes only between slow shift
# cycles, so its setup at the functional period is left out here.
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# scan links inside leaf clusters
estimate_parasitics -placement
detailed_placement
restitch_by_leaf 8 $report_dir/4_cts_chains.txt

# repair and branch balancing
# Setup is repaired before the branches are balanced and again after, and hold only once the clock
# arrivals are final. Hold takes a margin for the routed parasitics.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 5 -skip_pin_swap
balance_heads 12 20 4 BUFx2_ASAP7_75t_L
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement
global_connect
check_supplies

# reports
estimate_parasitics -placement
tee -quiet -file $report_dir/4_cts_slack.rpt {report_worst_slack -max -digits 1}
tee -quiet -append -file $report_dir/4_cts_slack.rpt {report_tns -digits 1}
tee -quiet -append -file $report_dir/4_cts_slack.rpt {report_worst_slack -min -digits 1}
tee -quiet -append -file $report_dir/4_cts_slack.rpt {report_clock_skew -digits 1}
tee -quiet -file $report_dir/4_cts_paths.rpt {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -quiet -append -file $report_dir/4_cts_paths.rpt {report_checks -path_delay min -group_path_count 10 -digits 1}
tee -quiet -file $report_dir/4_cts_electrical.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -file $report_dir/4_cts_area.rpt {report_design_area}
report_endpoint_summary 50 $report_dir/4_cts_endpoints.rpt
puts [exec cat $report_dir/4_cts_slack.rpt $report_dir/4_cts_area.rpt]

finish_stage 4_cts
