// Result stream sink and scoreboard

module hde_tb_result_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] m_res_tdata,
  input  logic        m_res_tvalid,
  output logic        m_res_tready,
  input  logic        m_res_tlast
);

  import hde_model_pkg::*;
  import hde_tb_pkg::*;

  typedef struct {
    logic [31:0] word;
    bit last;
    int frame;
    bit recorded;
  } expect_t;

  expect_t expected [$];
  hde_model frame_model [int];
  int frames_expected = 0;
  int frames_received = 0;
  int words_received = 0;
  int mismatches = 0;
  longint cycle = 0;
  longint tlast_cycle [$];

  // words of recorded frames, kept for the test to judge, in three queues of one length
  logic [31:0] recorded_word [$];
  bit recorded_last [$];
  int recorded_frame [$];

  event word_taken;

  // ready control: percent of cycles ready, or held low
  int ready_percent = 100;
  bit hold = 1'b0;

  // results may stop short while a reset or BIST clears the buffer
  bit truncating = 1'b0;

  // valid may drop while BIST holds the buffer in reset
  bit in_reset = 1'b0;

  // rst_n samples at the last edges, bit i from i edges before the current one
  logic [3:0] reset_low_history = 4'd0;

  // on once the first reset has acted
  bit reset_acted = 1'b0;

  bit ready_driven = 1'b0;
  bit waiting = 1'b0;
  logic [31:0] waiting_data = 32'd0;
  logic waiting_last = 1'b0;
  longint held_cycles = 0;

  clocking cb @(posedge clk);
    default input #1step output #0;
    input rst_n, m_res_tdata, m_res_tvalid, m_res_tlast;
    output m_res_tready;
  endclocking

  initial begin
    m_res_tready = 1'b0;
    forever begin
      @(cb);
      cycle++;
      reset_low_history = {reset_low_history[2:0], !cb.rst_n};
      reset_acted = reset_acted || reset_low_history[3];

      // check that the last drive of m_res_tready reached the port, since transfers are counted from it
      if (m_res_tready !== ready_driven) begin
        fail($sformatf("m_res_tready is %b at the port, but %b was driven", m_res_tready, ready_driven));
      end

      // stable while waiting, until the core reset acts at the third edge after rst_n falls
      if (reset_acted && waiting && !in_reset && !reset_low_history[3]) begin
        if (!cb.m_res_tvalid) begin
          fail("m_res_tvalid fell before its word was accepted");
        end else if (cb.m_res_tdata != waiting_data || cb.m_res_tlast != waiting_last) begin
          fail($sformatf("m_res_tdata or m_res_tlast changed while waiting: %h to %h", waiting_data, cb.m_res_tdata));
        end
      end
      if (cb.m_res_tvalid && !ready_driven) begin
        held_cycles++;
      end

      // transfer at this edge
      if (cb.m_res_tvalid && ready_driven) begin
        check_word(cb.m_res_tdata, cb.m_res_tlast);
      end
      waiting = cb.m_res_tvalid && !ready_driven;
      waiting_data = cb.m_res_tdata;
      waiting_last = cb.m_res_tlast;

      // Hold ready low until the first reset has acted, since the outputs mean nothing before. The first drives then
      // equal the initial 0 on the port, which Verilator needs: it passes a clocking drive to the port only when the
      // value differs from the clocking block's own copy, and that copy starts at the port's random initial value.
      ready_driven = reset_acted && !hold && (ready_percent >= 100 || random_chance(ready_percent));
      cb.m_res_tready <= ready_driven;
    end
  end

  function automatic void check_word(input logic [31:0] word, input logic last);
    expect_t item;
    words_received++;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected result word %h last %0d: %s", word, last, hde_model::describe(word)));
      return;
    end
    item = expected.pop_front();
    -> word_taken;
    if (item.recorded) begin
      recorded_word.push_back(word);
      recorded_last.push_back(last);
      recorded_frame.push_back(item.frame);
      if (last) begin
        frames_received++;
        tlast_cycle.push_back(cycle);
        note($sformatf("results of frame %0d recorded, m_res_tlast at cycle %0d", item.frame, cycle));
      end
      return;
    end
    if (word !== item.word || last !== item.last) begin
      mismatches++;
      if (mismatches <= 12) begin
        fail($sformatf("frame %0d site %0d: got %h last %0d, expected %h last %0d\n  got      %s\n  expected %s\n  model    %s",
                       item.frame, item.word[8:0], word, last, item.word, item.last, hde_model::describe(word),
                       hde_model::describe(item.word), frame_model[item.frame].explain(int'(item.word[8:0]))));
      end else begin
        fail($sformatf("frame %0d site %0d mismatch", item.frame, item.word[8:0]));
      end
    end
    if (item.last) begin
      frames_received++;
      tlast_cycle.push_back(cycle);
      note($sformatf("results of frame %0d received, m_res_tlast at cycle %0d", item.frame, cycle));
    end
  endfunction

  // queue the 512 results of a kept frame
  function automatic void expect_frame(input hde_model model, input int frame_id);
    frame_model[frame_id] = model;
    for (int i = 0; i < SITES; i++) begin
      expect_t item;
      item.word = model.result[i];
      item.last = (i == SITES - 1);
      item.frame = frame_id;
      item.recorded = 1'b0;
      expected.push_back(item);
    end
    frames_expected++;
  endfunction

  // take the 512 results of a frame without judging them
  function automatic void record_frame(input int frame_id);
    for (int i = 0; i < SITES; i++) begin
      expect_t item;
      item.word = 32'd0;
      item.last = 1'b0;
      item.frame = frame_id;
      item.recorded = 1'b1;
      expected.push_back(item);
    end
    frames_expected++;
  endfunction

  // words recorded for one frame, in the order taken
  function automatic void recorded_words(input int frame_id, output logic [31:0] words [$], output bit lasts [$]);
    words.delete();
    lasts.delete();
    foreach (recorded_word[i]) begin
      if (recorded_frame[i] == frame_id) begin
        words.push_back(recorded_word[i]);
        lasts.push_back(recorded_last[i]);
      end
    end
  endfunction

  // drop what a reset or BIST cleared
  function automatic int discard_expected();
    int count;
    count = expected.size();
    expected.delete();
    return count;
  endfunction

  function automatic bit done();
    return expected.size() == 0;
  endfunction

endmodule
