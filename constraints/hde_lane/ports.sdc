# Lane ports

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Broadcast bus, registered at the pins
set registered_inputs [get_ports {bc_valid bc_op[*] bc_addr[*] bc_data[*] lane_id[*] mbist_en}]
set_input_delay {*}$outside -max [expr {0.60 * $clk_period}] $registered_inputs
set_input_delay {*}$outside -min 0.0 $registered_inputs

# Result beats and BIST flags, registered at the pins
set registered_outputs [get_ports {res_valid res_data[*] mbist_fail[*]}]
set_output_delay {*}$outside -max [expr {0.60 * $clk_period}] $registered_outputs
set_output_delay {*}$outside -min 0.0 $registered_outputs

# Core reset from the top's reset flop, unregistered here
set_input_delay {*}$outside -max [expr {0.40 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Test controls, unregistered here
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max [expr {0.40 * $clk_period}] $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs

# Scan chains
set_input_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
