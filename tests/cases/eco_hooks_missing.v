// Top netlist with the reserved bit's register and tie net swept away
module hde_top (clk, reg_clk, s_axil_rdata);
  input clk;
  input reg_clk;
  output [31:0] s_axil_rdata;
  wire res_overflow;
  wire \u_regs.status_clear_pulse ;
  wire \u_regs.status_write_bit2 ;
  wire \u_regs.status_read_select ;
  sg13g2_tielo \u_regs.rdata_tie  (.L_LO(s_axil_rdata[2]));
endmodule
