# Top clocks

# Core and register clocks come from one source, edge aligned, so paths between them are timed
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

# The tester shifts every chain from one 40 ns clock with all rising edges together, and chain 9 holds the TAP's
# flops, so in the shift mode tck joins clk and reg_clk as one synchronous group. Elsewhere tck is the TAP's own
# 50 ns clock, asynchronous to both.
if {$scan_shift} {
  create_clock -name tck -period $clk_period [get_ports tck]
} else {
  create_clock -name tck -period 50.0 [get_ports tck]
}

# Uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The exceptions between tck and clk apply out of the shift mode only. In shift the three clocks are one group, and
# every path between them, the synchronizers' first stages included, is timed as it stands.
if {!$scan_shift} {
  # tck is asynchronous to clk: the BIST enable and the TAP's synchronized done cross by two-flop synchronizers, so
  # bound them to one core period
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]

  # No hold relation exists between tck and clk, and the synchronizers take any arrival
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

  # BIST status reaches tck by synchronizers, and the fail flags are read only while the synchronized done is high
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]

  # No hold relation exists between clk and tck, and the fail flags are stable whenever they are read
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}

# reg_clk reaches tck only through the lockup latch that joins scan chain 9's reg_clk flops to the TAP's flops. Out of
# the shift mode scan_en is 0, so the latch's data is never captured, while reg_clk's tree stands about 4 ns behind
# tck's, since it is balanced to the lanes' registers. There the path keeps a bound of one reg_clk period without the
# trees' latency, and no hold check; the shift mode times it as it stands. The latch exists only once the chains are
# stitched, so a synthesized netlist has no such path and no such exception.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {!$scan_shift && [llength $lockup_latches] > 0} {
  set_max_delay -ignore_clock_latency $reg_clk_period -from $lockup_latches -to [get_clocks tck]
  set_false_path -hold -from $lockup_latches -to [get_clocks tck]
}
