# Top functional mode

set clk_period 8.696
set reg_clk_period 17.392
# Whether this mode shifts the scan chains (clocks.sdc)
set scan_shift 0

# Hold the scan controls off, as in mission mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST stays off in functional mode; the mbist mode covers the BIST paths
set_case_analysis 0 [get_pins {u_mbist.bist_mode*/Q}]

# scan_in carries no data outside scan shift. Inside each lane it reaches only scan flops' SCD pins, which scan_en at
# 0 (above) deselects, but the lane's timing view keeps a setup arc at its scan inputs and cannot see that case
# analysis. Proof: scripts/check_scan_in.tcl on both levels' databases (CI on the placed levels, make signoff on the
# final ones): every load of the lane's scan_in ports is an SCD pin whose SCE comes from scan_en through buffers, and
# each lane's scan_en pin comes from the top's scan_en port through buffers.
set_false_path -from [get_ports {scan_in[*]}] -to [get_pins {u_lane*/scan_in[*]}]

# scan_out carries chain data only while scan_en is 1, and the tester samples it only then (Interface, Top-level ports).
# Out of the shift mode each port shows the register that ends its chain, which no interface defines, so its setup is
# not timed here; its hold stays, and the shift mode times it in full. The scan shift simulation
# (scripts/scan_shift.py) shows each port to be its chain's end on the final netlists.
set_false_path -setup -to [get_ports {scan_out[*]}]
