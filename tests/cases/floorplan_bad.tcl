# Floorplan with three planned targets broken

# Turn the south SRAM so that its pins face up
set inst [$block findInst {u_bank_read.g_bank\[0\].u_sram.u_macro}]
$inst setPlacementStatus PLACED
$inst setOrient MX

# Move the result valid pin to the north edge
set bpin [lindex [[$block findBTerm res_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 900000 [expr {[$die yMax] - 720}] 900200 [$die yMax]

# Let signals route on TopMetal1
set ::env(MAX_ROUTING_LAYER) TopMetal1
