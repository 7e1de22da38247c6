source flow/common.tcl

# scan chain stitching by location
# eight chains, from scan_in[c] to scan_out[c]. The flops are cut into eight horizontal bands of equal count,
# one chain a band, and each band is walked west to east in columns, up and down in turn, so that a chain's
# links join near neighbours and its ends lie at the west and east pin edges. The reset stage (a flop fed by
# rst_n) never ends a chain. Each port gets a buffer of its own beside its pin.
read_db $flow_dir/3_place.odb
read_slow_libs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set column_width [expr {int(8.0 * $dbu)}]
set port_buffer BUFx2_ASAP7_75t_R

set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set total [llength $flops]
if {$total < $chains} {
  stage_fail "only $total scan flops"
}

# bands of equal count, by y
set flops [lsort -integer -index 2 $flops]
set bands {}
for {set c 0} {$c < $chains} {incr c} {
  set first [expr {($c * $total) / $chains}]
  set last [expr {(($c + 1) * $total) / $chains - 1}]
  lappend bands [lrange $flops $first $last]
}

# order within a band: columns west to east, alternately up and down
proc band_order {band column_width} {
  set columns {}
  foreach flop $band {
    dict lappend columns [expr {[lindex $flop 1] / $column_width}] $flop
  }
  set order {}
  set up 1
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -integer -index 2 [dict get $columns $column]]
    if {!$up} { set members [lreverse $members] }
    set up [expr {!$up}]
    lappend order {*}[lmap member $members {lindex $member 0}]
  }
  return $order
}

proc place_beside {inst bterm} {
  global block
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set master [[ord::get_db] findMaster $port_buffer]
set report [open $report_dir/3_stitch_chains.txt w]
puts $report "# scan chains, written by flow/stitch.tcl: chain, position from scan_in, flop, its master"
for {set c 0} {$c < $chains} {incr c} {
  set order [band_order [lindex $bands $c] $column_width]
  # the reset stage must not end the chain
  if {[fed_by_rst_n [lindex $order end]]} {
    puts "stitch: chain $c ended on the reset stage [[lindex $order end] getName], moved one place up"
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  if {[fed_by_rst_n [lindex $order end]]} {
    stage_fail "chain $c would end on the reset stage [[lindex $order end] getName]"
  }

  # scan_in[c] through its buffer to the first flop
  set in_port [$block findBTerm "scan_in\[$c\]"]
  set in_buffer [odb::dbInst_create $block $master scan_in_buffer_$c]
  set in_net [odb::dbNet_create $block scan_in_buffered_$c]
  [$in_buffer findITerm A] connect [$in_port getNet]
  [$in_buffer findITerm Y] connect $in_net
  place_beside $in_buffer $in_port
  set previous $in_net

  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [scan_output_net $inst]
    puts $report "$c $position [$inst getName] [[$inst getMaster] getName]"
    incr position
  }

  # the last flop through a buffer to scan_out[c], in place of the tie cell that drove it
  set out_port [$block findBTerm "scan_out\[$c\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} {
      stage_fail "scan_out\[$c\] is driven by [$driver getName], not a tie cell"
    }
    odb::dbInst_destroy $driver
  }
  set out_buffer [odb::dbInst_create $block $master scan_out_buffer_$c]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  place_beside $out_buffer $out_port
  puts "chain $c: $position flops"
}
close $report

# placement's repair may have buffered a D net with its SI pin on it, and the buffers that fed only SI
# pins now drive nothing: they go.
set removed 0
set dead 1
while {$dead} {
  set dead 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    set dead 1
  }
}
puts "stitch: $removed buffers that fed only SI pins removed"

# the net a net is buffered from, through placement's repair buffers
proc buffered_from {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
}

# every scan flop is stitched once: its SI is driven by the chain's previous flop or the scan_in buffer.
# SE stays on scan_en.
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set driver ""
  foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp {^(SDF|BUF)} [[$driver getMaster] getName]] || ([string match BUF* [[$driver getMaster] getName]] && ![string match scan_in_buffer_* [$driver getName]])} {
    stage_fail "[$inst getName] is left out of the chains"
  }
  if {[buffered_from [[$inst findITerm SE] getNet]] ne $scan_enable} {
    stage_fail "[$inst getName] has SE off scan_en"
  }
}

global_connect
set_dont_use $dont_use_cells
detailed_placement
check_placement
check_supplies
check_macros
read_constraints $func_sdc
check_constraints
write_verilog -remove_cells {TAPCELL*} $flow_dir/3_stitch.v
finish_stage 3_stitch
