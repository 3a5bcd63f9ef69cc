# Top pins

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

# Sort the signal pins by interface
set map_pins {}
set result_pins {}
set south_pins {}
set lane_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match s_map_* $name]} {
    lappend map_pins $name
  } elseif {[string match m_res_* $name]} {
    lappend result_pins $name
  } elseif {$name eq "clk"} {
    continue
  } elseif {$name in {rst_n test_mode scan_en}} {
    lappend lane_pins $name
  } else {
    lappend south_pins $name
  }
}

# Map stream on the west edge at its south end, within the height of the south strip, where the map receiver's input
# stage stands. The strip is the 37 rows under the south lanes (floorplan.tcl); the lanes are not placed yet, so it
# is found from the core's south edge and the rows. West-edge pins go on the horizontal pin layer, Metal3
# (IO_PLACER_H in config.mk).
set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set strip_bottom [expr {[$core yMin] / double($dbu)}]
set strip_top [expr {$strip_bottom + 37 * $row_height}]
set_io_pin_constraint -pin_names $map_pins -region left:$strip_bottom-$strip_top

# Core clock on the south edge 1,260 um west of the die's east edge, where release 1.0 put it: the roots of its trees
# (clock_roots.tcl) stand there, east of the register interface's pins and near the east column's registers
set clock_x [expr {int($die_width) - 1260}]
set_io_pin_constraint -pin_names clk -region bottom:$clock_x-[expr {$clock_x + 40}]

# Result stream on the east edge below the keep-out, beside the output registers
set_io_pin_constraint -pin_names $result_pins -region right:20-600

# Core reset and test controls, which every lane takes, on the south edge below the vertical channel
# The lanes are not placed yet, so the channel is found from the core's west edge and a lane's width.
set lane_width [[[ord::get_db] findMaster hde_lane] getWidth]
set channel_x [expr {([$core xMin] + $lane_width) / double($dbu)}]
set_io_pin_constraint -pin_names $lane_pins -region bottom:[expr {$channel_x - 40}]-[expr {$channel_x + 80}]

# Register interface, TAP, scan chains and the other clocks and resets on the south edge, east of those
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$channel_x + 100}]-[expr {$clock_x - 20}]
