// Hazard evaluator top level

module hde_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic [63:0] s_map_tdata,
  input  logic        s_map_tvalid,
  output logic        s_map_tready,
  input  logic        s_map_tlast,
  input  logic        s_map_tuser,

  output logic [31:0] m_res_tdata,
  output logic        m_res_tvalid,
  input  logic        m_res_tready,
  output logic        m_res_tlast,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  localparam int LANES = 4;

  // reset synchronizers
  // The register block also samples the core reset on reg_clk to hold its readies low.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic register_rst_n;
  logic hold_rst_n;

  hde_reset_sync u_core_reset (
    .clk(clk),
    .port_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  hde_reset_sync u_register_reset (
    .clk(reg_clk),
    .port_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_n(register_rst_n)
  );

  // map input stage at the pins
  logic [3:0]  relay_in_valid;
  logic [3:0]  relay_in_ready;
  logic [63:0] relay_in_word [4];
  logic [3:0]  relay_in_last;
  logic [3:0]  relay_in_first;
  logic        receiver_valid;
  logic        receiver_ready;
  logic [63:0] receiver_word;
  logic        receiver_last;
  logic        receiver_first;

  hde_map_input u_map_input (
    .clk(clk),
    .rst_n(hold_rst_n),
    .s_map_tdata(s_map_tdata),
    .s_map_tvalid(s_map_tvalid),
    .s_map_tready(s_map_tready),
    .s_map_tlast(s_map_tlast),
    .s_map_tuser(s_map_tuser),
    .out_valid(relay_in_valid[0]),
    .out_ready(relay_in_ready[0]),
    .out_word(relay_in_word[0]),
    .out_last(relay_in_last[0]),
    .out_first(relay_in_first[0])
  );

  // relay along the south strip and up the east column
  hde_map_relay u_map_relay0 (
    .clk(clk),
    .rst_n(hold_rst_n),
    .in_valid(relay_in_valid[0]),
    .in_ready(relay_in_ready[0]),
    .in_word(relay_in_word[0]),
    .in_last(relay_in_last[0]),
    .in_first(relay_in_first[0]),
    .out_valid(relay_in_valid[1]),
    .out_ready(relay_in_ready[1]),
    .out_word(relay_in_word[1]),
    .out_last(relay_in_last[1]),
    .out_first(relay_in_first[1])
  );

  hde_map_relay u_map_relay1 (
    .clk(clk),
    .rst_n(hold_rst_n),
    .in_valid(relay_in_valid[1]),
    .in_ready(relay_in_ready[1]),
    .in_word(relay_in_word[1]),
    .in_last(relay_in_last[1]),
    .in_first(relay_in_first[1]),
    .out_valid(relay_in_valid[2]),
    .out_ready(relay_in_ready[2]),
    .out_word(relay_in_word[2]),
    .out_last(relay_in_last[2]),
    .out_first(relay_in_first[2])
  );

  hde_map_relay u_map_relay2 (
    .clk(clk),
    .rst_n(hold_rst_n),
    .in_valid(relay_in_valid[2]),
    .in_ready(relay_in_ready[2]),
    .in_word(relay_in_word[2]),
    .in_last(relay_in_last[2]),
    .in_first(relay_in_first[2]),
    .out_valid(relay_in_valid[3]),
    .out_ready(relay_in_ready[3]),
    .out_word(relay_in_word[3]),
    .out_last(relay_in_last[3]),
    .out_first(relay_in_first[3])
  );

  hde_map_relay u_map_relay3 (
    .clk(clk),
    .rst_n(hold_rst_n),
    .in_valid(relay_in_valid[3]),
    .in_ready(relay_in_ready[3]),
    .in_word(relay_in_word[3]),
    .in_last(relay_in_last[3]),
    .in_first(relay_in_first[3]),
    .out_valid(receiver_valid),
    .out_ready(receiver_ready),
    .out_word(receiver_word),
    .out_last(receiver_last),
    .out_first(receiver_first)
  );

  // map receiver beside the scheduler
  logic        head_valid;
  logic [63:0] head_word;
  logic [9:0]  head_row;
  logic [4:0]  head_column;
  logic        head_pop;
  logic        framing_error;
  logic        framing_error_clear;

  hde_map_rx u_map_rx (
    .clk(clk),
    .rst_n(hold_rst_n),
    .status_rst_n(core_rst_n),
    .in_valid(receiver_valid),
    .in_ready(receiver_ready),
    .in_word(receiver_word),
    .in_last(receiver_last),
    .in_first(receiver_first),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_row(head_row),
    .head_column(head_column),
    .head_pop(head_pop),
    .framing_error(framing_error),
    .framing_error_clear(framing_error_clear)
  );

  // scheduler and broadcast bus
  logic        run;
  logic [6:0]  table_index;
  logic [15:0] table_data;
  logic        table_forward;
  logic        bist_mode;
  logic        command_valid;
  logic [8:0]  command_address;
  logic [3:0]  command_data;
  logic        bc_valid;
  logic [1:0]  bc_op;
  logic [10:0] bc_addr;
  logic [63:0] bc_data;
  logic        group_start;
  logic [4:0]  group_row;
  logic [1:0]  group_index;
  logic        group_done;
  logic        busy;

  hde_scheduler u_scheduler (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold_rst_n(hold_rst_n),
    .run(run),
    .register_rst_n(register_rst_n),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_row(head_row),
    .head_column(head_column),
    .head_pop(head_pop),
    .table_index(table_index),
    .table_data(table_data),
    .table_forward(table_forward),
    .bist_select(bist_mode),
    .bist_command_valid(command_valid),
    .bist_command_address(command_address),
    .bist_command_data(command_data),
    .bc_valid(bc_valid),
    .bc_op(bc_op),
    .bc_addr(bc_addr),
    .bc_data(bc_data),
    .group_start(group_start),
    .group_row(group_row),
    .group_index(group_index),
    .group_done(group_done),
    .busy(busy)
  );

  // lanes
  logic [LANES-1:0]   lane_result_valid;
  logic [8*LANES-1:0] lane_result_data;
  logic [4*LANES-1:0] lane_fail;

  hde_lane u_lane0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .bc_valid(bc_valid),
    .bc_op(bc_op),
    .bc_addr(bc_addr),
    .bc_data(bc_data),
    .lane_id(2'd0),
    .res_valid(lane_result_valid[0]),
    .res_data(lane_result_data[7:0]),
    .mbist_en(bist_mode),
    .mbist_fail(lane_fail[3:0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  hde_lane u_lane1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .bc_valid(bc_valid),
    .bc_op(bc_op),
    .bc_addr(bc_addr),
    .bc_data(bc_data),
    .lane_id(2'd1),
    .res_valid(lane_result_valid[1]),
    .res_data(lane_result_data[15:8]),
    .mbist_en(bist_mode),
    .mbist_fail(lane_fail[7:4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  hde_lane u_lane2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .bc_valid(bc_valid),
    .bc_op(bc_op),
    .bc_addr(bc_addr),
    .bc_data(bc_data),
    .lane_id(2'd2),
    .res_valid(lane_result_valid[2]),
    .res_data(lane_result_data[23:16]),
    .mbist_en(bist_mode),
    .mbist_fail(lane_fail[11:8]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  hde_lane u_lane3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .bc_valid(bc_valid),
    .bc_op(bc_op),
    .bc_addr(bc_addr),
    .bc_data(bc_data),
    .lane_id(2'd3),
    .res_valid(lane_result_valid[3]),
    .res_data(lane_result_data[31:24]),
    .mbist_en(bist_mode),
    .mbist_fail(lane_fail[15:12]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  // Top chains are stitched by the flow.
  assign scan_out[9:8] = 2'd0;

  // result buffer
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic res_overflow;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  site_cycles;
  logic        bank_memory_enable;
  logic        bank_write_enable;
  logic        bank_read_enable;
  logic [8:0]  bank_address;
  logic        bank_data;
  logic [63:0] bank_read_data;

  hde_result_buffer u_result_buffer (
    .clk(clk),
    .rst_n(hold_rst_n),
    .status_rst_n(core_rst_n),
    .lane_result_valid(lane_result_valid),
    .lane_result_data(lane_result_data),
    .group_start(group_start),
    .group_row(group_row),
    .group_index(group_index),
    .group_done(group_done),
    .m_res_tdata(m_res_tdata),
    .m_res_tvalid(m_res_tvalid),
    .m_res_tready(m_res_tready),
    .m_res_tlast(m_res_tlast),
    .res_overflow(res_overflow),
    .site_cycles(site_cycles),
    .bist_enable(bist_mode),
    .bist_memory_enable(bank_memory_enable),
    .bist_write_enable(bank_write_enable),
    .bist_read_enable(bank_read_enable),
    .bist_address(bank_address),
    .bist_data(bank_data),
    .bank_read_data(bank_read_data)
  );

  // register block
  logic mbist_active;

  hde_regs u_regs (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(register_rst_n),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .run(run),
    .table_forward(table_forward),
    .table_index(table_index),
    .table_data(table_data),
    .busy(busy),
    .framing_error(framing_error),
    .mbist_active(mbist_active),
    .site_cycles(site_cycles),
    .framing_error_clear(framing_error_clear)
  );

  // memory BIST and TAP
  logic        tap_mbist_enable;
  logic        mbist_done;
  logic        tap_done;
  logic        mbist_running;
  logic [17:0] mbist_fail;

  hde_mbist u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .tap_mbist_enable(tap_mbist_enable),
    .tap_done(tap_done),
    .mbist_active(mbist_active),
    .hold_rst_n(hold_rst_n),
    .bist_mode(bist_mode),
    .command_valid(command_valid),
    .command_address(command_address),
    .command_data(command_data),
    .bank_memory_enable(bank_memory_enable),
    .bank_write_enable(bank_write_enable),
    .bank_read_enable(bank_read_enable),
    .bank_address(bank_address),
    .bank_data(bank_data),
    .bank_read_data(bank_read_data),
    .lane_fail(lane_fail),
    .done(mbist_done),
    .running(mbist_running),
    .fail_flags(mbist_fail)
  );

  hde_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_enable(tap_mbist_enable),
    .mbist_done(mbist_done),
    .status_done(tap_done),
    .mbist_running(mbist_running),
    .mbist_fail(mbist_fail)
  );

  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[9:8];

endmodule
