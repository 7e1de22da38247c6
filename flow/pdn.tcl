source flow/common.tcl

read_db $flow_dir/2_2_scan.odb
read_slow_libs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set die_x [expr {double([[$block getDieArea] xMin]) / $dbu}]
set die_y [expr {double([[$block getDieArea] yMin]) / $dbu}]

# strap positions
# offsets count from the core's corner to the strap's centre line, and every strap lies on a routing track.
# an M7 strap is one track wide (the layer allows no width between 0.032 and 0.16 um), and the VDD and VSS
# straps take the two free tracks between reserved ones. M7 groups repeat every 0.192 um from 0.016 um.
set m7_width 0.032
set m7_pitch [expr {28 * 0.192}]
set free_track [expr {$die_x + 0.080 + 0.192 * ceil(($core_x - $die_x + 1.0 - 0.080) / 0.192)}]
set m7_offset [expr {$free_track - $core_x}]
set m8_width 1.6
set m8_pitch 5.4
set m9_width 1.6
set m9_pitch 25.2

# the rails climb to M5 straps beside the M7 straps, and on-track M6 straps join M5 to M7.
# a stack through M6 at every row would put a landing pad off the M6 tracks at each rail.
proc track_offset {first pitch from near} {
  return [expr {$first + $pitch * ceil(($from + $near - $first) / $pitch - 1e-9) - $from}]
}
# the M5 straps stand on every third M5 track (0.012 + 0.144 n), where the V2 to V4 stacks under them come
# within 3 nm of an M3 track.
set m5_width 0.024
set m5_offset [track_offset 0.012 0.144 [expr {$core_x - $die_x}] [expr {$m7_offset + 0.1}]]
set m6_width 0.032
set m6_pitch [expr {14 * 0.064}]
set m6_offset [track_offset 0.016 0.064 [expr {$core_y - $die_y}] 0.5]

# core grid
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.120 -pitch $m7_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.032 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.032 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.0 -pitch $m8_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.0 -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M6 M7}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# fakeram brings VDD and VSS up as M4 stripes across its whole width, and the M5 straps land on them.
define_pdn_grid -name rams -macro -cells {fakeram_256x64 fakeram_256x128 fakeram7_64x256} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

# M5 to M6
# pdngen finds no enclosure rule for a single V5 cut between straps one track wide, so the crossings get
# the kit's own VIA56, whose pads stay inside both straps.
set via56 [[ord::get_db_tech] findVia VIA56]
foreach net {VDD VSS} {
  set m5_rects {}
  set m6_rects {}
  set swire [lindex [[$block findNet $net] getSWires] 0]
  foreach swire_of_net [[$block findNet $net] getSWires] {
    foreach box [$swire_of_net getWires] {
      if {[$box isVia]} continue
      switch [[$box getTechLayer] getName] {
        M5 { lappend m5_rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        M6 { lappend m6_rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }
  set vias 0
  foreach m5 $m5_rects {
    lassign $m5 x0 y0 x1 y1
    foreach m6 $m6_rects {
      lassign $m6 u0 v0 u1 v1
      if {$u0 > $x0 || $u1 < $x1 || $v0 < $y0 || $v1 > $y1} continue
      odb::dbSBox_create $swire $via56 [expr {($x0 + $x1) / 2}] [expr {($v0 + $v1) / 2}] STRIPE
      incr vias
    }
  }
  puts "pdn: $vias V5 cuts on $net at [llength $m5_rects] M5 and [llength $m6_rects] M6 straps"
  if {!$vias} {
    stage_fail "no M5 to M6 via on $net"
  }
}

# checks
check_macros
global_connect
check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/2_3_pdn_$net.rpt} result] || !$result} {
    stage_fail "check_power_grid finds $net open (see $report_dir/2_3_pdn_$net.rpt)"
  }
}
read_constraints $func_sdc
check_constraints
finish_stage 2_3_pdn
