# Map relay regions

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]
set row_pitch [$row_site getHeight]
set site_pitch [$row_site getWidth]

# Find the south strip, the vertical channel's mouth and the east column from the placed lanes
set lane_boxes [dict create]
foreach name {u_lane2 u_lane3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![$inst isPlaced]} {
    error "relay regions: $name is not placed"
  }
  dict set lane_boxes $name [$inst getBBox]
}
set strip_y1 [$core yMin]
set strip_y2 [[dict get $lane_boxes u_lane2] yMin]
set channel_x1 [[dict get $lane_boxes u_lane2] xMax]
set channel_x2 [[dict get $lane_boxes u_lane3] xMin]
set column_x [[dict get $lane_boxes u_lane3] xMax]

# Find the keep-out and the result banks in the east column
set keepout ""
foreach blockage [$block getBlockages] {
  set blockage_box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage_box xMax] >= [$core xMax] && [$blockage_box yMax] >= [$core yMax]} {
    set keepout $blockage_box
  }
}
if {$keepout eq ""} {
  error "relay regions: no keep-out at the north-east corner"
}
set bank_x [$core xMax]
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    set bank_x [expr {min($bank_x, [[$inst getBBox] xMin])}]
    incr banks
  }
}
if {$banks == 0} {
  error "relay regions: no result bank found"
}

# Collect each stage's cells: its registers, the logic in front of their data inputs and their tie cells
# A gate whose inputs all come from one stage's registers (the input stage's residue encoders) belongs to that
# stage, any other gate to the stage whose register it feeds. The map pins count as the input stage's.
set stages {u_map_input u_map_relay0 u_map_relay1 u_map_relay2 u_map_relay3}
set stage_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(u_map_input|u_map_relay[0-3])\.} [$inst getName] -> stage] && [[$inst getMaster] isSequential]} {
    dict set stage_of [$inst getName] $stage
  }
}

# The port or the cell that drives a pin's net
proc ::relay_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [list inst [$other getInst]]
    }
  }
  return ""
}

# Registers and ports at the far end of a gate's inputs, as stage names
proc ::relay_sources {inst stage_of visited} {
  upvar 1 $visited seen
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set driver [::relay_driver $iterm]
    if {$driver eq ""} {
      continue
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      lappend found [expr {[string match s_map_* $object] ? "u_map_input" : "other"}]
    } elseif {[[$object getMaster] isSequential] || [[$object getMaster] isBlock]} {
      set name [$object getName]
      lappend found [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "other"}]
    } elseif {![info exists seen([$object getName])]} {
      set seen([$object getName]) 1
      lappend found {*}[::relay_sources $object $stage_of seen]
    }
  }
  return [lsort -unique $found]
}

# Walk back from each register's data input to the registers and pins before it
set members [dict create]
foreach stage $stages {
  dict set members $stage {}
}
set assigned [dict create]
dict for {name stage} $stage_of {
  set register [$block findInst $name]
  dict lappend members $stage $register
  foreach iterm [$register getITerms] {
    set pin [[$iterm getMTerm] getName]
    set driver [::relay_driver $iterm]
    if {$driver eq "" || [lindex $driver 0] ne "inst"} {
      continue
    }
    set gate [lindex $driver 1]
    set master [[$gate getMaster] getName]
    if {$pin ne "D" && [string match sg13g2_tie* $master]} {
      dict lappend members $stage $gate
      continue
    }
    if {$pin ne "D"} {
      continue
    }
    set pending [list $gate]
    while {[llength $pending] > 0} {
      set gate [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[[$gate getMaster] isSequential] || [[$gate getMaster] isBlock] || [dict exists $assigned [$gate getName]]} {
        continue
      }
      array unset visited
      set sources [::relay_sources $gate $stage_of visited]
      set home [expr {[llength $sources] == 1 && [lindex $sources 0] ne "other" ? [lindex $sources 0] : $stage}]
      dict set assigned [$gate getName] $home
      dict lappend members $home $gate
      foreach input [$gate getITerms] {
        if {[$input isInputSignal]} {
          set driver [::relay_driver $input]
          if {$driver ne "" && [lindex $driver 0] eq "inst"} {
            lappend pending [lindex $driver 1]
          }
        }
      }
    }
  }
}

