source flow/common.tcl

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/6_final.odb"}]
if {![file exists $odb]} {
  puts "report_leakage: no database $odb"
  exit 1
}

# typical libraries
read_one_corner TT
read_db $odb
read_constraints $func_sdc

# leakage by flavour
# taps, fill and decap have no Liberty view in the kit, so they count as no leakage.
set flavours {SLVT LVT RVT}
foreach flavour $flavours {
  set count($flavour) 0
  set leakage($flavour) 0.0
}
set macros {}
set physical 0
set scene [sta::cmd_scene]
set insts [get_cells *]
if {[llength $insts] != [llength [[ord::get_db_block] getInsts]]} {
  puts "report_leakage: the timer sees [llength $insts] of [llength [[ord::get_db_block] getInsts]] instances"
  exit 1
}
foreach inst $insts {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$inst liberty_cell] eq "NULL"} {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      incr physical
      continue
    }
    puts "report_leakage: [get_full_name $inst] ([$master getName]) has no Liberty view"
    exit 1
  }
  set power [expr {[lindex [sta::instance_power $inst $scene] 2] * 1e6}]
  if {[$master isBlock]} {
    lappend macros [list [get_full_name $inst] [$master getName] $power]
  } elseif {[regexp {_(SL|L|R)$} [$master getName] -> suffix]} {
    incr count(${suffix}VT)
    set leakage(${suffix}VT) [expr {$leakage(${suffix}VT) + $power}]
  } else {
    puts "report_leakage: [$master getName] is of no known flavour"
    exit 1
  }
}
set cells [expr {$count(SLVT) + $count(LVT) + $count(RVT)}]
set total [expr {$leakage(SLVT) + $leakage(LVT) + $leakage(RVT)}]
if {$cells == 0 || $total <= 0} {
  puts "report_leakage: no standard cell leakage found in $odb ($cells cells)"
  exit 1
}

file mkdir build/reports
set report build/reports/[file rootname [file tail $odb]]_leakage.rpt
set out [open $report w]
puts $out "cell leakage of $odb at TT (0.7 V, 25 C), functional mode"
puts $out [format "%-8s %8s %12s %7s" flavour cells "leakage (uW)" %]
foreach flavour $flavours {
  set share [expr {100.0 * $leakage($flavour) / $total}]
  puts $out [format "%-8s %8d %12.3f %7.2f" $flavour $count($flavour) $leakage($flavour) $share]
  puts "FIGURE leakage_tt_[string tolower $flavour]_uw [format %.3f $leakage($flavour)]"
}
puts $out [format "%-8s %8d %12.3f %7.2f" cells $cells $total 100]
puts $out "$physical taps, fill and decap cells without a Liberty view are not counted"
puts "FIGURE leakage_tt_cells_uw [format %.3f $total]"

# macros
# fakeram has a single typical view, so its figure is an estimate.
set macro_total 0.0
puts $out "\nmacros (fakeram typical view, an estimate)"
foreach macro [lsort -index 0 $macros] {
  lassign $macro name master power
  puts $out [format "%-32s %-18s %12.3f" $name $master $power]
  set macro_total [expr {$macro_total + $power}]
}
puts $out [format "%-32s %-18s %12.3f" total "[llength $macros] macros" $macro_total]
close $out
puts "FIGURE leakage_tt_macros_uw [format %.3f $macro_total]"
puts "report_leakage: done, see $report"
