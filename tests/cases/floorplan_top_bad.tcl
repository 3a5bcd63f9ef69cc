# Top floorplan with two planted faults

# Move every map pin to the south edge on Metal2, 10.56 um apart from x 3,083 um, where release 1.0 put them
set layer [[[ord::get_db] getTech] findLayer Metal2]
set x 3083000
foreach bterm [$block getBTerms] {
  if {![string match s_map_* [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbBox_destroy $box
    }
    odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + 200}] [expr {[$die yMin] + 720}]
  }
  incr x 10560
}

# Move relay2's cells 800 um west, out of their region and too far from relay3
foreach inst [[$block findGroup u_map_relay2_cells] getInsts] {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x - 800 * $dbu}] $y
}