# Place the stages along the path from the map pins to the receiver's FIFO
# The path runs east along the middle of the strip into the gap between the east lanes and the result banks, and
# north in the column to the FIFO beside the scheduler, west of the keep-out's south end. The input stage's residue
# encoders take most of a core cycle, and with 1,000 um of wire after them this hop missed setup by 1.43 ns at
# placement, so relay0 stands right beside the input stage. The three hops from relay0 to relay3 and the hop from
# relay3 to the FIFO are equal, but relay3 stands at least north of the strip, in the gap. In a trial with relay3 at
# the column's foot, in the strip, the result buffer's output logic there was legalized up to 240 um away and a global
# routing of the placed top overflowed by 2,684.
set strip_y [expr {($strip_y1 + $strip_y2) / 2}]
set gap_x [expr {($column_x + $bank_x) / 2}]
set fifo_x [expr {($column_x + [$keepout xMin]) / 2}]
set fifo_y [$keepout yMin]
set along [expr {$gap_x - [$core xMin]}]
set length [expr {$along + ($fifo_y - $strip_y) + abs($fifo_x - $gap_x)}]

# Region sizes: full strip height less two rows each side, or in the column the west half of the gap, against the
# lane, less 2 um at the lane's side. The relays in the strip fill 40% of their regions, and the input stage half of
# its own, which keeps its residue encoders short: at 40% their hop to relay0 had 0.44 ns of setup slack at
# placement, at half 0.80 ns. Relay3 stands in the gap's west half, so that its east half stays free at the mouth of
# the banks' channel: across the gap's whole width, relay3 sent the result buffer's nets between the strip and the
# banks' channel over the north edge of the lower bank, where detailed routing needed 64 iterations and kept three
# shorts against the bank's supply straps. Relay3 fills 60% of its region, and a decap cell in each of its rows holds
# room for decap (relay_place.tcl): at half full, one build's receiver spread into the banks' channel and its nets
# crossed the upper bank, where detailed routing converged as slowly as before. The input stage leaves 10 um at the
# west edge for the port buffers.
set utilization [dict create u_map_input 0.50 u_map_relay0 0.40 u_map_relay1 0.40 u_map_relay2 0.40 u_map_relay3 0.60]
set port_room [expr {round(10.0 * $dbu)}]
set spacing [expr {round(4.0 * $dbu)}]
set edge_rows 2
set strip_rows [expr {($strip_y2 - $strip_y1) / $row_pitch}]
set region_height [expr {($strip_rows - 2 * $edge_rows) * $row_pitch}]
set column_width [expr {(($bank_x - $column_x) / 2 / $site_pitch) * $site_pitch - round(2.0 * $dbu)}]
set clearance [expr {round(40.0 * $dbu)}]

proc ::relay_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}
proc ::relay_sites {value origin pitch} {
  return [expr {$origin + int(ceil(($value - $origin) / double($pitch))) * $pitch}]
}
set areas [dict create]
set widths [dict create]
foreach stage $stages {
  dict set areas $stage [::relay_area [dict get $members $stage]]
  set width [expr {[dict get $areas $stage] / [dict get $utilization $stage] / $region_height}]
  dict set widths $stage [expr {int(ceil($width / $site_pitch)) * $site_pitch}]
}
set y1 [expr {$strip_y1 + $edge_rows * $row_pitch}]
set y2 [expr {$y1 + $region_height}]

# The input stage at the pins, and relay0 beside it
set x1 [::relay_sites [expr {[$core xMin] + $port_room}] [$core xMin] $site_pitch]
set x2 [expr {$x1 + [dict get $widths u_map_input]}]
set rects [dict create u_map_input [list $x1 $y1 $x2 $y2]]
set x1 [::relay_sites [expr {$x2 + $spacing}] [$core xMin] $site_pitch]
set x2 [expr {$x1 + [dict get $widths u_map_relay0]}]
dict set rects u_map_relay0 [list $x1 $y1 $x2 $y2]
set first [expr {($x1 + $x2) / 2 - [$core xMin]}]

# Relay3 in the gap, on whole rows north of the strip
set column_height [expr {[dict get $areas u_map_relay3] / [dict get $utilization u_map_relay3] / $column_width}]
set column_height [expr {int(ceil($column_height / $row_pitch)) * $row_pitch}]
set column_entry [expr {$along + ($strip_y2 - $strip_y) + $row_pitch + $column_height / 2}]
set last [expr {max((3 * $length + $first) / 4, $column_entry)}]
set centre [expr {$strip_y + round($last - $along)}]
set row [expr {max(($centre - $column_height / 2 - $strip_y1) / $row_pitch, $strip_rows + 1)}]
set y [expr {$strip_y1 + $row * $row_pitch}]
set x1 [::relay_sites [expr {$column_x + round(2.0 * $dbu)}] [$core xMin] $site_pitch]
dict set rects u_map_relay3 [list $x1 $y [expr {$x1 + $column_width}] [expr {$y + $column_height}]]

