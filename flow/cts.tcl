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

# The tree builder can leave a leaf buffer far from the registers it drives: lane 12's registers
# lie in two groups 45 um apart, and the leaf buffers of the western group stood beside the
# eastern group, so their leaf wires set the clock slew (67.8 ps at TT against 60). A leaf buffer
# (one that drives registers, not only clock gates) moves to the centre of its loads' pins when it stands more than
# max_offset um from it, so that the long wire runs from its parent to a single buffer input.
# Branch buffers stay where the tree builder balanced them: moving them as well (trial) worsened
# hold before repair from -68 to -97 ps. Legalisation and repair below see the new places.
proc centre_clock_buffers {max_offset} {
  set block [ord::get_db_block]
  set limit [expr {round($max_offset * 1000)}]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set sx 0; set sy 0; set count 0; set registers 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [[$iterm getInst] getMaster]
      if {[$load isSequential] && ![string match ICG* [$load getName]]} { incr registers }
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr count
    }
    if {$registers == 0 || $count == 0} continue
    lassign [[$inst findITerm Y] getAvgXY] found px py
    set cx [expr {$sx / $count}]; set cy [expr {$sy / $count}]
    set offset [expr {abs($cx - $px) + abs($cy - $py)}]
    if {$offset <= $limit} continue
    lassign [$inst getLocation] lx ly
    $inst setLocation [expr {round($lx + $cx - $px)}] [expr {round($ly + $cy - $py)}]
    puts [format "cts: moved %s %.1f um to the centre of its %d loads" \
      [$inst getName] [expr {$offset / 1000.0}] $count]
  }
}
centre_clock_buffers 20

# leaf nets of the tree under a root net, with the place of each leaf's driver
proc leaf_nets {root} {
  set leaves {}
  set front [list $root]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        set leaf 1
      } elseif {[string match BUF* $master]} {
        lappend front [[$inst findITerm Y] getNet]
      }
    }
    if {$leaf} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend leaves [list $net {*}[[$iterm getInst] getLocation]] }
      }
    }
  }
  return $leaves
}

# each SRAM on the nearest leaf of its net's register tree
foreach {macro root} $ram_clocks {
  lassign [[$macro findITerm clk] getAvgXY] found x y
  set best ""
  foreach leaf [leaf_nets $root] {
    lassign $leaf net lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    stage_fail "no leaf of [$root getName] for [$macro getName]"
  }
  [$macro findITerm clk] connect $best
  puts "cts: [$macro getName] on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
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
