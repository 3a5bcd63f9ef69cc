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
  } elseif {$name in {clk rst_n test_mode scan_en}} {
    lappend lane_pins $name
  } else {
    lappend south_pins $name
  }
}

# Map stream on the west edge at its south end, beside the map receiver's first registers
set_io_pin_constraint -pin_names $map_pins -region left:20-420

# Result stream on the east edge below the keep-out, beside the output registers
set_io_pin_constraint -pin_names $result_pins -region right:20-600

# Core clock, reset and test controls, which every lane takes, on the south edge below the vertical channel
# The lanes are not placed yet, so the channel is found from the core's west edge and a lane's width.
set lane_width [[[ord::get_db] findMaster hde_lane] getWidth]
set channel_x [expr {([[$block getCoreArea] xMin] + $lane_width) / double($dbu)}]
set_io_pin_constraint -pin_names $lane_pins -region bottom:[expr {$channel_x - 40}]-[expr {$channel_x + 80}]

# Register interface, TAP, scan chains and the other clocks and resets on the south edge, east of those
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$channel_x + 100}]-[expr {int($die_width) - 600}]
