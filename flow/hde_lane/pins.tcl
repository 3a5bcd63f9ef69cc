# Lane pins

# Put every signal pin on the south edge near the south-east corner. In the top, the north lanes stand R0 and the
# south lanes MX, so this edge of every lane faces the horizontal channel, and each broadcast pin of a north lane
# stands straight across the channel from the same pin of the south lane below it. On the east edge, as first
# planned, both west lanes' pins met in the 38.4 um vertical channel, and the top's global routing overflowed there
# by 2,828.
# The region ends 20 um short of the corner and spans 400 um, about 2.6 pins per 10 um.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die dx] / double([$block getDefUnits])}]
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $signal_pins -region bottom:[expr {$width - 420}]-[expr {$width - 20}]
