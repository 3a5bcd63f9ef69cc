# Layout picture

read_db $::env(IMAGE_DB)

# Open the viewer offscreen and draw cells, macros, pins and blockages, without wires
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  save_image -resolution [expr {$width / 1600.0}] $::env(IMAGE_FILE)
} false
puts "Picture written to $::env(IMAGE_FILE)"
