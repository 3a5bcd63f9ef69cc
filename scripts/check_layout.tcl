# Layout targets on the final database

# Read the database named by CHECK_DB
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL: no database to check (set CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set design [$block getName]
set failures {}
puts "Checking the layout of $design in $::env(CHECK_DB)"

# Apply a test case's changes, if one is named
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "Applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Record each result as it is found
proc expect {condition message} {
  upvar #0 failures failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "  pass: $message"
  } else {
    puts "  FAIL: $message"
    lappend failures $message
  }
}

# Convert between database units and microns
proc um {value} {
  upvar #0 dbu dbu
  return [expr {$value / double($dbu)}]
}

proc to_dbu {microns} {
  upvar #0 dbu dbu
  return [expr {round($microns * $dbu)}]
}

# Overlap of two boxes given as {x1 y1 x2 y2}, zero when they only touch
proc overlap_area {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {double($dx) * $dy}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc rect_of {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
}

# Print at most a few names of a list
proc some {names} {
  if {[llength $names] == 0} {
    return ""
  }
  set shown [lrange $names 0 9]
  if {[llength $names] > 10} {
    lappend shown "and [expr {[llength $names] - 10}] more"
  }
  return ": [join $shown {, }]"
}

# Sort the instances into the classes that the targets count
# Fill, decap and spares are told apart by master and name, as the flow makes them. Ties and antenna diodes count as
# standard cells.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    set class macro
  } elseif {[string match sg13g2_fill_* $master_name]} {
    set class fill
  } elseif {[string match sg13g2_decap_* $master_name]} {
    set class decap
  } elseif {[string match spare_* $name]} {
    set class spare
  } elseif {$master_name in {sg13g2_tiehi sg13g2_tielo}} {
    set class tie
  } else {
    set class logic
  }
  lappend cells [list $inst $class {*}[box_of $inst]]
}
set area_of {macro 0.0 fill 0.0 decap 0.0 spare 0.0 tie 0.0 logic 0.0}
set count_of {macro 0 fill 0 decap 0 spare 0 tie 0 logic 0}
foreach cell $cells {
  lassign $cell inst class x1 y1 x2 y2
  dict set area_of $class [expr {[dict get $area_of $class] + [um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
  dict incr count_of $class
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "  instances: %d macros, %d logic, %d ties, %d spares, %d decap, %d fill" [dict get $count_of macro] \
  [dict get $count_of logic] [dict get $count_of tie] [dict get $count_of spare] [dict get $count_of decap] \
  [dict get $count_of fill]]

# Utilization: macros and every standard cell but fill, decap and spares, over the core
puts "Utilization"
set used [expr {[dict get $area_of macro] + [dict get $area_of logic] + [dict get $area_of tie]}]
set utilization [expr {100.0 * $used / $core_area}]
set utilization_text [format "utilization %.2f%% (macros %.0f um2, cells %.0f um2, core %.0f um2)" $utilization \
  [dict get $area_of macro] [expr {[dict get $area_of logic] + [dict get $area_of tie]}] $core_area]
if {$design eq "hde_lane"} {
  expect {abs($utilization - 52.0) <= 1.0} "$utilization_text, planned 52% within one point"
} else {
  puts "  $utilization_text, no target at this level"
}

# Find the lanes and the channels between them
set lanes {}
set channels {}
if {$design eq "hde_top"} {
  foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      expect 0 "lane $name present"
      continue
    }
    dict set lanes $name [box_of $inst]
  }
  if {[dict size $lanes] == 4} {
    lassign [dict get $lanes u_lane0] lane0_x1 lane0_y1 lane0_x2 lane0_y2
    lassign [dict get $lanes u_lane1] lane1_x1 lane1_y1 lane1_x2 lane1_y2
    lassign [dict get $lanes u_lane2] lane2_x1 lane2_y1 lane2_x2 lane2_y2
    lassign [dict get $lanes u_lane3] lane3_x1 lane3_y1 lane3_x2 lane3_y2
    dict set channels vertical [list $lane0_x2 $lane2_y1 $lane1_x1 $lane0_y2]
    dict set channels horizontal [list $lane2_x1 $lane2_y2 $lane3_x2 $lane0_y1]
  }
}

# Name the channel that holds a point, if any
proc channel_at {x y} {
  upvar #0 channels channels
  dict for {name box} $channels {
    if {[inside $x $y $box]} {
      return $name
    }
  }
  return ""
}

# Keep-out: the strip along the east edge from the north-east corner, 280 um wide and a twentieth of the die
# Metal fill belongs to the GDS and is not in the database, so only cells, wires, vias and pins are judged here.
if {$design eq "hde_top"} {
  puts "Keep-out"
  set keepout_width 280.0
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  set keepout_height [expr {$die_area / 20.0 / $keepout_width}]
  set keepout [list [to_dbu [expr {[um [$die xMax]] - $keepout_width}]] \
    [to_dbu [expr {[um [$die yMax]] - $keepout_height}]] [$die xMax] [$die yMax]]
  lassign $keepout keepout_x1 keepout_y1
  puts [format "  planned strip x %.2f to %.2f um, y %.2f to %.2f um" [um $keepout_x1] [um [$die xMax]] \
    [um $keepout_y1] [um [$die yMax]]]

  # Width of the widest hard placement blockage drawn at the north-east corner, counted to the die edge
  set drawn ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]
        && ($drawn eq "" || [$box xMin] < [$drawn xMin])} {
      set drawn $box
    }
  }
  if {$drawn eq ""} {
    expect 0 "hard placement blockage at the north-east corner"
  } else {
    set drawn_width [um [expr {[$die xMax] - [$drawn xMin]}]]
    set drawn_height [um [expr {[$die yMax] - [$drawn yMin]}]]
    set share [expr {100.0 * $drawn_width * $drawn_height / $die_area}]
    expect {$drawn_width <= $keepout_width + 0.005} \
      [format "keep-out %.2f um wide (at most 280), %.2f um tall, %.2f%% of the die" $drawn_width $drawn_height $share]
  }

  # Instances overlapping the strip
  set intruders {}
  foreach cell $cells {
    lassign $cell inst class x1 y1 x2 y2
    if {[overlap_area [list $x1 $y1 $x2 $y2] $keepout] > 0} {
      lappend intruders "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  expect {[llength $intruders] == 0} "[llength $intruders] instances in the keep-out[some $intruders]"

  # Signal wires, vias and pins on Metal1 to Metal5 in the strip
  set blocked_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set signal_shapes 0
  set signal_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set found 0
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        set on_blocked 0
        foreach layer $layers {
          if {$layer in $blocked_layers} {
            set on_blocked 1
          }
        }
        if {$on_blocked && [overlap_area [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $keepout] > 0} {
          incr signal_shapes
          set found 1
        }
      }
    }
    if {$found} {
      lappend signal_nets [$net getName]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in $blocked_layers && [overlap_area [rect_of $box] $keepout] > 0} {
          incr signal_shapes
          lappend signal_nets "pin [$bterm getName]"
        }
      }
    }
  }
  expect {$signal_shapes == 0} \
    "$signal_shapes signal wire, via and pin shapes on Metal1 to Metal5 in the keep-out[some $signal_nets]"

  # Supply rails, straps and vias on Metal1 to Metal5 in the strip
  set rails 0
  set supply_shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[overlap_area [rect_of $sbox] $keepout] == 0} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$sbox getTechLayer] getName]]
        }
        if {$layers eq "Metal1"} {
          incr rails
        } elseif {[lindex $layers 0] in $blocked_layers || [lindex $layers end] in $blocked_layers} {
          incr supply_shapes
        }
      }
    }
  }
  expect {$rails == 0} "$rails Metal1 rail shapes in the keep-out"
  expect {$supply_shapes == 0} "$supply_shapes other supply wire and via shapes on Metal1 to Metal5 in the keep-out"
}

