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
    int frame;
    int index;
  } beat_t;

  beat_t pending [$];
  beat_t current;
  bit offering = 1'b0;
  bit flush_request = 1'b0;
  longint cycle = 0;
  longint accepted = 0;
  longint stalled = 0;
  longint next_release = 0;
  realtime accept_time = 0;
  longint first_accept [int];
  longint last_accept [int];
  int accepted_in_frame [int];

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
    current = '{data: 64'd0, last: 1'b0, user: 1'b0, release_cycle: 0, frame: -1, index: 0};
  end

  // offer beats in order, each no earlier than its release cycle
  initial begin
    forever begin
      logic [31:0] junk_high;
      logic [31:0] junk_low;
      @(cb);
      cycle++;

      // transfer at this edge
      if (offering) begin
        if (cb.s_map_tready) begin
          accepted++;
          accept_time = $realtime;
          offering = 1'b0;
          if (current.frame >= 0) begin
            if (!accepted_in_frame.exists(current.frame)) begin
              accepted_in_frame[current.frame] = 0;
              first_accept[current.frame] = cycle;
            end
            accepted_in_frame[current.frame]++;
            last_accept[current.frame] = cycle;
          end
        end else begin
          stalled++;
        end
      end

      // drop everything queued
      if (flush_request) begin
        pending.delete();
        offering = 1'b0;
        flush_request = 1'b0;
      end

      // next beat
      if (!offering && pending.size() > 0) begin
        if (pending[0].release_cycle <= cycle) begin
          current = pending.pop_front();
          offering = 1'b1;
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

  // queue one frame: cycles_per_beat sets the pace, gap delays the first beat
  task automatic queue_frame(input hde_frame frame, input int frame_id, input real cycles_per_beat,
                             input longint gap, input int beats = 4096, input int bad_last_every = 0);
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
      beat.release_cycle = start + longint'(real'(n) * cycles_per_beat);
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
