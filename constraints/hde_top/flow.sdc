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

# Hold from tck into clk, for the implementation only. Out of the shift mode tck has no hold relation to clk
# (clocks.sdc), but the shift mode times the two from one edge. There the TAP's BIST enable meets its synchronizer's
# first stage on clk's tree, 2 to 4 ns later than tck's. Sign-off timing of release 1.0's top in that mode read
# -3.88 ns of hold there at the slow corner and -1.78 ns at the fast one. The flow therefore checks it as the shift
# mode does, with a minimum delay of 0 between the clocks' edges and their trees' latency counted. -reset_path drops
# the hold exception and the setup bound with it, so the bound is set again as in clocks.sdc.
set_min_delay -reset_path 0.0 -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]

# Hold margin on the core's data inputs, for the implementation only. Sign-off counts the input budgets from the mean
# clock arrival at the registers (ports.sdc), which at the top sees the lanes as blocks, so the reference is one of
# the top's registers. Timed flat, the mean takes in the lanes' registers, whose clock paths share only the port and
# the first buffer with the top's receivers, and on-chip variation on the rest widens the hold check: the fourth
# pass's flat timing read -0.270 ns at the slow corner on s_map_tdata[7] into u_map_rx.pin_samples_q[7] and -0.034 ns
# at the fast corner on scan_in[9], while the top's own sign-off met both. The flow therefore repairs these inputs'
# hold against a minimum delay 0.35 ns earlier than sign-off's; their setup budgets are unchanged. m_res_tready is
# left out: no flat hold miss named it, and in the fifth pass two hold delay cells (1.30 ns) on it took its setup at
# sign-off to -0.199 ns against its 4.8 ns budget.
set_input_delay {*}$core -min -0.35 [get_ports {s_map_tdata[*] s_map_tvalid s_map_tlast s_map_tuser}]
set_input_delay {*}$core -min -0.35 [get_ports {scan_in[*]}]
