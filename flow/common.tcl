set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set report_dir $flow_dir/reports
file mkdir $report_dir

set vt_flavours {R L SL}
set ram_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x256}
set tap_master TAPCELL_ASAP7_75t_R
set func_sdc constraints/dsc_func.sdc
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set signal_layers M2-M7
set clock_layers M4-M7

suppress_message STA 1212

proc read_kit_lefs {} {
  global platform vt_flavours ram_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach ram $ram_masters {
    read_lef $platform/lef/$ram.lef
  }
}

# fakeram ships one typical view, which serves every corner
proc read_slow_libs {} {
  global platform vt_flavours ram_masters
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*] {
        read_liberty $file
      }
    }
  }
  foreach ram $ram_masters {
    read_liberty $platform/lib/NLDM/$ram.lib
  }
}

# slow and fast corners in one session, for repair after the clock tree
proc read_corner_libs {} {
  global platform vt_flavours ram_masters
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt $vt_flavours {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*] {
          read_liberty -corner $corner $file
        }
      }
    }
    foreach ram $ram_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$ram.lib
    }
  }
}

proc stage_fail {message} {
  puts "STAGE FAIL: $message"
  exit 1
}

# strict SDC read
proc read_constraints {sdc} {
  tee -variable log [list read_sdc $sdc]
  foreach line [split $log "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
      stage_fail "$sdc: $line"
    }
  }
}

proc check_constraints {} {
  tee -variable log {check_setup -verbose}
  if {[string trim $log] ne ""} {
    stage_fail "check_setup is not clean"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![$inst isFixed]} {
      stage_fail "macro [$inst getName] is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      stage_fail "macro [$inst getName] lies outside the die"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      stage_fail "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set b [$other getBBox]
      if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
        stage_fail "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  return $macros
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    stage_fail "$open supply pins are not on a supply net"
  }
}

proc finish_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  puts "STAGE DONE: $name"
}

# scan twin of a flop master, as {twin inverted}
# SDFH and SDFL have QN only, so a flop with Q gets its twin plus an inverter.
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
    return [list SDF${edge}x${drive}_$suffix 0]
  }
  if {[regexp {^DFF([HL])Qx(\d)_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
    return [list SDF${edge}x${drive}_$suffix 1]
  }
  if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
    stage_fail "$master has no scan twin"
  }
  return {}
}

proc macros_named {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp $pattern [$inst getName] -> index]} {
      dict set found [expr {$index eq "" ? 0 : $index}] $inst
    }
  }
  if {[dict size $found] != $count} {
    stage_fail "expected $count instances of $master named $pattern, found [dict size $found]"
  }
  return [lmap key [lsort -integer [dict keys $found]] {dict get $found $key}]
}

# pin sides
proc place_ports {} {
  set block [ord::get_db_block]
  set west {}
  set east {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(in_|desc_|clk$|rst_n$|scan_en$|scan_in)} $name]} {
      lappend west $name
    } elseif {[regexp {^(out_|scan_out)} $name]} {
      lappend east $name
    } elseif {[$bterm getSigType] ni {POWER GROUND}} {
      stage_fail "port $name has no side"
    }
  }
  set_io_pin_constraint -pin_names $west -region left:*
  set_io_pin_constraint -pin_names $east -region right:*
  place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2 -min_distance 0.192
}

# worst endpoints, one line each
# a path runs back from its endpoint to the clock source, and its data part starts at the first register,
# macro or input port after the clock network.
proc report_endpoint_summary {count file} {
  set out [open $file w]
  puts $out [format "%8s %8s %6s  %-60s %s" slack arrival levels startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set pins [lreverse [[$path_end path] pins]]
    set start 0
    foreach pin $pins index [lsearch -all $pins *] {
      if {[$pin is_top_level_port]} {
        if {[get_full_name $pin] ne "clk"} { set start $index; break }
        continue
      }
      if {[$pin is_driver] && [regexp {^(SDF|DFF|fakeram)} [get_name [[$pin instance] cell]]]} { set start $index; break }
    }
    set cells {}
    foreach pin [lrange $pins [expr {$start + 1}] end-1] {
      set inst [$pin instance]
      if {$inst ni $cells} { lappend cells $inst }
    }
    puts $out [format "%8.1f %8.1f %6d  %-60s %s" [sta::time_sta_ui [$path_end slack]] \
      [sta::time_sta_ui [$path_end data_arrival_time]] [llength $cells] \
      [get_full_name [lindex $pins $start]] [get_full_name [lindex $pins end]]]
  }
  close $out
}
