# Vt flavours: twins, the clock network and slack queries, shared by the Vt-swap stages
# (flow/vt_repair.tcl, flow/vt.tcl)

# flavour twins
# A cell changes only to a twin of the same size, site, pin shapes and routing-layer obstructions, so that
# no wire or via has to move. The kit's three flavours differ in their implant layers alone.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# the kit's cells by base name and flavour
# every cell must exist in R, L and SL with the same footprint. Sets ::twins and returns the number of
# cells checked.
proc flavour_twins {} {
  global twins
  set twins {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(.+_ASAP7_75t)_(SL|L|R)$} [$master getName] -> base flavour]} {
        dict set twins $base $flavour $master
      }
    }
  }
  set checked 0
  dict for {base masters} $twins {
    if {[dict size $masters] != 3} {
      stage_fail "$base is not in all three flavours"
    }
    set shapes [footprint [dict get $masters R]]
    foreach flavour {L SL} {
      if {[footprint [dict get $masters $flavour]] ne $shapes} {
        stage_fail "${base}_$flavour differs from ${base}_R in size, site or pin shapes"
      }
    }
    incr checked
  }
  return $checked
}

# the clock network, from the clk port through buffers, inverters and gates to the register clock pins,
# as a dict of instance names
proc clock_network_cells {block} {
  set clock_cells {}
  set seen {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]} continue
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $clock_cells
}

# pin slacks must read in the same unit as the paths'
proc check_slack_units {} {
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  set worst_slack [sta::time_sta_ui [$worst slack]]
  if {abs([get_property [$worst pin] slack_max] - $worst_slack) > 0.5} {
    stage_fail "pin slack is not in ps"
  }
}

# endpoints under a margin, as {slack, pins of the worst path}
# path ends live only until the next search, so nothing else is kept of them
proc ends_under {delay margin} {
  set found {}
  foreach end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    dict set found [get_full_name [$end pin]] [list [sta::time_sta_ui [$end slack]] [[$end path] pins]]
  }
  return $found
}

proc electrical_misses {} {
  tee -variable text -quiet {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  return $pins
}

# worst setup and hold slack through a cell, over both corners, in ps
proc cell_slack {inst} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects $inst] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < $setup} { set setup $value }
    set value [get_property $pin slack_min]
    if {[string is double -strict $value] && $value < $hold} { set hold $value }
  }
  return [list $setup $hold]
}

