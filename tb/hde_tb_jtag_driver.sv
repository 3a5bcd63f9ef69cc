// Test access port driver

module hde_tb_jtag_driver (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  import hde_tb_pkg::*;

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state = TEST_LOGIC_RESET;
  realtime update_dr_time = 0;
  bit reset_seen = 1'b1;
  bit check_on = 1'b0;

  // set when trst_n cut a shift short
  bit aborted = 1'b0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic tap_state_t next_state(input tap_state_t current, input logic mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // TAP reset
  always @(negedge trst_n) begin
    state = TEST_LOGIC_RESET;
    reset_seen = 1'b1;
  end

  // state in the low half of tck, when tdo changes
  bit shifting = 1'b0;
  always @(negedge tck) begin
    shifting = (state == SHIFT_DR || state == SHIFT_IR);
  end

  // tdo is 0 outside the shift states
  always @(posedge tck) begin
    if (check_on && trst_n && !reset_seen && !shifting && tdo !== 1'b0) begin
      fail($sformatf("tdo is %b outside Shift-DR and Shift-IR", tdo));
    end
  end

  // one tck cycle: set tms and tdi at the falling edge, sample tdo at the rising edge
  task automatic step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
    if (!trst_n) begin
      aborted = 1'b1;
      state = TEST_LOGIC_RESET;
    end else begin
      reset_seen = 1'b0;
      state = next_state(state, mode);
      if (state == UPDATE_DR) begin
        update_dr_time = $realtime;
      end
    end
  endtask

  task automatic idle(input int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++) begin
      step(1'b0, 1'b0, unused);
    end
  endtask

  // Test-Logic-Reset by tms, then Run-Test/Idle
  task automatic reset_by_tms();
    logic unused;
    for (int i = 0; i < 5; i++) begin
      step(1'b1, 1'b0, unused);
    end
    step(1'b0, 1'b0, unused);
  endtask

  // shift a register from Run-Test/Idle and return to it
  task automatic shift(input bit instruction, input int length, input logic [63:0] data_in,
                       output logic [63:0] data_out);
    logic unused;
    logic sampled;
    data_out = 64'd0;
    aborted = 1'b0;
    if (state == TEST_LOGIC_RESET) begin
      step(1'b0, 1'b0, unused);
    end
    if (state != RUN_TEST_IDLE) begin
      fail($sformatf("TAP shift started in state %s", state.name()));
    end
    step(1'b1, 1'b0, unused);
    if (instruction) begin
      step(1'b1, 1'b0, unused);
    end
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], sampled);
      data_out[i] = sampled;
      if (aborted) begin
        return;
      end
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] result;
    shift(1'b1, 4, 64'(instruction), result);
    captured = result[3:0];
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    shift(1'b0, length, data_in, data_out);
  endtask

endmodule
