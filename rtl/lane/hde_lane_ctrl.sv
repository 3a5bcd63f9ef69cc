// Lane slot and site sequencing

module hde_lane_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        site_start,
  input  logic [6:0]  site_address,
  input  logic [1:0]  lane_id,
  output logic [4:0]  pad_entry,
  input  logic [5:0]  pad_row_offset,
  input  logic [5:0]  pad_column_offset,
  output logic [3:0]  disc_row,
  input  logic [19:0] disc_widths,
  input  logic [11:0] row_nonempty,
  input  logic [3:0]  planes_done,
  output logic        read_valid,
  output logic [3:0]  read_group,
  output logic [1:0]  read_phase,
  output logic [4:0]  read_word,
  output logic        capture_read,
  output logic        capture_pad_first,
  output logic        capture_pad_second,
  output logic [1:0]  capture_pad_shift,
  output logic        capture_tile,
  output logic        capture_set,
  output logic        sample_tile,
  output logic [15:0] sample_mask,
  output logic [3:0]  sample_column,
  output logic [3:0]  sample_row,
  output logic [1:0]  sample_pass,
  output logic        sample_first,
  output logic        sample_last,
  output logic        site_begin,
  output logic        edge_result,
  output logic [8:0]  site_index
);

  localparam int PER_PASS = hde_pkg::HEADINGS_PER_PASS;
  localparam int PASSES = hde_pkg::PASSES;

  typedef struct packed {
    logic        read;
    logic        pad_first;
    logic        pad_second;
    logic [1:0]  pad_shift;
    logic        tile;
    logic [15:0] mask;
    logic [3:0]  column;
    logic [3:0]  row;
    logic [1:0]  pass;
    logic        first;
    logic        last;
  } read_tag_t;

  logic [2:0]  slot;
  logic        issue_open;
  logic [4:0]  site_row;
  logic [3:0]  site_column;
  logic        pads_active;
  logic        disc_active;
  logic [4:0]  pad_count;
  logic        pad_second;
  logic [5:0]  pad_row_q;
  logic [6:0]  pad_column_q;
  logic [1:0]  pass_count;

  logic [4:0]  start_row;
  logic [3:0]  start_column;
  logic        start_interior;
  logic [5:0]  pad_row;
  logic [6:0]  pad_column;
  logic [4:0]  pass_need_full;
  logic [3:0]  pass_need;
  logic [4:0]  following_need_full;
  logic [3:0]  following_need;
  logic        pass_ready;
  logic        walker_start;
  logic        walker_step;
  logic        walker_busy;
  logic        tile_read;
  logic        tile_first;
  logic        tile_last;
  logic [3:0]  tile_row;
  logic [3:0]  tile_column;
  logic [15:0] tile_mask;
  logic        tile_issue;
  read_tag_t   issue_tag;
  read_tag_t   drive_tag;
  read_tag_t   output_tag;
  read_tag_t   capture_tag;

  // slot counter, loaded from each site start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (hold) begin
      slot <= '0;
    end else if (site_start) begin
      slot <= 3'(hde_pkg::SLOT_SITE + 1);
    end else begin
      slot <= slot + 3'd1;
    end
  end

  // An issue in slot 0 would reach the banks together with the map write.
  assign issue_open = (slot != 3'(hde_pkg::SLOT_WRITE));

  // site decode
  assign start_row = site_address[6:2];
  assign start_column = {site_address[1:0], lane_id};
  assign start_interior = (start_row >= 5'd6) && (start_row <= 5'd25) && (start_column >= 4'd3) && (start_column <= 4'd12);
  assign site_index = {site_row, site_column};

  // pad address
  assign pad_entry = pad_count;
  assign pad_row = {site_row[3:0], 2'b00} + pad_row_offset;
  assign pad_column = {site_column, 3'b000} + {pad_column_offset[5], pad_column_offset};

  // headings that a pass needs planed
  assign pass_need_full = (5'(pass_count) + 5'd1) * 5'(PER_PASS);
  assign pass_need = (pass_need_full > 5'd8) ? 4'd8 : pass_need_full[3:0];
  assign following_need_full = (5'(pass_count) + 5'd2) * 5'(PER_PASS);
  assign following_need = (following_need_full > 5'd8) ? 4'd8 : following_need_full[3:0];

  // disc passes
  assign walker_start = disc_active && !walker_busy && pass_ready && issue_open;
  assign walker_step = walker_busy && issue_open;
  assign tile_issue = walker_start || walker_step;

  hde_disc_walker u_walker (
    .clk(clk),
    .rst_n(rst_n),
    .clear(hold || site_start),
    .start(walker_start),
    .step(walker_step),
    .row_nonempty(row_nonempty),
    .lookup_row(disc_row),
    .lookup_widths(disc_widths),
    .busy(walker_busy),
    .tile_read(tile_read),
    .tile_first(tile_first),
    .tile_last(tile_last),
    .tile_row(tile_row),
    .tile_column(tile_column),
    .tile_mask(tile_mask)
  );

  // read request and its tag
  always_comb begin
    read_valid = 1'b0;
    read_group = pad_row_q[5:2];
    read_phase = pad_row_q[1:0];
    read_word = pad_column_q[6:2] + 5'd1;
    issue_tag = '0;
    if (pads_active && issue_open) begin
      if (!pad_second) begin
        read_valid = 1'b1;
        read_group = pad_row[5:2];
        read_phase = pad_row[1:0];
        read_word = pad_column[6:2];
        issue_tag.read = 1'b1;
        issue_tag.pad_first = 1'b1;
        issue_tag.pad_shift = pad_column[1:0];
      end else begin
        read_valid = (pad_column_q[1:0] != 2'd0);
        issue_tag.read = read_valid;
        issue_tag.pad_second = 1'b1;
        issue_tag.pad_shift = pad_column_q[1:0];
      end
    end else if (tile_issue) begin
      read_valid = tile_read;
      read_group = site_row[3:0] + tile_row - 4'd6;
      read_phase = 2'd0;
      read_word = {site_column, 1'b0} + {tile_column[3], tile_column};
      issue_tag.read = tile_read;
      issue_tag.tile = 1'b1;
      issue_tag.mask = tile_mask;
      issue_tag.column = tile_column;
      issue_tag.row = tile_row - 4'd6;
      issue_tag.pass = pass_count;
      issue_tag.first = tile_first;
      issue_tag.last = tile_last;
    end
  end

  // site sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      site_row <= '0;
      site_column <= '0;
      pads_active <= 1'b0;
      disc_active <= 1'b0;
      pad_count <= '0;
      pad_second <= 1'b0;
      pad_row_q <= '0;
      pad_column_q <= '0;
      pass_count <= '0;
      site_begin <= 1'b0;
      edge_result <= 1'b0;
      pass_ready <= 1'b0;
    end else if (hold) begin
      pads_active <= 1'b0;
      disc_active <= 1'b0;
      site_begin <= 1'b0;
      edge_result <= 1'b0;
    end else begin
      // The planes of the pass come from a register, so a pass that ends looks at the next pass's headings.
      if (tile_issue && tile_last) begin
        pass_ready <= (planes_done >= following_need);
      end else begin
        pass_ready <= (planes_done >= pass_need);
      end
      site_begin <= site_start;
      edge_result <= site_start && !start_interior;
      if (site_start) begin
        site_row <= start_row;
        site_column <= start_column;
        pads_active <= start_interior;
        disc_active <= 1'b0;
        pad_count <= '0;
        pad_second <= 1'b0;
        pass_count <= '0;
      end else if (pads_active && issue_open) begin
        pad_second <= !pad_second;
        if (!pad_second) begin
          pad_row_q <= pad_row;
          pad_column_q <= pad_column;
        end else begin
          pad_count <= pad_count + 5'd1;
          if (pad_count == 5'(hde_pkg::GEOMETRY_ENTRIES - 1)) begin
            pads_active <= 1'b0;
            disc_active <= 1'b1;
          end
        end
      end else if (tile_issue && tile_last) begin
        pass_count <= pass_count + 2'd1;
        if (pass_count == 2'(PASSES - 1)) begin
          disc_active <= 1'b0;
        end
      end
    end
  end

  // tag pipeline to the capture and sample registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_tag <= '0;
      output_tag <= '0;
      capture_tag <= '0;
      sample_tile <= 1'b0;
      sample_mask <= '0;
      sample_column <= '0;
      sample_row <= '0;
      sample_pass <= '0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      drive_tag <= issue_tag;
      output_tag <= drive_tag;
      capture_tag <= output_tag;
      sample_tile <= capture_tag.tile;
      sample_mask <= capture_tag.mask;
      sample_column <= capture_tag.column;
      sample_row <= capture_tag.row;
      sample_pass <= capture_tag.pass;
      sample_first <= capture_tag.first;
      sample_last <= capture_tag.last;
    end
  end

  assign capture_read = capture_tag.read;
  assign capture_pad_first = capture_tag.pad_first;
  assign capture_pad_second = capture_tag.pad_second;
  assign capture_pad_shift = capture_tag.pad_shift;
  assign capture_tile = capture_tag.tile;
  assign capture_set = capture_tag.pass[0];

endmodule
