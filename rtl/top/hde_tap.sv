// Test access port

module hde_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        mbist_enable,
  input  logic        mbist_done,
  output logic        status_done,
  input  logic        mbist_running,
  input  logic [17:0] mbist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1004_D001;
  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b1001;

  // controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  // controller
  logic [3:0] state_q;
  logic [3:0] state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // status from the clk domain
  logic done_sync;
  logic running_sync;

  hde_sync u_done_sync (
    .clk(tck),
    .rst_n(trst_n),
    .data_in(mbist_done),
    .data_out(done_sync)
  );

  assign status_done = done_sync;

  hde_sync u_running_sync (
    .clk(tck),
    .rst_n(trst_n),
    .data_in(mbist_running),
    .data_out(running_sync)
  );

  // instruction register
  logic [3:0] instruction_shift_q;
  logic [3:0] instruction_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift_q <= 4'd0;
      instruction_q <= INSTRUCTION_IDCODE;
    end else begin
      case (state_q)
        TEST_LOGIC_RESET: instruction_q <= INSTRUCTION_IDCODE;
        CAPTURE_IR: instruction_shift_q <= 4'b0001;
        SHIFT_IR: instruction_shift_q <= {tdi, instruction_shift_q[3:1]};
        UPDATE_IR: instruction_q <= instruction_shift_q;
        default: instruction_q <= instruction_q;
      endcase
    end
  end

  // data registers share one shift register
  logic        select_idcode;
  logic        select_control;
  logic        select_status;
  logic [31:0] data_shift_q;
  logic        mbist_enable_q;

  assign select_idcode = instruction_q == INSTRUCTION_IDCODE;
  assign select_control = instruction_q == INSTRUCTION_MBIST_CTRL;
  assign select_status = instruction_q == INSTRUCTION_MBIST_STATUS;

  // Fail flags are captured only with done seen, when they no longer change.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift_q <= 32'd0;
      mbist_enable_q <= 1'b0;
    end else begin
      case (state_q)
        TEST_LOGIC_RESET: mbist_enable_q <= 1'b0;
        CAPTURE_DR: begin
          if (select_idcode) begin
            data_shift_q <= IDCODE_VALUE;
          end else if (select_status) begin
            data_shift_q <= {12'd0, done_sync ? mbist_fail : 18'd0, running_sync, done_sync};
          end else if (select_control) begin
            data_shift_q <= {31'd0, mbist_enable_q};
          end else begin
            data_shift_q <= 32'd0;
          end
        end
        SHIFT_DR: begin
          if (select_idcode) begin
            data_shift_q <= {tdi, data_shift_q[31:1]};
          end else if (select_status) begin
            data_shift_q[19:0] <= {tdi, data_shift_q[19:1]};
          end else begin
            data_shift_q[0] <= tdi;
          end
        end
        UPDATE_DR: begin
          if (select_control) begin
            mbist_enable_q <= data_shift_q[0];
          end
        end
        default: mbist_enable_q <= mbist_enable_q;
      endcase
    end
  end

  assign mbist_enable = mbist_enable_q;

  // test data output on the falling edge
  logic tdo_q;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= instruction_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= data_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
