# Top memory BIST mode

set clk_period 8.696
set reg_clk_period 17.392
# Whether this mode shifts the scan chains (clocks.sdc)
set scan_shift 0

# Hold the scan controls off, as in mission mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the synchronized BIST enable high, as while March C- runs
set_case_analysis 1 [get_pins {u_mbist.bist_mode*/Q}]
