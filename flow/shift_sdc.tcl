source flow/common.tcl

# shift constraints against the placed netlist
read_db $flow_dir/3_place.odb
read_slow_libs
read_constraints constraints/dsc_shift.sdc
check_constraints

# clocks through the gates
# check_setup does not list a register behind a clock gate that passes no clock edge, because its clock pin
# still lies on the clock network, so each register's clock arrival is read.
set registers [all_registers -clock_pins]
set unclocked {}
foreach pin $registers {
  if {[get_property $pin arrival_max_rise] eq "-INF"} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  stage_fail "[llength $unclocked] of [llength $registers] register clock pins have no clock edge in the shift mode, such as [lrange $unclocked 0 4]"
}

# scan enables
set enables [get_pins */SE]
set untimed {}
foreach pin $enables {
  if {[get_property $pin slack_max] eq "INF" || [get_property $pin slack_min] eq "INF"} {
    lappend untimed [get_full_name $pin]
  }
}
if {[llength $enables] == 0 || [llength $untimed]} {
  stage_fail "[llength $untimed] of [llength $enables] scan enable pins have no setup or hold check from scan_en in the shift mode, such as [lrange $untimed 0 4]"
}
puts "shift constraints read without a warning, check_setup clean, [llength $registers] registers clocked, [llength $enables] scan enable pins timed"
