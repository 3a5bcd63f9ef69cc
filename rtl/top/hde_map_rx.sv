// Map stream receiver

module hde_map_rx
  import hde_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 status_rst_n,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [WORD_BITS-1:0] in_word,
  input  logic                 in_last,
  input  logic                 in_first,

  output logic                 head_valid,
  output logic [WORD_BITS-1:0] head_word,
  output logic [9:0]           head_row,
  output logic [4:0]           head_column,
  input  logic                 head_pop,

  output logic                 framing_error,
  input  logic                 framing_error_clear
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 3;
  localparam int FRAME_BEATS = FRAME_ROWS * FRAME_WORDS;

  // handshake with the last relay stage
  logic ready_q;
  logic take;

  assign take = in_valid && ready_q;
  assign in_ready = ready_q;

  // beat classification
  logic        frame_open_q;
  logic [12:0] beat_count_q;
  logic [2:0]  frame_number_q;
  logic        frame_full;
  logic        start_beat;
  logic        store_beat;
  logic        stray_beat;
  logic        short_frame;
  logic        last_mismatch;
  logic [2:0]  beat_frame;
  logic [6:0]  beat_row;
  logic [4:0]  beat_column;

  assign frame_full = beat_count_q == 13'(FRAME_BEATS);
  assign start_beat = take && in_first;
  assign store_beat = start_beat || (take && frame_open_q && !frame_full);
  assign stray_beat = take && !in_first && (!frame_open_q || frame_full);
  assign short_frame = start_beat && frame_open_q && !frame_full;

  assign beat_frame = (start_beat && frame_open_q) ? frame_number_q + 3'd1 : frame_number_q;
  assign beat_row = start_beat ? 7'd0 : beat_count_q[11:5];
  assign beat_column = start_beat ? 5'd0 : beat_count_q[4:0];
  assign last_mismatch = store_beat && (in_last != (beat_column == 5'd31));

  // frame counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open_q <= 1'b0;
      beat_count_q <= 13'd0;
      frame_number_q <= 3'd0;
    end else if (store_beat) begin
      frame_open_q <= 1'b1;
      beat_count_q <= start_beat ? 13'd1 : beat_count_q + 13'd1;
      frame_number_q <= beat_frame;
    end
  end

  // A set wins over the one-cycle clear.
  logic framing_error_q;

  always_ff @(posedge clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      framing_error_q <= 1'b0;
    end else if (stray_beat || short_frame || last_mismatch) begin
      framing_error_q <= 1'b1;
    end else if (framing_error_clear) begin
      framing_error_q <= 1'b0;
    end
  end

  assign framing_error = framing_error_q;

  // input FIFO
  logic [WORD_BITS-1:0]    fifo_word_q [DEPTH];
  logic [9:0]              fifo_row_q [DEPTH];
  logic [4:0]              fifo_column_q [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS:0]   count_q;
  logic [POINTER_BITS:0]   count_next;

  always_ff @(posedge clk) begin
    if (store_beat) begin
      fifo_word_q[write_pointer_q] <= in_word;
      fifo_row_q[write_pointer_q] <= {beat_frame, beat_row};
      fifo_column_q[write_pointer_q] <= beat_column;
    end
  end

  assign count_next = count_q + (POINTER_BITS+1)'(store_beat) - (POINTER_BITS+1)'(head_pop);

  // Keep room for a beat taken in the cycle after the ready was registered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      ready_q <= 1'b0;
    end else begin
      if (store_beat) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (head_pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      count_q <= count_next;
      ready_q <= count_next <= (POINTER_BITS+1)'(DEPTH - 1);
    end
  end

  assign head_valid = count_q != '0;
  assign head_word = fifo_word_q[read_pointer_q];
  assign head_row = fifo_row_q[read_pointer_q];
  assign head_column = fifo_column_q[read_pointer_q];

endmodule