# Channels: widths as the floorplan draws them, and only repeaters, decap, spares, fill, antenna diodes and ties
if {$design eq "hde_top" && [dict size $channels] == 2} {
  puts "Channels"
  set site [[lindex [$block getRows] 0] getSite]
  set planned_vertical [expr {80 * [um [$site getWidth]]}]
  set planned_horizontal [expr {10 * [um [$site getHeight]]}]
  set vertical_north [um [expr {$lane1_x1 - $lane0_x2}]]
  set vertical_south [um [expr {$lane3_x1 - $lane2_x2}]]
  set horizontal_west [um [expr {$lane0_y1 - $lane2_y2}]]
  set horizontal_east [um [expr {$lane1_y1 - $lane3_y2}]]
  expect {abs($vertical_north - $planned_vertical) < 0.005 && abs($vertical_south - $planned_vertical) < 0.005
    && $vertical_north <= 40.0} [format "vertical channel %.2f um north, %.2f um south, planned %.2f, at most 40" \
    $vertical_north $vertical_south $planned_vertical]
  expect {abs($horizontal_west - $planned_horizontal) < 0.005 && abs($horizontal_east - $planned_horizontal) < 0.005
    && $horizontal_west <= 40.0} [format "horizontal channel %.2f um west, %.2f um east, planned %.2f, at most 40" \
    $horizontal_west $horizontal_east $planned_horizontal]

  # Sort the cells whose centre lies in a channel
  # A buffer or inverter is a repeater when its name is one that repair or the clock tree builder gives, or one
  # that the top's clock roots and balance chains give (flow/hde_top/clock_roots.tcl, balance_clocks.tcl, and the
  # repair stage's chain in front of the relay tree's root, flow/hde_top/eco_relay_clock.tcl), or one
  # of the fixed buffers on the lanes' outputs, among them the heads in the vertical channel
  # (flow/hde_top/lane_returns.tcl).
  set repeater_names {rebuffer* split* wire* load* fanout* drvr* left* right* max_cap* max_length* buffer* hold*
    input* output* place* clkbuf_* clkload* delaybuf* cts_* clk_*_root clone_*_root *_balance_* eco_drive_* return_u_lane*}
  set logic_in_channels {}
  set contents {}
  foreach cell $cells {
    lassign $cell inst class x1 y1 x2 y2
    set channel [channel_at [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    if {$channel eq ""} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {$class in {fill decap spare tie macro}} {
      dict incr contents $class
      if {$class eq "macro"} {
        lappend logic_in_channels "[$inst getName] ($master_name) in the $channel channel"
      }
      continue
    }
    if {[string match sg13g2_antennanp* $master_name]} {
      dict incr contents antenna
      continue
    }
    set repeater 0
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master_name]} {
      foreach pattern $repeater_names {
        if {[string match $pattern [$inst getName]]} {
          set repeater 1
        }
      }
    }
    if {$repeater} {
      dict incr contents repeater
    } else {
      lappend logic_in_channels "[$inst getName] ($master_name) in the $channel channel"
    }
  }
  puts "  channels hold: [join [lmap {class count} $contents {list $count $class}] {, }]"
  expect {[llength $logic_in_channels] == 0} \
    "[llength $logic_in_channels] functional cells in the channels[some $logic_in_channels]"
  foreach found [lrange $logic_in_channels 10 199] {
    puts "    also $found"
  }
}

