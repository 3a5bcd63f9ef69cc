# TopMetal1 feed check

# Check that every TopMetal1 piece of the grid meets a TopMetal2 strap of its own rail through a via. A piece
# without one feeds its rows only along their Metal1 rails from the next strap, which cost 2.07% of VSS drop in the
# channel between the lane rows at the fifth pass's strap offset. Under a spine of the other rail its straps are cut
# on purpose, so pieces there are counted apart: their rows take that rail along the rails from beside the spine.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set clear 5000

# Collect each rail's spines as x spans: upright TopMetal2 bars over 1,000 um long, 5 um gaps bridged
proc ::hde_spine_spans {net layer clear} {
  set bars {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box yMax] - [$box yMin] > 1000000 \
          && [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
        lappend bars [list [$box xMin] [$box xMax]]
      }
    }
  }
  set spans {}
  foreach bar [lsort -integer -index 0 $bars] {
    lassign $bar x0 x1
    if {[llength $spans] > 0 && $x0 <= [lindex $spans end 1] + $clear} {
      lset spans end 1 [expr {max($x1, [lindex $spans end 1])}]
    } else {
      lappend spans [list $x0 $x1]
    }
  }
  return $spans
}
set spines [dict create VDD [::hde_spine_spans [$block findNet VDD] $tm2 $clear] \
  VSS [::hde_spine_spans [$block findNet VSS] $tm2 $clear]]

set unfed 0
foreach net_name {VDD VSS} {
  set other_spines [dict get $spines [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set net [$block findNet $net_name]
  set feeds {}
  set pieces {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getTopLayer] eq $tm2 || [$via getBottomLayer] eq $tm2} {
          lappend feeds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {[$box getTechLayer] eq $tm1} {
        lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $pieces] == 0 || [llength $feeds] == 0} {
    error "$net_name has no TopMetal1 pieces or no TopMetal2 vias"
  }
  set count 0
  set under_spine 0
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    set fed 0
    foreach span $other_spines {
      lassign $span sx0 sx1
      if {$x0 >= $sx0 - $clear - 100 && $x1 <= $sx1 + $clear + 100} {
        set fed 1
        incr under_spine
        break
      }
    }
    foreach feed $feeds {
      lassign $feed fx0 fy0 fx1 fy1
      if {$fx0 < $x1 && $fx1 > $x0 && $fy0 < $y1 && $fy1 > $y0} {
        set fed 1
        break
      }
    }
    if {!$fed} {
      incr count
      if {$count <= 5} {
        puts [format "Unfed %s TopMetal1 piece (%.2f %.2f) - (%.2f %.2f)" $net_name [expr {$x0 / 1000.0}] \
          [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
      }
    }
  }
  puts "$net_name: [llength $pieces] TopMetal1 pieces, $under_spine under a spine of the other rail,\
    $count others without a TopMetal2 via"
  incr unfed $count
}
if {$unfed > 0} {
  error "$unfed TopMetal1 pieces have no via to a TopMetal2 strap of their rail"
}
