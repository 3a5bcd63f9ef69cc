# Layout picture
#
# Inputs: IMAGE_DB, the database; IMAGE_FILE, the picture; IMAGE_AREA, optional, the part to draw (x0 y0 x1 y1 in um),
# and IMAGE_PIXELS, the width of its picture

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
  if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
    # a part of the layout, x0 y0 x1 y1 in um, IMAGE_PIXELS wide (800 unless given)
    lassign $::env(IMAGE_AREA) x0 y0 x1 y1
    set pixels [expr {[info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 800}]
    save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {($x1 - $x0) / double($pixels)}] $::env(IMAGE_FILE)
  } else {
    set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
    save_image -resolution [expr {$width / 1600.0}] $::env(IMAGE_FILE)
  }
} false
puts "Picture written to $::env(IMAGE_FILE)"
