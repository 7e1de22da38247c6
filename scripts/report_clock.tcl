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
foreach vt $vt_flavours {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    # the platform reads the 211120 release of the fast SIMPLE RVT library, not the later one beside it
    foreach file [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*] *_250407*] {
      read_liberty $file
    }
  }
}
foreach ram $ram_masters {
  read_liberty $platform/lib/NLDM/$ram.lib
}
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
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# latency at every register and macro clock pin
set pins [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]]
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

file mkdir build/reports
set report build/reports/[file rootname [file tail $odb]]_clock_$corner.rpt
set out [open $report w]
puts $out "clock tree of $odb at the $corner corner, parasitics $parasitics"
puts $out "[llength $late] register and macro clock pins"
puts $out [format "insertion delay  min %.1f  mean %.1f  max %.1f ps" $insertion_min [mean $late] $insertion_max]
puts $out [format "global skew      %.1f ps (latest late arrival less earliest early arrival)" $skew]
foreach entry $macro_late {
  puts $out [format "macro clock      %-40s %.1f ps" {*}$entry]
}
close $out
tee -quiet -append -file $report {report_clock_skew -digits 1}
tee -quiet -append -file $report {report_clock_latency -digits 1}
puts "FIGURE clock_insertion_min_${corner}_ps [format %.1f $insertion_min]"
puts "FIGURE clock_insertion_mean_${corner}_ps [format %.1f [mean $late]]"
puts "FIGURE clock_insertion_max_${corner}_ps [format %.1f $insertion_max]"
puts "FIGURE clock_global_skew_${corner}_ps [format %.1f $skew]"
puts "report_clock: done, see $report"
