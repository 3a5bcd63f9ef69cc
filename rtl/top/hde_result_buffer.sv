// Result collection and ping-pong banks

module hde_result_buffer
  import hde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        status_rst_n,

  input  logic [3:0]  lane_result_valid,
  input  logic [31:0] lane_result_data,

  input  logic        group_start,
  input  logic [4:0]  group_row,
  input  logic [1:0]  group_index,
  output logic        group_done,

  output logic [31:0] m_res_tdata,
  output logic        m_res_tvalid,
  input  logic        m_res_tready,
  output logic        m_res_tlast,

  output logic        res_overflow,
  output logic [9:0]  site_cycles,

  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  output logic [63:0] bank_read_data
);

  localparam int LANES = 4;
  localparam int SKID_DEPTH = 4;
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  // lane result registers
  logic [LANES-1:0] result_valid_q;
  logic [7:0]       result_data_q [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid_q <= '0;
    end else begin
      result_valid_q <= lane_result_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      result_data_q[k] <= lane_result_data[8*k +: 8];
    end
  end

  // group in flight
  logic [4:0]       row_q;
  logic [1:0]       index_q;
  logic [LANES-1:0] interior_q;
  logic             row_interior;
  logic [LANES-1:0] column_interior;

  assign row_interior = (group_row >= 5'(WINDOW_LOW / 4)) && (group_row <= 5'(WINDOW_HIGH / 4));

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      column_interior[k] = ({group_index, 2'(k)} >= 4'(WINDOW_LOW / 8)) && ({group_index, 2'(k)} <= 4'(WINDOW_HIGH / 8));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_q <= 5'd0;
      index_q <= 2'd0;
      interior_q <= '0;
    end else if (group_start) begin
      row_q <= group_row;
      index_q <= group_index;
      interior_q <= column_interior & {LANES{row_interior}};
    end
  end

  // result assembly, first beat in the low byte
  logic [1:0]       beat_q [LANES];
  logic [31:0]      word_q [LANES];
  logic [LANES-1:0] complete_q;
  logic [LANES-1:0] last_beat;
  logic             writing_q;
  logic [2:0]       step_q;
  logic             sequence_end;

  assign sequence_end = writing_q && (step_q == 3'd7);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      last_beat[k] = result_valid_q[k] && (beat_q[k] == 2'd3);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_q <= '0;
      for (int k = 0; k < LANES; k++) begin
        beat_q[k] <= 2'd0;
      end
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (result_valid_q[k]) begin
          beat_q[k] <= beat_q[k] + 2'd1;
        end
      end
      if (sequence_end) begin
        complete_q <= '0;
      end else begin
        complete_q <= complete_q | last_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (result_valid_q[k]) begin
        word_q[k] <= {result_data_q[k], word_q[k][31:8]};
      end
    end
  end

  // site cycle measurement
  logic [9:0] site_timer_q;
  logic [9:0] site_cycles_q;
  logic       interior_finish;

  assign interior_finish = |(last_beat & interior_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      site_timer_q <= 10'd0;
    end else if (group_start) begin
      site_timer_q <= 10'd1;
    end else if (site_timer_q != 10'h3ff) begin
      site_timer_q <= site_timer_q + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      site_cycles_q <= 10'd0;
    end else if (interior_finish && (site_timer_q > site_cycles_q)) begin
      site_cycles_q <= site_timer_q;
    end
  end

  assign site_cycles = site_cycles_q;

  // bank allocation and write sequence
  logic [1:0] bank_state_q [2];
  logic       fill_bank_q;
  logic       dropping_q;
  logic       first_group;
  logic       last_group;
  logic [1:0] step_lane;
  logic       step_active;
  logic       write_now;
  // The overflow ECO connects to this flop's net, so synthesis must keep it.
  (* keep *) logic res_overflow_q;
  logic       group_done_q;
  logic       drain_active_q;
  logic       drain_bank_q;
  logic       drain_start;
  logic       drain_start_bank;
  logic       last_accepted_q;

  assign first_group = (group_row == 5'd0) && (group_index == 2'd0);
  assign last_group = (row_q == 5'(SITE_ROWS - 1)) && (index_q == 2'd3);
  assign step_lane = step_q[2:1];
  assign step_active = writing_q && !step_q[0];
  assign write_now = step_active && !dropping_q;

  assign drain_start = !drain_active_q && ((bank_state_q[0] == FULL) || (bank_state_q[1] == FULL));
  assign drain_start_bank = bank_state_q[0] != FULL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing_q <= 1'b0;
      step_q <= 3'd0;
      group_done_q <= 1'b0;
      res_overflow_q <= 1'b0;
      fill_bank_q <= 1'b0;
      dropping_q <= 1'b0;
      bank_state_q[0] <= FREE;
      bank_state_q[1] <= FREE;
      drain_active_q <= 1'b0;
      drain_bank_q <= 1'b0;
    end else begin
      group_done_q <= sequence_end;
      res_overflow_q <= step_active && dropping_q;

      if (&complete_q && !writing_q) begin
        writing_q <= 1'b1;
      end else if (sequence_end) begin
        writing_q <= 1'b0;
      end
      if (writing_q) begin
        step_q <= step_q + 3'd1;
      end

      // A frame whose first site finds no free bank is dropped whole.
      if (group_start && first_group) begin
        if (bank_state_q[0] == FREE) begin
          fill_bank_q <= 1'b0;
          dropping_q <= 1'b0;
          bank_state_q[0] <= FILLING;
        end else if (bank_state_q[1] == FREE) begin
          fill_bank_q <= 1'b1;
          dropping_q <= 1'b0;
          bank_state_q[1] <= FILLING;
        end else begin
          dropping_q <= 1'b1;
        end
      end

      if (sequence_end && last_group) begin
        dropping_q <= 1'b0;
        if (!dropping_q) begin
          bank_state_q[fill_bank_q] <= FULL;
        end
      end

      if (drain_start) begin
        drain_active_q <= 1'b1;
        drain_bank_q <= drain_start_bank;
        bank_state_q[drain_start_bank] <= DRAINING;
      end else if (last_accepted_q) begin
        drain_active_q <= 1'b0;
        bank_state_q[drain_bank_q] <= FREE;
      end
    end
  end

  assign group_done = group_done_q;

  assign res_overflow = res_overflow_q;

  // drain read issue
  logic [9:0] read_address_q;
  logic [2:0] reserved_q;
  logic       read_issue;
  logic [1:0] pipe_valid_q;
  logic [1:0] pipe_last_q;
  logic [1:0] pipe_bank_q;
  logic       capture_valid_q;
  logic       capture_last_q;
  logic       capture_bank_q;
  logic       skid_pop;

  assign read_issue = drain_active_q && !read_address_q[9] && (reserved_q < 3'(SKID_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address_q <= 10'd0;
      reserved_q <= 3'd0;
      pipe_valid_q <= 2'd0;
      pipe_last_q <= 2'd0;
      pipe_bank_q <= 2'd0;
      capture_valid_q <= 1'b0;
      capture_last_q <= 1'b0;
      capture_bank_q <= 1'b0;
    end else begin
      if (drain_start) begin
        read_address_q <= 10'd0;
      end else if (read_issue) begin
        read_address_q <= read_address_q + 10'd1;
      end
      reserved_q <= reserved_q + 3'(read_issue) - 3'(skid_pop);
      pipe_valid_q <= {pipe_valid_q[0], read_issue};
      pipe_last_q <= {pipe_last_q[0], read_address_q == 10'd511};
      pipe_bank_q <= {pipe_bank_q[0], drain_bank_q};
      capture_valid_q <= pipe_valid_q[1];
      capture_last_q <= pipe_last_q[1];
      capture_bank_q <= pipe_bank_q[1];
    end
  end

  // bank port registers
  logic       memory_enable_q [2];
  logic       write_enable_q [2];
  logic       read_enable_q [2];
  logic [8:0] address_q [2];
  logic [31:0] write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        memory_enable_q[b] <= 1'b0;
        write_enable_q[b] <= 1'b0;
        read_enable_q[b] <= 1'b0;
        address_q[b] <= 9'd0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        memory_enable_q[b] <= 1'b0;
        write_enable_q[b] <= 1'b0;
        read_enable_q[b] <= 1'b0;
        if (write_now && (fill_bank_q == 1'(b))) begin
          memory_enable_q[b] <= 1'b1;
          write_enable_q[b] <= 1'b1;
          address_q[b] <= {row_q, index_q, step_lane};
        end else if (read_issue && (drain_bank_q == 1'(b))) begin
          memory_enable_q[b] <= 1'b1;
          read_enable_q[b] <= 1'b1;
          address_q[b] <= read_address_q[8:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      write_data_q <= word_q[step_lane];
    end
  end

  // banks with read capture at their pins
  logic [31:0] macro_read_data [2];
  logic [31:0] capture_data_q [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    hde_sram_512x32 u_bank (
      .clk(clk),
      .memory_enable(memory_enable_q[b]),
      .write_enable(write_enable_q[b]),
      .read_enable(read_enable_q[b]),
      .address(address_q[b]),
      .write_data(write_data_q),
      .read_data(macro_read_data[b]),
      .bist_enable(bist_enable),
      .bist_memory_enable(bist_memory_enable),
      .bist_write_enable(bist_write_enable),
      .bist_read_enable(bist_read_enable),
      .bist_address(bist_address),
      .bist_write_data({32{bist_data}})
    );

    always_ff @(posedge clk) begin
      capture_data_q[b] <= macro_read_data[b];
    end
  end

  assign bank_read_data = {capture_data_q[1], capture_data_q[0]};

  // skid FIFO
  logic [31:0] skid_data_q [SKID_DEPTH];
  logic        skid_last_q [SKID_DEPTH];
  logic [1:0]  skid_write_q;
  logic [1:0]  skid_read_q;
  logic [2:0]  skid_count_q;
  logic        output_load;

  always_ff @(posedge clk) begin
    if (capture_valid_q) begin
      skid_data_q[skid_write_q] <= capture_data_q[capture_bank_q];
      skid_last_q[skid_write_q] <= capture_last_q;
    end
  end

  // output register
  logic        out_valid_q;
  logic [31:0] out_data_q;
  logic        out_last_q;

  logic output_accept;

  assign output_accept = m_res_tready;
  assign output_load = !out_valid_q || output_accept;
  assign skid_pop = output_load && (skid_count_q != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write_q <= 2'd0;
      skid_read_q <= 2'd0;
      skid_count_q <= 3'd0;
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
      last_accepted_q <= 1'b0;
    end else begin
      if (capture_valid_q) begin
        skid_write_q <= skid_write_q + 2'd1;
      end
      if (skid_pop) begin
        skid_read_q <= skid_read_q + 2'd1;
      end
      skid_count_q <= skid_count_q + 3'(capture_valid_q) - 3'(skid_pop);
      if (output_load) begin
        out_valid_q <= skid_count_q != 3'd0;
        out_last_q <= skid_last_q[skid_read_q] && (skid_count_q != 3'd0);
      end
      last_accepted_q <= out_valid_q && output_accept && out_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      out_data_q <= skid_data_q[skid_read_q];
    end
  end

  assign m_res_tdata = out_data_q;
  assign m_res_tvalid = out_valid_q;
  assign m_res_tlast = out_last_q;

endmodule
