source flow/common.tcl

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

# the tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops,
# so their clock pins leave the net until the register tree is built
set ram_clocks {}
foreach macro [check_macros] {
  set pin [$macro findITerm clk]
  lappend ram_clocks $macro [$pin getNet]
  $pin disconnect
}

# clock tree
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# last trunk level in BUFx24
# The builder picks BUFx8 for the branches that feed the leaf buffers of the register tree. Each of
# them drives up to 13 leaf buffers spread over 40 um or more, which made them the slowest stage of
# the tree, so every such branch is taken to the root buffer's size.
set branches {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set branch [driver_inst [[$inst findITerm A] getNet]]
  if {[string match clkbuf_* [$branch getName]]} { dict set branches $branch 1 }
}
set upsized 0
foreach branch [dict keys $branches] {
  if {[[$branch getMaster] getName] ne "BUFx24_ASAP7_75t_L"} {
    replace_cell [get_cells [$branch getName]] BUFx24_ASAP7_75t_L
    incr upsized
  }
}
puts "cts: $upsized of [dict size $branches] last-level branch buffers taken to BUFx24"

# register leaves of the tree under a root net
proc leaf_nets {root} {
  set leaves {}
  set front [list $root]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set flops {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        lappend flops [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[string match BUF* $master]} {
        lappend front [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $flops]} {
      lappend leaves [list $net {*}[[driver_inst $net] getLocation] $flops]
    }
  }
  return $leaves
}

# each SRAM on a nearby leaf of its net's register tree
# Of the leaves within 30 um of the SRAM's clock pin, the one whose flops are clocked closest to the
# mean register arrival is taken, and the nearest leaf where none is that close.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [lmap pin [all_registers -clock_pins] {get_property $pin arrival_max_rise}]
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set reach 30000
foreach {macro root} $ram_clocks {
  lassign [[$macro findITerm clk] getAvgXY] found x y
  set nearest ""
  set best ""
  foreach leaf [leaf_nets $root] {
    lassign $leaf net lx ly flops
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
    if {$distance > $reach} continue
    set values [lmap pin $flops {get_property [get_pins $pin] arrival_max_rise}]
    set offset [expr {abs([tcl::mathop::+ {*}$values] / [llength $values] - $target)}]
    if {$best eq "" || $offset < $best_offset} {
      set best $net
      set best_offset $offset
      set best_distance $distance
    }
  }
  if {$nearest eq ""} {
    stage_fail "no leaf of [$root getName] for [$macro getName]"
  }
  if {$best eq ""} {
    set best $nearest
    set best_distance $nearest_distance
  }
  [$macro findITerm clk] connect $best
  puts "cts: [$macro getName] on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

# early leaves behind a delay buffer
# The short branches under some clock gates reach their flops 40 to 60 ps ahead of the mean register
# arrival, and those flops capture the worst setup paths. A leaf buffer whose flops are more than
# 20 ps early gets a BUFx4 in front of it, and the check runs three times, so a leaf can take three.
proc clock_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ni {CLK clk}} continue
    set master [[$iterm getInst] getMaster]
    if {[string match SDF* [$master getName]] || [$master isBlock]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [llength [clock_sinks $net]]} { lappend leaf_buffers $inst }
}
set delayed 0
foreach pass {1 2 3} {
  estimate_parasitics -placement
  set arrivals [lmap pin [all_registers -clock_pins] {get_property $pin arrival_max_rise}]
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set early {}
  foreach inst $leaf_buffers {
    set values [lmap pin [clock_sinks [[$inst findITerm Y] getNet]] {get_property $pin arrival_max_rise}]
    if {[tcl::mathop::+ {*}$values] / [llength $values] < $target - 20} { lappend early $inst }
  }
  foreach inst $early {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$inst findITerm A] getNet] getName] -load_pins [get_pins $name/A] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkdelay_${pass}_$delayed
    incr delayed
  }
  puts [format "cts: pass %d, mean register arrival %.1f ps, %d early leaves delayed" $pass $target [llength $early]]
}

# constraints against the built tree
# port budgets count from the mean arrival at the registers, so the SDC is read again.
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports scan_en]
# scan_en is left free so that hold repair sees the shift paths. It changes only between slow shift
# cycles, so its setup at the functional period is left out here.
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# repair
# setup at the slow corner, hold at both with a margin for the routed parasitics
estimate_parasitics -placement
repair_design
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
