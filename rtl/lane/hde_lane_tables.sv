// Lane geometry, disc and limit tables

module hde_lane_tables (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        table_write,
  input  logic [6:0]  table_entry,
  input  logic [15:0] table_data,
  input  logic [4:0]  pad_entry,
  output logic [5:0]  pad_row_offset,
  output logic [5:0]  pad_column_offset,
  input  logic [2:0]  plane_heading,
  output logic [23:0] plane_row_offsets,
  output logic [23:0] plane_column_offsets,
  input  logic [3:0]  disc_row,
  output logic [19:0] disc_widths,
  output logic [11:0] row_nonempty,
  output logic [7:0]  tilt_limit,
  output logic [7:0]  clearance_limit
);

  localparam int GEOMETRY = hde_pkg::GEOMETRY_ENTRIES;
  localparam int DISC = hde_pkg::DISC_ENTRIES;

  logic [5:0] row_offset [GEOMETRY];
  logic [5:0] column_offset [GEOMETRY];
  logic [4:0] half_width [DISC];

  // geometry entries
  for (genvar i = 0; i < GEOMETRY; i++) begin : g_geometry
    logic       load;
    logic       entry_clk;
    logic [5:0] row_q;
    logic [5:0] column_q;

    assign load = table_write && (table_entry == 7'(i));

    hde_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_q <= '0;
        column_q <= '0;
      end else begin
        row_q <= table_data[5:0];
        column_q <= table_data[13:8];
      end
    end

    assign row_offset[i] = row_q;
    assign column_offset[i] = column_q;
  end

  // disc half-widths
  for (genvar i = 0; i < DISC; i++) begin : g_disc
    logic       load;
    logic       entry_clk;
    logic [4:0] width_q;

    assign load = table_write && (table_entry == 7'(hde_pkg::TABLE_DISC_BASE + i));

    hde_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        width_q <= '0;
      end else begin
        width_q <= table_data[4:0];
      end
    end

    assign half_width[i] = width_q;
  end

  // limits
  logic limits_load;
  logic limits_clk;

  assign limits_load = table_write && (table_entry == 7'(hde_pkg::TABLE_LIMITS));

  hde_clock_gate u_limits_gate (
    .clk(clk),
    .enable(limits_load),
    .test_enable(test_mode),
    .gated_clk(limits_clk)
  );

  always_ff @(posedge limits_clk or negedge rst_n) begin
    if (!rst_n) begin
      tilt_limit <= '0;
      clearance_limit <= '0;
    end else begin
      tilt_limit <= table_data[7:0];
      clearance_limit <= table_data[15:8];
    end
  end

  // pad lookup
  assign pad_row_offset = row_offset[pad_entry];
  assign pad_column_offset = column_offset[pad_entry];

  // four legs of one heading
  for (genvar l = 0; l < 4; l++) begin : g_plane_leg
    assign plane_row_offsets[6*l +: 6] = row_offset[{plane_heading, 2'(l)}];
    assign plane_column_offsets[6*l +: 6] = column_offset[{plane_heading, 2'(l)}];
  end

  // four rows of one tile row
  for (genvar i = 0; i < 4; i++) begin : g_disc_read
    logic [5:0] entry;

    assign entry = {disc_row, 2'(i)};
    assign disc_widths[5*i +: 5] = (entry < 6'(DISC)) ? half_width[entry] : 5'd0;
  end

  // tile rows holding any disc sample
  for (genvar t = 0; t < DISC / 4; t++) begin : g_row_flag
    assign row_nonempty[t] = |{half_width[4*t], half_width[4*t+1], half_width[4*t+2], half_width[4*t+3]};
  end

endmodule
