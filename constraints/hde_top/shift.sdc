# Top scan shift mode

set clk_period 40.0
set reg_clk_period 40.0

# Open the clock gates and bypass the reset synchronizers for shifting
set_case_analysis 1 [get_ports test_mode]

# Select the scan input of every flop while shifting
set_case_analysis 1 [get_ports scan_en]
