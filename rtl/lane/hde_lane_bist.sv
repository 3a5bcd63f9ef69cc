// Lane memory BIST enables and compare

module hde_lane_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_mode,
  input  logic         bist_command,
  input  logic         bist_read,
  input  logic         bist_data,
  input  logic         bist_clear,
  input  logic [255:0] capture_data,
  output logic         functional_quiet,
  output logic         bist_quiet,
  output logic         bist_enable_next,
  output logic [3:0]   fail
);

  logic [4:1] mode_history;
  logic [3:1] read_pending;
  logic [3:1] expected;
  logic [3:0] mismatch;
  logic       clear;

  // Mode history for the enable windows. A reset clears the mode but not its history, so A_BIST_EN falls three cycles
  // after the enables when rst_n stops a March C- run.
  always_ff @(posedge clk) begin
    mode_history <= {mode_history[3:1], bist_mode};
  end

  // A_BIST_EN is the mode delayed by three cycles. An enable is allowed only while the mode has been steady for the
  // five cycles up to its drive register, which keeps both enables low for two cycles around each A_BIST_EN edge.
  assign bist_enable_next = mode_history[2];
  assign functional_quiet = !bist_mode && (mode_history == 4'b0000);
  assign bist_quiet = bist_mode && (mode_history == 4'b1111);

  // read expectation through drive, macro and capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      expected <= '0;
    end else begin
      read_pending <= {read_pending[2:1], bist_command && bist_read && bist_quiet};
      expected <= {expected[2:1], bist_data};
    end
  end

  // compare every bit of every bank
  for (genvar b = 0; b < 4; b++) begin : g_compare
    assign mismatch[b] = read_pending[3] && (capture_data[64*b +: 64] != {64{expected[3]}});
  end

  // sticky flags, a new failure wins over a clear
  assign clear = bist_command && bist_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else begin
      fail <= (fail & {4{!clear}}) | mismatch;
    end
  end

endmodule
