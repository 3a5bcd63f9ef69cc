// Port checks during resets and BIST

module hde_tb_reset_monitor (
  input logic clk,
  input logic reg_clk,
  input logic rst_n,
  input logic reg_rst_n,
  input logic s_map_tvalid,
  input logic s_map_tready,
  input logic m_res_tvalid,
  input logic m_res_tready,
  input logic s_axil_awvalid,
  input logic s_axil_awready,
  input logic s_axil_wvalid,
  input logic s_axil_wready,
  input logic s_axil_arvalid,
  input logic s_axil_arready
);

  import hde_tb_pkg::*;

  // on once the first reset has acted
  bit check_on = 1'b0;

  // set while the core must be quiet for BIST
  bit quiet = 1'b0;

  // port samples at the last clk and reg_clk edges, bit i from i edges before the current one
  logic [7:0] core_low_history = 8'd0;
  logic [7:0] register_low_history = 8'd0;

  // edges since the port last fell or rose
  int core_edges_low = 0;
  int core_edges_high = 0;
  int register_edges_low = 0;
  int register_edges_high = 0;

  // transfers that the ports accepted after a reset fell but before it stopped them
  int map_beats_before_stop = 0;
  int result_words_before_stop = 0;
  int register_transfers_before_stop = 0;

  // first transfer after a reset rose, reported once
  bit map_after_pending = 1'b0;
  bit register_after_pending = 1'b0;

  // The register clock rises at every other clk edge, so one process on clk sees both domains in a fixed order
  // and a reg_clk edge is a clk edge at which reg_clk was sampled low.
  clocking core_cb @(posedge clk);
    default input #1step;
    input rst_n, reg_rst_n, reg_clk, s_map_tvalid, s_map_tready, m_res_tvalid, m_res_tready;
    input s_axil_awvalid, s_axil_awready, s_axil_wvalid, s_axil_wready, s_axil_arvalid, s_axil_arready;
  endclocking

  initial begin
    forever begin
      bit register_edge;
      bit stream_stopped;
      bit core_holds_register;
      bit register_stopped;
      bit map_transfer;
      bit result_transfer;
      bit register_transfer;
      bit register_ready;
      @(core_cb);
      register_edge = (core_cb.reg_clk == 1'b0);

      // update the sampled history of each port
      core_low_history = {core_low_history[6:0], !core_cb.rst_n};
      core_edges_low = core_cb.rst_n ? 0 : core_edges_low + 1;
      core_edges_high = core_cb.rst_n ? core_edges_high + 1 : 0;
      if (register_edge) begin
        register_low_history = {register_low_history[6:0], !core_cb.reg_rst_n};
        register_edges_low = core_cb.reg_rst_n ? 0 : register_edges_low + 1;
        register_edges_high = core_cb.reg_rst_n ? register_edges_high + 1 : 0;
      end

      // The core reset acts at the third clk edge after rst_n falls and lasts to the third edge after it rises,
      // so the streams are stopped at an edge when the port was low three edges before.
      stream_stopped = core_low_history[3];

      // The readies fall by the fifth clk edge after rst_n falls and stay low while the core reset lasts.
      core_holds_register = core_low_history[5] && core_low_history[3];

      // The register reset acts at the third reg_clk edge after reg_rst_n falls, to the third after it rises.
      register_stopped = register_low_history[3] || core_holds_register;

      map_transfer = core_cb.s_map_tvalid && core_cb.s_map_tready;
      result_transfer = core_cb.m_res_tvalid && core_cb.m_res_tready;
      register_transfer = (core_cb.s_axil_awvalid && core_cb.s_axil_awready)
                          || (core_cb.s_axil_wvalid && core_cb.s_axil_wready)
                          || (core_cb.s_axil_arvalid && core_cb.s_axil_arready);
      register_ready = core_cb.s_axil_awready || core_cb.s_axil_wready || core_cb.s_axil_arready;

      // map and result streams
      if (check_on && stream_stopped) begin
        if (core_cb.s_map_tready) begin
          fail($sformatf("s_map_tready high at clk edge %0d after rst_n fell, %0d after it rose (tvalid %0d)",
                         core_edges_low, core_edges_high, core_cb.s_map_tvalid));
        end
        if (core_cb.m_res_tvalid) begin
          fail($sformatf("m_res_tvalid high at clk edge %0d after rst_n fell, %0d after it rose (tready %0d)",
                         core_edges_low, core_edges_high, core_cb.m_res_tready));
        end
      end
      if (check_on && !stream_stopped && core_edges_low > 0) begin
        if (map_transfer) begin
          map_beats_before_stop++;
          note($sformatf("map beat accepted at clk edge %0d after rst_n fell, lost with its frame", core_edges_low));
        end
        if (result_transfer) begin
          result_words_before_stop++;
          note($sformatf("result word taken at clk edge %0d after rst_n fell", core_edges_low));
        end
      end
      if (check_on && quiet) begin
        if (core_cb.s_map_tready) begin
          fail("s_map_tready high while mbist_en is set");
        end
        if (core_cb.m_res_tvalid) begin
          fail("m_res_tvalid high while mbist_en is set");
        end
      end

      // register interface
      if (check_on && register_edge && register_stopped && register_ready) begin
        fail($sformatf("AXI4-Lite ready high at clk edge %0d after rst_n fell (%0d after it rose), reg_clk edge %0d after reg_rst_n fell (%0d after it rose), transfer %0d",
                       core_edges_low, core_edges_high, register_edges_low, register_edges_high, register_transfer));
      end
      if (check_on && register_edge && !register_stopped && register_transfer
          && (core_edges_low > 0 || register_edges_low > 0)) begin
        register_transfers_before_stop++;
        note($sformatf("AXI4-Lite transfer accepted at clk edge %0d after rst_n fell, reg_clk edge %0d after reg_rst_n fell",
                       core_edges_low, register_edges_low));
      end

      // first accepted transfers after a reset ends
      if (core_edges_high == 1) begin
        map_after_pending = 1'b1;
      end
      if (core_edges_high == 1 || (register_edge && register_edges_high == 1)) begin
        register_after_pending = 1'b1;
      end
      if (check_on && map_after_pending && map_transfer) begin
        note($sformatf("first map beat after rst_n accepted at clk edge %0d after it rose", core_edges_high));
        map_after_pending = 1'b0;
      end
      if (check_on && register_after_pending && register_edge && register_transfer && !register_stopped) begin
        note($sformatf("first AXI4-Lite transfer after a reset accepted at clk edge %0d after rst_n rose, reg_clk edge %0d after reg_rst_n rose",
                       core_edges_high, register_edges_high));
        register_after_pending = 1'b0;
      end
      if (core_edges_high > 64) begin
        map_after_pending = 1'b0;
      end
      if (core_edges_high > 64 && register_edges_high > 32) begin
        register_after_pending = 1'b0;
      end
    end
  end

endmodule
