# clock leaf buffers placed at their registers
# The tree builder can leave a leaf buffer beside its parent, far from the registers that it drives: in run
# 020 four leaves of lane 12's gated branch stood 40 to 50 um from their registers, and the long leaf wires
# gave 62 to 68 ps of slew at those clock pins at TT, over the 60 ps limit. A leaf buffer (one that drives
# only register and macro clock pins) whose farthest sink lies more than max_reach um away (Manhattan,
# cell origins) moves to the centre of its sinks' bounding box. Detailed placement then legalizes it, and
# its input and output nets are routed again with the others.
proc place_clock_leaves {block max_reach} {
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  set clk_net [[$block findBTerm clk] getNet]
  set nets [list $clk_net]
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
            if {[regexp {^BUF} [$master getName]]} {
              set leaf [clock_leaf_sinks [$output getNet]]
              if {[llength $leaf]} {
                set move [leaf_move $inst $leaf $dbu $max_reach]
                if {[llength $move]} {
                  lappend moved [list [$inst getName] {*}$move]
                }
              }
            }
          }
        }
      }
    }
    set nets $next
  }
  return $moved
}

# the sink locations of a net that drives only register and macro clock pins, or nothing
proc clock_leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {!([$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]])} {
      return {}
    }
    lappend sinks [[$iterm getInst] getLocation]
  }
  return $sinks
}

# the buffer's new location, with its reach before and after in um, or nothing when it stays
proc leaf_move {inst sinks dbu max_reach} {
  lassign [$inst getLocation] x0 y0
  set xs [lmap point $sinks {lindex $point 0}]
  set ys [lmap point $sinks {lindex $point 1}]
  set reach 0
  foreach x $xs y $ys {
    set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
  }
  if {$reach <= $max_reach * $dbu} {
    return {}
  }
  set x1 [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y1 [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set after 0
  foreach x $xs y $ys {
    set after [expr {max($after, abs($x - $x1) + abs($y - $y1))}]
  }
  if {$after >= $reach} {
    return {}
  }
  $inst setLocation $x1 $y1
  $inst setPlacementStatus PLACED
  return [list [expr {double($reach) / $dbu}] [expr {double($after) / $dbu}]]
}