# Pin sides
puts "Pins and macros"
proc side {box} {
  upvar #0 die die
  lassign $box x1 y1 x2 y2
  if {$x1 <= [$die xMin]} {
    return west
  } elseif {$x2 >= [$die xMax]} {
    return east
  } elseif {$y1 <= [$die yMin]} {
    return south
  } elseif {$y2 >= [$die yMax]} {
    return north
  }
  return inside
}

set signal_pins 0
set misplaced {}
set taps {}
set lowest ""
set highest ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    set box [box_of $bpin]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict lappend taps $name [side $box]:$layer
      continue
    }
    incr signal_pins
    lassign $box x1 y1 x2 y2
    if {$design eq "hde_lane"} {
      # South edge, within 450 um of the south-east corner, facing the top's horizontal channel
      set good [expr {[side $box] eq "south" && [$die xMax] - $x1 <= [to_dbu 450.0]}]
      set planned "south, within 450 um of the south-east corner"
      if {[side $box] eq "south"} {
        set lowest [expr {$lowest eq "" ? $x1 : min($lowest, $x1)}]
        set highest [expr {$highest eq "" ? $x2 : max($highest, $x2)}]
      }
    } elseif {[string match s_map_* $name]} {
      # West edge, within the south strip under the lanes, where the map input stage stands
      set strip_top [expr {[dict size $lanes] == 4 ? min($lane2_y1, $lane3_y1) : [$die yMin]}]
      set good [expr {[side $box] eq "west" && $y2 <= $strip_top}]
      set planned "west, within the south strip"
    } elseif {[string match m_res_* $name]} {
      set good [expr {[side $box] eq "east" && $y2 <= $keepout_y1}]
      set planned "east, below the keep-out"
    } else {
      set good [expr {[side $box] eq "south"}]
      set planned south
    }
    if {!$good} {
      lappend misplaced [format "%s on the %s edge at %.2f, %.2f um, planned %s" $name [side $box] [um $x1] [um $y1] \
        $planned]
    }
  }
}
if {$design eq "hde_lane" && $lowest ne ""} {
  puts [format "  south pins span %.2f to %.2f um west of the south-east corner" [um [expr {[$die xMax] - $highest}]] \
    [um [expr {[$die xMax] - $lowest}]]]
}
expect {$signal_pins > 0 && [llength $misplaced] == 0} \
  "[llength $misplaced] of $signal_pins signal pins off their planned side[some $misplaced]"

