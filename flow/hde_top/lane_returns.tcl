# Return path of the west lanes' outputs
#
# Every broadcast net crosses the horizontal channel from the east column, and with the west lanes' results and
# BIST flags as well, the channel's east end carried 133 nets on about 150 tracks in a trial global routing, and
# overflowed into the lanes. The west lanes' outputs therefore return through the vertical channel's south half
# and the south strip: each gets a buffer in the south strip below the vertical channel, fixed before global
# placement, so that the net from the lane's pin runs down the vertical channel and the net from the buffer east
# along the strip. A second buffer at the head of the vertical channel's south half, beside the lanes' pin corners,
# keeps the long net in the channel: with the lane's pin driving the strip buffer directly, the repair after global
# placement put its buffers on the straight line between them, over lane 2, and legalization moved seven of them by
# up to 279.9 um (release 1.0). Repair may still buffer every net. The buffers are not dont_touch, since the resizer then cannot
# buffer their input nets (RSZ-3006 in timing-driven global placement).
# Sourced by taps.tcl after the grid, spares and decap, so the buffers take free sites only.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
if {$buffer_master eq "NULL"} {
  error "no sg13g2_buf_4 master"
}

# The vertical channel's centre and the south strip's rows
set lane2 [[$block findInst u_lane2] getBBox]
set lane3 [[$block findInst u_lane3] getBBox]
set channel_x [expr {([$lane2 xMax] + [$lane3 xMin]) / 2}]
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [$lane2 yMin]} {
    lappend strip_rows [list [$box yMin] $row]
  }
}
set strip_rows [lmap pair [lsort -integer -index 0 $strip_rows] {lindex $pair 1}]
if {[llength $strip_rows] < 4} {
  error "the south strip has [llength $strip_rows] rows"
}

# Spans already taken in the rows, the spares and decap among them
array unset ::hde_return_taken
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend ::hde_return_taken([$box yMin]) [list [$box xMin] [$box xMax]]
}
proc ::hde_return_free {y x width} {
  if {![info exists ::hde_return_taken($y)]} {
    return 1
  }
  foreach span $::hde_return_taken($y) {
    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Free sites in the middle rows of the strip, walking east and west from the channel's centre
set site_width [[[lindex $strip_rows 0] getSite] getWidth]
set width [$buffer_master getWidth]
set gap [expr {4 * $site_width}]
set spots {}
foreach row [lrange $strip_rows 4 end-4] {
  set box [$row getBBox]
  set y [$box yMin]
  set origin [$box xMin]
  for {set step 0} {$step < 40} {incr step} {
    foreach sign {1 -1} {
      set x [expr {$channel_x + $sign * $step * ($width + $gap)}]
      set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
      if {[::hde_return_free $y $x $width]} {
        lappend spots [list $row $x]
        lappend ::hde_return_taken($y) [list $x [expr {$x + $width}]]
      }
    }
  }
}

# Free sites in the vertical channel's south half, from its head down, between the lanes' edges
set channel_spots {}
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$lane2 yMin] && [$box yMax] <= [$lane2 yMax]} {
    lappend channel_rows [list [$box yMin] $row]
  }
}
foreach pair [lsort -integer -decreasing -index 0 $channel_rows] {
  set row [lindex $pair 1]
  set y [lindex $pair 0]
  set box [$row getBBox]
  if {[$box xMax] <= [$lane2 xMax] || [$box xMin] >= [$lane3 xMin]} {
    continue
  }
  set origin [$box xMin]
  set x [expr {max($origin, $origin + (([$lane2 xMax] - $origin + $site_width - 1) / $site_width) * $site_width)}]
  while {$x + $width <= min([$box xMax], [$lane3 xMin])} {
    if {[::hde_return_free $y $x $width]} {
      lappend channel_spots [list $row $x]
      lappend ::hde_return_taken($y) [list $x [expr {$x + $width}]]
    }
    incr x [expr {$width + $gap}]
  }
}

# A fixed buffer with its supplies, the grid being built already
proc ::hde_return_buffer {block master name row x} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x [[$row getBBox] yMin]
  $buffer setPlacementStatus FIRM
  foreach supply_iterm [$buffer getITerms] {
    set type [[$supply_iterm getMTerm] getSigType]
    if {$type eq "POWER"} {
      $supply_iterm connect [$block findNet VDD]
    } elseif {$type eq "GROUND"} {
      $supply_iterm connect [$block findNet VSS]
    }
  }
  return $buffer
}

# Two buffers for each output of the west lanes but the scan outputs, which stay on the scan ports' own path
set buffers 0
foreach lane {u_lane0 u_lane2} {
  set inst [$block findInst $lane]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [string match scan_out* $pin]} {
      continue
    }
    if {$buffers >= [llength $spots] || $buffers >= [llength $channel_spots]} {
      error "no free site for the return buffers of $lane/$pin"
    }
    set name [string map {[ _ ] _} "return_${lane}_$pin"]
    lassign [lindex $channel_spots $buffers] row x
    set head [::hde_return_buffer $block $buffer_master "${name}_head" $row $x]
    lassign [lindex $spots $buffers] row x
    set buffer [::hde_return_buffer $block $buffer_master $name $row $x]
    set lane_net [odb::dbNet_create $block "${name}_in"]
    set channel_net [odb::dbNet_create $block "${name}_channel"]
    $iterm disconnect
    $iterm connect $lane_net
    [$head findITerm A] connect $lane_net
    [$head findITerm X] connect $channel_net
    [$buffer findITerm A] connect $channel_net
    [$buffer findITerm X] connect $net
    incr buffers
  }
}
if {$buffers == 0} {
  error "no west lane output found"
}
puts "Lane returns: $buffers buffers at the head of the vertical channel's south half and $buffers in the south strip\
  below it"
