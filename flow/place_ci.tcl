source flow/global_place.tcl

# checks before legal placement
# CI stops here and stitches the chains on this placement, so the database takes the place stage's name.
global_connect
check_supplies
check_macros
check_constraints
finish_stage 3_place
