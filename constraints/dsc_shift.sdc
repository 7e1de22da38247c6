# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# fakeram has a typical view only, so its delays and checks take 10% at every corner
set fakeram [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $fakeram
set_timing_derate -late 1.10 -cell_delay $fakeram
set_timing_derate -late 1.10 -cell_check $fakeram

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# every port has half of the 10 ns shift cycle. scan_en is timed as an input with that budget rather than
# held at 1, because OpenSTA passes no clock edge through a clock gate whose test enable is a constant 1,
# which would leave every gated flop, its chain links and the scan_out ports behind it untimed.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n in_valid in_last in_data[*] desc_ready out_ready scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max 5000 $inputs
set_output_delay {*}$outside -min 0 [all_outputs]
set_output_delay {*}$outside -max 5000 [all_outputs]
