# Lane pins

# Put every signal pin on the east edge near the south-east corner, where the top's channels meet
# The region starts 20 um up to keep clear of the corner and spans 300 um, about three pins per 10 um.
set signal_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $signal_pins -region right:20-320
