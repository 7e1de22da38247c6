set bus_prefix reserved_m7_

# coupling under the threshold is grounded, and a grounded capacitor takes no switching factor. The
# extractor applies the threshold to each pair of coupled segments, and its default of 0.1 fF grounds
# most of the coupling to the buses.
set bus_coupling_threshold 0.001

# reserved track positions
# every third M7 track (0.192 um) from the first one at the die's west edge, in dbu
proc reserved_track_positions {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set half [expr {[[[$block getTech] findLayer M7] getWidth] / 2}]
  set pitch [expr {round(0.192 * $dbu)}]
  set positions {}
  for {set x [expr {[$die xMin] + round(0.016 * $dbu)}]} {$x + $half <= [$die xMax]} {incr x $pitch} {
    lappend positions $x
  }
  return $positions
}

# a bus on every reserved track
# each bus is one pinless M7 wire over the die height
proc add_reserved_buses {block odb} {
  global bus_prefix
  foreach net [$block getNets] {
    if {[string match $bus_prefix* [$net getName]]} {
      stage_fail "$odb already holds the bus net [$net getName]"
    }
  }
  set die [$block getDieArea]
  set m7 [[$block getTech] findLayer M7]
  set half [expr {[$m7 getWidth] / 2}]
  set encoder [odb::dbWireEncoder]
  set buses {}
  foreach x [reserved_track_positions $block] {
    set net [odb::dbNet_create $block $bus_prefix[llength $buses]]
    if {$net eq "NULL"} {
      stage_fail "can't create the bus net $bus_prefix[llength $buses]"
    }
    $net setSigType SIGNAL
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $m7 ROUTED
    $encoder addPoint $x [expr {[$die yMin] + $half}]
    $encoder addPoint $x [expr {[$die yMax] - $half}]
    $encoder end
    lappend buses $net
  }
  if {![llength $buses]} {
    stage_fail "no bus added to $odb"
  }
  return $buses
}

# bus sections out of the SPEF
# The buses have no pins, so their sections have an empty connection list, which read_spef rejects.
# They are taken out, and the coupling that the block's nets list against them stays in. The second
# copy is for timing. It keeps only the coupling to the buses, so that a coupling factor applies to the
# buses alone, and grounds all other coupling on the node of the net that lists it.
proc split_bus_spef {all_nets bus_spef switching_spef bus_count} {
  global bus_prefix
  set in [open $all_nets]
  set out [open $bus_spef w]
  set switching [open $switching_spef w]
  set bus_ids {}
  set removed 0
  set unplaced 0
  set skip 0
  set section ""
  while {[gets $in line] >= 0} {
    if {$skip} {
      if {$line eq "*END"} {
        set skip 0
      }
      continue
    }
    if {[string index $line 0] eq "*"} {
      set keyword [lindex [split $line] 0]
      if {$keyword eq "*D_NET"} {
        set net_id [lindex [split $line] 1]
        if {[dict exists $bus_ids $net_id]} {
          set skip 1
          incr removed
          continue
        }
        set pins {}
      } elseif {$keyword in {*CONN *CAP *RES *END}} {
        set section $keyword
      } elseif {$section eq "*CONN" && [regexp {^\*[IP] (\S+)} $line -> pin]} {
        dict set pins $pin 1
      } elseif {[string first $bus_prefix $line] >= 0 && [regexp {^(\*\d+) (\S+)$} $line -> id name]} {
        dict set bus_ids $id $name
      }
      puts $out $line
      puts $switching $line
      continue
    }
    puts $out $line
    if {$section eq "*CAP" && [regexp {^(\d+) (\S+) (\S+) (\S+)\s*$} $line -> index first second value]} {
      set first_net [lindex [split $first :] 0]
      set second_net [lindex [split $second :] 0]
      if {![dict exists $bus_ids $first_net] && ![dict exists $bus_ids $second_net]} {
        if {$first_net eq $net_id || [dict exists $pins $first]} {
          set line "$index $first $value"
        } elseif {$second_net eq $net_id || [dict exists $pins $second]} {
          set line "$index $second $value"
        } else {
          incr unplaced
        }
      }
    }
    puts $switching $line
  }
  close $in
  close $out
  close $switching
  file delete $all_nets
  if {$removed != $bus_count} {
    stage_fail "$removed bus nets found in the SPEF of $bus_count buses"
  }
  if {$unplaced} {
    stage_fail "$unplaced coupling capacitors in $bus_spef have no node on the net that lists them"
  }
}

# drivers without parasitics
# an output with no load has no wire, so the SPEF has no section for it
proc check_annotation {spef} {
  set block [ord::get_db_block]
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially} $annotation -> count pins partial]} {
    stage_fail "can't read the annotation report:\n$annotation"
  }
  set missing {}
  foreach pin [split [string trim $pins] "\n"] {
    set pin [string trim $pin]
    set term [$block findITerm $pin]
    if {$term eq "NULL"} {
      set term [$block findBTerm $pin]
    }
    if {$term eq "NULL"} {
      lappend missing $pin
      continue
    }
    set net [$term getNet]
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend missing $pin
    }
  }
  if {[llength $missing] || $partial > 0} {
    stage_fail "$spef leaves [llength $missing] loaded drivers and $partial partly without parasitics, for example [lindex $missing 0]"
  }
}

# cut resistance
# the extractor reads it from the technology, where the kit's LEF leaves it at zero, so the cut layers
# take the platform's via values, as at sign-off
proc set_cut_resistance {} {
  global platform
  set in [open $platform/setRC.tcl]
  set text [read $in]
  close $in
  set tech [ord::get_db_tech]
  set cuts {}
  foreach {-> layer kohms} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      stage_fail "$platform/setRC.tcl names the cut layer $layer, which the technology lacks"
    }
    $cut setResistance [expr {$kohms * 1000.0}]
    lappend cuts $layer
  }
  if {![llength $cuts]} {
    stage_fail "no via resistance in $platform/setRC.tcl"
  }
  return $cuts
}
