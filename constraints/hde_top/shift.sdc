# Top scan shift mode

set clk_period 40.0
set reg_clk_period 40.0
# Whether this mode shifts the scan chains (clocks.sdc)
set scan_shift 1

# Open the clock gates and bypass the reset synchronizers for shifting
set_case_analysis 1 [get_ports test_mode]

# Select the scan input of every flop while shifting
set_case_analysis 1 [get_ports scan_en]
