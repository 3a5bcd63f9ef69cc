// Memory BIST controller

module hde_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        tap_mbist_enable,
  input  logic        tap_done,
  output logic        mbist_active,
  output logic        hold_rst_n,
  output logic        bist_mode,

  output logic        command_valid,
  output logic [8:0]  command_address,
  output logic [3:0]  command_data,

  output logic        bank_memory_enable,
  output logic        bank_write_enable,
  output logic        bank_read_enable,
  output logic [8:0]  bank_address,
  output logic        bank_data,
  input  logic [63:0] bank_read_data,

  input  logic [15:0] lane_fail,

  output logic        done,
  output logic        running,
  output logic [17:0] fail_flags
);

  // Enables stay low for two cycles around each A_BIST_EN edge, and the lanes see it a cycle late.
  localparam logic [4:0] ENTER_CYCLES = 5'd3;
  localparam logic [4:0] SETTLE_CYCLES = 5'd7;
  localparam logic [4:0] DRAIN_CYCLES = 5'd31;
  localparam logic [4:0] EXIT_CYCLES = 5'd3;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE,
    CLEAR,
    MARCH,
    DRAIN,
    DONE,
    EXIT
  } state_t;

  // Enable from the TAP. The core reset leaves the synchronizer, which would otherwise read 0 for two cycles after
  // rst_n while mbist_en stays 1 and let the hold go.
  logic enable_sync;

  hde_sync u_enable_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(tap_mbist_enable),
    .data_out(enable_sync)
  );

  // The TAP's synchronized done, back on clk. A run clears the fail flags only once the TAP has seen done fall, so that
  // a capture with done at 1 always holds the flags of the run that set it.
  logic tap_done_sync;

  hde_sync u_tap_done_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(tap_done),
    .data_out(tap_done_sync)
  );

  assign mbist_active = enable_sync;

  // sequence
  state_t     state_q;
  logic [4:0] timer_q;
  logic       bist_mode_q;
  logic [2:0] element_q;
  logic [8:0] address_q;
  logic       second_q;
  logic       two_operations;
  logic       last_operation;
  logic       element_end;

  assign two_operations = (element_q != 3'd0) && (element_q != LAST_ELEMENT);
  assign element_end = (!two_operations || second_q) && (address_q == 9'd511);
  assign last_operation = element_end && (element_q == LAST_ELEMENT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      timer_q <= 5'd0;
      bist_mode_q <= 1'b0;
      element_q <= 3'd0;
      address_q <= 9'd0;
      second_q <= 1'b0;
    end else begin
      timer_q <= timer_q + 5'd1;
      case (state_q)
        IDLE: begin
          timer_q <= 5'd0;
          if (enable_sync) begin
            state_q <= ENTER;
          end
        end

        ENTER: begin
          if (timer_q == ENTER_CYCLES) begin
            bist_mode_q <= 1'b1;
            timer_q <= 5'd0;
            state_q <= SETTLE;
          end
        end

        SETTLE: begin
          if (timer_q == SETTLE_CYCLES) begin
            timer_q <= SETTLE_CYCLES;
            if (!tap_done_sync) begin
              state_q <= CLEAR;
            end
          end
        end

        CLEAR: begin
          element_q <= 3'd0;
          address_q <= 9'd0;
          second_q <= 1'b0;
          state_q <= MARCH;
        end

        MARCH: begin
          timer_q <= 5'd0;
          if (two_operations && !second_q) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            address_q <= address_q + 9'd1;
          end
          if (element_end) begin
            element_q <= element_q + 3'd1;
          end
          if (last_operation) begin
            state_q <= DRAIN;
          end
        end

        DRAIN: begin
          if (timer_q == DRAIN_CYCLES) begin
            state_q <= DONE;
          end
        end

        DONE: begin
          timer_q <= 5'd0;
        end

        EXIT: begin
          if (timer_q == EXIT_CYCLES) begin
            bist_mode_q <= 1'b0;
          end
          if (timer_q == EXIT_CYCLES + EXIT_CYCLES) begin
            state_q <= IDLE;
          end
        end
      endcase

      // leave through the exit wait from any active state
      if (!enable_sync && (state_q != IDLE) && (state_q != EXIT)) begin
        state_q <= EXIT;
        timer_q <= 5'd0;
      end
    end
  end

  assign bist_mode = bist_mode_q;

  // The functional units stay in reset from entry until the exit wait ends.
  logic hold_n_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_n_q <= 1'b0;
    end else begin
      hold_n_q <= (state_q == IDLE) && !enable_sync;
    end
  end

  assign hold_rst_n = test_mode ? rst_n : hold_n_q;

  // March C- operation of this cycle
  logic       issue;
  logic       operation_read;
  logic       operation_write;
  logic       operation_data;
  logic       descending;
  logic [8:0] operation_address;

  assign issue = (state_q == MARCH) && enable_sync;
  assign operation_read = (element_q != 3'd0) && !second_q;
  assign operation_write = (element_q != LAST_ELEMENT) && (second_q || (element_q == 3'd0));
  assign operation_data = second_q ? ((element_q == 3'd1) || (element_q == 3'd3)) : ((element_q == 3'd2) || (element_q == 3'd4));
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign operation_address = descending ? ~address_q : address_q;

  // command and bank BIST port registers
  logic       clear_now;
  logic       command_valid_q;
  logic [8:0] command_address_q;
  logic [3:0] command_data_q;
  logic       bank_enable_q;
  logic       bank_write_q;
  logic       bank_read_q;
  logic [8:0] bank_address_q;
  logic       bank_data_q;

  assign clear_now = (state_q == CLEAR) && enable_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid_q <= 1'b0;
      command_address_q <= 9'd0;
      command_data_q <= 4'd0;
      bank_enable_q <= 1'b0;
      bank_write_q <= 1'b0;
      bank_read_q <= 1'b0;
      bank_address_q <= 9'd0;
      bank_data_q <= 1'b0;
    end else begin
      command_valid_q <= issue || clear_now;
      command_address_q <= issue ? operation_address : 9'd0;
      command_data_q <= {clear_now, issue && operation_data, issue && operation_read, issue && operation_write};
      bank_enable_q <= issue;
      bank_write_q <= issue && operation_write;
      bank_read_q <= issue && operation_read;
      bank_address_q <= operation_address;
      bank_data_q <= operation_data;
    end
  end

  assign command_valid = command_valid_q;
  assign command_address = command_address_q;
  assign command_data = command_data_q;
  assign bank_memory_enable = bank_enable_q;
  assign bank_write_enable = bank_write_q;
  assign bank_read_enable = bank_read_q;
  assign bank_address = bank_address_q;
  assign bank_data = bank_data_q;

  // bank compare after the macro and capture register
  logic [1:0] check_valid_q;
  logic [1:0] check_data_q;
  logic [1:0] bank_mismatch;
  logic [1:0] bank_fail_q;
  logic [15:0] lane_fail_q;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_mismatch[b] = check_valid_q[1] && (bank_read_data[32*b +: 32] != {32{check_data_q[1]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid_q <= 2'd0;
      check_data_q <= 2'd0;
    end else begin
      check_valid_q <= {check_valid_q[0], bank_enable_q && bank_read_q};
      check_data_q <= {check_data_q[0], bank_data_q};
    end
  end

  // Fail flags keep their run's result through rst_n, and follow the lanes only while a run compares.
  logic compare_window;

  assign compare_window = (state_q == MARCH) || (state_q == DRAIN);

  always_ff @(posedge clk) begin
    if (clear_now) begin
      bank_fail_q <= 2'd0;
      lane_fail_q <= 16'd0;
    end else begin
      bank_fail_q <= bank_fail_q | bank_mismatch;
      if (compare_window) begin
        lane_fail_q <= lane_fail;
      end
    end
  end

  // status for the TAP
  logic done_q;
  logic running_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      running_q <= 1'b0;
    end else begin
      done_q <= (state_q == DONE) && enable_sync;
      running_q <= (state_q == CLEAR) || (state_q == MARCH) || (state_q == DRAIN);
    end
  end

  assign done = done_q;
  assign running = running_q;
  assign fail_flags = {bank_fail_q, lane_fail_q};

endmodule
