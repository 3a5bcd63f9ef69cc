// Pad patch maximum

module hde_pad_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         clear,
  input  logic [191:0] capture_heights,
  input  logic         pad_first,
  input  logic         pad_second,
  input  logic [1:0]   pad_shift,
  input  logic [2:0]   heading,
  output logic [47:0]  heading_heights,
  output logic [5:0]   pads_done
);

  localparam int PADS = hde_pkg::GEOMETRY_ENTRIES;

  logic [11:0] bank_peak [4];
  logic [11:0] bank_peak_q [4];
  logic        first_q;
  logic        second_q;
  logic [11:0] word_peak_q;
  logic        word_first_q;
  logic        word_second_q;
  logic [11:0] held_q;
  logic [11:0] lower_pair;
  logic [11:0] upper_pair;
  logic [11:0] word_peak;
  logic [11:0] patch_peak;
  logic [4:0]  pad_count;
  logic        pad_full;
  logic [11:0] pad_height [PADS];
  logic [3:0]  first_fields;
  logic [3:0]  second_fields;

  function automatic logic [11:0] larger(input logic [11:0] a, input logic [11:0] b);
    return (a > b) ? a : b;
  endfunction

  // Keep the fields of the patch: at or right of the shift in the first word, left of it in the second.
  assign first_fields = 4'b1111 << pad_shift;
  assign second_fields = ~first_fields;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [11:0] field [4];

    for (genvar f = 0; f < 4; f++) begin : g_field
      logic take;

      assign take = pad_first ? first_fields[f] : (pad_second && second_fields[f]);
      assign field[f] = take ? capture_heights[12*(4*b + f) +: 12] : 12'd0;
    end

    assign bank_peak[b] = larger(larger(field[0], field[1]), larger(field[2], field[3]));
  end

  // bank and word maxima
  assign lower_pair = larger(bank_peak_q[0], bank_peak_q[1]);
  assign upper_pair = larger(bank_peak_q[2], bank_peak_q[3]);
  assign word_peak = larger(lower_pair, upper_pair);
  assign patch_peak = larger(held_q, word_peak_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        bank_peak_q[b] <= '0;
      end
      first_q <= 1'b0;
      second_q <= 1'b0;
      word_peak_q <= '0;
      word_first_q <= 1'b0;
      word_second_q <= 1'b0;
      held_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_peak_q[b] <= bank_peak[b];
      end
      first_q <= pad_first;
      second_q <= pad_second;
      word_peak_q <= word_peak;
      word_first_q <= first_q;
      word_second_q <= second_q;
      if (word_first_q) begin
        held_q <= word_peak_q;
      end
    end
  end

  // patch count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_count <= '0;
      pad_full <= 1'b0;
    end else if (clear) begin
      pad_count <= '0;
      pad_full <= 1'b0;
    end else if (word_second_q) begin
      pad_count <= pad_count + 5'd1;
      pad_full <= pad_full || (pad_count == 5'(PADS - 1));
    end
  end

  assign pads_done = {pad_full, pad_count};

  // pad heights, one gated entry each
  for (genvar i = 0; i < PADS; i++) begin : g_pad
    logic        entry_clk;
    logic [11:0] height_q;

    hde_clock_gate u_gate (
      .clk(clk),
      .enable(word_second_q && (pad_count == 5'(i))),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        height_q <= '0;
      end else begin
        height_q <= patch_peak;
      end
    end

    assign pad_height[i] = height_q;
  end

  // four legs of one heading
  for (genvar l = 0; l < 4; l++) begin : g_leg
    assign heading_heights[12*l +: 12] = pad_height[{heading, 2'(l)}];
  end

endmodule
