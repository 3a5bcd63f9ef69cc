# Floorplan and scan targets

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set design [$block getName]
set failures {}
puts "Checking $design in $::env(CHECK_DB)"

# Apply a test case's changes, if one is named
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "Applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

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

# Convert database units to microns
proc um {value} {
  upvar #0 dbu dbu
  return [expr {$value / double($dbu)}]
}

# Aspect ratio
set ratio [expr {[$die dx] / double([$die dy])}]
set planned_ratio [dict get {hde_lane 1.5 hde_top 1.6} $design]
expect {abs($ratio / $planned_ratio - 1.0) <= 0.01} [format "die is %.3f:1, planned %.1f:1" $ratio $planned_ratio]

# Routing layers from the flow's settings
set top_layer [dict get {hde_lane Metal5 hde_top TopMetal1} $design]
expect {$::env(MAX_ROUTING_LAYER) eq $top_layer} "signals route up to $::env(MAX_ROUTING_LAYER), planned $top_layer"

# Cell and macro areas
set macro_area 0.0
set cell_area 0.0
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match {sg13g2_fill_*} [$master getName]] || [string match {sg13g2_decap_*} [$master getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_sdf* [$master getName]]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Utilization of the lane, forecast for the routed database
# The clock tree, repair and hold cells add 15 to 20% to the placed cells, so the placed lane is held to the
# middle of that range.
if {$design eq "hde_lane"} {
  set placed [expr {100.0 * ($macro_area + $cell_area) / $core_area}]
  set forecast [expr {100.0 * ($macro_area + 1.175 * $cell_area) / $core_area}]
  puts [format "  utilization placed %.1f%%, forecast routed %.1f%% (cells %.0f um2, macros %.0f um2)" \
    $placed $forecast $cell_area $macro_area]
  expect {abs($forecast - 52.0) <= 1.0} [format "forecast utilization %.1f%% within one point of 52%%" $forecast]
}

# Scan flops, all but the flops kept out of the chains
set excluded 0
foreach name $plain_flops {
  foreach pattern [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}] {
    if {[string match $pattern $name]} {
      incr excluded
      break
    }
  }
}
expect {$scan_flops > 0} "$scan_flops scan flops"
expect {$excluded == [llength $plain_flops]} "[llength $plain_flops] plain flops, $excluded of them synchronizers"

# Scan chains of this level: trace each from its scan_in port, through buffers, to its scan_out port
# A scan path leaves a flop's Q, possibly through repair buffers, for exactly one SCD pin, lockup latch D pin or
# scan_out port.
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend sinks [list flop $inst]
      } elseif {$pin eq "D" && [[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
        lappend sinks [list latch $inst]
      } elseif {$pin eq "A" && [is_buffer $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $sinks
}

set chain_flops 0
set chain_lengths {}
foreach index $::env(SCAN_CHAIN_PORTS) {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    expect {0} "scan_in\[$index\] present and connected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended 0
  set broken ""
  while {!$ended && $broken eq ""} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set broken "[llength $sinks] scan sinks after position $length"
      break
    }
    lassign [lindex $sinks 0] kind object
    if {$kind eq "port"} {
      set ended [expr {$object eq "scan_out\[$index\]"}]
      if {!$ended} {
        set broken "ends on $object"
      }
      break
    }
    if {$kind eq "flop"} {
      incr length
    }
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      set broken "[$object getName] has no Q net"
    }
    if {$length > 100000} {
      set broken "loops"
    }
  }
  expect {$ended} "chain $index runs from scan_in\[$index\] to scan_out\[$index\] through $length flops $broken"
  incr chain_flops $length
  lappend chain_lengths $length
}
expect {$chain_flops == $scan_flops} "$chain_flops of $scan_flops scan flops in the chains"
if {[llength $chain_lengths] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths]}]
  expect {$spread <= 1} "chain lengths $chain_lengths"
}

# Find the side of the die that a pin lies on
proc side {box} {
  upvar #0 die die
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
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

if {$design eq "hde_lane"} {

  # Map band SRAMs in one column on the west edge, R0, each above its own pin channel
  set banks [macros RM_IHPSG13_1P_512x64_c2_bm_bist]
  expect {[llength $banks] == 4} "[llength $banks] map band SRAMs"
  set floor [$core yMin]
  set by_height [lmap inst $banks {list [[$inst getBBox] yMin] $inst}]
  foreach inst [lmap pair [lsort -integer -index 0 $by_height] {lindex $pair 1}] {
    set box [$inst getBBox]
    expect {[$inst getOrient] eq "R0"} "[$inst getName] is [$inst getOrient], pins facing down"
    expect {[$box xMin] == [$core xMin]} "[$inst getName] on the west edge of the core"
    set channel [um [expr {[$box yMin] - $floor}]]
    expect {$channel >= 75.0 && $channel <= 110.0} [format "[$inst getName] pin channel %.1f um" $channel]
    set floor [$box yMax]
  }

  # Signal pins on the south edge near the south-east corner, supply pins on TopMetal1
  set signal_pins 0
  set misplaced 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        expect {$layer eq "TopMetal1"} "supply pin [$bterm getName] on $layer"
        continue
      }
      incr signal_pins
      if {[side $box] ne "south" || [um [expr {[$die xMax] - [$box xMin]}]] > 450.0} {
        puts "  pin [$bterm getName] on the [side $box] edge at x [um [$box xMin]]"
        incr misplaced
      }
    }
  }
  expect {$signal_pins > 0 && $misplaced == 0} "$misplaced of $signal_pins signal pins away from the south edge's east 450 um"
}

