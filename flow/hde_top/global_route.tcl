# Global routing of the top, with repair on its parasitics, in two sessions
#
# The flow's own step repairs after global routing and then routes the changed nets incrementally; with the few
# overflows that the top's horizontal channel keeps at its east end (30 to 40 gcells, which detailed routing
# clears), that incremental call stops the step, and without congestion allowed the first call does. A second
# global routing in the same session counted the first one's routes again (demand up by a sixth, overflow 591). So
# this script runs twice ('make grt-top'): with GRT_STAGE=repair it routes with congestion allowed, repairs slew,
# capacitance, setup and hold on the global routes, legalizes and writes 5_1_grt_repaired.odb; with
# GRT_STAGE=route it routes that database afresh and writes the stage's results for detailed routing, which repairs
# antennas itself.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(GRT_STAGE)
if {$stage eq "repair"} {
  load_design 4_cts.odb 4_cts.sdc
  source_step_tcl PRE GLOBAL_ROUTE
} elseif {$stage eq "route"} {
  load_design 5_1_grt_repaired.odb 5_1_grt_repaired.sdc
} else {
  error "GRT_STAGE is $stage, not repair or route"
}
set_dont_use $::env(DONT_USE_CELLS)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_$stage.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "Global routing ($stage):"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if {$stage eq "repair"} {
  repair_design_helper
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt_repaired.sdc
} else {
  write_guides $::env(RESULTS_DIR)/route.guide
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
}
