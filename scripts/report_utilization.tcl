set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/6_final.odb"}]
if {![file exists $odb]} {
  puts "report_utilization: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {box} {
  global dbu
  return [expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}

# areas by kind
# utilization counts cells, taps and macros over the core, as the specification's floorplan does
set kinds {cells taps fill macros}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    puts "report_utilization: [$inst getName] is not placed"
    exit 1
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $name]} {
    set kind taps
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    set kind fill
  } else {
    set kind cells
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
if {$count(cells) == 0} {
  puts "report_utilization: $odb holds no placed standard cell"
  exit 1
}
set core [area_um2 [$block getCoreArea]]
set die [area_um2 [$block getDieArea]]
set utilization [expr {100.0 * ($area(cells) + $area(taps) + $area(macros)) / $core}]

file mkdir build/reports
set report build/reports/[file rootname [file tail $odb]]_utilization.rpt
set out [open $report w]
puts $out "utilization of $odb"
puts $out [format "%-8s %8s %12s" kind count "area (um2)"]
foreach kind $kinds {
  puts $out [format "%-8s %8d %12.1f" $kind $count($kind) $area($kind)]
  puts "FIGURE ${kind}_count $count($kind)"
  puts "FIGURE ${kind}_area_um2 [format %.1f $area($kind)]"
}
puts $out [format "core %.1f um2, die %.1f um2, utilization %.2f%%" $core $die $utilization]
puts "FIGURE core_area_um2 [format %.1f $core]"
puts "FIGURE die_area_um2 [format %.1f $die]"
puts "FIGURE utilization_pct [format %.2f $utilization]"

# bound, held only when given
set failed 0
if {[info exists ::env(UTIL_MAX_PCT)] && $utilization > $::env(UTIL_MAX_PCT)} {
  puts $out [format "FAIL utilization %.2f%% above %s%%" $utilization $::env(UTIL_MAX_PCT)]
  puts [format "report_utilization: FAIL utilization %.2f%% above %s%%" $utilization $::env(UTIL_MAX_PCT)]
  set failed 1
}
close $out
if {$failed} { exit 1 }
puts "report_utilization: done, see $report"