# Supply pins: TopMetal1 straps on the lane; five TopMetal2 taps for each rail at the top, two north, two south, one west
foreach net {VDD VSS} {
  set found [expr {[dict exists $taps $net] ? [lsort [dict get $taps $net]] : {}}]
  if {$design eq "hde_lane"} {
    set layers [lsort -unique [lmap tap $found {lindex [split $tap :] 1}]]
    expect {$layers eq "TopMetal1"} "$net pins on [join $layers {, }], planned TopMetal1"
  } else {
    set planned [lsort {north:TopMetal2 north:TopMetal2 south:TopMetal2 south:TopMetal2 west:TopMetal2}]
    expect {$found eq $planned} "$net taps: [join $found {, }]"
  }
}

# Find the macros of one master, in name order
proc macros {master_name} {
  upvar #0 block block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# Macro orientation and position
if {$design eq "hde_lane"} {
  set banks [macros RM_IHPSG13_1P_512x64_c2_bm_bist]
  expect {[llength $banks] == 4} "[llength $banks] map band SRAMs, planned 4"
  set columns [lsort -unique [lmap inst $banks {[$inst getBBox] xMin}]]
  set orients [lsort -unique [lmap inst $banks {$inst getOrient}]]
  expect {$orients eq "R0"} "map band SRAMs are [join $orients {, }], planned R0"
  expect {[llength $columns] == 1 && [lindex $columns 0] == [$core xMin]} [format \
    "map band SRAMs in one column on the west edge of the core (west sides at %s um, core at %.2f um)" \
    [join [lmap x $columns {format %.2f [um $x]}] {, }] [um [$core xMin]]]
} else {
  foreach {name orient} {u_lane0 R0 u_lane1 R0 u_lane2 MX u_lane3 MX} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      expect {[$inst getOrient] eq $orient} "$name is [$inst getOrient], planned $orient"
    }
  }
  set banks [macros RM_IHPSG13_1P_512x32_c2_bm_bist]
  expect {[llength $banks] == 2} "[llength $banks] result banks, planned 2"
  foreach inst $banks orient {MX R0} {
    if {$inst eq ""} {
      continue
    }
    set box [$inst getBBox]
    expect {[$inst getOrient] eq $orient} "[$inst getName] is [$inst getOrient], planned $orient"
    expect {[$box xMax] == [$core xMax] && [$box yMax] <= $keepout_y1} [format \
      "[$inst getName] east side at %.2f um (core %.2f), top at %.2f um (keep-out from %.2f)" [um [$box xMax]] \
      [um [$core xMax]] [um [$box yMax]] [um $keepout_y1]]
  }
  if {[llength $banks] == 2} {
    expect {[[[lindex $banks 0] getBBox] yMin] == [$core yMin]} \
      "[[lindex $banks 0] getName] on the south edge of the core, bank 1 above it"
  }
}

