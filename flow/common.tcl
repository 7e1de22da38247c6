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

# one library file for each cell group and flavour at a corner
# the kit holds a later release of the fast SIMPLE RVT library beside the one the platform reads
proc corner_liberty_files {tag} {
  global platform vt_flavours
  set files {}
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [lsearch -all -inline -not [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*] *_250407*]
      if {[llength $found] != 1} {
        error "expected one $group ${vt}VT $tag library, found [llength $found]"
      }
      lappend files {*}$found
    }
  }
  return $files
}

# one corner in the session
# fakeram ships one typical view, which serves every corner
proc read_one_corner {tag} {
  global platform ram_masters
  foreach file [corner_liberty_files $tag] {
    read_liberty $file
  }
  foreach ram $ram_masters {
    read_liberty $platform/lib/NLDM/$ram.lib
  }
}

proc read_slow_libs {} {
  read_one_corner SS
}

# slow and fast corners in one session, for repair after the clock tree
proc read_corner_libs {} {
  global platform ram_masters
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach file [corner_liberty_files $tag] {
      read_liberty -corner $corner $file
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
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# pin map
# each group is {edge layer first-y pitch ports}, with y in um from the die's south edge to the first pin's
# centre and ports listed from south to north. Every pin is snapped to its layer's track.
proc pin_map {} {
  set input_stream [list in_valid in_last {*}[bus_bits in_data 128] in_ready]
  set descriptor [list desc_valid {*}[bus_bits desc_data 32] desc_ready]
  set output_stream [list out_valid {*}[bus_bits out_data 64] out_ready]
  return [list \
    [list west M4 21.0 0 {scan_in[0]}] \
    [list west M4 50.0 0 {scan_in[1]}] \
    [list west M4 60.0 0.384 $input_stream] \
    [list west M4 122.0 0 {scan_in[5]}] \
    [list west M4 135.5 0 {scan_in[6]}] \
    [list west M4 155.0 0 {scan_in[7]}] \
    [list west M6 70.032 0 {scan_in[2]}] \
    [list west M6 74.0 0 scan_en] \
    [list west M6 77.0 0 rst_n] \
    [list west M6 80.0 0 {scan_in[3]}] \
    [list west M6 84.0 0.448 $descriptor] \
    [list west M6 101.968 0 clk] \
    [list west M6 106.0 0 {scan_in[4]}] \
    [list east M4 120.0 0.384 $output_stream] \
    [list east M6 21.0 0 {scan_out[0]}] \
    [list east M6 50.0 0 {scan_out[1]}] \
    [list east M6 70.032 0 {scan_out[2]}] \
    [list east M6 87.0 0 {scan_out[3]}] \
    [list east M6 105.0 0 {scan_out[4]}] \
    [list east M6 122.0 0 {scan_out[5]}] \
    [list east M6 135.5 0 {scan_out[6]}] \
    [list east M6 155.0 0 {scan_out[7]}]]
}

proc place_ports {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
  set placed {}
  foreach group [pin_map] {
    lassign $group edge layer first pitch ports
    lassign [dict get $tracks $layer] offset track_pitch width
    set x [expr {$edge eq "west" ? 0.0 : $die_width}]
    set y $first
    foreach port $ports {
      if {[$block findBTerm $port] eq "NULL"} {
        stage_fail "pin map: no port $port"
      }
      set track_y [expr {$offset + $track_pitch * round(($y - $offset) / $track_pitch)}]
      place_pin -pin_name $port -layer $layer -location [list $x $track_y] -pin_size [list 0.084 $width] \
        -force_to_die_boundary -placed_status
      dict set placed $port 1
      set y [expr {$y + $pitch}]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
      stage_fail "pin map: port [$bterm getName] has no place"
    }
  }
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

# the reset stage: its D net is driven from rst_n through any chain of buffers and inverters
proc fed_by_rst_n {inst} {
  set net [[$inst findITerm D] getNet]
  set seen {}
  while {$net ne "NULL" && $net ni $seen} {
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "rst_n"} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# the net on a scan flop's output, made when the flop has none
proc scan_output_net {inst} {
  set block [ord::get_db_block]
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_qn]
    $qn connect $net
  }
  return $net
}
