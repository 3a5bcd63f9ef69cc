// Scan shift bench

`timescale 1ns/10ps

module hde_scan_tb;

`ifdef HDE_TOP
  localparam int PORTS = 10;
`else
  localparam int PORTS = 2;
`endif

  // One stimulus clock drives every clock port at the shift mode's 40 ns, as the tester does.
  localparam real PERIOD = 40.0;
  localparam int WINDOW = 32;

  logic             shift_clk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  always #(PERIOD / 2.0) shift_clk = ~shift_clk;

  // design in shift, resets held inactive, every other input low
`ifdef HDE_TOP
  hde_top dut (
    .clk(shift_clk),
    .rst_n(1'b1),
    .reg_clk(shift_clk),
    .reg_rst_n(1'b1),
    .s_map_tdata(64'd0),
    .s_map_tvalid(1'b0),
    .s_map_tready(),
    .s_map_tlast(1'b0),
    .s_map_tuser(1'b0),
    .m_res_tdata(),
    .m_res_tvalid(),
    .m_res_tready(1'b0),
    .m_res_tlast(),
    .s_axil_awaddr(12'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_araddr(12'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .tck(shift_clk),
    .trst_n(1'b1),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  hde_lane dut (
    .clk(shift_clk),
    .rst_n(1'b1),
    .bc_valid(1'b0),
    .bc_op(2'd0),
    .bc_addr(11'd0),
    .bc_data(64'd0),
    .lane_id(2'd0),
    .res_valid(),
    .res_data(),
    .mbist_en(1'b0),
    .mbist_fail(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // chain elements, their delays and every reset pin, written by scripts/scan_shift.py
  `include "scan_elements.svh"

  logic [PORTS-1:0] pattern [0:CYCLES];
  int               compared [PORTS];
  int               mismatches [PORTS];
  int               total_mismatches;
  int               element_failures;
  int               reset_failures;
  int               seed;
  logic             shifting = 1'b0;

  // report every cycle's output against the bit shifted in one chain delay earlier
  task automatic check_outputs(input int cycle);
    for (int port = 0; port < PORTS; port++) begin
      if (cycle >= chain_delay[port]) begin
        compared[port]++;
        if (scan_out[port] !== pattern[cycle - chain_delay[port]][port]) begin
          if (mismatches[port] < 5) begin
            $display("FAIL: scan_out[%0d] cycle %0d is %b, expected %b from cycle %0d", port, cycle, scan_out[port],
                     pattern[cycle - chain_delay[port]][port], cycle - chain_delay[port]);
          end
          mismatches[port]++;
        end
      end
    end
  endtask

  // every element must hold the bit that entered its chain its own delay earlier
  task automatic check_elements(input int cycle);
    for (int element = 0; element < ELEMENTS; element++) begin
      if (element_q[element] !== pattern[cycle - element_delay[element]][element_port[element]]) begin
        if (element_failures < 10) begin
          $display("FAIL: element %0d of chain %0d cycle %0d holds %b, expected %b", element, element_port[element],
                   cycle, element_q[element], pattern[cycle - element_delay[element]][element_port[element]]);
        end
        element_failures++;
      end
    end
  endtask

  task automatic check_resets(input int cycle);
    if (reset_pin !== {RESET_PINS{1'b1}}) begin
      for (int pin = 0; pin < RESET_PINS; pin++) begin
        if (reset_pin[pin] !== 1'b1 && reset_failures < 10) begin
          $display("FAIL: reset pin %0d is %b at cycle %0d while shifting", pin, reset_pin[pin], cycle);
          reset_failures++;
        end
      end
    end
  endtask

  // catch a reset pulse between samples too
  always @(reset_pin) begin
    if (shifting && reset_pin !== {RESET_PINS{1'b1}} && reset_failures < 10) begin
      $display("FAIL: a reset pin left 1 at %0.1f ns while shifting", $realtime);
      reset_failures++;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("seed %0d", seed);
    void'($urandom(seed));
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      pattern[cycle] = PORTS'($urandom());
    end
    for (int port = 0; port < PORTS; port++) begin
      compared[port] = 0;
      mismatches[port] = 0;
    end
    element_failures = 0;
    reset_failures = 0;
    $display("shifting %0d cycles of %0d ns into %0d chains, %0d elements", CYCLES, int'(PERIOD), PORTS,
             ELEMENTS);

    // Inputs change 5 ns after a falling edge and are sampled 5 ns before one, so cycle n samples what the
    // rising edge in the middle of cycle n captured.
    #5.0;
    shifting = 1'b1;
    scan_in = pattern[0];
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      #(PERIOD - 10.0);
      check_outputs(cycle);
      check_resets(cycle);
      if (cycle > CYCLES - WINDOW) begin
        check_elements(cycle);
      end
      if (cycle % 500 == 0) begin
        $display("cycle %0d of %0d", cycle, CYCLES);
      end
      #10.0;
      scan_in = pattern[cycle];
    end

    total_mismatches = 0;
    for (int port = 0; port < PORTS; port++) begin
      $display("chain %0d: delay %0d cycles, %0d output bits compared, %0d mismatches", port, chain_delay[port],
               compared[port], mismatches[port]);
      if (compared[port] < WINDOW) begin
        $display("FAIL: chain %0d compared only %0d bits", port, compared[port]);
        mismatches[port]++;
      end
      total_mismatches += mismatches[port];
    end
    $display("elements checked over the last %0d cycles: %0d failures", WINDOW, element_failures);
    $display("reset pins watched: %0d, failures %0d", RESET_PINS, reset_failures);
    if (element_failures == 0 && reset_failures == 0 && total_mismatches == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("FAIL: scan shift found errors");
    end
    $finish;
  end

endmodule