# Every macro on the row and site grid
set site [[lindex [$block getRows] 0] getSite]
set off_grid {}
set macro_count 0
foreach cell $cells {
  lassign $cell inst class x1 y1 x2 y2
  if {$class ne "macro"} {
    continue
  }
  incr macro_count
  if {($x1 - [$core xMin]) % [$site getWidth] != 0 || ($y1 - [$core yMin]) % [$site getHeight] != 0} {
    lappend off_grid [format "%s at %.3f, %.3f um" [$inst getName] [um $x1] [um $y1]]
  }
}
expect {[llength $off_grid] == 0} "[llength $off_grid] of $macro_count macros off the row and site grid[some $off_grid]"

# Whether each macro's supply pins reach the grid is the sign-off command's macros check, and is not repeated here

# Decap: in every 50 um square of rows, anchored at the core's lower-left corner
puts "Decap"
set square [to_dbu 50.0]
set columns [expr {([$core dx] + $square - 1) / $square}]
set lines [expr {([$core dy] + $square - 1) / $square}]

# Add the part of a box that lies in each square to a tally
proc spread {tally_name x1 y1 x2 y2} {
  upvar #0 $tally_name tally square square core core
  set origin_x [$core xMin]
  set origin_y [$core yMin]
  for {set i [expr {($x1 - $origin_x) / $square}]} {$origin_x + $i * $square < $x2} {incr i} {
    set sx1 [expr {$origin_x + $i * $square}]
    set dx [expr {min($x2, $sx1 + $square) - max($x1, $sx1)}]
    if {$dx <= 0} {
      continue
    }
    for {set j [expr {($y1 - $origin_y) / $square}]} {$origin_y + $j * $square < $y2} {incr j} {
      set sy1 [expr {$origin_y + $j * $square}]
      set dy [expr {min($y2, $sy1 + $square) - max($y1, $sy1)}]
      if {$dy <= 0} {
        continue
      }
      set key $i,$j
      if {[info exists tally($key)]} {
        set tally($key) [expr {$tally($key) + double($dx) * $dy}]
      } else {
        set tally($key) [expr {double($dx) * $dy}]
      }
    }
  }
}

array set row_area {}
array set cell_area {}
array set decap_area {}
foreach row [$block getRows] {
  spread row_area {*}[box_of $row]
}
foreach cell $cells {
  lassign $cell inst class x1 y1 x2 y2
  if {$class eq "decap"} {
    spread decap_area $x1 $y1 $x2 $y2
  } elseif {$class in {logic tie spare}} {
    spread cell_area $x1 $y1 $x2 $y2
  }
}

