set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/6_final.odb"}]
if {![file exists $odb]} {
  puts "report_vt: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# placed cells by flavour
# taps, fill and decap are left out, and so are the macros
set flavours {SLVT LVT RVT}
foreach flavour $flavours {
  set count($flavour) 0
  set area($flavour) 0.0
}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || ![$inst isPlaced]} continue
  if {![regexp {_(SL|L|R)$} [$master getName] -> suffix]} {
    if {[$master getName] ni $unknown} { lappend unknown [$master getName] }
    continue
  }
  set flavour ${suffix}VT
  incr count($flavour)
  set area($flavour) [expr {$area($flavour) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
if {[llength $unknown]} {
  puts "report_vt: masters of no known flavour: [lrange $unknown 0 9]"
  exit 1
}
set cells [expr {$count(SLVT) + $count(LVT) + $count(RVT)}]
set cell_area [expr {$area(SLVT) + $area(LVT) + $area(RVT)}]
if {$cells == 0} {
  puts "report_vt: $odb holds no placed standard cell"
  exit 1
}

file mkdir build/reports
set report build/reports/[file rootname [file tail $odb]]_vt.rpt
set out [open $report w]
puts $out "Vt mix of $odb (placed standard cells, no taps, fill or decap)"
puts $out [format "%-8s %8s %7s %12s %7s" flavour cells % "area (um2)" %]
foreach flavour $flavours {
  set share($flavour) [expr {100.0 * $count($flavour) / $cells}]
  set area_share($flavour) [expr {100.0 * $area($flavour) / $cell_area}]
  puts $out [format "%-8s %8d %7.2f %12.1f %7.2f" $flavour $count($flavour) $share($flavour) $area($flavour) $area_share($flavour)]
  puts "FIGURE vt_[string tolower $flavour]_cells $count($flavour)"
  puts "FIGURE vt_[string tolower $flavour]_pct [format %.2f $share($flavour)]"
  puts "FIGURE vt_[string tolower $flavour]_area_pct [format %.2f $area_share($flavour)]"
}
puts $out [format "%-8s %8d %7.2f %12.1f %7.2f" total $cells 100 $cell_area 100]
puts "FIGURE vt_cells $cells"

# limits
# shares by cell count, held only when a limit is given
set failures {}
if {[info exists ::env(SLVT_MAX_PCT)] && $share(SLVT) > $::env(SLVT_MAX_PCT)} {
  lappend failures [format "SLVT %.2f%% of cells, above %s%%" $share(SLVT) $::env(SLVT_MAX_PCT)]
}
if {[info exists ::env(RVT_MIN_PCT)] && $share(RVT) < $::env(RVT_MIN_PCT)} {
  lappend failures [format "RVT %.2f%% of cells, below %s%%" $share(RVT) $::env(RVT_MIN_PCT)]
}
foreach failure $failures {
  puts $out "FAIL $failure"
  puts "report_vt: FAIL $failure"
}
close $out
if {[llength $failures]} { exit 1 }
puts "report_vt: done, see $report"
