# Port slacks with zero port delays, shared by the views' models (flow/views.tcl) and their check
# (scripts/check_port_timing.tcl). Plain OpenSTA commands only, since the check times the model in sta.

# every port delay at 0 from the clk port's edge and no clock uncertainty, so that a port's slack is
# the block's own timing there
proc zero_port_delays {} {
  set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
  unset_input_delay $inputs
  unset_output_delay [all_outputs]
  set_input_delay 0 -clock clk $inputs
  set_output_delay 0 -clock clk [all_outputs]
  set_clock_uncertainty 0 [all_clocks]
}

# {port {direction max_slack min_slack}} in ps, "none" where no path reaches the port; with edge rise or
# fall, only paths that start (inputs) or end (outputs) with that edge at the port
proc port_slacks {{edge ""}} {
  set ports {}
  foreach object [get_ports *] {
    dict set ports [get_full_name $object] $object
  }
  set result {}
  foreach port [lsort [dict keys $ports]] {
    if {$port eq "clk"} continue
    set object [dict get $ports $port]
    set direction [get_property $object direction]
    if {$direction ni {input output}} continue
    set side [expr {$direction eq "input" ? "from" : "to"}]
    set side [expr {$edge eq "" ? "-$side" : "-${edge}_$side"}]
    set values {}
    foreach delay {max min} {
      set ends [find_timing_paths -path_delay $delay $side $object -group_path_count 1 -endpoint_path_count 1]
      lappend values [expr {[llength $ends] ? [format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "none"}]
    }
    dict set result $port [list $direction {*}$values]
  }
  return $result
}

proc write_port_slacks {file} {
  set out [open $file w]
  dict for {port entry} [port_slacks] {
    puts $out [list $port {*}$entry]
  }
  close $out
}

# The derates' share of each port's timing, for flow/model_ocv.py. write_timing_model sets the derates
# aside, so each port is timed with them and without them. Inputs: the share of setup and hold slack.
# Outputs: the latest and the earliest arrival with derates, each from the slack
# against 0 at the port, and the port's load. The design-wide cell derates are read from the SDC (for
# the slope of the clock-to-output tables over the load); a derate on named cells (the
# SRAMs) is in the measured shares but not in those factors. The session's port delays and derates are
# changed.
proc write_derate_shares {file library sdc} {
  set derates {late 1.0 early 1.0}
  set in [open $sdc]
  set text [read $in]
  close $in
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    # write_sdc gives a derate on cells and nets alike without a type flag
    if {[lindex $words 0] ne "set_timing_derate" || "-net_delay" in $words || "-cell_check" in $words} continue
    set side [expr {"-early" in $words ? "early" : ("-late" in $words ? "late" : "")}]
    set factor [lsearch -all -inline -regexp $words {^[0-9.]+$}]
    set objects [lsearch -all -inline -regexp [lrange $words 1 end] {^[^-0-9]}]
    if {$side eq "" || [llength $factor] != 1} {
      error "can't read '$line' in $sdc"
    }
    if {![llength $objects]} {
      dict set derates $side $factor
    }
  }
  # output loads as write_sdc gives them, one port a line
  set loads {}
  foreach {-> load ports} [regexp -all -inline {set_load\s+-pin_load\s+([0-9.eE+-]+)\s+\[get_ports\s+\{([^\}]*)\}\]} $text] {
    foreach port $ports {
      dict set loads $port $load
    }
  }
  set period [get_property [get_clocks clk] period]
  zero_port_delays
  set derated {}
  set nominal {}
  foreach edge {rise fall} {
    dict set derated $edge [port_slacks $edge]
  }
  unset_timing_derate
  foreach edge {rise fall} {
    dict set nominal $edge [port_slacks $edge]
  }
  set out [open $file w]
  puts $out "library $library"
  dict for {side factor} $derates {
    puts $out "derate $side $factor"
  }
  foreach edge {rise fall} {
    dict for {port entry} [dict get $derated $edge] {
      lassign $entry direction late early
      lassign [dict get $nominal $edge $port] - nominal_late nominal_early
      if {$direction eq "input"} {
        foreach check {setup hold} value [list $late $early] nominal_value [list $nominal_late $nominal_early] {
          puts $out "input $port $check $edge [expr {"none" in [list $value $nominal_value] ? "none" : [format %.3f [expr {$nominal_value - $value}]]}]"
        }
      } else {
        if {$edge eq "rise"} {
          puts $out "load $port [expr {[dict exists $loads $port] ? [dict get $loads $port] : 0}]"
        }
        puts $out "output $port late $edge [expr {$late eq "none" ? "none" : [format %.3f [expr {$period - $late}]]}]"
        puts $out "output $port early $edge [expr {$early eq "none" ? "none" : [format %.3f $early]}]"
      }
    }
  }
  close $out
}
