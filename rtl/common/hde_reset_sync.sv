// Reset synchronizer

module hde_reset_sync (
  input  logic clk,
  input  logic port_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic reset_q;

  // Assertion is synchronous too, so that the reset reaches the other synchronous domain on a timed path.
  always_ff @(posedge clk) begin
    stage1 <= port_rst_n;
    stage2 <= stage1;
    reset_q <= stage2;
  end

  // pass the port reset in scan test
  assign rst_n = test_mode ? port_rst_n : reset_q;

endmodule
