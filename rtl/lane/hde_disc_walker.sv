// Disc tile walker

module hde_disc_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic        step,
  input  logic [11:0] row_nonempty,
  output logic [3:0]  lookup_row,
  input  logic [19:0] lookup_widths,
  output logic        busy,
  output logic        tile_read,
  output logic        tile_first,
  output logic        tile_last,
  output logic [3:0]  tile_row,
  output logic [3:0]  tile_column,
  output logic [15:0] tile_mask
);

  localparam int TILE_ROWS = 12;

  logic [3:0]  row_q;
  logic [3:0]  position_q;
  logic [2:0]  span_q;
  logic [19:0] widths_q;
  logic [3:0]  next_row_q;
  logic [2:0]  next_span_q;
  logic [19:0] next_widths_q;
  logic [3:0]  first_row_q;
  logic [3:0]  last_row_q;
  logic [3:0]  second_row_q;
  logic        empty_q;

  logic [3:0]  first_row;
  logic [3:0]  last_row;
  logic [3:0]  following_row;
  logic [3:0]  second_row;
  logic [3:0]  source_row;
  logic [3:0]  source_position;
  logic [2:0]  source_span;
  logic [19:0] source_widths;
  logic        issue;
  logic        null_tile;
  logic        row_end;
  logic        pass_end;
  logic        current_pass_end;
  logic [4:0]  lower_width;
  logic [4:0]  upper_width;
  logic [4:0]  widest;
  logic [2:0]  lookup_span;

  // first and last rows holding disc samples
  always_comb begin
    first_row = 4'd0;
    last_row = 4'd0;
    for (int t = TILE_ROWS - 1; t >= 0; t--) begin
      if (row_nonempty[t]) begin
        first_row = 4'(t);
      end
    end
    for (int t = 0; t < TILE_ROWS; t++) begin
      if (row_nonempty[t]) begin
        last_row = 4'(t);
      end
    end
  end

  // tile in this cycle
  assign issue = start || step;
  assign null_tile = start && empty_q;
  assign source_row = start ? next_row_q : row_q;
  assign source_position = start ? 4'd0 : position_q;
  assign source_span = start ? next_span_q : span_q;
  assign source_widths = start ? next_widths_q : widths_q;
  assign row_end = (source_position == ({source_span, 1'b0} - 4'd1));
  assign pass_end = row_end && (source_row == last_row_q);
  assign current_pass_end = (position_q == ({span_q, 1'b0} - 4'd1)) && (row_q == last_row_q);

  // next rows holding disc samples, after the current row and after the first
  always_comb begin
    following_row = 4'd0;
    second_row = 4'd0;
    for (int t = TILE_ROWS - 1; t >= 0; t--) begin
      if (row_nonempty[t] && (4'(t) > row_q)) begin
        following_row = 4'(t);
      end
      if (row_nonempty[t] && (4'(t) > first_row_q)) begin
        second_row = 4'(t);
      end
    end
  end

  // Fetch the row after the current one, or the first row once a pass is over.
  always_comb begin
    if (start) begin
      lookup_row = second_row_q;
    end else if (busy && !(step && current_pass_end)) begin
      lookup_row = following_row;
    end else begin
      lookup_row = first_row_q;
    end
  end

  // tiles per side of the looked-up row
  assign lower_width = (lookup_widths[9:5] > lookup_widths[4:0]) ? lookup_widths[9:5] : lookup_widths[4:0];
  assign upper_width = (lookup_widths[19:15] > lookup_widths[14:10]) ? lookup_widths[19:15] : lookup_widths[14:10];
  assign widest = (upper_width > lower_width) ? upper_width : lower_width;

  assign lookup_span = 3'((6'(widest) + 6'd3) >> 2);

  // tile outputs
  assign tile_read = issue && !null_tile;
  assign tile_first = start;
  assign tile_last = null_tile || pass_end;
  assign tile_row = source_row;
  assign tile_column = source_position - {1'b0, source_span};

  // sample mask, row i of the tile in bits 4i to 4i+3
  for (genvar i = 0; i < 4; i++) begin : g_mask_row
    logic signed [6:0] width;

    assign width = signed'({2'b00, source_widths[5*i +: 5]});

    for (genvar j = 0; j < 4; j++) begin : g_mask_column
      logic signed [6:0] x;

      assign x = signed'({tile_column[3], tile_column, 2'(j)});
      assign tile_mask[4*i + j] = !null_tile && ((x + width) >= 7'sd0) && (x < width);
    end
  end

  // walker state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      row_q <= '0;
      position_q <= '0;
      span_q <= '0;
      widths_q <= '0;
      next_row_q <= '0;
      next_span_q <= '0;
      next_widths_q <= '0;
      first_row_q <= '0;
      last_row_q <= '0;
      second_row_q <= '0;
      empty_q <= 1'b1;
    end else begin
      first_row_q <= first_row;
      last_row_q <= last_row;
      second_row_q <= second_row;
      empty_q <= (row_nonempty == 12'd0);
      next_row_q <= lookup_row;
      next_span_q <= lookup_span;
      next_widths_q <= lookup_widths;
      if (clear) begin
        busy <= 1'b0;
      end else if (issue && !null_tile) begin
        if (pass_end) begin
          busy <= 1'b0;
        end else if (row_end) begin
          busy <= 1'b1;
          row_q <= next_row_q;
          position_q <= 4'd0;
          span_q <= next_span_q;
          widths_q <= next_widths_q;
        end else begin
          busy <= 1'b1;
          row_q <= source_row;
          position_q <= source_position + 4'd1;
          span_q <= source_span;
          widths_q <= source_widths;
        end
      end
    end
  end

endmodule
