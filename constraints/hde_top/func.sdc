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
