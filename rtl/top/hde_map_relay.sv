// Map word relay stage

module hde_map_relay
  import hde_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [WORD_BITS-1:0] in_word,
  input  logic                 in_last,
  input  logic                 in_first,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [WORD_BITS-1:0] out_word,
  output logic                 out_last,
  output logic                 out_first
);

  // handshake
  logic take;
  logic pass;
  logic valid_next;
  logic valid_q;
  logic ready_q;

  assign take = in_valid && ready_q;
  assign pass = valid_q && out_ready;
  assign valid_next = take || (valid_q && !pass);

  // The ready is registered, so a beat is taken at most every second cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
      ready_q <= !valid_next;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = valid_q;

  // word
  logic [WORD_BITS-1:0] word_q;
  logic                 last_q;
  logic                 first_q;

  always_ff @(posedge clk) begin
    if (take) begin
      word_q <= in_word;
      last_q <= in_last;
      first_q <= in_first;
    end
  end

  assign out_word = word_q;
  assign out_last = last_q;
  assign out_first = first_q;

endmodule