# Relay1 and relay2 at equal steps between, in the strip clear of the vertical channel's mouth
set step [expr {($last - $first) / 3.0}]
foreach stage {u_map_relay1 u_map_relay2} k {1 2} {
  set width [dict get $widths $stage]
  set centre [expr {[$core xMin] + round($first + $k * $step)}]
  set x1 [::relay_sites [expr {$centre - $width / 2}] [$core xMin] $site_pitch]
  if {$x1 + $width > $channel_x1 - $clearance && $x1 < $channel_x2 + $clearance} {
    if {$centre < ($channel_x1 + $channel_x2) / 2} {
      set x1 [::relay_sites [expr {$channel_x1 - $clearance - $width - $site_pitch}] [$core xMin] $site_pitch]
    } else {
      set x1 [::relay_sites [expr {$channel_x2 + $clearance}] [$core xMin] $site_pitch]
    }
  }
  if {$x1 + $width > $column_x - $clearance} {
    error "relay regions: $stage would reach the east column"
  }
  dict set rects $stage [list $x1 $y1 [expr {$x1 + $width}] $y2]
}

# Hops between the regions' centres, and from relay3 to a FIFO beside the keep-out's south end, at most 1,250 um each
set hops {}
set previous ""
foreach stage [concat $stages fifo] {
  if {$stage eq "fifo"} {
    set here [list $fifo_x $fifo_y]
  } else {
    lassign [dict get $rects $stage] x1 y1 x2 y2
    set here [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  }
  if {$previous ne ""} {
    set hop [expr {(abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])) / double($dbu)}]
    lappend hops [format %.0f $hop]
    if {$hop > 1250.0} {
      error "relay regions: a hop of [format %.0f $hop] um to $stage, more than 1,250 um"
    }
  }
  set previous $here
}

# Make one region for each stage, and hold the stage's cells in a group of their own
# The global placer of this OpenROAD computes a negative target density for a group's region smaller than half the
# core (GPL-0302) and diverges (GPL-0304), so the groups get their regions only after global placement
# (relay_fences.tcl). Until then the placer counts each region as full, and relay_place.tcl holds the stage's cells
# in it.
# Each box is snapped inward to the site and row grid, so that the legalizer never puts a cell across its edge.
foreach stage $stages {
  lassign [dict get $rects $stage] x1 y1 x2 y2
  set x1 [expr {[$core xMin] + (($x1 - [$core xMin] + $site_pitch - 1) / $site_pitch) * $site_pitch}]
  set x2 [expr {[$core xMin] + (($x2 - [$core xMin]) / $site_pitch) * $site_pitch}]
  set y1 [expr {[$core yMin] + (($y1 - [$core yMin] + $row_pitch - 1) / $row_pitch) * $row_pitch}]
  set y2 [expr {[$core yMin] + (($y2 - [$core yMin]) / $row_pitch) * $row_pitch}]
  dict set rects $stage [list $x1 $y1 $x2 $y2]
  set region [odb::dbRegion_create $block "${stage}_region"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $block "${stage}_cells"]
  set cells [lsort -unique [dict get $members $stage]]
  foreach inst $cells {
    $group addInst $inst
  }
  set area [expr {[dict get $areas $stage] / ($dbu * $dbu)}]
  set box_area [expr {double($x2 - $x1) * ($y2 - $y1) / ($dbu * $dbu)}]
  puts [format "Relay regions: %s, %d cells, %.0f um2, in (%.1f, %.1f) to (%.1f, %.1f) um, %.0f%% full" $stage \
    [llength $cells] $area [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] \
    [expr {$y2 / double($dbu)}] [expr {100.0 * $area / $box_area}]]
}
puts "Relay regions: hops of [join $hops {, }] um from the input stage to a FIFO beside the keep-out's south end"

# Keep the placer's cells out of the rest of the gap with soft blockages: above relay3 up to the banks' top, and the
# gap's east half beside relay3 from the strip's top up to the banks' top. The gap carries the receiver's words north
# and the result buffer's nets into the banks' channel. With the receiver spreading down into it, global routing after
# the clock tree overflowed by 153 to 455 there; with the gap above relay3 kept free, by 100.
set relay3_box [lindex [[$block findRegion u_map_relay3_region] getBoundaries] 0]
set bank_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
  }
}
set gap_blockage [odb::dbBlockage_create $block [$relay3_box xMin] [$relay3_box yMax] [$relay3_box xMax] $bank_top]
$gap_blockage setSoft
set mouth_blockage [odb::dbBlockage_create $block [$relay3_box xMax] $strip_y2 $bank_x $bank_top]
$mouth_blockage setSoft
puts [format "Relay regions: soft blockages over the gap from %.1f to %.1f um above relay3, and from %.1f to %.1f um east of it" \
  [expr {[$relay3_box yMax] / double($dbu)}] [expr {$bank_top / double($dbu)}] [expr {$strip_y2 / double($dbu)}] \
  [expr {$bank_top / double($dbu)}]]