if {$design eq "hde_top"} {

  # Lanes in a 2x2 array, north R0, south MX, with channels of 40 um at most
  set boxes {}
  foreach {name orient} {u_lane0 R0 u_lane1 R0 u_lane2 MX u_lane3 MX} {
    set inst [$block findInst $name]
    expect {$inst ne "NULL"} "$name present"
    if {$inst eq "NULL"} {
      continue
    }
    expect {[$inst getOrient] eq $orient} "$name is [$inst getOrient], planned $orient"
    dict set boxes $name [$inst getBBox]
  }
  if {[dict size $boxes] == 4} {
    set lane0 [dict get $boxes u_lane0]
    set lane1 [dict get $boxes u_lane1]
    set lane2 [dict get $boxes u_lane2]
    set lane3 [dict get $boxes u_lane3]
    expect {[$lane0 xMin] == [$lane2 xMin] && [$lane1 xMin] == [$lane3 xMin] && [$lane0 xMin] < [$lane1 xMin]} \
      "lanes 0 and 2 in the west column, 1 and 3 in the east"
    expect {[$lane0 yMin] == [$lane1 yMin] && [$lane2 yMin] == [$lane3 yMin] && [$lane2 yMin] < [$lane0 yMin]} \
      "lanes 0 and 1 in the north row, 2 and 3 in the south"
    set vertical [um [expr {[$lane1 xMin] - [$lane0 xMax]}]]
    set horizontal [um [expr {[$lane0 yMin] - [$lane2 yMax]}]]
    expect {$vertical > 0 && $vertical <= 40.0} [format "vertical channel %.2f um" $vertical]
    expect {$horizontal > 0 && $horizontal <= 40.0} [format "horizontal channel %.2f um" $horizontal]
    set strip [um [expr {[$lane2 yMin] - [$core yMin]}]]
    expect {$strip >= 120.0 && $strip <= 160.0} [format "south strip %.2f um" $strip]
  }

  # Keep-out: a hard placement blockage at the north-east corner, 280 um wide at most, a twentieth of the die
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
      set keepout $box
    }
  }
  expect {$keepout ne ""} "hard placement blockage at the north-east corner"
  if {$keepout ne ""} {
    set width [um [expr {[$die xMax] - [$keepout xMin]}]]
    set height [um [expr {[$die yMax] - [$keepout yMin]}]]
    set share [expr {$width * $height / ([um [$die dx]] * [um [$die dy]])}]
    expect {$width <= 280.0} [format "keep-out %.1f um wide" $width]
    expect {abs($share - 0.05) <= 0.005} [format "keep-out %.2f%% of the die" [expr {100.0 * $share}]]

    # Routing blockage on Metal1 to Metal5 over the same strip
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      set covered 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]
            && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
          set covered 1
        }
      }
      expect {$covered} "$layer blocked over the keep-out"
    }

    # No instance and no row inside it
    set intruders 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin]} {
        incr intruders
      }
    }
    expect {$intruders == 0} "$intruders instances in the keep-out"
    set rows 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin]} {
        incr rows
      }
    }
    expect {$rows == 0} "$rows rows in the keep-out"
  }

  # Result banks in the south-east corner, below the keep-out, R0 or MX
  set banks [macros RM_IHPSG13_1P_512x32_c2_bm_bist]
  expect {[llength $banks] == 2} "[llength $banks] result banks"
  foreach inst $banks {
    set box [$inst getBBox]
    expect {[$inst getOrient] in {R0 MX}} "[$inst getName] is [$inst getOrient]"
    expect {[$box xMax] == [$core xMax] && ($keepout eq "" || [$box yMax] <= [$keepout yMin])} \
      "[$inst getName] in the south-east corner below the keep-out"
  }

  # Signal pins: map stream west within the south strip's height on Metal3, results east below the keep-out, the rest
  # south
  set strip_top [expr {[dict exists $boxes u_lane2] ? [[dict get $boxes u_lane2] yMin] : [$core yMin]}]
  set signal_pins 0
  set misplaced 0
  set map_pins 0
  set map_misplaced 0
  set taps {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict lappend taps $name [side $box]:$layer
        continue
      }
      if {[string match s_map_* $name]} {
        set good [expr {[side $box] eq "west" && [$box yMax] <= $strip_top && $layer eq "Metal3"}]
        set planned "west within the south strip, Metal3"
        incr map_pins
        incr map_misplaced [expr {!$good}]
      } elseif {[string match m_res_* $name]} {
        set good [expr {[side $box] eq "east" && ($keepout eq "" || [$box yMax] <= [$keepout yMin])}]
        set planned "east, below the keep-out"
      } else {
        set good [expr {[side $box] eq "south"}]
        set planned "south"
      }
      incr signal_pins
      if {!$good} {
        puts "  pin $name on the [side $box] edge on $layer at ([um [$box xMin]], [um [$box yMin]]), planned $planned"
        incr misplaced
      }
    }
  }
  expect {$signal_pins > 0 && $misplaced == 0} "$misplaced of $signal_pins signal pins off their planned edge"
  expect {$map_pins > 0 && $map_misplaced == 0} [format "%d of %d map pins off the west edge below y %.2f um or off Metal3" \
    $map_misplaced $map_pins [um $strip_top]]

  # Map input stage and relay: each stage in its own region, clear of the lanes, channels, keep-out and result banks,
  # the input stage at the pins, the last relay stage in the east column, east of the lanes, and at most 1,250 um
  # between the stages' registers and on to the FIFO's
  set stages {u_map_input u_map_relay0 u_map_relay1 u_map_relay2 u_map_relay3}
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend obstacles [list [$inst getName] [$inst getBBox]]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend obstacles [list [expr {[$blockage isSoft] ? "a channel" : "the keep-out"}] [$blockage getBBox]]
  }
  set centres [dict create]
  foreach stage [concat $stages u_map_rx] {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {[string match "$stage.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    expect {$count > 0} "$count registers of $stage"
    if {$count > 0} {
      dict set centres $stage [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  foreach stage $stages {
    set region [$block findRegion ${stage}_region]
    set group [$block findGroup ${stage}_cells]
    expect {$region ne "NULL" && $group ne "NULL" && [$group getRegion] eq $region} "$stage has a region with its group"
    if {$region eq "NULL" || $group eq "NULL"} {
      continue
    }
    set area [lindex [$region getBoundaries] 0]
    set outside 0
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] < [$area xMin] || [$box xMax] > [$area xMax] || [$box yMin] < [$area yMin] || [$box yMax] > [$area yMax]} {
        incr outside
      }
    }
    set loose 0
    foreach inst [$block getInsts] {
      if {[string match "$stage.*" [$inst getName]] && [[$inst getMaster] isSequential] && [$inst getGroup] ne $group} {
        incr loose
      }
    }
    expect {$outside == 0 && $loose == 0} [format "%s: %d of %d cells outside (%.1f, %.1f) to (%.1f, %.1f) um, %d registers not fenced" \
      $stage $outside [llength [$group getInsts]] [um [$area xMin]] [um [$area yMin]] [um [$area xMax]] [um [$area yMax]] $loose]
    set hits {}
    foreach obstacle $obstacles {
      lassign $obstacle name box
      if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
        lappend hits $name
      }
    }
    expect {[llength $hits] == 0} "$stage region clear of lanes, channels, keep-out and result banks [join $hits {, }]"
  }
  if {[dict size $centres] == [llength $stages] + 1 && [dict exists $boxes u_lane3]} {
    lassign [dict get $centres u_map_input] x y
    expect {$y <= $strip_top && [um [expr {$x - [$die xMin]}]] <= 400.0} \
      [format "input stage at (%.0f, %.0f) um, within 400 um of the west edge in the south strip" [um $x] [um $y]]
    lassign [dict get $centres u_map_relay3] x y
    set column_x [[dict get $boxes u_lane3] xMax]
    expect {$x >= $column_x} \
      [format "last relay stage at (%.0f, %.0f) um, in the east column east of x %.0f um" [um $x] [um $y] [um $column_x]]
    set previous ""
    foreach stage [concat $stages u_map_rx] {
      if {$previous ne ""} {
        lassign [dict get $centres $previous] x0 y0
        lassign [dict get $centres $stage] x1 y1
        set hop [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        expect {$hop <= 1250.0} [format "%s to %s %.0f um" $previous $stage $hop]
      }
      set previous $stage
    }
  }

  # Supply taps: five on TopMetal2 for each rail, two north, two south, one west
  foreach net {VDD VSS} {
    set found [expr {[dict exists $taps $net] ? [lsort [dict get $taps $net]] : {}}]
    set planned [lsort {north:TopMetal2 north:TopMetal2 south:TopMetal2 south:TopMetal2 west:TopMetal2}]
    expect {$found eq $planned} "$net taps: $found"
  }
}

# Verdict
if {[llength $failures] > 0} {
  error "$design misses [llength $failures] floorplan or scan targets"
}
puts "$design meets its floorplan and scan targets"
