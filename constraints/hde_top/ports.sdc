# Top ports

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
set tap [at_mean_arrival tck]

# Map input stream, west edge
set map_inputs [get_ports {s_map_tdata[*] s_map_tvalid s_map_tlast s_map_tuser}]
set_input_delay {*}$core -max 3.1 $map_inputs
set_input_delay {*}$core -min 0.0 $map_inputs
set_output_delay {*}$core -max 3.1 [get_ports s_map_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_map_tready]

# Result stream, east edge
set_input_delay {*}$core -max 4.8 [get_ports m_res_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_res_tready]
set result_outputs [get_ports {m_res_tdata[*] m_res_tvalid m_res_tlast}]
set_output_delay {*}$core -max 4.8 $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs

# Register interface, south edge
set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set_input_delay {*}$register -max 7.8 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_output_delay {*}$register -max 7.8 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# Test access port, south edge
# The TAP takes no transfer while scan_en is 1, and its flops then shift chain 9, so the specification's 20 ns budgets
# hold out of the shift mode only. At 40 ns they could not hold for tdo, which changes on tck's falling edge. In shift
# the ports keep the project's own budget of a quarter of the shift period, so that none is left untimed.
if {$scan_shift} {
  set tap_budget [expr {0.25 * $clk_period}]
} else {
  set tap_budget 20.0
}
set_input_delay {*}$tap -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tdo]

# Test controls, static outside scan test
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs

# Scan chains
set_input_delay {*}$core -max [expr {0.50 * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8]}]
set_output_delay {*}$core -max [expr {0.50 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs

# The stitching puts the tck flops last, so chain 9 ends on a TAP flop. In the shift mode, where tck is timed with
# clk, scan_out[9] counts from tck's mean arrival, which is about 4 ns before clk's at the slow corner. Counted from
# clk's, it missed hold by 2.52 ns at the slow corner on release 1.0's top. Out of that mode it keeps clk's budget
# across the tck exceptions (clocks.sdc).
if {$scan_shift} {
  set last_chain_reference $tap
} else {
  set last_chain_reference $core
}
set_output_delay {*}$last_chain_reference -max [expr {0.50 * $clk_period}] [get_ports {scan_out[9]}]
set_output_delay {*}$last_chain_reference -min 0.0 [get_ports {scan_out[9]}]

# Resets, asynchronous
set_input_delay {*}$core 0.0 [get_ports {rst_n reg_rst_n}]
set_input_delay {*}$tap 0.0 [get_ports trst_n]

# rst_n is asynchronous and enters through its synchronizer, so bound it to one core period
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]

# The reset synchronizer takes rst_n at any time, so it has no hold relation
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is asynchronous and enters through its synchronizer, so bound it to one core period
set_max_delay -ignore_clock_latency $clk_period -from [get_ports reg_rst_n]

# The reset synchronizer takes reg_rst_n at any time, so it has no hold relation
set_false_path -hold -from [get_ports reg_rst_n]

# trst_n resets the TAP asynchronously, because tck may be stopped; bound it to one core period
set_max_delay -ignore_clock_latency $clk_period -from [get_ports trst_n]

# trst_n is released while tck is stopped, so it has no hold relation
set_false_path -hold -from [get_ports trst_n]
