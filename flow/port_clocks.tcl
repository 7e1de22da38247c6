source flow/common.tcl

# clock arrival of the registers at ports, one corner in the session
# Sign-off holds every register on a port path within 5% of the period of the mean clock arrival at each
# corner. The requantizer's gated branch is the latest of the tree, and in run 021 the last flop of scan
# chain 0, which drives scan_out[0], sat in it 46.2 ps after the mean at FF, against 45.45. This step lists
# each register on a path from an input or to an output whose clock arrives over limit_ps after or before
# the mean of all register clock pins, with the buffer that drives its clock pin and the side. Arrivals are
# the late ones with the constraints' derates, which read about 12% further from the mean than sign-off's
# (52.4 against 46.2 ps on that flop), so the limit is kept under 5% of the period. The Vt repair stage
# (flow/vt_repair.tcl) moves the buffers of late registers to SLVT and those of early ones to RVT.
# env: PORT_CLOCKS_ODB, PORT_CLOCKS_SPEF, PORT_CLOCKS_CORNER (SS or FF), PORT_CLOCKS_OUT
foreach name {PORT_CLOCKS_ODB PORT_CLOCKS_SPEF PORT_CLOCKS_CORNER PORT_CLOCKS_OUT} {
  if {![info exists ::env($name)]} {
    stage_fail "port_clocks: $name is not set"
  }
}
set limit_ps 40
set corner $::env(PORT_CLOCKS_CORNER)
file delete $::env(PORT_CLOCKS_OUT)
read_db $::env(PORT_CLOCKS_ODB)
read_one_corner $corner
read_spef $::env(PORT_CLOCKS_SPEF)
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    stage_fail "port_clocks: [get_full_name $pin] has no clock arrival"
  }
  return $arrival
}

set clock_pins [all_registers -clock_pins]
if {![llength $clock_pins]} {
  stage_fail "port_clocks: no register clock pin"
}
set sum 0.0
foreach pin $clock_pins {
  set sum [expr {$sum + [clock_arrival $pin]}]
}
set mean [expr {$sum / [llength $clock_pins]}]

# registers on port paths: the endpoints of paths from inputs and the startpoints of paths to outputs
set is_register {}
foreach inst [all_registers] {
  dict set is_register [get_full_name $inst] 1
}
set registers {}
foreach end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [$end pin]
  if {![$pin is_top_level_port]} {
    dict set registers [get_full_name [$pin instance]] [$pin instance]
  }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
  # the path's pins run from the endpoint back through the launching register to the clock port
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    if {[dict exists $is_register [get_full_name $inst]]} {
      dict set registers [get_full_name $inst] $inst
      break
    }
  }
}
if {![dict size $registers]} {
  stage_fail "port_clocks: no register on a port path"
}

set out [open $::env(PORT_CLOCKS_OUT) w]
set beyond 0
set worst -1e9
set earliest 1e9
dict for {name inst} $registers {
  set clock_pin ""
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq ""} continue
  set offset [expr {[clock_arrival $clock_pin] - $mean}]
  set worst [expr {max($worst, $offset)}]
  set earliest [expr {min($earliest, $offset)}]
  if {abs($offset) <= $limit_ps} continue
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    stage_fail "port_clocks: the clock pin of $name has no single driver"
  }
  puts $out [list [[sta::sta_to_db_inst [$driver instance]] getName] [expr {$offset > 0 ? "late" : "early"}] \
    [[sta::sta_to_db_inst $inst] getName] [format %.1f $offset]]
  incr beyond
}
close $out
puts [format "port_clocks: %s mean %.1f ps over %d register clock pins; %d registers on port paths from %+.1f to %+.1f ps, %d beyond %d ps" \
  $corner $mean [llength $clock_pins] [dict size $registers] $earliest $worst $beyond $limit_ps]
