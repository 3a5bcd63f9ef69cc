// Disc height above one heading's plane

module hde_plane_eval #(
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               plane_write,
  input  logic               plane_set,
  input  logic signed [15:0] plane_gradient_x,
  input  logic signed [15:0] plane_gradient_y,
  input  logic signed [17:0] plane_gradient_x3,
  input  logic signed [17:0] plane_gradient_y3,
  input  logic signed [23:0] plane_base,
  input  logic [7:0]         plane_tilt,
  input  logic               plane_degenerate,
  input  logic               capture_set,
  input  logic [191:0]       sample_heights,
  input  logic               tile_valid,
  input  logic [15:0]        tile_mask,
  input  logic [3:0]         tile_column,
  input  logic [3:0]         tile_row,
  input  logic [1:0]         tile_pass,
  input  logic               tile_first,
  input  logic               tile_last,
  output logic               result_valid,
  output logic [3:0]         result_heading,
  output logic [7:0]         result_clearance,
  output logic [7:0]         result_tilt,
  output logic               result_degenerate
);

  // heights carry a valid flag in bit 22 and a signed value in bits 21:0
  typedef logic [22:0] height_t;

  typedef struct packed {
    logic       valid;
    logic       set;
    logic [1:0] pass;
    logic       first;
    logic       last;
  } stage_tag_t;

  logic signed [15:0] set_gradient_x [2];
  logic signed [15:0] set_gradient_y [2];
  logic signed [17:0] set_gradient_x3 [2];
  logic signed [17:0] set_gradient_y3 [2];
  logic signed [23:0] set_base [2];
  logic [7:0]         set_tilt [2];
  logic               set_degenerate [2];

  stage_tag_t         sample_tag;
  logic signed [15:0] sample_gradient_x;
  logic signed [17:0] sample_gradient_x3;
  logic signed [15:0] sample_gradient_y;
  stage_tag_t         pair_tag;
  stage_tag_t         row_tag;
  stage_tag_t         tile_tag;
  stage_tag_t         code_tag;
  height_t            pair_q [8];
  logic signed [19:0] product_x_q;
  logic signed [19:0] product_y_q;
  height_t            row_q [4];
  logic signed [23:0] base_q;
  height_t            tile_q;
  logic signed [23:0] tile_base_q;
  logic [7:0]         code_q;
  logic [7:0]         running_q;

  logic signed [3:0]  column_signed;
  logic signed [3:0]  row_signed;
  logic signed [21:0] column_offset [4];
  logic signed [21:0] row_offset [4];
  height_t            pair [8];
  height_t            row_height [4];
  height_t            tile_height;
  logic signed [19:0] product_x;
  logic signed [19:0] product_y;
  logic signed [23:0] base;
  logic signed [23:0] excess;
  logic [7:0]         code;
  logic [7:0]         running;

  function automatic height_t higher(input height_t a, input height_t b);
    if (a[22] && (!b[22] || ($signed(a[21:0]) >= $signed(b[21:0])))) begin
      return a;
    end
    return b;
  endfunction

  // two plane sets, so that the next pass's planes load while this pass runs
  for (genvar k = 0; k < 2; k++) begin : g_set
    logic               load;
    logic               set_clk;
    logic signed [15:0] gradient_x_q;
    logic signed [15:0] gradient_y_q;
    logic signed [17:0] gradient_x3_q;
    logic signed [17:0] gradient_y3_q;
    logic signed [23:0] stored_base_q;
    logic [7:0]         tilt_q;
    logic               degenerate_q;

    assign load = plane_write && (plane_set == 1'(k));

    hde_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(test_mode),
      .gated_clk(set_clk)
    );

    always_ff @(posedge set_clk or negedge rst_n) begin
      if (!rst_n) begin
        gradient_x_q <= '0;
        gradient_y_q <= '0;
        gradient_x3_q <= '0;
        gradient_y3_q <= '0;
        stored_base_q <= '0;
        tilt_q <= '0;
        degenerate_q <= 1'b0;
      end else begin
        gradient_x_q <= plane_gradient_x;
        gradient_y_q <= plane_gradient_y;
        gradient_x3_q <= plane_gradient_x3;
        gradient_y3_q <= plane_gradient_y3;
        stored_base_q <= plane_base;
        tilt_q <= plane_tilt;
        degenerate_q <= plane_degenerate;
      end
    end

    assign set_gradient_x[k] = gradient_x_q;
    assign set_gradient_y[k] = gradient_y_q;
    assign set_gradient_x3[k] = gradient_x3_q;
    assign set_gradient_y3[k] = gradient_y3_q;
    assign set_base[k] = stored_base_q;
    assign set_tilt[k] = tilt_q;
    assign set_degenerate[k] = degenerate_q;
  end

  assign sample_tag.valid = tile_valid;
  assign sample_tag.set = tile_pass[0];
  assign sample_tag.pass = tile_pass;
  assign sample_tag.first = tile_first;
  assign sample_tag.last = tile_last;
  assign column_signed = tile_column;
  assign row_signed = tile_row;

  // Select the tile's plane set while its samples are captured, to keep the set mux out of the first stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_gradient_x <= '0;
      sample_gradient_x3 <= '0;
      sample_gradient_y <= '0;
    end else begin
      sample_gradient_x <= set_gradient_x[capture_set];
      sample_gradient_x3 <= set_gradient_x3[capture_set];
      sample_gradient_y <= set_gradient_y[capture_set];
    end
  end

  // column terms of the plane
  assign column_offset[0] = '0;
  assign column_offset[1] = 22'(sample_gradient_x);
  assign column_offset[2] = 22'(sample_gradient_x) <<< 1;
  assign column_offset[3] = 22'(sample_gradient_x3);

  // sample heights less the column terms, best of each pair
  for (genvar i = 0; i < 4; i++) begin : g_pair_row
    height_t sample [4];

    for (genvar j = 0; j < 4; j++) begin : g_sample
      logic signed [21:0] scaled;

      assign scaled = signed'({2'b00, sample_heights[12*(4*i + j) +: 12], 8'd0});
      assign sample[j] = {tile_mask[4*i + j], 22'(scaled - column_offset[j])};
    end

    assign pair[2*i] = higher(sample[0], sample[1]);
    assign pair[2*i + 1] = higher(sample[2], sample[3]);
  end

  // tile position terms
  assign product_x = sample_gradient_x * column_signed;
  assign product_y = sample_gradient_y * row_signed;

  // row terms of the plane
  assign row_offset[0] = '0;
  assign row_offset[1] = 22'(set_gradient_y[pair_tag.set]);
  assign row_offset[2] = 22'(set_gradient_y[pair_tag.set]) <<< 1;
  assign row_offset[3] = 22'(set_gradient_y3[pair_tag.set]);

  for (genvar i = 0; i < 4; i++) begin : g_row
    height_t best;

    assign best = higher(pair_q[2*i], pair_q[2*i + 1]);
    assign row_height[i] = {best[22], 22'($signed(best[21:0]) - row_offset[i])};
  end

  // plane at the tile's first sample
  assign base = set_base[pair_tag.set] + (24'(product_x_q) <<< 2) + (24'(product_y_q) <<< 2);

  // tile maximum
  assign tile_height = higher(higher(row_q[0], row_q[1]), higher(row_q[2], row_q[3]));

  // clearance code of the tile
  assign excess = 24'($signed(tile_q[21:0])) - tile_base_q;

  always_comb begin
    if (!tile_q[22] || excess[23] || (excess == 24'sd0)) begin
      code = 8'd0;
    end else if (excess[22:16] != 7'd0) begin
      code = 8'hff;
    end else begin
      code = excess[15:8];
    end
  end

  // running maximum, a one-cycle compare and select
  assign running = (code_tag.first || (code_q > running_q)) ? code_q : running_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_tag <= '0;
      row_tag <= '0;
      tile_tag <= '0;
      code_tag <= '0;
      for (int k = 0; k < 8; k++) begin
        pair_q[k] <= '0;
      end
      product_x_q <= '0;
      product_y_q <= '0;
      for (int i = 0; i < 4; i++) begin
        row_q[i] <= '0;
      end
      base_q <= '0;
      tile_q <= '0;
      tile_base_q <= '0;
      code_q <= '0;
      running_q <= '0;
      result_valid <= 1'b0;
      result_heading <= '0;
      result_clearance <= '0;
      result_tilt <= '0;
      result_degenerate <= 1'b0;
    end else begin
      pair_tag <= sample_tag;
      row_tag <= pair_tag;
      tile_tag <= row_tag;
      code_tag <= tile_tag;
      for (int k = 0; k < 8; k++) begin
        pair_q[k] <= pair[k];
      end
      product_x_q <= product_x;
      product_y_q <= product_y;
      for (int i = 0; i < 4; i++) begin
        row_q[i] <= row_height[i];
      end
      base_q <= base;
      tile_q <= tile_height;
      tile_base_q <= base_q;
      code_q <= code;
      if (code_tag.valid) begin
        running_q <= running;
      end
      result_valid <= code_tag.valid && code_tag.last;
      if (code_tag.valid && code_tag.last) begin
        result_heading <= 4'(code_tag.pass) * 4'(hde_pkg::HEADINGS_PER_PASS) + 4'(INDEX);
        result_clearance <= running;
        result_tilt <= set_tilt[code_tag.set];
        result_degenerate <= set_degenerate[code_tag.set];
      end
    end
  end

endmodule
