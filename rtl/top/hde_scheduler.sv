// Slot scheduler and broadcast register

module hde_scheduler
  import hde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold_rst_n,

  input  logic        run,
  input  logic        register_rst_n,

  input  logic        head_valid,
  input  logic [63:0] head_word,
  input  logic [9:0]  head_row,
  input  logic [4:0]  head_column,
  output logic        head_pop,

  output logic [6:0]  table_index,
  input  logic [15:0] table_data,
  output logic        table_forward,

  input  logic        bist_select,
  input  logic        bist_command_valid,
  input  logic [8:0]  bist_command_address,
  input  logic [3:0]  bist_command_data,

  output logic        bc_valid,
  output logic [1:0]  bc_op,
  output logic [10:0] bc_addr,
  output logic [63:0] bc_data,

  output logic        group_start,
  output logic [4:0]  group_row,
  output logic [1:0]  group_index,
  input  logic        group_done,

  output logic        busy
);

  localparam int BAND_SPARE_ROWS = 40;
  localparam int LAST_ENTRY = TABLE_LIMITS;
  localparam int WINDOW_BELOW = 27;

  typedef enum logic [1:0] {
    IDLE,
    FORWARD,
    SITE,
    WAIT
  } state_t;

  state_t      state_q;
  logic [2:0]  slot_q;
  logic [2:0]  slot_next;
  logic        write_ok_q;
  logic [9:0]  rows_done_q;
  logic [2:0]  frame_q;
  logic [4:0]  site_row_q;
  logic [1:0]  site_group_q;
  logic        pending_q;
  logic [2:0]  pending_frame_q;
  logic [6:0]  entry_q;

  assign slot_next = slot_q + 3'd1;

  // band protection
  logic [9:0] oldest_row;
  logic [9:0] row_distance;
  logic       frame_active;

  assign frame_active = state_q != IDLE;
  assign oldest_row = {frame_q, site_row_q, 2'b00};
  assign row_distance = head_row - oldest_row;

  // write slot
  logic head_first;
  logic write_now;
  logic new_frame;

  assign head_first = (head_row[6:0] == 7'd0) && (head_column == 5'd0);
  assign write_now = (slot_next == 3'(SLOT_WRITE)) && write_ok_q;
  assign new_frame = write_now && head_first && run;
  assign head_pop = write_now;

  // site row start rule
  logic [6:0] needed_row;
  logic [9:0] rows_in_frame;
  logic       row_ready;

  assign needed_row = (site_row_q >= 5'd25) ? 7'd127 : {site_row_q, 2'b00} + 7'(WINDOW_BELOW);
  assign rows_in_frame = rows_done_q - {frame_q, 7'd0};
  assign row_ready = rows_in_frame > {3'd0, needed_row};

  // slot decisions
  logic start_now;
  logic forward_now;
  logic last_group;
  logic frame_finish;

  assign start_now = (state_q == SITE) && (slot_next == 3'(SLOT_SITE)) && row_ready;
  assign forward_now = (state_q == FORWARD) && (slot_next >= 3'd2) && register_rst_n;
  assign last_group = (site_row_q == 5'(SITE_ROWS - 1)) && (site_group_q == 2'd3);
  assign frame_finish = (state_q == WAIT) && group_done && last_group;

  assign table_index = entry_q;
  assign table_forward = state_q == FORWARD;

  // slot counter and write permission
  always_ff @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      slot_q <= 3'(SLOTS - 1);
      write_ok_q <= 1'b0;
      rows_done_q <= 10'd0;
    end else begin
      slot_q <= slot_next;
      write_ok_q <= head_valid && !write_now && (!frame_active || row_distance < 10'(BAND_SPARE_ROWS));

      // A new frame's first word marks every earlier row written, which covers short frames.
      if (head_valid && head_first) begin
        rows_done_q <= head_row;
      end else if (write_now && (head_column == 5'd31)) begin
        rows_done_q <= head_row + 10'd1;
      end
    end
  end

  // frame and site sequencing
  always_ff @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      state_q <= IDLE;
      frame_q <= 3'd0;
      site_row_q <= 5'd0;
      site_group_q <= 2'd0;
      pending_q <= 1'b0;
      pending_frame_q <= 3'd0;
      entry_q <= 7'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (new_frame) begin
            state_q <= FORWARD;
            frame_q <= head_row[9:7];
            site_row_q <= 5'd0;
            site_group_q <= 2'd0;
            entry_q <= 7'd0;
          end
        end

        // A register reset clears the tables mid-forward, so the forward starts again with the cleared set.
        FORWARD: begin
          if (!register_rst_n) begin
            entry_q <= 7'd0;
          end else if (forward_now) begin
            entry_q <= entry_q + 7'd1;
            if (entry_q == 7'(LAST_ENTRY)) begin
              state_q <= SITE;
            end
          end
        end

        SITE: begin
          if (start_now) begin
            state_q <= WAIT;
          end
        end

        WAIT: begin
          if (group_done) begin
            site_group_q <= site_group_q + 2'd1;
            if (site_group_q == 2'd3) begin
              site_row_q <= site_row_q + 5'd1;
            end
            state_q <= SITE;
            if (last_group) begin
              state_q <= IDLE;
            end
          end
        end
      endcase

      // The next frame can start while the last site rows of this one finish.
      if (new_frame && frame_active) begin
        pending_q <= 1'b1;
        pending_frame_q <= head_row[9:7];
      end

      // promote the pending frame
      if (frame_finish && (pending_q || new_frame)) begin
        state_q <= FORWARD;
        frame_q <= pending_q ? pending_frame_q : head_row[9:7];
        site_row_q <= 5'd0;
        site_group_q <= 2'd0;
        entry_q <= 7'd0;
        pending_q <= 1'b0;
      end
    end
  end

  // next broadcast operation
  logic        next_valid;
  logic [1:0]  next_op;
  logic [10:0] next_addr;
  logic [63:0] next_data;

  always_comb begin
    next_valid = 1'b0;
    next_op = 2'd0;
    next_addr = 11'd0;
    next_data = 64'd0;
    if (bist_select) begin
      next_valid = bist_command_valid;
      next_op = OP_BIST;
      next_addr = {2'd0, bist_command_address};
      next_data = {60'd0, bist_command_data};
    end else if (write_now) begin
      next_valid = 1'b1;
      next_op = OP_MAP;
      next_addr = {head_row[1:0], head_row[5:2], head_column};
      next_data = head_word;
    end else if (start_now) begin
      next_valid = 1'b1;
      next_op = OP_SITE;
      next_addr = {4'd0, site_row_q, site_group_q};
    end else if (forward_now) begin
      next_valid = 1'b1;
      next_op = OP_TABLE;
      next_addr = {4'd0, entry_q};
      next_data = {48'd0, table_data};
    end
  end

  // broadcast register
  logic        bc_valid_q;
  logic [1:0]  bc_op_q;
  logic [10:0] bc_addr_q;
  logic [63:0] bc_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid_q <= 1'b0;
      bc_op_q <= 2'd0;
      bc_addr_q <= 11'd0;
      bc_data_q <= 64'd0;
    end else begin
      bc_valid_q <= next_valid;
      bc_op_q <= next_op;
      bc_addr_q <= next_addr;
      bc_data_q <= next_data;
    end
  end

  assign bc_valid = bc_valid_q;
  assign bc_op = bc_op_q;
  assign bc_addr = bc_addr_q;
  assign bc_data = bc_data_q;

  // group handshake with the result buffer
  logic       group_start_q;
  logic [4:0] group_row_q;
  logic [1:0] group_index_q;
  logic       busy_q;

  always_ff @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      group_start_q <= 1'b0;
      group_row_q <= 5'd0;
      group_index_q <= 2'd0;
      busy_q <= 1'b0;
    end else begin
      group_start_q <= start_now;
      if (start_now) begin
        group_row_q <= site_row_q;
        group_index_q <= site_group_q;
      end
      busy_q <= frame_active || pending_q || new_frame;
    end
  end

  assign group_start = group_start_q;
  assign group_row = group_row_q;
  assign group_index = group_index_q;
  assign busy = busy_q;

endmodule
