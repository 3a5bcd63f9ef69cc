# Top pins

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

# Sort the signal pins by interface
set map_pins {}
set result_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match s_map_* $name]} {
    lappend map_pins $name
  } elseif {[string match m_res_* $name]} {
    lappend result_pins $name
  } else {
    lappend south_pins $name
  }
}

# Map stream on the west edge at its south end, beside the map receiver's first registers
set_io_pin_constraint -pin_names $map_pins -region left:20-420

# Result stream on the east edge below the keep-out, beside the output registers
set_io_pin_constraint -pin_names $result_pins -region right:20-600

# Register interface, TAP, test, clocks and resets on the south edge, from the vertical channel eastwards
# The core clock and reset enter below the vertical channel, where the lanes' trees meet.
set_io_pin_constraint -pin_names $south_pins -region bottom:1700-[expr {int($die_width) - 600}]
