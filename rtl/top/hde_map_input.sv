// Map stream input stage

module hde_map_input
  import hde_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [63:0]          s_map_tdata,
  input  logic                 s_map_tvalid,
  output logic                 s_map_tready,
  input  logic                 s_map_tlast,
  input  logic                 s_map_tuser,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [WORD_BITS-1:0] out_word,
  output logic                 out_last,
  output logic                 out_first
);

  localparam int SAMPLES = WORD_BITS / FIELD_BITS;

  // handshake
  logic take;
  logic pass;
  logic valid_next;
  logic valid_q;
  logic ready_q;

  assign take = s_map_tvalid && ready_q;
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

  assign s_map_tready = ready_q;

  // pin registers
  logic [SAMPLES*SAMPLE_BITS-1:0] samples_q;
  logic                           last_q;
  logic                           first_q;

  always_ff @(posedge clk) begin
    if (take) begin
      for (int i = 0; i < SAMPLES; i++) begin
        samples_q[SAMPLE_BITS*i +: SAMPLE_BITS] <= s_map_tdata[FIELD_BITS*i +: SAMPLE_BITS];
      end
      last_q <= s_map_tlast;
      first_q <= s_map_tuser;
    end
  end

  // residue encoders
  always_comb begin
    for (int i = 0; i < SAMPLES; i++) begin
      out_word[FIELD_BITS*i +: SAMPLE_BITS] = samples_q[SAMPLE_BITS*i +: SAMPLE_BITS];
      out_word[FIELD_BITS*i+SAMPLE_BITS +: CHECK_BITS] = residue(samples_q[SAMPLE_BITS*i +: SAMPLE_BITS]);
    end
  end

  assign out_valid = valid_q;
  assign out_last = last_q;
  assign out_first = first_q;

  // bits 15:12 of each field are replaced by the check
  logic unused_check_fields;

  assign unused_check_fields = ^{s_map_tdata[63:60], s_map_tdata[47:44], s_map_tdata[31:28], s_map_tdata[15:12]};

endmodule
