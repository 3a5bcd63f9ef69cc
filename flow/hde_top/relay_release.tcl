# Map relay regions released before the clock tree

# The regions fence the stages' cells only through placement, where they put each stage in its place. Kept, they
# would also fence every cell that the clock tree, the hold repair, the repair after routing and its decap top-up put
# into them: the first clock tree of release 1.1 failed legalization (DPL-0036) on 32 hold delay cells on the map
# inputs, which the input stage's region kept out while the strip left no free site within reach. The stages' cells
# stay where placement put them, and the floorplan check reads the regions on the placed database.
set block [ord::get_db_block]
set released 0
foreach stage {u_map_input u_map_relay0 u_map_relay1 u_map_relay2 u_map_relay3} {
  set group [$block findGroup "${stage}_cells"]
  set region [$block findRegion "${stage}_region"]
  if {$group eq "NULL" || $region eq "NULL"} {
    error "relay release: no group or region for $stage"
  }
  foreach inst [$group getInsts] {
    $group removeInst $inst
    incr released
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
puts "Relay release: $released cells of five stages freed of their regions"
