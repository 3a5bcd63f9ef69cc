# Top supply taps and spines
#
# Five TopMetal2 taps for each rail: two on the north edge, two on the south and one on the west.
#
# The grid's TopMetal2 straps run east to west, and the only upright metal under them is TopMetal1 (2.2 um straps,
# the lanes' included), so with taps on the outermost straps alone the second pass read 17 to 20 mV across the
# whole middle of the die and 1.72% of drop (20.6 mV) against 1.0%: the drop was in the upright direction. Each rail
# therefore gets two spines, full-height bundles of four 30 um TopMetal2 bars 5 um apart (a bar stays under the
# 35 um plate that would need slits, Slt.i), that join every strap of its rail. The straps of the other rail are cut
# 5 um clear of a spine, with their vias to TopMetal1 there. Spines alternate across the die, VDD at the west edge,
# VSS and VDD in the middle, VSS at the east edge, so that every run of cut straps between two spines of the other
# rail holds a spine of its own rail. The north and south taps are solid 20 um feet and heads at the spines' ends; the
# VSS west tap reaches its middle strap through a gap in the VDD west spine, and the VDD west tap lies on that spine.
# The power grid checker feeds a pin at its centre, so each pin lies wholly on metal.
#
# The taps of the second pass ran from the far strap of each rail to the edge across the other rail's near strap,
# which shorted VDD to VSS at a south tap; the spines' feet stand where the other rail is cut.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set tm2 [$tech findLayer TopMetal2]
set um [expr {double($dbu)}]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set bar [expr {round(30 * $um)}]
set bar_gap [expr {round(5 * $um)}]
set bars 4
set clear [expr {round(5 * $um)}]
set foot [expr {round(20 * $um)}]
set group_width [expr {$bars * $bar + ($bars - 1) * $bar_gap}]

# The TopMetal2 straps of a net, as {yMin yMax xMin xMax}, low to high
proc ::hde_tm2_straps {net layer} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
        lappend straps [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax]]
      }
    }
  }
  return [lsort -integer -index 0 $straps]
}

# Whether a via reaches TopMetal2
proc ::hde_via_on {box layer} {
  set via [$box getTechVia]
  if {$via ne "NULL"} {
    return [expr {[$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer}]
  }
  set via [$box getBlockVia]
  if {$via ne "NULL"} {
    return [expr {[$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer}]
  }
  return 0
}

# Cut the net's TopMetal2 straps, and drop its TopMetal2 vias, inside a rectangle {x0 y0 x1 y1}
proc ::hde_cut {net layer rect} {
  lassign $rect x0 y0 x1 y1
  set cut 0
  set dropped 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
        continue
      }
      if {[$box isVia]} {
        if {[::hde_via_on $box $layer]} {
          odb::dbSBox_destroy $box
          incr dropped
        }
        continue
      }
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      set bx0 [$box xMin]
      set by0 [$box yMin]
      set bx1 [$box xMax]
      set by1 [$box yMax]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      # What is left of the box around the rectangle
      set pieces {}
      if {$bx0 < $x0} { lappend pieces [list $bx0 $by0 $x0 $by1] }
      if {$bx1 > $x1} { lappend pieces [list $x1 $by0 $bx1 $by1] }
      set mx0 [expr {max($bx0, $x0)}]
      set mx1 [expr {min($bx1, $x1)}]
      if {$by0 < $y0} { lappend pieces [list $mx0 $by0 $mx1 $y0] }
      if {$by1 > $y1} { lappend pieces [list $mx0 $y1 $mx1 $by1] }
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        if {$px1 > $px0 && $py1 > $py0} {
          odb::dbSBox_create $swire $layer $px0 $py0 $px1 $py1 STRIPE
        }
      }
      incr cut
    }
  }
  return [list $cut $dropped]
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
foreach net [list $vdd $vss] {
  if {[llength [::hde_tm2_straps $net $tm2]] < 3} {
    error "[$net getName] has too few TopMetal2 straps"
  }
}

# The VSS west tap's strap: the VSS strap nearest the middle of the die
set vss_straps [::hde_tm2_straps $vss $tm2]
set vss_west [lindex $vss_straps [expr {[llength $vss_straps] / 2}]]
set gap_y0 [expr {[lindex $vss_west 0] - 2 * $clear}]
set gap_y1 [expr {[lindex $vss_west 1] + 2 * $clear}]

# Spine groups: net, west x, and the upright spans of its bars
set mid [expr {($die_x0 + $die_x1) / 2}]
set groups [list \
  [list $vdd $die_x0 [list [list $die_y0 $gap_y0] [list $gap_y1 $die_y1]]] \
  [list $vss [expr {$mid - $group_width - 2 * $clear}] [list [list $die_y0 $die_y1]]] \
  [list $vdd [expr {$mid + 2 * $clear}] [list [list $die_y0 $die_y1]]] \
  [list $vss [expr {$die_x1 - $group_width}] [list [list $die_y0 $die_y1]]]]

