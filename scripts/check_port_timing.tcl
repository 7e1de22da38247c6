# usage: CORNER=slow|fast [VIEWS_DIR=build/views] openroad -no_init -exit scripts/check_port_timing.tcl

source flow/port_slacks.tcl

# model side, in a session of its own
# The model stands alone in a wrapper with the block's ports and the SDC's output load. The late library
# times late paths and setup, the early one early paths and hold, as a top level reads them.
if {[info exists ::env(PORT_TIMING_STEP)] && $::env(PORT_TIMING_STEP) eq "model"} {
  set work_dir $::env(PORT_TIMING_DIR)
  read_liberty -max $::env(PORT_TIMING_LATE)
  read_liberty -min $::env(PORT_TIMING_EARLY)
  read_verilog $work_dir/wrapper.v
  link_design dsc_model
  source $work_dir/model.sdc
  set_propagated_clock [all_clocks]
  zero_port_delays
  write_port_slacks $work_dir/model.txt
  puts "check_port_timing: model timed"
  exit 0
}

source flow/common.tcl

foreach name {CORNER} {
  if {![info exists ::env($name)]} {
    stage_fail "check_port_timing: $name is not set"
  }
}
set corner $::env(CORNER)
set tags {slow SS fast FF}
if {![dict exists $tags $corner]} {
  stage_fail "check_port_timing: CORNER must be slow or fast, not $corner"
}
set tag [dict get $tags $corner]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set model_lib $views_dir/dsc_top_[string tolower $tag].lib
set early_lib $views_dir/dsc_top_[string tolower $tag]_early.lib
set views_sdc $views_dir/work/dsc_func_views.sdc
set work_dir build/port_timing/[file tail $views_dir]/$corner
file mkdir $work_dir

# differences above list_ps are listed, and above limit_ps they fail
set list_ps 2.0
set limit_ps 5.0

foreach file [list $model_lib $early_lib $views_sdc $views_dir/views.log] {
  if {![file exists $file]} {
    stage_fail "check_port_timing: $file is missing, so the views have not been written"
  }
}

# block side
# the database, parasitics and SDC from which the models were written
set summary [read [open $views_dir/views.log]]
if {![regexp -line {^database: (\S+)$} $summary -> design_odb]} {
  stage_fail "check_port_timing: $views_dir/views.log names no database"
}
if {[file mtime $design_odb] > [file mtime $model_lib]} {
  stage_fail "check_port_timing: $design_odb is newer than $model_lib, so the views are not of this database"
}
read_db $design_odb
read_one_corner $tag
set block [ord::get_db_block]
if {[regexp -line {^parasitics extracted} $summary]} {
  read_spef $views_dir/dsc_top_[string tolower $tag].spef
} elseif {[regexp -line {^parasitics estimated} $summary]} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  stage_fail "check_port_timing: $views_dir/views.log does not say how the parasitics were made"
}
set ::clock_tree_built 1
read_constraints $views_sdc
set_propagated_clock [all_clocks]
zero_port_delays
write_port_slacks $work_dir/block.txt

# wrapper and clock of the model session
set period [get_property [get_clocks clk] period]
set sdc_text [read [open $views_sdc]]
set out [open $work_dir/model.sdc w]
puts $out "create_clock -name clk -period $period \[get_ports clk\]"
# the output load as the SDC gives it. The models carry the block's derates (flow/model_ocv.py), so the
# top level applies none to their arcs.
foreach line [regexp -all -inline -line {^\s*set_load\s[^$]*$} $sdc_text] {
  puts $out [string trim $line]
}
close $out
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set top [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $bit) : $bit}]
    dict set buses $base [list $direction $top]
  } else {
    dict set buses $name [list $direction -1]
  }
}
set out [open $work_dir/wrapper.v w]
puts $out "module dsc_model ([join [dict keys $buses] {, }]);"
dict for {name shape} $buses {
  lassign $shape direction top
  puts $out "  $direction [expr {$top >= 0 ? "\[$top:0\] " : ""}]$name;"
}
puts $out "  dsc_top model ([join [lmap name [dict keys $buses] {string cat .$name ($name)}] {, }]);"
puts $out "endmodule"
close $out