# Find the worst square by decap over cells and by decap over rows, the channels on their own
set squares 0
set short {}
set worst_cells ""
set worst_rows ""
set worst_channel ""
set channel_squares 0
foreach key [array names row_area] {
  if {$row_area($key) <= 0} {
    continue
  }
  incr squares
  lassign [split $key ,] i j
  set decap [expr {[info exists decap_area($key)] ? $decap_area($key) : 0.0}]
  set standard [expr {[info exists cell_area($key)] ? $cell_area($key) : 0.0}]
  set to_cells [expr {$standard > 0 ? $decap / $standard : 1.0}]
  set to_rows [expr {$decap / $row_area($key)}]
  set place [format "%.0f, %.0f um" [um [expr {[$core xMin] + $i * $square}]] [um [expr {[$core yMin] + $j * $square}]]]
  if {$decap < 0.03 * $standard} {
    lappend short [format "%s (%.1f%% of %.0f um2, rows %.0f%% of the square)" $place [expr {100.0 * $to_cells}] \
      [expr {$standard / $dbu / $dbu}] [expr {100.0 * $row_area($key) / $square / $square}]]
  }
  if {$worst_cells eq "" || $to_cells < [lindex $worst_cells 0]} {
    set worst_cells [list $to_cells $place]
  }
  if {$worst_rows eq "" || $to_rows < [lindex $worst_rows 0]} {
    set worst_rows [list $to_rows $place]
  }
  set centre_x [expr {[$core xMin] + $i * $square + $square / 2}]
  set centre_y [expr {[$core yMin] + $j * $square + $square / 2}]
  if {[channel_at $centre_x $centre_y] ne ""} {
    incr channel_squares
    if {$worst_channel eq "" || $to_cells < [lindex $worst_channel 0]} {
      set worst_channel [list $to_cells $place]
    }
  }
}
set total_decap [dict get $area_of decap]
set total_cells [expr {[dict get $area_of logic] + [dict get $area_of tie] + [dict get $area_of spare]}]
expect {$total_cells > 0 && $total_decap >= 0.03 * $total_cells} [format \
  "decap %.0f um2 is %.2f%% of %.0f um2 of standard cells, at least 3%%" $total_decap \
  [expr {$total_cells > 0 ? 100.0 * $total_decap / $total_cells : 0}] $total_cells]
if {$squares == 0} {
  expect 0 "squares of rows found"
} else {
  set message [format "%d of %d squares of rows with decap under 3%% of their cells, worst %.2f%% at %s" \
    [llength $short] $squares [expr {100.0 * [lindex $worst_cells 0]}] [lindex $worst_cells 1]]
  expect {[llength $short] == 0} "$message[some $short]"
  foreach found [lrange $short 10 199] {
    puts "    also $found"
  }
  puts [format "  worst decap over row area %.2f%% in the square at %s" [expr {100.0 * [lindex $worst_rows 0]}] \
    [lindex $worst_rows 1]]
}
if {$design eq "hde_top"} {
  expect {$channel_squares > 0} [format "%d squares centred in the channels, worst decap over cells %s" \
    $channel_squares [expr {$worst_channel eq "" ? "none" : [format "%.2f%% at %s" \
    [expr {100.0 * [lindex $worst_channel 0]}] [lindex $worst_channel 1]]}]]
}

# Spare groups: 2% of the cell area, flops on the clk tree, inputs tied, within 150 um of every logic cell
puts "Spare groups"
set spare_area [dict get $area_of spare]
set counted_area [expr {[dict get $area_of logic] + [dict get $area_of tie]}]
set groups {}
foreach cell $cells {
  lassign $cell inst class
  if {$class eq "spare" && [regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    dict set groups $group 1
  }
}
expect {$counted_area > 0 && $spare_area >= 0.02 * $counted_area} [format \
  "%d spare groups, %.0f um2, %.2f%% of %.0f um2 of cells, at least 2%%" [dict size $groups] $spare_area \
  [expr {$counted_area > 0 ? 100.0 * $spare_area / $counted_area : 0}] $counted_area]

# Find the driver of a net: a port name or an output pin
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

# Follow a clock net back through buffers to its source
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return "port $driver"
    }
    if {$kind eq "none"} {
      return "undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    # Buffers and the delay cells that balance the clock trees pass the clock on
    if {![string match sg13g2_buf_* $master_name] && ![string match sg13g2_dlygate* $master_name]} {
      return "[$inst getName] ($master_name)"
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return "unconnected buffer [$inst getName]"
    }
    set net [$input getNet]
  }
  return "no source within 64 buffers"
}