set cut_total 0
set dropped_total 0
foreach group $groups {
  lassign $group net x0 spans
  set other [expr {$net eq $vdd ? $vss : $vdd}]
  set x1 [expr {$x0 + $group_width}]
  # Clear the other rail out of the spine's footprint
  foreach span $spans {
    lassign $span y0 y1
    lassign [::hde_cut $other $tm2 [list [expr {$x0 - $clear}] [expr {$y0 - $clear}] [expr {$x1 + $clear}] [expr {$y1 + $clear}]]] cut dropped
    incr cut_total $cut
    incr dropped_total $dropped
  }
  # Draw the bars
  set swire [odb::dbSWire_create $net ROUTED]
  foreach span $spans {
    lassign $span y0 y1
    for {set k 0} {$k < $bars} {incr k} {
      set bx [expr {$x0 + $k * ($bar + $bar_gap)}]
      odb::dbSBox_create $swire $tm2 $bx $y0 [expr {$bx + $bar}] $y1 STRIPE
    }
  }
  # Bridge the bars along each of the rail's own straps that reaches the spine. The grid's straps start at the
  # core's edge, 0.2 um east of the west spine's second bar, which left a 0.2 um notch at each (TM2.b, 2.0 um, four
  # markers in the fourth pass); a bridge across the whole spine closes the notch and the bar gaps there.
  set bridges 0
  foreach strap [::hde_tm2_straps $net $tm2] {
    lassign $strap sy0 sy1 sx0 sx1
    # east-west straps only, not the spines' own bars
    if {$sx1 - $sx0 <= $sy1 - $sy0 || $sx1 < $x0 - $clear || $sx0 > $x1 + $clear} {
      continue
    }
    foreach span $spans {
      lassign $span y0 y1
      set by0 [expr {max($sy0, $y0)}]
      set by1 [expr {min($sy1, $y1)}]
      if {$by1 > $by0} {
        odb::dbSBox_create $swire $tm2 $x0 $by0 $x1 $by1 STRIPE
        incr bridges
      }
    }
  }
  puts "Spine of [$net getName] at [expr {$x0 / $um}] um: $bridges bridges along its own straps"
}
puts "Spines: [llength $groups] groups of $bars bars, $cut_total straps of the other rail cut, $dropped_total vias dropped"

# Drop the TopMetal1 pieces that the cuts left without any via. Over a lane's north margin, where no row lies under
# the grid, a short TopMetal1 piece meets only the strap that a spine of the other rail has cut, and stays afloat.
set tm1 [$tech findLayer TopMetal1]
foreach net [list $vdd $vss] {
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set floating 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm1} {
        continue
      }
      set joined 0
      foreach via $vias {
        lassign $via vx0 vy0 vx1 vy1
        if {$vx0 < [$box xMax] && $vx1 > [$box xMin] && $vy0 < [$box yMax] && $vy1 > [$box yMin]} {
          set joined 1
          break
        }
      }
      if {!$joined} {
        odb::dbSBox_destroy $box
        incr floating
      }
    }
  }
  puts "[$net getName]: $floating TopMetal1 pieces without a via dropped"
}

# Taps: feet and heads across each group's bars at the die edges, and the west taps. A corner group's feet reach the
# west or east edge too, so their pins stop a bar gap short of it and lie on the north or south edge alone.
set taps [dict create VDD {} VSS {}]
set feet [dict create VDD {} VSS {}]
foreach group $groups {
  lassign $group net x0 spans
  set x1 [expr {$x0 + $group_width}]
  dict lappend feet [$net getName] [list $x0 $die_y0 $x1 [expr {$die_y0 + $foot}]]
  dict lappend feet [$net getName] [list $x0 [expr {$die_y1 - $foot}] $x1 $die_y1]
  set px0 [expr {$x0 <= $die_x0 ? $x0 + $bar_gap : $x0}]
  set px1 [expr {$x1 >= $die_x1 ? $x1 - $bar_gap : $x1}]
  dict lappend taps [$net getName] [list $px0 $die_y0 $px1 [expr {$die_y0 + $foot}]]
  dict lappend taps [$net getName] [list $px0 [expr {$die_y1 - $foot}] $px1 $die_y1]
}
# VDD's west tap on the first bar of its west spine, north of the gap
dict lappend taps VDD [list $die_x0 [expr {$gap_y1 + 4 * $foot}] [expr {$die_x0 + $bar}] [expr {$gap_y1 + 5 * $foot}]]
# VSS's west tap along its middle strap, through the gap
dict lappend taps VSS [list $die_x0 [lindex $vss_west 0] [expr {max([lindex $vss_west 2], $die_x0 + $group_width + 2 * $clear) + $foot}] [lindex $vss_west 1]]

foreach net [list $vdd $vss] {
  set net_name [$net getName]
  set net_taps [dict get $taps $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach tap [concat [dict get $feet $net_name] [lrange $net_taps 4 end]] {
    odb::dbSBox_create $swire $tm2 {*}$tap STRIPE
  }
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach tap $net_taps {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tm2 {*}$tap
    $bpin setPlacementStatus FIRM
  }
  puts "Taps of $net_name: [llength $net_taps] on TopMetal2"
}

# The west lanes' return buffers, on free sites after the grid, spares and decap
source $::env(PROJECT_ROOT)/flow/hde_top/lane_returns.tcl

source $::env(PROJECT_ROOT)/flow/hde_top/check_feeds.tcl
source $::env(PROJECT_ROOT)/flow/lib/check_grid.tcl
