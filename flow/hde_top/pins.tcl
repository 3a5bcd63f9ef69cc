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

# Map stream on the south edge west of the result banks, under the east column, so that the map receiver stands
# beside the scheduler that it feeds. With the pins on the west edge, as first planned, the receiver sat in the
# south-west corner, its FIFO read reached the scheduler's broadcast registers across the die, and setup missed by
# 2.07 ns after the clock tree.
set map_x1 [expr {int($die_width) - 1200}]
set map_x2 [expr {int($die_width) - 480}]
set_io_pin_constraint -pin_names $map_pins -region bottom:$map_x1-$map_x2

# Core clock on the south edge just west of the map pins, the nearest free edge to the top's registers, where the
# roots of its two trees (clock_roots.tcl) stand
set clock_x [expr {$map_x1 - 60}]
set_io_pin_constraint -pin_names clk -region bottom:$clock_x-[expr {$clock_x + 40}]

# Result stream on the east edge below the keep-out, beside the output registers
set_io_pin_constraint -pin_names $result_pins -region right:20-600

# Core reset and test controls, which every lane takes, on the south edge below the vertical channel
# The lanes are not placed yet, so the channel is found from the core's west edge and a lane's width.
set lane_width [[[ord::get_db] findMaster hde_lane] getWidth]
set channel_x [expr {([[$block getCoreArea] xMin] + $lane_width) / double($dbu)}]
set_io_pin_constraint -pin_names $lane_pins -region bottom:[expr {$channel_x - 40}]-[expr {$channel_x + 80}]

# Register interface, TAP, scan chains and the other clocks and resets on the south edge, east of those
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$channel_x + 100}]-[expr {$clock_x - 20}]
