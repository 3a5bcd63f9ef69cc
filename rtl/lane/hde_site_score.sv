// Site score and result beats

module hde_site_score (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       hold,
  input  logic                                       site_begin,
  input  logic                                       edge_result,
  input  logic [8:0]                                 site_index,
  input  logic                                       check_fail,
  input  logic [7:0]                                 tilt_limit,
  input  logic [7:0]                                 clearance_limit,
  input  logic [hde_pkg::HEADINGS_PER_PASS-1:0]      result_valid,
  input  logic [hde_pkg::HEADINGS_PER_PASS-1:0][3:0] result_heading,
  input  logic [hde_pkg::HEADINGS_PER_PASS-1:0][7:0] result_clearance,
  input  logic [hde_pkg::HEADINGS_PER_PASS-1:0][7:0] result_tilt,
  input  logic [hde_pkg::HEADINGS_PER_PASS-1:0]      result_degenerate,
  output logic [2:0]                                 passes_retired,
  output logic                                       beat_valid,
  output logic [7:0]                                 beat_data
);

  localparam int PER_PASS = hde_pkg::HEADINGS_PER_PASS;

  // ordering key: unsafe, clearance, tilt, heading; the smallest wins
  typedef struct packed {
    logic       valid;
    logic       unsafe;
    logic [7:0] clearance;
    logic [7:0] tilt;
    logic [2:0] heading;
  } key_t;

  key_t        key_q [PER_PASS];
  logic        fold_q;
  key_t        best_q;
  logic        finish_q;
  logic        check_q;
  logic [31:0] word_q;
  logic [2:0]  beats_left;

  key_t        candidate [4];
  key_t        lower_pair;
  key_t        upper_pair;
  key_t        best;
  logic [31:0] word;

  function automatic key_t smaller(input key_t a, input key_t b);
    if (a.valid && (!b.valid || (a[19:0] < b[19:0]))) begin
      return a;
    end
    return b;
  endfunction

  // safety of each heading of the pass; a degenerate plane has both codes at 255
  for (genvar k = 0; k < PER_PASS; k++) begin : g_key
    key_t key;

    assign key.valid = result_valid[k] && !result_heading[k][3];
    assign key.unsafe = result_degenerate[k] || (result_tilt[k] > tilt_limit) || (result_clearance[k] > clearance_limit);
    assign key.clearance = result_degenerate[k] ? 8'hff : result_clearance[k];
    assign key.tilt = result_degenerate[k] ? 8'hff : result_tilt[k];
    assign key.heading = result_heading[k][2:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        key_q[k] <= '0;
      end else begin
        key_q[k] <= key;
      end
    end
  end

  // fold the pass's headings into the best one
  for (genvar k = 0; k < 4; k++) begin : g_candidate
    if (k < PER_PASS) begin : g_heading
      assign candidate[k] = key_q[k];
    end else if (k == 3) begin : g_best
      assign candidate[k] = best_q;
    end else begin : g_unused
      assign candidate[k] = '0;
    end
  end

  assign lower_pair = smaller(candidate[0], candidate[1]);
  assign upper_pair = smaller(candidate[2], candidate[3]);
  assign best = smaller(lower_pair, upper_pair);

  // result word
  always_comb begin
    word = {23'd0, site_index};
    if (check_q) begin
      word[hde_pkg::RESULT_CHECK] = 1'b1;
    end else begin
      word[hde_pkg::RESULT_SAFE] = !best_q.unsafe;
      word[hde_pkg::RESULT_HEADING_LOW +: 3] = best_q.heading;
      word[hde_pkg::RESULT_TILT_LOW +: 8] = best_q.tilt;
      word[hde_pkg::RESULT_CLEARANCE_LOW +: 8] = best_q.clearance;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_q <= 1'b0;
      best_q <= '0;
      finish_q <= 1'b0;
      check_q <= 1'b0;
      passes_retired <= '0;
      word_q <= '0;
      beats_left <= '0;
    end else if (hold) begin
      fold_q <= 1'b0;
      finish_q <= 1'b0;
      beats_left <= '0;
    end else begin
      fold_q <= result_valid[0];
      finish_q <= fold_q && (passes_retired == 3'(hde_pkg::PASSES));
      if (site_begin) begin
        best_q <= '0;
        check_q <= 1'b0;
        passes_retired <= '0;
      end else begin
        if (fold_q) begin
          best_q <= best;
        end
        if (check_fail) begin
          check_q <= 1'b1;
        end
        if (result_valid[0]) begin
          passes_retired <= passes_retired + 3'd1;
        end
      end

      // four beats, bits 7:0 first
      if (edge_result) begin
        word_q <= {20'd0, 1'b1, 2'b00, site_index};
        beats_left <= 3'd4;
      end else if (finish_q) begin
        word_q <= word;
        beats_left <= 3'd4;
      end else if (beats_left != 3'd0) begin
        word_q <= {8'd0, word_q[31:8]};
        beats_left <= beats_left - 3'd1;
      end
    end
  end

  assign beat_valid = (beats_left != 3'd0);
  assign beat_data = word_q[7:0];

endmodule
