# Lane functional mode

set clk_period 8.696

# Hold the scan controls off, as in mission mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# BIST stays off in functional mode; the mbist mode covers the BIST paths
set_case_analysis 0 [get_ports mbist_en]