set flops 0
set off_tree {}
set inputs 0
set untied {}
foreach cell $cells {
  lassign $cell inst class
  if {$class ne "spare"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
      incr flops
      set net [$iterm getNet]
      set source [expr {$net eq "NULL" ? "no net" : [clock_source $net]}]
      if {$source ne "port clk"} {
        lappend off_tree "[$inst getName] from $source"
      }
      continue
    }
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ni {INPUT INOUT}} {
      continue
    }
    incr inputs
    set net [$iterm getNet]
    set tied 0
    if {$net ne "NULL"} {
      lassign [driver_of $net] kind driver
      if {$kind eq "pin" && [[[$driver getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        set tied 1
      }
    }
    if {!$tied} {
      lappend untied "[$inst getName]/[$mterm getName]"
    }
  }
}
expect {$flops > 0 && [llength $off_tree] == 0} \
  "[llength $off_tree] of $flops spare flop clock pins not on the clk tree[some $off_tree]"
expect {$inputs > 0 && [llength $untied] == 0} "[llength $untied] of $inputs spare inputs not tied[some $untied]"

# Merge each group's cells into one box per run of abutting cells in a row
set spare_cells {}
foreach cell $cells {
  if {[lindex $cell 1] eq "spare"} {
    lappend spare_cells $cell
  }
}
set runs {}
foreach cell [lsort -integer -index 2 $spare_cells] {
  lassign $cell inst class x1 y1 x2 y2
  regexp {^spare_([0-9]+)_} [$inst getName] -> group
  set key $group,$y1,$y2
  if {[dict exists $runs $key] && [lindex [dict get $runs $key] end 2] >= $x1} {
    set boxes [dict get $runs $key]
    lassign [lindex $boxes end] rx1 ry1 rx2 ry2
    dict set runs $key [lreplace $boxes end end [list $rx1 $y1 [expr {max($rx2, $x2)}] $y2]]
  } else {
    dict lappend runs $key [list $x1 $y1 $x2 $y2]
  }
}
set spare_boxes [concat {*}[dict values $runs]]

# Index the boxes by bins of the distance limit, so that a cell's neighbours lie in the bins around its own
set limit [to_dbu 150.0]
array set bins {}
foreach box $spare_boxes {
  lassign $box x1 y1 x2 y2
  for {set i [expr {($x1 - [$core xMin]) / $limit}]} {$i <= ($x2 - [$core xMin]) / $limit} {incr i} {
    for {set j [expr {($y1 - [$core yMin]) / $limit}]} {$j <= ($y2 - [$core yMin]) / $limit} {incr j} {
      lappend bins($i,$j) $box
    }
  }
}

proc distance_to {x y boxes} {
  set best ""
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
    set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set far {}
set logic_cells 0
set worst 0.0
set worst_cell ""
set worst_in_channels 0.0
set channel_cells 0
foreach cell $cells {
  lassign $cell inst class x1 y1 x2 y2
  if {$class ne "logic"} {
    continue
  }
  incr logic_cells
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set i [expr {($x - [$core xMin]) / $limit}]
  set j [expr {($y - [$core yMin]) / $limit}]
  set near {}
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      if {[info exists bins([expr {$i + $di}],[expr {$j + $dj}])]} {
        lappend near {*}$bins([expr {$i + $di}],[expr {$j + $dj}])
      }
    }
  }
  set distance [distance_to $x $y $near]
  if {$distance eq "" || $distance > $limit} {
    set distance [distance_to $x $y $spare_boxes]
    if {$distance eq ""} {
      set distance Inf
    }
    lappend far [format "%s (%.0f um)" [$inst getName] [um $distance]]
  }
  if {$distance > $worst} {
    set worst $distance
    set worst_cell [$inst getName]
  }
  if {[channel_at $x $y] ne ""} {
    incr channel_cells
    set worst_in_channels [expr {max($worst_in_channels, $distance)}]
  }
}
set message [format "%d of %d logic cells farther than 150 um from a spare group, worst %.1f um at %s" \
  [llength $far] $logic_cells [um $worst] $worst_cell]
expect {$logic_cells > 0 && [llength $far] == 0} "$message[some $far]"
if {$design eq "hde_top"} {
  puts [format "  channels: %d logic cells, worst distance to a spare group %.1f um" $channel_cells \
    [um $worst_in_channels]]
}

# Verdict
if {[llength $failures] > 0} {
  puts "$design misses [llength $failures] layout targets"
  exit 1
}
puts "$design meets its layout targets"
