# Timing repair after the clock tree

# Read the constraints again, so that the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Balance clocks between trees, where a level needs it
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
  source $::env(CLOCK_BALANCE_TCL)
}

# Repair setup and hold on estimated wires, then legalize
estimate_parasitics -placement
repair_timing_helper
if {[catch {detailed_placement} message]} {
  # Keep the database that failed, for a look at the cells that found no site
  write_db $::env(RESULTS_DIR)/4_1_cts-failed.odb
  error "legalization after the clock tree's repair failed: $message"
}
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
