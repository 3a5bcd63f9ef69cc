# Lane memory BIST mode

set clk_period 8.696

# Hold the scan controls off, as in mission mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Run the BIST command path to the SRAM BIST ports at core speed
set_case_analysis 1 [get_ports mbist_en]