# the model is read by OpenSTA alone, since an OpenROAD session links no cell without a LEF
set command [list sta -no_init -no_splash -exit [info script]]
if {[catch {exec env PORT_TIMING_STEP=model PORT_TIMING_DIR=$work_dir PORT_TIMING_LATE=$model_lib PORT_TIMING_EARLY=$early_lib {*}$command > $work_dir/model.log 2>@1}]} {
  puts [exec tail -20 $work_dir/model.log]
  stage_fail "check_port_timing: the model session failed, see $work_dir/model.log"
}
if {![regexp {check_port_timing: model timed} [read [open $work_dir/model.log]]]} {
  stage_fail "check_port_timing: the model session stopped early, see $work_dir/model.log"
}

# comparison
# setup and hold of an input, and the latest and earliest clock to output, each as the model's slack less
# the block's. A positive difference means that the model promises the top level more than the block gives.
proc read_slacks {file} {
  set found {}
  foreach line [split [string trim [read [open $file]]] "\n"] {
    lassign $line port direction setup hold
    dict set found $port [list $direction $setup $hold]
  }
  return $found
}
set block_slacks [read_slacks $work_dir/block.txt]
set model_slacks [read_slacks $work_dir/model.txt]
set report $work_dir/port_timing.rpt
set out [open $report w]
puts $out "port timing of $model_lib (late) and $early_lib (early) against $design_odb at $tag"
puts $out "model slack less block slack, with port delays 0 at the clk port and no uncertainty; listed above $list_ps ps, failing above $limit_ps ps"
puts $out [format "%-16s %-6s %-6s %10s %10s %8s" port dir check model block diff]
set failures {}
set compared 0
set worst 0.0
dict for {port entry} $block_slacks {
  lassign $entry direction setup hold
  if {![dict exists $model_slacks $port]} {
    lappend failures "$port is not in the model"
    continue
  }
  set model_entry [dict get $model_slacks $port]
  foreach check {setup hold} block_value [list $setup $hold] model_value [lrange $model_entry 1 2] {
    set label [expr {$direction eq "input" ? $check : ($check eq "setup" ? "max_out" : "min_out")}]
    if {$block_value eq "none" && $model_value eq "none"} continue
    if {$block_value eq "none" || $model_value eq "none"} {
      lappend failures "$port $label: block $block_value, model $model_value"
      puts $out [format "%-16s %-6s %-6s %10s %10s %8s" $port $direction $label $model_value $block_value "arc"]
      continue
    }
    incr compared
    set diff [expr {$model_value - $block_value}]
    if {abs($diff) > abs($worst)} { set worst $diff }
    if {abs($diff) > $list_ps} {
      puts $out [format "%-16s %-6s %-6s %10.2f %10.2f %8.2f" $port $direction $label $model_value $block_value $diff]
    }
    if {abs($diff) > $limit_ps} {
      lappend failures [format "%s %s: model %.2f, block %.2f ps" $port $label $model_value $block_value]
    }
  }
}
dict for {port entry} $model_slacks {
  if {![dict exists $block_slacks $port]} {
    lappend failures "$port is in the model only"
  }
}
if {$compared == 0} {
  lappend failures "no port timing was compared"
}
puts $out "$compared figures compared, worst difference [format %.2f $worst] ps"
foreach failure $failures {
  puts $out "FAIL $failure"
}
close $out
puts "FIGURE port_timing_${corner}_compared $compared"
puts "FIGURE port_timing_${corner}_worst_diff_ps [format %.2f $worst]"
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "check_port_timing: FAIL $failure"
  }
  puts "check_port_timing: [llength $failures] failures, see $report"
  exit 1
}
puts "check_port_timing: PASS, see $report"
