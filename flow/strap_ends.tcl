# Ends of power straps past their outermost cuts
#
# pdngen ends each VSS M7 strap at the south edge of the first M8 strap, and the outermost V7 cut of the
# M7 to M8 array stands 4 nm inside that end. The M7 strap is as wide as the cut, so the cut is enclosed
# on no side, where the kit's deck asks 11 nm on two opposite sides (V7.M7.EN.1). This adds, on the
# strap's own track, a piece of strap that reaches the enclosure past each such cut.
#
# extend_strap_ends BLOCK METAL CUT ENCLOSURE_DBU
# returns the number of strap ends extended
proc extend_strap_ends {block metal cut enclosure} {
  set tech [ord::get_db_tech]
  set metal_layer [$tech findLayer $metal]
  if {$metal_layer eq "NULL" || [$tech findLayer $cut] eq "NULL"} {
    stage_fail "no layer $metal or $cut in the technology"
  }
  set extended 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      stage_fail "no net $net_name"
    }
    set straps {}
    set cuts {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lassign [$box getViaXY] x y
          foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getName] eq $cut} {
              lappend cuts [list [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] \
                [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
            }
          }
        } elseif {[[$box getTechLayer] getName] eq $metal} {
          lappend straps [list $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    # a cut's enclosure counts along the strap's direction, over every piece of strap that holds it,
    # since the strap's width gives none beside a cut as wide as the strap
    foreach box $cuts {
      lassign $box a0 b0 a1 b1
      set holders {}
      foreach strap $straps {
        lassign $strap swire x0 y0 x1 y1
        if {$a0 >= $x0 && $a1 <= $x1 && $b0 >= $y0 && $b1 <= $y1} {
          lappend holders $strap
        }
      }
      if {![llength $holders]} continue
      lassign [lindex $holders 0] swire x0 y0 x1 y1
      set vertical [expr {$y1 - $y0 > $x1 - $x0}]
      foreach strap $holders {
        lassign $strap - u0 v0 u1 v1
        set x0 [expr {min($x0, $u0)}]
        set y0 [expr {min($y0, $v0)}]
        set x1 [expr {max($x1, $u1)}]
        set y1 [expr {max($y1, $v1)}]
      }
      if {$vertical} {
        set patches [list [list $x0 [expr {$b0 - $enclosure}] $x1 $b1] [expr {$b0 - $y0}] \
                          [list $x0 $b0 $x1 [expr {$b1 + $enclosure}]] [expr {$y1 - $b1}]]
      } else {
        set patches [list [list [expr {$a0 - $enclosure}] $y0 $a1 $y1] [expr {$a0 - $x0}] \
                          [list $a0 $y0 [expr {$a1 + $enclosure}] $y1] [expr {$x1 - $a1}]]
      }
      foreach {patch present} $patches {
        if {$present >= $enclosure} continue
        lassign $patch p0 q0 p1 q1
        odb::dbSBox_create $swire $metal_layer $p0 $q0 $p1 $q1 STRIPE
        incr extended
      }
    }
  }
  return $extended
}
