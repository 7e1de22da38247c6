source flow/common.tcl

read_db $flow_dir/5_5_vt_repair.odb
set block [ord::get_db_block]

# fill
# fill cells only, in each Vt flavour so that the implants match. Decap cells placed after routing
# can break M1 spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect
check_supplies
check_macros

write_def $flow_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $flow_dir/6_final.v
finish_stage 6_final
