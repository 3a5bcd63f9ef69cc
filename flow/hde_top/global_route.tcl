# Global routing of the top, without repair
#
# The flow's own step repairs after global routing and then routes the changed nets incrementally; with the few
# overflows that the top's horizontal channel keeps at its east end (30 to 40 gcells, which detailed routing
# clears), that incremental call stops the step, and without congestion allowed the first call does. A repair on
# the global routes, run in a session of its own, judged the clock trees on estimated trunks: hold read -0.93 ns
# where the placed estimate read -0.01, and 153 hold buffers on the lanes' output nets crowded the horizontal
# channel's east end, so that the next global routing overflowed by 859. So this script only routes, with
# congestion allowed, and the repair runs on the extracted routed wires (flow/lib/eco.tcl). It writes the stage's
# results for detailed routing, which repairs antennas itself. It is run by 'make grt-top'.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "Global routing:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
