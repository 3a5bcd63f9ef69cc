// Map stream source

module hde_tb_map_source (
  input  logic        clk,
  output logic [63:0] s_map_tdata,
  output logic        s_map_tvalid,
  input  logic        s_map_tready,
  output logic        s_map_tlast,
  output logic        s_map_tuser
);

  import hde_tb_pkg::*;

  typedef struct {
    logic [63:0] data;
    logic last;
    logic user;
    longint release_cycle;
    int spacing;
    int frame;
    int index;
  } beat_t;

  // a long hold of s_map_tready while a beat waits, and the beats of its frame taken before it
  typedef struct {
    int frame;
    int taken;
    longint start_cycle;
    longint last_take_cycle;
  } hold_t;

  beat_t pending [$];
  beat_t current;
  bit offering = 1'b0;
  bit flush_request = 1'b0;
  longint cycle = 0;
  longint accepted = 0;
  longint stalled = 0;
  longint next_release = 0;
  realtime accept_time = 0;
  longint accept_cycle = -1;
  longint first_accept [int];
  realtime first_accept_time [int];
  longint last_accept [int];
  int accepted_in_frame [int];

  // cycles of the first beats taken in each frame
  localparam int LOGGED_BEATS = 16;
  longint early_accept [int][$];

  // port checks, on once reset has acted
  bit check_on = 1'b0;

  // holds of HOLD_CYCLES or more, recorded when they reach that length
  localparam int HOLD_CYCLES = 64;
  int waiting_cycles = 0;
  hold_t holds [$];

  event beat_taken;

  clocking cb @(posedge clk);
    default input #1step output #0;
    input s_map_tready;
    output s_map_tdata, s_map_tvalid, s_map_tlast, s_map_tuser;
  endclocking

  initial begin
    s_map_tdata = 64'd0;
    s_map_tvalid = 1'b0;
    s_map_tlast = 1'b0;
    s_map_tuser = 1'b0;
    current = '{data: 64'd0, last: 1'b0, user: 1'b0, release_cycle: 0, spacing: 0, frame: -1, index: 0};
  end

  // offer beats in order, each no earlier than its release cycle
  initial begin
    forever begin
      logic [31:0] junk_high;
      logic [31:0] junk_low;
      @(cb);
      cycle++;

      // The input stage's ready is a register that falls with every beat it takes, so no beat is taken in the
      // cycle after another.
      if (check_on && accept_cycle == cycle - 1 && cb.s_map_tready === 1'b1) begin
        fail($sformatf("s_map_tready high in the cycle after a beat was taken (cycle %0d, tvalid %0d)", cycle,
                       offering));
      end

      // transfer at this edge
      if (offering) begin
        if (cb.s_map_tready) begin
          accepted++;
          accept_time = $realtime;
          accept_cycle = cycle;
          offering = 1'b0;
          waiting_cycles = 0;
          if (current.frame >= 0) begin
            if (!accepted_in_frame.exists(current.frame)) begin
              accepted_in_frame[current.frame] = 0;
              first_accept[current.frame] = cycle;
              first_accept_time[current.frame] = $realtime;
            end
            accepted_in_frame[current.frame]++;
            last_accept[current.frame] = cycle;
            if (early_accept[current.frame].size() < LOGGED_BEATS) begin
              early_accept[current.frame].push_back(cycle);
            end
          end
          -> beat_taken;
        end else begin
          stalled++;
          waiting_cycles++;
          if (waiting_cycles == HOLD_CYCLES) begin
            holds.push_back('{frame: current.frame, taken: beats_accepted(current.frame),
                              start_cycle: cycle - HOLD_CYCLES + 1, last_take_cycle: accept_cycle});
          end
        end
      end

      // drop everything queued
      if (flush_request) begin
        pending.delete();
        offering = 1'b0;
        flush_request = 1'b0;
      end

      // next beat; a spaced beat waits for its spacing after the last beat taken
      if (!offering && pending.size() > 0) begin
        if (pending[0].release_cycle <= cycle && cycle >= accept_cycle + longint'(pending[0].spacing) - 1) begin
          current = pending.pop_front();
          offering = 1'b1;
          waiting_cycles = 0;
        end
      end

      // junk on the bus while nothing is offered
      junk_high = random32();
      junk_low = random32();
      cb.s_map_tvalid <= offering;
      cb.s_map_tdata <= offering ? current.data : {junk_high, junk_low};
      cb.s_map_tlast <= offering ? current.last : junk_high[0];
      cb.s_map_tuser <= offering ? current.user : junk_low[0];
    end
  end

  // queue one frame: cycles_per_beat sets the pace, gap delays the first beat. A frame with a spacing offers each
  // beat that many cycles after the last one was taken, so that its pace holds after a hold instead of catching up.
  task automatic queue_frame(input hde_frame frame, input int frame_id, input real cycles_per_beat,
                             input longint gap, input int beats = 4096, input int bad_last_every = 0,
                             input int spacing = 0);
    longint start;
    start = ((next_release > cycle) ? next_release : cycle) + gap;
    for (int n = 0; n < beats; n++) begin
      beat_t beat;
      beat.data = frame.beat(n / 32, n % 32);
      beat.last = ((n % 32) == 31);
      if (bad_last_every > 0 && (n % bad_last_every) == bad_last_every - 1) begin
        beat.last = ~beat.last;
      end
      beat.user = (n == 0);
      beat.release_cycle = (spacing > 0) ? start : start + longint'(real'(n) * cycles_per_beat);
      beat.spacing = spacing;
      beat.frame = frame_id;
      beat.index = n;
      pending.push_back(beat);
    end
    next_release = start + longint'(real'(beats) * cycles_per_beat);
  endtask

  // beats outside any frame, with tuser low, offered no earlier than release_at when it is given
  task automatic queue_junk(input int count, input longint release_at = -1);
    for (int n = 0; n < count; n++) begin
      beat_t beat;
      beat.data = {random32(), random32()};
      beat.last = (n == count - 1);
      beat.user = 1'b0;
      beat.release_cycle = (next_release > cycle) ? next_release : cycle;
      beat.spacing = 0;
      if (release_at > beat.release_cycle) begin
        beat.release_cycle = release_at;
      end
      beat.frame = -1;
      beat.index = n;
      pending.push_back(beat);
    end
  endtask

  function automatic bit idle();
    return !offering && pending.size() == 0;
  endfunction

  function automatic int beats_accepted(input int frame_id);
    return accepted_in_frame.exists(frame_id) ? accepted_in_frame[frame_id] : 0;
  endfunction

  // abandon the queue, for resets and BIST
  task automatic flush();
    flush_request = 1'b1;
    @(cb);
    @(cb);
    next_release = cycle;
  endtask

endmodule
