# reserved M7 tracks
# track k of the top level lies at 0.016 + 0.192 k um from the die's west edge. No M7 shape and no V6 or V7 cut
# may come nearer to it than 0.048 um (half its width and the M7 spacing), so that the top level's wire there
# stays legal. Sourced into a session that already holds a block, this file only defines the procs.

namespace eval reserved_m7 {
  variable watched {M7 V6 V7}
}

proc reserved_m7::note {x0 x1 what} {
  variable pitch
  variable first
  variable reach
  variable shapes
  variable hits
  incr shapes
  set track [expr {$first + (int(floor(double($x0 - $reach - $first) / $pitch)) + 1) * $pitch}]
  if {$track < $x1 + $reach} {
    lappend hits [list $what $x0 $x1 $track]
  }
}

proc reserved_m7::via_boxes {via x y what} {
  variable watched
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer in $watched} {
      note [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}] "$what via $layer"
    }
  }
}

proc reserved_m7::scan {block} {
  variable watched
  variable pitch
  variable first
  variable reach
  variable shapes 0
  variable hits {}
  variable above 0
  variable tracks {}
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round(0.192 * $dbu)}]
  set first [expr {[[$block getDieArea] xMin] + round(0.016 * $dbu)}]
  set reach [expr {round(0.048 * $dbu)}]
  set m7 [[$block getTech] findLayer M7]
  set top [$m7 getRoutingLevel]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  set decoder [odb::dbWireDecoder]

  foreach net [$block getNets] {
    set name [$net getName]

    # special wires
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          lassign [$sbox getViaXY] x y
          set via [$sbox getBlockVia]
          via_boxes [expr {$via eq "NULL" ? [$sbox getTechVia] : $via}] $x $y $name
        } elseif {[[$sbox getTechLayer] getName] in $watched} {
          note [$sbox xMin] [$sbox xMax] "$name [[$sbox getTechLayer] getName]"
        }
      }
    }

    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    # segments and vias
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $segment]} {
        set shape [$segment cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          via_boxes [expr {$via eq "NULL" ? [$shape getVia] : $via}] $x $y $name
        } else {
          set layer [$shape getTechLayer]
          if {[$layer getRoutingLevel] > $top} { incr above }
          if {[$layer getName] in $watched} {
            note [$shape xMin] [$shape xMax] "$name [$layer getName]"
          }
        }
      }
    }

    # patches
    # the path iterator skips RECT patches, and the Tcl binding of getRect can't return its values, so the
    # offsets are read from the wire's data after the RECT opcode. They count from the last point, which a
    # branch takes from its junction.
    $decoder begin $wire
    set x ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH} {
        set x ""
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set x [lindex [$decoder getPoint] 0]
      } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        set x [lindex [$decoder getPoint_ext] 0]
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        if {$x eq ""} { error "$name has a patch with no point before it" }
        set id [$decoder getJunctionId]
        set x0 [expr {$x + [$wire getData $id]}]
        set x1 [expr {$x + [$wire getData [expr {$id + 2}]]}]
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > $top} { incr above }
        if {[$layer getName] in $watched} {
          note [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] "$name [$layer getName] patch"
        }
      }
    }
  }

  # pins, obstructions and fill
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in $watched} {
          note [$box xMin] [$box xMax] "pin [$bterm getName] [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in $watched} {
      note [$box xMin] [$box xMax] "obstruction [[$box getTechLayer] getName]"
    }
  }
  foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] in $watched} {
      set box [$fill getRect]
      note [$box xMin] [$box xMax] "fill [[$fill getTechLayer] getName]"
    }
  }

  # instances
  # a cell or macro with any M7, V6 or V7 shape is held to its whole width.
  set upper {}
  foreach library [[$block getDataBase] getLibs] {
    foreach master [$library getMasters] {
      set boxes [$master getObstructions]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
      }
      foreach box $boxes {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $watched} { lappend upper [$master getName] }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $upper} {
      set box [$inst getBBox]
      note [$box xMin] [$box xMax] "instance [$inst getName]"
    }
  }

  # routing tracks
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL"} { error "the block has no M7 track grid" }
  foreach x [$grid getGridX] {
    set track [expr {$first + round(double($x - $first) / $pitch) * $pitch}]
    if {abs($x - $track) < $reach} { lappend tracks $x }
  }
}

proc reserved_m7::describe {hit dbu} {
  lassign $hit what x0 x1 track
  return [format "%s at %.3f to %.3f um, reserved track at %.3f um" $what \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($track) / $dbu}]]
}

if {[ord::get_db_block] ne "NULL"} return

# standalone run
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/6_final.odb"}]
if {![file exists $odb]} {
  puts "check_m7_reserved: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "check_m7_reserved: $odb holds no placed block"
  exit 1
}
file mkdir build/reports
set report build/reports/[file rootname [file tail $odb]]_m7_reserved.rpt
file delete $report
if {[catch {reserved_m7::scan $block} message]} {
  puts "check_m7_reserved: $message"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set shapes $reserved_m7::shapes
set hits $reserved_m7::hits
set tracks $reserved_m7::tracks

set out [open $report w]
puts $out "reserved M7 tracks of $odb"
puts $out "[format %d $shapes] M7, V6 and V7 shapes and [llength [[$block findTrackGrid [[$block getTech] findLayer M7]] getGridX]] M7 routing tracks examined"
puts $out "shapes within 0.048 um of a reserved track: [llength $hits]"
puts $out "routing tracks within 0.048 um of a reserved track: [llength $tracks]"
foreach hit [lrange $hits 0 199] {
  puts $out "  [reserved_m7::describe $hit $dbu]"
}
if {[llength $hits] > 200} { puts $out "  and [expr {[llength $hits] - 200}] more" }
foreach x [lrange $tracks 0 19] {
  puts $out [format "  M7 routing track at %.3f um" [expr {double($x) / $dbu}]]
}
close $out

puts "FIGURE m7_reserved_shapes $shapes"
puts "FIGURE m7_reserved_violations [llength $hits]"
puts "FIGURE m7_reserved_routing_tracks [llength $tracks]"
foreach hit [lrange $hits 0 9] {
  puts "  [reserved_m7::describe $hit $dbu]"
}
if {$shapes == 0} {
  puts "check_m7_reserved: no M7, V6 or V7 shape found in $odb"
  exit 1
}
if {[llength $hits] || [llength $tracks]} {
  puts "check_m7_reserved: FAILED, see $report"
  exit 1
}
puts "check_m7_reserved: passed, see $report"
