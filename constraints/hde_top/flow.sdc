# Top constraints for the implementation flow

# The flow times functional clocks with scan_en left free, so that shift paths get hold repair too.
set clk_period 8.696
set reg_clk_period 17.392
# Whether this mode shifts the scan chains (clocks.sdc)
set scan_shift 0
source constraints/hde_top/clocks.sdc

# test_mode is static in every mode. Left free at the core period, its path through the reset bypass into every
# flop's reset would be the worst in the design, and no mode has that path at speed.
set_case_analysis 0 [get_ports test_mode]

source constraints/hde_top/ports.sdc
