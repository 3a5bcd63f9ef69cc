# Filler cells again on the repaired database, with the flow's current list
#
# The repair stage (eco.tcl) ends with filler placement. This script redoes only that step, so that a database
# repaired before the filler list changed gets the fillers that the stage would place now.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "Refill: $removed filler cells replaced by $::env(FILL_CELLS)"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
