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

  int map_transfers_in_reset = 0;
  int core_edges_in_reset = 0;
  int register_edges_in_reset = 0;

  clocking core_cb @(posedge clk);
    default input #1step;
    input rst_n, s_map_tvalid, s_map_tready, m_res_tvalid, m_res_tready;
  endclocking

  clocking register_cb @(posedge reg_clk);
    default input #1step;
    input rst_n, reg_rst_n, s_axil_awvalid, s_axil_awready, s_axil_wvalid, s_axil_wready, s_axil_arvalid;
    input s_axil_arready;
  endclocking

  // map and result streams
  initial begin
    forever begin
      @(core_cb);
      core_edges_in_reset = core_cb.rst_n ? 0 : core_edges_in_reset + 1;
      if (check_on && !core_cb.rst_n) begin
        if (core_cb.s_map_tready) begin
          if (core_cb.s_map_tvalid) begin
            map_transfers_in_reset++;
          end
          fail($sformatf("s_map_tready high at clk edge %0d of rst_n asserted (tvalid %0d)", core_edges_in_reset,
                         core_cb.s_map_tvalid));
        end
        if (core_cb.m_res_tvalid) begin
          fail($sformatf("m_res_tvalid high at clk edge %0d of rst_n asserted (tready %0d)", core_edges_in_reset,
                         core_cb.m_res_tready));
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
    end
  end

  // register interface
  initial begin
    forever begin
      @(register_cb);
      register_edges_in_reset = (register_cb.rst_n && register_cb.reg_rst_n) ? 0 : register_edges_in_reset + 1;
      if (check_on && (!register_cb.rst_n || !register_cb.reg_rst_n)) begin
        if (register_cb.s_axil_awready || register_cb.s_axil_wready || register_cb.s_axil_arready) begin
          fail($sformatf("AXI4-Lite ready high at reg_clk edge %0d of a reset (rst_n %0d, reg_rst_n %0d), transfer %0d",
                         register_edges_in_reset, register_cb.rst_n, register_cb.reg_rst_n,
                         (register_cb.s_axil_awvalid && register_cb.s_axil_awready)
                         || (register_cb.s_axil_wvalid && register_cb.s_axil_wready)
                         || (register_cb.s_axil_arvalid && register_cb.s_axil_arready)));
        end
      end
    end
  end

endmodule
