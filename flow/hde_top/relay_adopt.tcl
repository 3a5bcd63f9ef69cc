# Map relay regions cleared of other cells
#
# The global placer counts a region as full but still leaves cells in it, as it does over the keep-out's edges, and
# timing repair puts its buffers on the Steiner trees without looking at the regions. A buffer or inverter on a net of
# the region's stage that stands wholly inside joins the stage's group and stays; any other cell moves just outside
# the region, in the core and off the macros. Sourced after global placement (relay_fences.tcl) and before
# legalization.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Whether a cell's box at a new place stays in the core and off the macros
proc ::relay_free_spot {x1 y1 x2 y2 core macros} {
  if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
    return 0
  }
  foreach macro $macros {
    lassign $macro mx1 my1 mx2 my2
    if {$x1 < $mx2 && $x2 > $mx1 && $y1 < $my2 && $y2 > $my1} {
      return 0
    }
  }
  return 1
}

set adopted 0
set moved 0
set left 0
set farthest 0
foreach stage {u_map_input u_map_relay0 u_map_relay1 u_map_relay2 u_map_relay3} {
  set group [$block findGroup "${stage}_cells"]
  set region [$block findRegion "${stage}_region"]
  if {$group eq "NULL" || $region eq "NULL" || [$group getRegion] ne $region} {
    error "relay adopt: no fenced group for $stage"
  }
  set box [lindex [$region getBoundaries] 0]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] >= [$box xMax] || [$cell xMax] <= [$box xMin] || [$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin]} {
      continue
    }

    # A buffer or inverter on the stage's nets wholly inside stays, in the group
    set ours 0
    set inside [expr {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]}]
    set master [[$inst getMaster] getName]
    if {$inside && ([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          if {[[$other getInst] getGroup] eq $group} {
            set ours 1
          }
        }
      }
    }
    if {$ours} {
      $group addInst $inst
      incr adopted
      continue
    }

    # Any other cell just outside the nearest side edge, or the nearest end where both sides are taken: a strip
    # region leaves only two rows above and below it, and cells moved there were legalized up to 240 um away
    lassign [$inst getLocation] x y
    set moves {}
    foreach pair [list [list [expr {[$box xMin] - [$cell xMax]}] 0 [expr {[$box xMax] - [$cell xMin]}] 0] \
                       [list 0 [expr {[$box yMin] - [$cell yMax]}] 0 [expr {[$box yMax] - [$cell yMin]}]]] {
      foreach {dx dy} $pair {
        if {[::relay_free_spot [expr {[$cell xMin] + $dx}] [expr {[$cell yMin] + $dy}] [expr {[$cell xMax] + $dx}] \
              [expr {[$cell yMax] + $dy}] $core $macros]} {
          lappend moves [list [expr {abs($dx) + abs($dy)}] $dx $dy]
        }
      }
      if {[llength $moves] > 0} {
        break
      }
    }
    if {[llength $moves] == 0} {
      # Astride a macro's edge: the legalizer moves it out
      incr left
      continue
    }
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance dx dy
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    incr moved
    set farthest [expr {max($farthest, $distance)}]
  }
}
puts [format "Relay adopt: %d buffers on the stages' nets joined their regions, %d other cells moved out, the farthest by %.1f um, %d left to the legalizer" \
  $adopted $moved [expr {$farthest / double($dbu)}] $left]
