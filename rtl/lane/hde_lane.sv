// Hazard evaluator lane

module hde_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bc_valid,
  input  logic [1:0]  bc_op,
  input  logic [10:0] bc_addr,
  input  logic [63:0] bc_data,
  input  logic [1:0]  lane_id,
  output logic        res_valid,
  output logic [7:0]  res_data,
  input  logic        mbist_en,
  output logic [3:0]  mbist_fail,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan ports, stitched by the flow
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  localparam int PER_PASS = hde_pkg::HEADINGS_PER_PASS;

  logic        bc_valid_q;
  logic [1:0]  bc_op_q;
  logic [10:0] bc_addr_q;
  logic [63:0] bc_data_q;
  logic [1:0]  lane_id_q;
  logic        mbist_q;

  logic        map_write;
  logic        bist_command;
  logic        site_start;
  logic        table_write;

  logic [4:0]  pad_entry;
  logic [5:0]  pad_row_offset;
  logic [5:0]  pad_column_offset;
  logic [2:0]  plane_heading;
  logic [23:0] plane_row_offsets;
  logic [23:0] plane_column_offsets;
  logic [3:0]  disc_row;
  logic [19:0] disc_widths;
  logic [11:0] row_nonempty;
  logic [7:0]  tilt_limit;
  logic [7:0]  clearance_limit;

  logic        read_valid;
  logic [3:0]  read_group;
  logic [1:0]  read_phase;
  logic [4:0]  read_word;
  logic        capture_read;
  logic        capture_pad_first;
  logic        capture_pad_second;
  logic [1:0]  capture_pad_shift;
  logic        capture_tile;
  logic        capture_set;
  logic        sample_tile;
  logic [15:0] sample_mask;
  logic [3:0]  sample_column;
  logic [3:0]  sample_row;
  logic [1:0]  sample_pass;
  logic        sample_first;
  logic        sample_last;
  logic        site_begin;
  logic        edge_result;
  logic [8:0]  site_index;

  logic         functional_quiet;
  logic         bist_quiet;
  logic         bist_enable_next;
  logic [3:0]   bist_fail;
  logic [255:0] capture_data;
  logic [191:0] capture_heights;
  logic [191:0] sample_heights;
  logic         check_fail;

  logic [47:0]  heading_heights;
  logic [5:0]   pads_done;
  logic [3:0]   planes_done;
  logic [2:0]   passes_retired;
  logic         plane_write;
  logic [2:0]   written_heading;
  logic signed [15:0] gradient_x;
  logic signed [15:0] gradient_y;
  logic signed [17:0] gradient_x3;
  logic signed [17:0] gradient_y3;
  logic signed [23:0] plane_base;
  logic [7:0]   plane_tilt;
  logic         plane_degenerate;
  logic         written_set;
  logic [2:0]   written_evaluator;

  logic [PER_PASS-1:0]      result_valid;
  logic [PER_PASS-1:0][3:0] result_heading;
  logic [PER_PASS-1:0][7:0] result_clearance;
  logic [PER_PASS-1:0][7:0] result_tilt;
  logic [PER_PASS-1:0]      result_degenerate;
  logic         beat_valid;
  logic [7:0]   beat_data;

  // input pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid_q <= 1'b0;
      bc_op_q <= '0;
      bc_addr_q <= '0;
      bc_data_q <= '0;
      lane_id_q <= '0;
      mbist_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
      bc_op_q <= bc_op;
      bc_addr_q <= bc_addr;
      bc_data_q <= bc_data;
      lane_id_q <= lane_id;
      mbist_q <= mbist_en;
    end
  end

  // broadcast decode
  assign map_write = bc_valid_q && (bc_op_q == hde_pkg::OP_MAP) && !mbist_q;
  assign bist_command = bc_valid_q && (bc_op_q == hde_pkg::OP_BIST) && mbist_q;
  assign site_start = bc_valid_q && (bc_op_q == hde_pkg::OP_SITE) && !mbist_q;
  assign table_write = bc_valid_q && (bc_op_q == hde_pkg::OP_TABLE);

  hde_lane_tables u_tables (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .table_write(table_write),
    .table_entry(bc_addr_q[6:0]),
    .table_data(bc_data_q[15:0]),
    .pad_entry(pad_entry),
    .pad_row_offset(pad_row_offset),
    .pad_column_offset(pad_column_offset),
    .plane_heading(plane_heading),
    .plane_row_offsets(plane_row_offsets),
    .plane_column_offsets(plane_column_offsets),
    .disc_row(disc_row),
    .disc_widths(disc_widths),
    .row_nonempty(row_nonempty),
    .tilt_limit(tilt_limit),
    .clearance_limit(clearance_limit)
  );

  hde_lane_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .hold(mbist_q),
    .site_start(site_start),
    .site_address(bc_addr_q[6:0]),
    .lane_id(lane_id_q),
    .pad_entry(pad_entry),
    .pad_row_offset(pad_row_offset),
    .pad_column_offset(pad_column_offset),
    .disc_row(disc_row),
    .disc_widths(disc_widths),
    .row_nonempty(row_nonempty),
    .planes_done(planes_done),
    .read_valid(read_valid),
    .read_group(read_group),
    .read_phase(read_phase),
    .read_word(read_word),
    .capture_read(capture_read),
    .capture_pad_first(capture_pad_first),
    .capture_pad_second(capture_pad_second),
    .capture_pad_shift(capture_pad_shift),
    .capture_tile(capture_tile),
    .capture_set(capture_set),
    .sample_tile(sample_tile),
    .sample_mask(sample_mask),
    .sample_column(sample_column),
    .sample_row(sample_row),
    .sample_pass(sample_pass),
    .sample_first(sample_first),
    .sample_last(sample_last),
    .site_begin(site_begin),
    .edge_result(edge_result),
    .site_index(site_index)
  );

  hde_lane_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .bist_mode(mbist_q),
    .bist_command(bist_command),
    .bist_read(bc_data_q[1]),
    .bist_data(bc_data_q[2]),
    .bist_clear(bc_data_q[3]),
    .capture_data(capture_data),
    .functional_quiet(functional_quiet),
    .bist_quiet(bist_quiet),
    .bist_enable_next(bist_enable_next),
    .fail(bist_fail)
  );

  hde_bank_read u_bank_read (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .map_write(map_write),
    .map_address(bc_addr_q),
    .map_data(bc_data_q),
    .read_valid(read_valid),
    .read_group(read_group),
    .read_phase(read_phase),
    .read_word(read_word),
    .bist_mode(mbist_q),
    .bist_command(bist_command),
    .bist_write(bc_data_q[0]),
    .bist_read(bc_data_q[1]),
    .bist_data(bc_data_q[2]),
    .bist_address(bc_addr_q[8:0]),
    .functional_quiet(functional_quiet),
    .bist_quiet(bist_quiet),
    .bist_enable_next(bist_enable_next),
    .check_valid(capture_read),
    .sample_load(capture_tile),
    .capture_data(capture_data),
    .capture_heights(capture_heights),
    .sample_heights(sample_heights),
    .check_fail(check_fail)
  );

  hde_pad_gather u_pad_gather (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .clear(site_begin),
    .capture_heights(capture_heights),
    .pad_first(capture_pad_first),
    .pad_second(capture_pad_second),
    .pad_shift(capture_pad_shift),
    .heading(plane_heading),
    .heading_heights(heading_heights),
    .pads_done(pads_done)
  );

  hde_plane_fit u_plane_fit (
    .clk(clk),
    .rst_n(rst_n),
    .clear(site_begin || mbist_q),
    .pads_done(pads_done),
    .passes_retired(passes_retired),
    .heading(plane_heading),
    .heading_heights(heading_heights),
    .heading_row_offsets(plane_row_offsets),
    .heading_column_offsets(plane_column_offsets),
    .planes_done(planes_done),
    .plane_write(plane_write),
    .gradient_x(gradient_x),
    .gradient_y(gradient_y),
    .gradient_x3(gradient_x3),
    .gradient_y3(gradient_y3),
    .plane_base(plane_base),
    .tilt(plane_tilt),
    .degenerate(plane_degenerate)
  );

  // heading h goes to evaluator h mod P, in the plane set of pass h div P
  assign written_heading = plane_heading;
  assign written_set = 1'(written_heading / 3'(PER_PASS));
  assign written_evaluator = written_heading % 3'(PER_PASS);

  for (genvar e = 0; e < PER_PASS; e++) begin : g_evaluator
    hde_plane_eval #(
      .INDEX(e)
    ) u_plane_eval (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .plane_write(plane_write && (written_evaluator == 3'(e))),
      .plane_set(written_set),
      .plane_gradient_x(gradient_x),
      .plane_gradient_y(gradient_y),
      .plane_gradient_x3(gradient_x3),
      .plane_gradient_y3(gradient_y3),
      .plane_base(plane_base),
      .plane_tilt(plane_tilt),
      .plane_degenerate(plane_degenerate),
      .capture_set(capture_set),
      .sample_heights(sample_heights),
      .tile_valid(sample_tile),
      .tile_mask(sample_mask),
      .tile_column(sample_column),
      .tile_row(sample_row),
      .tile_pass(sample_pass),
      .tile_first(sample_first),
      .tile_last(sample_last),
      .result_valid(result_valid[e]),
      .result_heading(result_heading[e]),
      .result_clearance(result_clearance[e]),
      .result_tilt(result_tilt[e]),
      .result_degenerate(result_degenerate[e])
    );
  end

  hde_site_score u_site_score (
    .clk(clk),
    .rst_n(rst_n),
    .hold(mbist_q),
    .site_begin(site_begin),
    .edge_result(edge_result),
    .site_index(site_index),
    .check_fail(check_fail),
    .tilt_limit(tilt_limit),
    .clearance_limit(clearance_limit),
    .result_valid(result_valid),
    .result_heading(result_heading),
    .result_clearance(result_clearance),
    .result_tilt(result_tilt),
    .result_degenerate(result_degenerate),
    .passes_retired(passes_retired),
    .beat_valid(beat_valid),
    .beat_data(beat_data)
  );

  // output pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
      mbist_fail <= '0;
    end else begin
      res_valid <= beat_valid;
      res_data <= beat_data;
      mbist_fail <= bist_fail;
    end
  end

  // The flow stitches the chains, so the ports start tied.
  assign scan_out = 2'b00;

endmodule
