// Four-state reset bench

`timescale 1ns/1ps

module hde_four_state_tb;

  localparam real CLK_PERIOD = 8.696;
  localparam real TCK_PERIOD = 50.0;
  localparam int SETTLE_CYCLES = 32;
  localparam int CHECK_CYCLES = 2000;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n;
  logic reg_rst_n;
  logic trst_n = 1'b0;
  string resets = "together";

  // clk and reg_clk rise together, reg_clk at half the rate
  initial begin
    #(CLK_PERIOD / 2.0);
    forever begin
      clk = 1'b1;
      reg_clk = ~reg_clk;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  // tck is asynchronous, so it starts at an unrelated phase
  initial begin
    #3.1;
    forever begin
      #(TCK_PERIOD / 2.0);
      tck = ~tck;
    end
  end

`ifdef HDE_TOP
  wire        s_map_tready;
  wire [31:0] m_res_tdata;
  wire        m_res_tvalid;
  wire        m_res_tlast;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_bvalid;
  wire        s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire        s_axil_rvalid;
  wire        tdo;
  wire [9:0]  scan_out;

  // functional mode, every master idle and every slave not ready
  hde_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_map_tdata(64'd0),
    .s_map_tvalid(1'b0),
    .s_map_tready(s_map_tready),
    .s_map_tlast(1'b0),
    .s_map_tuser(1'b0),
    .m_res_tdata(m_res_tdata),
    .m_res_tvalid(m_res_tvalid),
    .m_res_tready(1'b0),
    .m_res_tlast(m_res_tlast),
    .s_axil_awaddr(12'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b0),
    .s_axil_araddr(12'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b0),
    .tck(tck),
    .trst_n(trst_n),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  // Control outputs must be 0 or 1. The data outputs are specified only while their valid is high, and scan_out
  // only in shift, so they are reported but not checked.
  localparam int CONTROLS = 9;
  wire [CONTROLS-1:0] control = {s_map_tready, m_res_tvalid, m_res_tlast, s_axil_awready, s_axil_wready,
                                 s_axil_bvalid, s_axil_arready, s_axil_rvalid, tdo};
  string control_name [CONTROLS] = '{"s_map_tready", "m_res_tvalid", "m_res_tlast", "s_axil_awready",
                                     "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "tdo"};
  localparam int DATA = 5;
  wire [31:0] data [DATA];
  assign data[0] = m_res_tdata;
  assign data[1] = {30'd0, s_axil_bresp};
  assign data[2] = s_axil_rdata;
  assign data[3] = {30'd0, s_axil_rresp};
  assign data[4] = {22'd0, scan_out};
  string data_name [DATA] = '{"m_res_tdata", "s_axil_bresp", "s_axil_rdata", "s_axil_rresp", "scan_out"};
`else
  wire       res_valid;
  wire [7:0] res_data;
  wire [3:0] mbist_fail;
  wire [1:0] scan_out;

  // the lane alone, with no broadcast
  hde_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .bc_valid(1'b0),
    .bc_op(2'd0),
    .bc_addr(11'd0),
    .bc_data(64'd0),
    .lane_id(2'd0),
    .res_valid(res_valid),
    .res_data(res_data),
    .mbist_en(1'b0),
    .mbist_fail(mbist_fail),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(2'd0),
    .scan_out(scan_out)
  );

  localparam int CONTROLS = 5;
  wire [CONTROLS-1:0] control = {res_valid, mbist_fail};
  string control_name [CONTROLS] = '{"res_valid", "mbist_fail[3]", "mbist_fail[2]", "mbist_fail[1]",
                                     "mbist_fail[0]"};
  localparam int DATA = 2;
  wire [31:0] data [DATA];
  assign data[0] = {24'd0, res_data};
  assign data[1] = {30'd0, scan_out};
  string data_name [DATA] = '{"res_data", "scan_out"};
`endif

  logic checking = 1'b0;
  int   failures = 0;
  real  check_start;

  task automatic report_unknown(input string when);
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if (control[CONTROLS - 1 - bit_index] !== 1'b0 && control[CONTROLS - 1 - bit_index] !== 1'b1) begin
        if (failures < 20) begin
          $display("FAIL: %s is %b at %0.3f ns (%s)", control_name[bit_index], control[CONTROLS - 1 - bit_index],
                   $realtime, when);
        end
        failures++;
      end
    end
  endtask

  // any change to an unknown value while checking
  always @(control) begin
    if (checking && $isunknown(control)) begin
      report_unknown("on change");
    end
  end

  // core and register resets, each alone at its minimum length
  task automatic core_reset();
    @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b1;
    $display("rst_n low for 8 clk cycles, released at %0.3f ns", $realtime);
  endtask

  task automatic register_reset();
    @(posedge reg_clk);
    #(CLK_PERIOD / 2.0);
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #(CLK_PERIOD / 2.0);
    reg_rst_n = 1'b1;
    $display("reg_rst_n low for 4 reg_clk cycles, released at %0.3f ns", $realtime);
  endtask

  initial begin
    // +resets=together (default): every port low from 0 ns. +resets=core_first or +resets=register_first: rst_n and
    // reg_rst_n high from power-up for 8 clk cycles, then each alone, 10 clk cycles apart, so that state which only
    // the two together clear stays unknown.
    void'($value$plusargs("resets=%s", resets));
    if (resets == "together") begin
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
    end else if (resets == "core_first" || resets == "register_first") begin
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
    end else begin
      $display("FAIL: +resets=%s is not together, core_first or register_first", resets);
      $finish;
    end

    // Resets at their minimum lengths: each port is released a quarter period after the last rising edge of its
    // own clock that it must cover.
    $display("resets %s: rst_n 8 clk, reg_rst_n 4 reg_clk, trst_n 2 tck cycles from 0 ns", resets);
    fork
      begin
        if (resets == "together") begin
          repeat (8) @(posedge clk);
          #(CLK_PERIOD / 4.0);
          rst_n = 1'b1;
          $display("rst_n released at %0.3f ns", $realtime);
        end
      end
      begin
        if (resets == "together") begin
          repeat (4) @(posedge reg_clk);
          #(CLK_PERIOD / 2.0);
          reg_rst_n = 1'b1;
          $display("reg_rst_n released at %0.3f ns", $realtime);
        end
      end
      begin
        repeat (2) @(posedge tck);
        #(TCK_PERIOD / 4.0);
        trst_n = 1'b1;
        $display("trst_n released at %0.3f ns", $realtime);
      end
    join
    if (resets != "together") begin
      repeat (8) @(posedge clk);
      if (resets == "core_first") begin
        core_reset();
        repeat (10) @(posedge clk);
        register_reset();
      end else begin
        register_reset();
        repeat (10) @(posedge clk);
        core_reset();
      end
    end

    // A reset ends at the third edge after its release and the readies rise up to three cycles later, so the
    // check starts well after that and runs at every falling clk edge and on every change.
    repeat (SETTLE_CYCLES) @(posedge clk);
    check_start = $realtime;
    $display("checking %0d control outputs from %0.3f ns (%0d clk cycles after the last release) for %0d clk cycles",
             CONTROLS, check_start, SETTLE_CYCLES, CHECK_CYCLES);
    checking = 1'b1;
    report_unknown("at the check start");
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      report_unknown("at a falling clk edge");
      if (cycle % 500 == 0) begin
        $display("cycle %0d of %0d", cycle, CHECK_CYCLES);
      end
    end
    checking = 1'b0;

    // values at the end, data outputs for information only
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      $display("control %s = %b", control_name[bit_index], control[CONTROLS - 1 - bit_index]);
    end
    for (int index = 0; index < DATA; index++) begin
      if ($isunknown(data[index])) begin
        $display("data %s = %h, with unknown bits", data_name[index], data[index]);
      end else begin
        $display("data %s = %h", data_name[index], data[index]);
      end
    end
    if (failures == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FAIL: %0d unknown control output values after reset", failures);
    end
    $finish;
  end

endmodule
