# timing with a bus on every reserved M7 track, for the Vt-swap stages (flow/vt_repair.tcl, flow/vt.tcl)
# The design review's R14 asks for setup and hold met with buses on every reserved track, switching in any
# direction. The worst of its cases for both checks is the split one: coupling to the buses counted 0 times
# on early paths (switching with the victim) and twice on late ones (against it). The stages time that case
# at both corners, so that a swap keeps R14's check as well as sign-off's, whose timing has no buses and is
# never worse than the split case.
source flow/reserved_buses.tcl

# plain and bus-loaded parasitics of a routed database, written to dir by the steps of R14's own check,
# each in a session of its own with one thread
proc extract_with_buses {odb dir} {
  file mkdir $dir
  foreach step {plain buses} {
    if {[catch {exec env STEP=$step ODB=$odb R14_DIR=$dir openroad -no_init -exit -threads 1 \
        scripts/reserved_track_timing.tcl > $dir/$step.log 2>@ stderr}]} {
      stage_fail "the $step extraction of $odb failed, see $dir/$step.log"
    }
  }
  foreach file {dsc_top_no_buses.spef dsc_top_bus_coupling.spef} {
    if {![file exists $dir/$file] || [file size $dir/$file] == 0} {
      stage_fail "no $dir/$file written"
    }
  }
}

# the split case at both corners
# The database in the session must hold the buses (add_reserved_buses), and both corners' libraries must be
# loaded. As in R14's check, the constraints are read with the parasitics without buses, since the port
# budgets count from the register nearest the mean clock arrival. scan_en is left free so that one session
# holds the functional and the shift paths, its own hold paths among them. It changes only between slow shift
# cycles, so its setup at the functional period is left out here.
proc load_split_case {dir} {
  global func_sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $dir/dsc_top_no_buses.spef
  }
  set ::clock_tree_built 1
  read_constraints $func_sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner -min -keep_capacitive_coupling -coupling_reduction_factor 0 $dir/dsc_top_bus_coupling.spef
    read_spef -corner $corner -max -keep_capacitive_coupling -coupling_reduction_factor 2 $dir/dsc_top_bus_coupling.spef
  }
  check_annotation $dir/dsc_top_bus_coupling.spef
}

# the buses leave the database before it is written
proc remove_buses {block} {
  global bus_prefix
  set removed 0
  foreach net [$block getNets] {
    if {[string match $bus_prefix* [$net getName]]} {
      odb::dbNet_destroy $net
      incr removed
    }
  }
  foreach net [$block getNets] {
    if {[string match $bus_prefix* [$net getName]]} {
      stage_fail "the bus net [$net getName] is still in the database"
    }
  }
  return $removed
}
