# Map relay stages fenced into their regions, after global placement
#
# The stages' cells stood FIRM in their regions through global placement (relay_place.tcl). Here each stage's group
# joins its region, so that repair and legalization keep the cells inside and every other cell outside, and the cells
# are free to be sized and legalized. The spares and decap fixed in a region stay out of its group: the legalizer
# checks only a group's cells against its region, and these would fail it where they reach over its edge.

set block [ord::get_db_block]
set released 0
foreach stage {u_map_input u_map_relay0 u_map_relay1 u_map_relay2 u_map_relay3} {
  set group [$block findGroup "${stage}_cells"]
  set region [$block findRegion "${stage}_region"]
  if {$group eq "NULL" || $region eq "NULL"} {
    error "relay fences: no group or region for $stage"
  }
  $region addGroup $group
  foreach inst [$group getInsts] {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Relay fences: $released stage cells fenced into their regions"

# Clear the regions of the other cells that global placement left there
source $::env(PROJECT_ROOT)/flow/hde_top/relay_adopt.tcl

# Legalize the stages' cells in their regions now, with every other cell held, so that the repair that follows reads
# their wires as they will be. They stood on top of one another for global placement; legalized only after the
# repair, the input stage's residue encoders spread out and their hop to relay0 missed setup by 0.84 ns, against
# +0.23 ns legalized here.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
