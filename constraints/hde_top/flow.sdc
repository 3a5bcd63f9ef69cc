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

# scan_en changes only in scan test, between edges of the 25 MHz shift clock (Integration notes, Clocks and
# resets: shift at 25 MHz with scan_en at 1), so its setup to the flops' scan enables, the lanes' included, has the
# shift period of 40 ns, at least four core periods; its hold stays at the same edge (-end, so that reg_clk's
# registers, at twice the period, count their own cycles on both checks, four of theirs for setup). This is the flow's
# constraint only: every sign-off mode holds scan_en at a constant (0 in func and mbist, 1 in shift), so sign-off
# times no path from it. At the core period, its path into the lanes' scan enable trees was 0.85 ns short after
# routing, and held the repair stage's setup repair on that one endpoint.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -end -from [get_ports scan_en]
