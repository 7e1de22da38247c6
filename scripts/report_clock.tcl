source flow/common.tcl

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/6_final.odb"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {![file exists $odb]} {
  stage_fail "no database $odb"
}
if {$corner ni {slow fast}} {
  stage_fail "corner $corner is neither slow nor fast"
}

# one corner in the session
read_db $odb
set tag [dict get {slow SS fast FF} $corner]
read_one_corner $tag
set block [ord::get_db_block]

# a built tree leaves the clock port with a handful of loads
set root_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$root_loads > 16} {
  stage_fail "no clock tree: the clock port drives $root_loads pins"
}

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} elseif {$routed} {
  # extract_parasitics fills the database's RC network only: timing sees the wires once they are written
  # as SPEF and read back
  set spef_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] \
    report_clock_[pid].spef]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  set parasitics "extracted from the routed wires"
} else {
  # clock wires on M5, as the flow estimates them
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M5"
}

# latency at every register and macro clock pin
set pins [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]]

# every driver of a net that reaches a clock pin carries parasitics, or the arrivals hold no wire delay
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
  stage_fail "report_parasitic_annotation printed no count of unannotated drivers"
}
set unannotated {}
# the report escapes the brackets of bus-like instance names, which get_full_name leaves bare
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> driver]} { dict set unannotated [string map {\\ ""} $driver] 1 }
}
set clock_drivers {}
foreach pin $pins {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set clock_drivers [string map {\\ ""} [get_full_name $driver]] 1
  }
}
set bare {}
foreach driver [dict keys $clock_drivers] {
  if {[dict exists $unannotated $driver]} { lappend bare $driver }
}
if {[llength $bare]} {
  stage_fail "[llength $bare] of [dict size $clock_drivers] clock-net drivers have no parasitics, first [lindex $bare 0]"
}
set early {}
set late {}
set macro_late {}
foreach pin [lsort -unique $pins] {
  set max [get_property $pin arrival_max_rise]
  set min [get_property $pin arrival_min_rise]
  if {$max eq "" || $min eq ""} {
    stage_fail "[get_full_name $pin] has no clock arrival"
  }
  lappend early $min
  lappend late $max
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend macro_late [list [get_full_name $pin] $max]
  }
}
if {![llength $late]} {
  stage_fail "no register clock pin"
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set insertion_min [tcl::mathfunc::min {*}$early]
set insertion_max [tcl::mathfunc::max {*}$late]
set skew [expr {$insertion_max - $insertion_min}]
set late_spread [expr {$insertion_max - [tcl::mathfunc::min {*}$late]}]

set report_folder [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/reports"}]
file mkdir $report_folder
set report $report_folder/[file rootname [file tail $odb]]_clock_$corner.rpt
set out [open $report w]
puts $out "clock tree of $odb at the $corner corner, parasitics $parasitics"
puts $out "[dict size $clock_drivers] clock-net drivers, all with parasitics ($unannotated_count unannotated drivers in the design)"
puts $out "[llength $late] register and macro clock pins"
puts $out [format "insertion delay  min %.1f  mean %.1f  max %.1f ps" $insertion_min [mean $late] $insertion_max]
puts $out [format "global skew      %.1f ps (latest late arrival less earliest early arrival)" $skew]
puts $out [format "late spread      %.1f ps (latest less earliest late arrival, no derate between them)" $late_spread]
foreach entry $macro_late {
  puts $out [format "macro clock      %-40s %.1f ps" {*}$entry]
}

# launch and capture latency on the worst register-to-register paths
set ram_cells [get_cells -filter "ref_name =~ fakeram*"]
set launch_pins [concat [all_registers -clock_pins] [get_pins -of_objects $ram_cells -filter "name == clk"]]
set capture_pins [concat [all_registers -data_pins] [get_pins -of_objects $ram_cells -filter "direction == input && name != clk"]]
set launch_names {}
foreach pin $launch_pins { dict set launch_names [get_full_name $pin] 1 }
set path_skew {}
foreach {check delay launch_edge capture_edge} {setup max max min hold min min max} {
  set path_ends [find_timing_paths -path_delay $delay -from $launch_pins -to $capture_pins \
    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} {
    stage_fail "no $check path between registers"
  }
  puts $out ""
  puts $out "worst $check paths between registers, $launch_edge launch and $capture_edge capture arrival, skew as capture less launch"
  puts $out [format "%8s %8s %8s %8s  %s" slack launch capture skew "launch clock pin -> endpoint"]
  # names first, since a property query can free the path objects
  set rows {}
  foreach path_end $path_ends {
    set start_pin ""
    foreach pin [lreverse [[$path_end path] pins]] {
      if {[dict exists $launch_names [get_full_name $pin]]} { set start_pin [get_full_name $pin]; break }
    }
    lappend rows [list [sta::time_sta_ui [$path_end slack]] $start_pin [get_full_name [[$path_end path] pin]]]
  }
  foreach row $rows {
    lassign $row slack start_pin endpoint
    set cell [get_full_name [get_cells -of_objects [get_pins $endpoint]]]
    set end_pin [get_pins -quiet [list $cell/CLK $cell/clk]]
    if {$start_pin eq "" || [llength $end_pin] != 1} {
      stage_fail "$check path to $endpoint has no launch or capture clock pin"
    }
    set launch [get_property [get_pins $start_pin] arrival_${launch_edge}_rise]
    set capture [get_property $end_pin arrival_${capture_edge}_rise]
    if {$launch eq "" || $capture eq ""} {
      stage_fail "$check path to $endpoint has no clock arrival"
    }
    dict lappend path_skew $check [expr {$capture - $launch}]
    puts $out [format "%8.1f %8.1f %8.1f %8.1f  %s -> %s" $slack $launch $capture [expr {$capture - $launch}] $start_pin $endpoint]
  }
}
close $out
tee -quiet -append -file $report {report_clock_skew -digits 1}
tee -quiet -append -file $report {report_clock_latency -digits 1}
puts "FIGURE clock_insertion_min_${corner}_ps [format %.1f $insertion_min]"
puts "FIGURE clock_insertion_mean_${corner}_ps [format %.1f [mean $late]]"
puts "FIGURE clock_insertion_max_${corner}_ps [format %.1f $insertion_max]"
puts "FIGURE clock_global_skew_${corner}_ps [format %.1f $skew]"
puts "FIGURE clock_late_spread_${corner}_ps [format %.1f $late_spread]"
foreach check {setup hold} {
  set values [dict get $path_skew $check]
  puts "FIGURE clock_path_skew_${check}_min_${corner}_ps [format %.1f [tcl::mathfunc::min {*}$values]]"
  puts "FIGURE clock_path_skew_${check}_max_${corner}_ps [format %.1f [tcl::mathfunc::max {*}$values]]"
}
puts "report_clock: done, see $report"
