// Hazard evaluator top-level testbench

module hde_tb;

  import hde_model_pkg::*;
  import hde_tb_pkg::*;

  // clocks and resets
  real clk_period_ns = 8.696;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  longint clk_cycle = 0;

  // map and result streams
  logic [63:0] s_map_tdata;
  logic        s_map_tvalid;
  logic        s_map_tready;
  logic        s_map_tlast;
  logic        s_map_tuser;
  logic [31:0] m_res_tdata;
  logic        m_res_tvalid;
  logic        m_res_tready;
  logic        m_res_tlast;

  // register interface
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;

  // TAP and test pins
  logic       tms;
  logic       tdi;
  logic       tdo;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [9:0] scan_in = 10'd0;
  logic [9:0] scan_out;

  string test_name = "";
  int seed = 1;
  real watchdog_start_us = 0.0;
  int next_frame_id = 0;
  real watchdog_us = 4000.0;
  hde_tables register_tables;
  upset_t frame_upsets [$];

  // lane SRAM reads expected since the count began
  int read_base [hde_upset_pkg::INSTANCES];
  longint expected_pad_reads [4];
  longint expected_tiles [4];

  hde_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_map_tdata(s_map_tdata),
    .s_map_tvalid(s_map_tvalid),
    .s_map_tready(s_map_tready),
    .s_map_tlast(s_map_tlast),
    .s_map_tuser(s_map_tuser),
    .m_res_tdata(m_res_tdata),
    .m_res_tvalid(m_res_tvalid),
    .m_res_tready(m_res_tready),
    .m_res_tlast(m_res_tlast),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  hde_tb_map_source u_source (
    .clk(clk),
    .s_map_tdata(s_map_tdata),
    .s_map_tvalid(s_map_tvalid),
    .s_map_tready(s_map_tready),
    .s_map_tlast(s_map_tlast),
    .s_map_tuser(s_map_tuser)
  );

  hde_tb_result_sink u_sink (
    .clk(clk),
    .rst_n(rst_n),
    .m_res_tdata(m_res_tdata),
    .m_res_tvalid(m_res_tvalid),
    .m_res_tready(m_res_tready),
    .m_res_tlast(m_res_tlast)
  );

  hde_tb_axil_master u_axil (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready)
  );

  hde_tb_jtag_driver u_jtag (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  hde_tb_reset_monitor u_monitor (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .s_map_tvalid(s_map_tvalid),
    .s_map_tready(s_map_tready),
    .m_res_tvalid(m_res_tvalid),
    .m_res_tready(m_res_tready),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready)
  );

  // s_axil_bvalid sampled at every clk edge: a rise seen at an edge happened at the edge before, where a write takes
  // effect
  realtime bvalid_rise_time = 0;

  clocking port_cb @(posedge clk);
    default input #1step;
    input s_axil_bvalid;
  endclocking

  initial begin
    logic bvalid_before;
    bvalid_before = 1'b0;
    forever begin
      @(port_cb);
      if (port_cb.s_axil_bvalid === 1'b1 && bvalid_before !== 1'b1) begin
        bvalid_rise_time = $realtime - clk_period_ns * 1ns;
      end
      bvalid_before = port_cb.s_axil_bvalid;
    end
  end

  // core clock, and the register clock at half its rate on the same edges
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      clk_period_ns = text.atoreal();
    end
    forever begin
      #(clk_period_ns * 0.5 * 1ns);
      clk = ~clk;
      if (clk) begin
        reg_clk = ~reg_clk;
        clk_cycle++;
      end
    end
  end

  // TAP clock, 50 ns, unrelated to the others, held low while tck_stopped is set
  bit tck_stopped = 1'b0;

  initial begin
    #(7.3ns);
    forever begin
      #(25ns);
      tck = !tck && !tck_stopped;
    end
  end

  // watchdog and error limit
  initial begin
    forever begin
      #(20us);
      if ($realtime / 1.0us - watchdog_start_us > watchdog_us) begin
        $display("BENCH FAIL: watchdog expired at %0.1f us in test %s", $realtime / 1.0us, test_name);
        $finish;
      end
      if (error_count > 200) begin
        $display("BENCH FAIL: more than 200 errors, first: %s", first_error);
        $finish;
      end
    end
  end

  // test selection: one test, or several in turn from one run, named with commas between them
  initial begin
    string list;
    string names [$];
    int start;
    if (!$value$plusargs("test=%s", list)) begin
      list = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (names[n]) begin
      test_name = names[n];
      if (n > 0) begin
        next_test();
      end

      // each test draws from its own seed, as in a run of its own
      seed_random(seed * 7919 + test_name.len() * 104729 + int'(test_name.getc(0)));
      if (n == 0) begin
        register_tables = new();
        hde_upset_pkg::clear_all();
      end
      note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns));
      case (test_name)
        "workload": test_workload();
        "random": test_random();
        "upset": test_upset();
        "backpressure": test_backpressure();
        "pace": test_pace();
        "edges": test_edges();
        "small_disc": test_small_disc();
        "mbist": test_mbist();
        "registers": test_registers();
        "resets": test_resets();
        "reset_lengths": test_reset_lengths();
        "bist_midframe": test_bist_midframe();
        "table_forward": test_table_forward();
        "register_reset_transfer": test_register_reset_transfer();
        "reset_alone_handshake": test_reset_alone_handshake();
        "bist_reset_hold": test_bist_reset_hold();
        "bist_status_reset": test_bist_status_reset();
        default: begin
          $display("BENCH FAIL: unknown test %s", test_name);
          $finish;
        end
      endcase
    end
    finish_test();
  end

  // Between two tests of one run, finish the last one's traffic and put the bench's settings back to their
  // defaults. The next test starts with its own power-on reset.
  task automatic next_test();
    if (!u_sink.done()) begin
      fail($sformatf("%0d expected result words never arrived", u_sink.expected.size()));
      void'(u_sink.discard_expected());
    end
    u_source.flush();
    u_sink.ready_percent = 100;
    u_sink.hold = 1'b0;
    u_sink.in_reset = 1'b0;
    u_axil.response_delay = 0;
    u_monitor.quiet = 1'b0;
    hde_upset_pkg::clear_all();
    frame_upsets.delete();
    watchdog_start_us = $realtime / 1.0us;
    note($sformatf("%0d errors so far; next test from here", error_count));
  endtask

  // common steps

  task automatic wait_cycles(input longint cycles);
    repeat (cycles) begin
      @(posedge clk);
    end
  endtask

  // align to a falling clk edge while reg_clk is high (phase 0) or low (phase 1)
  task automatic align_phase(input int phase);
    if (phase == 0) begin
      @(posedge reg_clk);
    end else begin
      @(negedge reg_clk);
    end
    #(clk_period_ns * 0.5 * 1ns);
  endtask

  // all resets together, from power-up
  task automatic power_on_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    wait_cycles(24);
    align_phase(0);
    trst_n = 1'b1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    start_checks();
    wait_cycles(16);
    note("reset released");
  endtask

  task automatic start_checks();
    u_monitor.check_on = 1'b1;
    u_source.check_on = 1'b1;
    u_jtag.check_on = 1'b1;
    hde_upset_pkg::enable_check_on = 1'b1;
  endtask

  task automatic write_register(input int address, input logic [31:0] value, input int expected = RESP_OKAY,
                                input int order = 0);
    int response;
    u_axil.write(12'(address), value, response, order);
    if (response != expected) begin
      fail($sformatf("write of %h to %h: response %0d, expected %0d", value, address, response, expected));
    end
  endtask

  task automatic read_register(input int address, output logic [31:0] value, input int expected = RESP_OKAY);
    int response;
    u_axil.read(12'(address), value, response);
    if (response != expected) begin
      fail($sformatf("read of %h: response %0d, expected %0d", address, response, expected));
    end
  endtask

  task automatic check_register(input int address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic check_register_bits(input int address, input logic [31:0] mask, input logic [31:0] expected,
                                     input string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
    end
  endtask

  // write every table entry and the limits, then read them back
  task automatic load_tables(input hde_tables tables);
    for (int e = 0; e < GEOMETRY_ENTRIES; e++) begin
      write_register(ADDR_GEOMETRY + 4 * e, tables.geometry_register[e]);
    end
    for (int i = 0; i < DISC_ENTRIES; i++) begin
      write_register(ADDR_DISC + 4 * i, tables.disc_register[i]);
    end
    write_register(ADDR_LIMITS, tables.limits_register());
    register_tables = tables.clone();
    verify_tables(tables, "table read-back");
  endtask

  task automatic verify_tables(input hde_tables tables, input string what);
    for (int e = 0; e < GEOMETRY_ENTRIES; e++) begin
      check_register(ADDR_GEOMETRY + 4 * e, tables.geometry_readback(e), what);
    end
    for (int i = 0; i < DISC_ENTRIES; i++) begin
      check_register(ADDR_DISC + 4 * i, 32'(tables.half_width[i]), what);
    end
    check_register(ADDR_LIMITS, tables.limits_register(), what);
  endtask

  task automatic set_run(input bit value);
    write_register(ADDR_CTRL, {31'd0, value});
  endtask

  // queue a frame on the source and, when its results are kept, on the scoreboard
  task automatic send_frame(input hde_frame frame, input hde_tables tables, input bit kept, input real cycles_per_beat,
                            input longint gap = 0, input int bad_last_every = 0, input int beats = 4096,
                            input int spacing = 0);
    int id;
    id = next_frame_id;
    next_frame_id++;
    if (kept) begin
      hde_model model;
      model = predict(frame, tables, frame_upsets);
      u_sink.expect_frame(model, id);
      note($sformatf("frame %0d (%s): %0d tiles, %0d safe, %0d check errors, %0.1f cycles a beat",
                     id, frame.label, model.tiles, count_flag(model, 9), count_flag(model, 10), cycles_per_beat));
    end else begin
      note($sformatf("frame %0d (%s): results not expected, %0d beats", id, frame.label, beats));
    end
    u_source.queue_frame(frame, id, cycles_per_beat, gap, beats, bad_last_every, spacing);
  endtask

  function automatic hde_frame new_terrain(input string label, input bit flat_patch = 1'b1, input int noise = 3);
    hde_frame frame;
    frame = new(label);
    frame.terrain(flat_patch, noise);
    return frame;
  endfunction

  task automatic wait_source(input longint timeout_cycles, input string what);
    longint start;
    start = clk_cycle;
    while (!u_source.idle()) begin
      if (clk_cycle - start > timeout_cycles) begin
        fail($sformatf("%s: map source still has beats after %0d cycles", what, timeout_cycles));
        return;
      end
      wait_cycles(32);
    end
  endtask

  task automatic wait_results(input longint timeout_cycles, input string what);
    longint start;
    start = clk_cycle;
    while (!u_sink.done()) begin
      if (clk_cycle - start > timeout_cycles) begin
        fail($sformatf("%s: %0d result words still missing after %0d cycles", what, u_sink.expected.size(),
                       timeout_cycles));
        return;
      end
      wait_cycles(64);
    end
  endtask

  // poll STATUS until busy is 0
  task automatic wait_not_busy(input longint timeout_cycles, input string what);
    longint start;
    logic [31:0] status;
    start = clk_cycle;
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[2] !== 1'b0) begin
        fail($sformatf("%s: STATUS bit 2 reads 1", what));
      end
      if (status[0] === 1'b0) begin
        return;
      end
      if (clk_cycle - start > timeout_cycles) begin
        fail($sformatf("%s: STATUS.busy still 1 after %0d cycles", what, timeout_cycles));
        return;
      end
      wait_cycles(256);
    end
  endtask

  // change tables between frames: wait until idle, stop, load, start
  task automatic change_tables(input hde_tables tables, input string what);
    wait_source(400000, what);
    wait_results(200000, what);
    wait_not_busy(200000, what);
    set_run(1'b0);
    load_tables(tables);
    set_run(1'b1);
  endtask

  // lane SRAM read count

  function automatic int interior_sites(input int lane);
    int total;
    total = 0;
    for (int q = 0; q < 32; q++) begin
      for (int j = 0; j < 4; j++) begin
        if (4 * q >= 24 && 4 * q <= 100 && 8 * (lane + 4 * j) >= 24 && 8 * (lane + 4 * j) <= 100) begin
          total++;
        end
      end
    end
    return total;
  endfunction

  task automatic start_read_count();
    for (int i = 0; i < hde_upset_pkg::instance_count; i++) begin
      read_base[i] = hde_upset_pkg::functional_reads[i];
    end
    for (int l = 0; l < 4; l++) begin
      expected_pad_reads[l] = 0;
      expected_tiles[l] = 0;
    end
  endtask

  // An interior site reads every bank once for each pad, once more for each unaligned pad and once for each disc
  // tile in each pass. Edge sites read nothing.
  function automatic void expect_reads(input hde_tables tables);
    int unaligned;
    unaligned = 0;
    for (int e = 0; e < GEOMETRY_ENTRIES; e++) begin
      if ((tables.dc[e] % 4) != 0) begin
        unaligned++;
      end
    end
    for (int l = 0; l < 4; l++) begin
      expected_pad_reads[l] += longint'(interior_sites(l)) * (32 + unaligned);
      expected_tiles[l] += longint'(interior_sites(l)) * tables.tiles();
    end
  endfunction

  // The disc is walked four times at two headings a pass and three times at three, the same in every lane.
  task automatic check_read_count(input string what);
    int passes;
    int checked;
    int errors_before;
    passes = 0;
    checked = 0;
    errors_before = error_count;
    for (int i = 0; i < hde_upset_pkg::instance_count; i++) begin
      int lane;
      longint disc_reads;
      if (hde_upset_pkg::instance_width[i] != 64) begin
        continue;
      end
      lane = hde_upset_pkg::instance_lane[i];
      if (lane < 0) begin
        fail($sformatf("%s: lane of SRAM %s unknown", what, hde_upset_pkg::instance_name[i]));
        continue;
      end
      checked++;
      disc_reads = longint'(hde_upset_pkg::functional_reads[i] - read_base[i]) - expected_pad_reads[lane];
      if (expected_tiles[lane] == 0) begin
        if (disc_reads != 0) begin
          fail($sformatf("%s: %s read %0d times, expected %0d for the pads and none for an empty disc", what,
                         hde_upset_pkg::instance_name[i], hde_upset_pkg::functional_reads[i] - read_base[i],
                         expected_pad_reads[lane]));
        end
      end else if ((disc_reads % expected_tiles[lane]) != 0
                   || (passes == 0 && disc_reads != 3 * expected_tiles[lane] && disc_reads != 4 * expected_tiles[lane])
                   || (passes != 0 && disc_reads != passes * expected_tiles[lane])) begin
        fail($sformatf("%s: %s read %0d times, expected %0d for the pads and %0d disc tiles in each pass", what,
                       hde_upset_pkg::instance_name[i], hde_upset_pkg::functional_reads[i] - read_base[i],
                       expected_pad_reads[lane], expected_tiles[lane]));
      end else begin
        passes = int'(disc_reads / expected_tiles[lane]);
      end
    end
    if (checked != 16) begin
      fail($sformatf("%s: %0d lane SRAMs counted, expected 16", what, checked));
    end
    if (error_count == errors_before) begin
      note($sformatf("%s: lane SRAM reads match the read list, %0d disc passes", what, passes));
    end
  endtask

  // The walker issues one disc tile in every read slot, and at the workload's disc the planes of the next pass are
  // complete before a pass ends. From the first disc read of a site to its last, only the write slot is empty.
  task automatic check_disc_slots(input hde_tables tables, input string what);
    int pad_reads;
    int errors_before;
    pad_reads = 32;
    for (int e = 0; e < GEOMETRY_ENTRIES; e++) begin
      if ((tables.dc[e] % 4) != 0) begin
        pad_reads++;
      end
    end
    errors_before = error_count;
    for (int i = 0; i < hde_upset_pkg::instance_count; i++) begin
      int lane;
      int sites;
      int site_reads;
      int write_phase;
      int late_sites;
      int first_empty_slots;
      longint first_late_cycle;
      logic [7:0] phases;
      longint cycles [$];
      if (hde_upset_pkg::instance_width[i] != 64) begin
        continue;
      end
      lane = hde_upset_pkg::instance_lane[i];
      if (lane < 0) begin
        fail($sformatf("%s: lane of SRAM %s unknown", what, hde_upset_pkg::instance_name[i]));
        continue;
      end
      cycles.delete();
      foreach (hde_upset_pkg::read_log_sram[k]) begin
        if (hde_upset_pkg::read_log_sram[k] == i) begin
          cycles.push_back(hde_upset_pkg::read_log_cycle[k]);
        end
      end
      sites = int'(expected_pad_reads[lane] / pad_reads);
      if (sites == 0 || (cycles.size() % sites) != 0) begin
        fail($sformatf("%s: %s logged %0d reads, not a whole number for %0d interior sites", what,
                       hde_upset_pkg::instance_name[i], cycles.size(), sites));
        continue;
      end
      site_reads = cycles.size() / sites;

      // the write slot is the one phase of the slot frame without reads
      phases = 8'd0;
      foreach (cycles[r]) begin
        phases[cycles[r] % 8] = 1'b1;
      end
      if ($countones(phases) != 7) begin
        fail($sformatf("%s: %s read in %0d phases of the slot frame, expected 7", what,
                       hde_upset_pkg::instance_name[i], $countones(phases)));
        continue;
      end
      write_phase = 0;
      for (int p = 0; p < 8; p++) begin
        if (!phases[p]) begin
          write_phase = p;
        end
      end

      // read slots left empty between the disc reads of each site
      late_sites = 0;
      first_empty_slots = 0;
      first_late_cycle = 0;
      for (int s = 0; s < sites; s++) begin
        int empty_slots;
        empty_slots = 0;
        for (int r = s * site_reads + pad_reads + 1; r < (s + 1) * site_reads; r++) begin
          for (longint c = cycles[r - 1] + 1; c < cycles[r]; c++) begin
            if ((c % 8) != write_phase) begin
              empty_slots++;
            end
          end
        end
        if (empty_slots != 0) begin
          if (late_sites == 0) begin
            first_empty_slots = empty_slots;
            first_late_cycle = cycles[s * site_reads + pad_reads];
          end
          late_sites++;
        end
      end
      if (late_sites != 0) begin
        fail($sformatf("%s: %s left read slots empty in %0d of %0d interior sites, %0d in the disc reads from cycle %0d",
                       what, hde_upset_pkg::instance_name[i], late_sites, sites, first_empty_slots, first_late_cycle));
      end
    end
    if (error_count == errors_before) begin
      note($sformatf("%s: disc reads fill every read slot from the first disc read of a site to its last", what));
    end
  endtask

  // map path

  // Every map word goes to all four lanes and into one bank of each, so a lane's SRAM writes count the words written
  // into the band. Beats taken since the mark less the words written are the beats that the block still holds or lost.
  longint band_write_base [4];
  longint beat_base = 0;

  function automatic longint lane_writes(input int lane);
    longint total;
    total = 0;
    for (int i = 0; i < hde_upset_pkg::instance_count; i++) begin
      if (hde_upset_pkg::instance_width[i] == 64 && hde_upset_pkg::instance_lane[i] == lane) begin
        total += longint'(hde_upset_pkg::functional_writes[i]);
      end
    end
    return total;
  endfunction

  function automatic void mark_band_writes();
    for (int l = 0; l < 4; l++) begin
      band_write_base[l] = lane_writes(l);
    end
    beat_base = u_source.accepted;
  endfunction

  function automatic longint beats_not_written();
    return (u_source.accepted - beat_base) - (lane_writes(0) - band_write_base[0]);
  endfunction

  // Each beat of a frame taken since the mark is written once into every lane; discarded counts the stray beats,
  // which the receiver drops.
  task automatic check_band_writes(input longint discarded, input string what);
    longint beats;
    longint start;
    beats = u_source.accepted - beat_base - discarded;
    start = clk_cycle;
    while (lane_writes(0) - band_write_base[0] < beats && clk_cycle - start < 2000) begin
      wait_cycles(8);
    end
    for (int l = 0; l < 4; l++) begin
      if (lane_writes(l) - band_write_base[l] != beats) begin
        fail($sformatf("%s: lane %0d wrote %0d map words into the band, but %0d beats of frames were taken", what, l,
                       lane_writes(l) - band_write_base[l], beats));
      end
    end
    note($sformatf("%s: %0d beats taken, %0d discarded, each word written once into every lane", what,
                   u_source.accepted - beat_base, discarded));
  endtask

  // a beat taken at the next clk edge that takes one
  task automatic wait_for_beat(input string what);
    longint taken;
    longint start;
    taken = u_source.accepted;
    start = clk_cycle;
    while (u_source.accepted == taken) begin
      if (clk_cycle - start > 20000) begin
        fail($sformatf("%s: no map beat taken", what));
        return;
      end
      @(posedge clk);
    end
  endtask

  // beats must be in the input stage or the relay when a reset or the BIST hold acts
  function automatic void check_recent_beat(input string what);
    longint since;
    since = u_source.cycle - u_source.accept_cycle;
    if (since > 5) begin
      fail($sformatf("%s: the last map beat was taken %0d cycles before, not within 5", what, since));
    end else begin
      note($sformatf("%s, %0d cycles after a map beat was taken", what, since));
    end
  endfunction

  // a reset ends at the third edge of its own clock after the port rises
  task automatic wait_reset_end(input bit registers, output realtime end_time);
    repeat (3) begin
      if (registers) begin
        @(posedge reg_clk);
      end else begin
        @(posedge clk);
      end
    end
    end_time = $realtime;
  endtask

  // The readies rise within three cycles of their own clock after the reset ends, so a request that waits from the
  // first cycle after it is taken by the fourth reg_clk edge from there.
  function automatic void check_access_after(input realtime accept_time, input realtime end_time, input string what);
    real cycles;
    cycles = (accept_time - end_time) / (2.0 * clk_period_ns * 1ns);
    if (accept_time <= end_time || cycles > 4.6) begin
      fail($sformatf("%s: AXI4-Lite transfer waiting from the end of the reset taken %0.1f reg_clk cycles after it", what,
                     cycles));
    end else begin
      note($sformatf("%s: AXI4-Lite transfer taken %0.1f reg_clk cycles after the reset ended", what, cycles));
    end
  endfunction

  // The map's first beat after a reset is offered from the first cycle after it. The input stage's ready rises one
  // cycle after the BIST hold releases it, and the hold one cycle after the core reset ends.
  function automatic void check_map_after(input int frame_id, input realtime end_time, input string what);
    real cycles;
    if (!u_source.first_accept_time.exists(frame_id)) begin
      fail($sformatf("%s: the map beat offered from the end of the reset was never taken", what));
      return;
    end
    cycles = (u_source.first_accept_time[frame_id] - end_time) / (clk_period_ns * 1ns);
    if (cycles < 0.5 || cycles > 4.5) begin
      fail($sformatf("%s: the map beat waiting from the end of the reset was taken %0.1f clk cycles after it", what,
                     cycles));
    end else begin
      note($sformatf("%s: map beat taken %0.1f clk cycles after the reset ended", what, cycles));
    end
  endfunction

  // At every long hold of s_map_tready the block holds 13 beats that it has not written into the band: one in the
  // input stage, four in the relay and eight in the FIFO. The band guard holds the write slot at the first word of a
  // row 40 rows past a site row, so each hold of a frame streamed without a break follows the 13th beat of a row
  // whose number is a multiple of four.
  localparam int BEATS_IN_FLIGHT = 13;

  task automatic check_holds(input int first_frame, input int last_frame, input bit needed, input string what);
    int count [int];
    for (int f = first_frame; f <= last_frame; f++) begin
      count[f] = 0;
    end
    foreach (u_source.holds[h]) begin
      int frame;
      int taken;
      frame = u_source.holds[h].frame;
      taken = u_source.holds[h].taken;
      if (frame < first_frame || frame > last_frame) begin
        continue;
      end
      count[frame]++;
      if (taken % WORDS != BEATS_IN_FLIGHT || ((taken - BEATS_IN_FLIGHT) / WORDS) % 4 != 0) begin
        fail($sformatf("%s: s_map_tready held low after %0d beats of frame %0d, not %0d beats into a row of a multiple of four",
                       what, taken, frame, BEATS_IN_FLIGHT));
      end else if (count[frame] <= 3) begin
        note($sformatf("%s: frame %0d held at beat %0d, %0d beats into row %0d", what, frame, taken,
                       BEATS_IN_FLIGHT, (taken - BEATS_IN_FLIGHT) / WORDS));
      end
    end
    for (int f = first_frame; f <= last_frame; f++) begin
      note($sformatf("%s: frame %0d held %0d times", what, f, count[f]));
      if (needed && count[f] == 0) begin
        fail($sformatf("%s: frame %0d was never held, so the count of beats in flight went unchecked", what, f));
      end
    end
  endtask

  // From an empty block a burst's first 13 beats fill its stages one every second cycle.
  function automatic void check_burst_start(input int frame_id, input string what);
    if (u_source.early_accept[frame_id].size() < BEATS_IN_FLIGHT) begin
      fail($sformatf("%s: only %0d beats of frame %0d logged", what, u_source.early_accept[frame_id].size(),
                     frame_id));
      return;
    end
    for (int n = 1; n < BEATS_IN_FLIGHT; n++) begin
      if (u_source.early_accept[frame_id][n] - u_source.early_accept[frame_id][n - 1] != 2) begin
        fail($sformatf("%s: beat %0d of a burst into the empty block taken %0d cycles after beat %0d, not 2", what, n,
                       u_source.early_accept[frame_id][n] - u_source.early_accept[frame_id][n - 1], n - 1));
        return;
      end
    end
    note($sformatf("%s: the burst's first %0d beats taken one every second cycle", what, BEATS_IN_FLIGHT));
  endfunction

  // TAP steps

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    u_jtag.shift_ir(instruction, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("instruction register captured %b, expected 0001", captured));
    end
  endtask

  task automatic tap_check_idcode(input string what);
    logic [63:0] value;
    tap_instruction(IR_IDCODE);
    u_jtag.shift_dr(32, 64'd0, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE reads %h", what, value[31:0]));
    end
  endtask

  task automatic tap_set_mbist(input bit value);
    logic [63:0] captured;
    tap_instruction(IR_MBIST_CTRL);
    u_jtag.shift_dr(1, 64'(value), captured);
  endtask

  task automatic tap_read_status(output logic [19:0] status);
    logic [63:0] value;
    u_jtag.shift_dr(20, 64'd0, value);
    status = value[19:0];
  endtask

  // run March C- and return the status once done
  task automatic run_mbist(output logic [19:0] status, input string what);
    realtime start;
    realtime finish;
    bit running_seen;
    hde_tables unused;
    for (int i = 0; i < hde_upset_pkg::instance_count; i++) begin
      hde_upset_pkg::bist_reads[i] = 0;
      hde_upset_pkg::bist_writes[i] = 0;
    end
    tap_set_mbist(1'b1);
    start = u_jtag.update_dr_time;
    wait_cycles(12);
    u_monitor.quiet = 1'b1;
    check_register(ADDR_STATUS, 32'h8, {what, ": STATUS while BIST runs"});
    tap_instruction(IR_MBIST_STATUS);
    running_seen = 1'b0;
    status = 20'd0;
    for (int poll = 0; poll < 200; poll++) begin
      tap_read_status(status);
      if (status[1]) begin
        running_seen = 1'b1;
      end
      if (status[0]) begin
        break;
      end
    end
    finish = $realtime;
    if (!status[0]) begin
      fail($sformatf("%s: MBIST_STATUS.done never rose", what));
    end
    if (!running_seen) begin
      fail($sformatf("%s: MBIST_STATUS.running never seen", what));
    end
    if (status[1]) begin
      fail($sformatf("%s: MBIST_STATUS.running still 1 with done", what));
    end
    if ((finish - start) / 1.0ns < 5120.0 * clk_period_ns) begin
      fail($sformatf("%s: done after %0.1f ns, less than 5,120 core cycles", what, (finish - start) / 1.0ns));
    end
    note($sformatf("%s: done after %0.1f us, status %b", what, (finish - start) / 1.0us, status));

    // every SRAM saw the whole March C- through its BIST port
    if (hde_upset_pkg::instance_count != 18) begin
      fail($sformatf("%0d SRAM instances, expected 18", hde_upset_pkg::instance_count));
    end
    for (int i = 0; i < hde_upset_pkg::instance_count; i++) begin
      if (hde_upset_pkg::bist_writes[i] != 2560 || hde_upset_pkg::bist_reads[i] != 2560) begin
        fail($sformatf("%s: %s had %0d BIST writes and %0d reads, expected 2,560 each", what,
                       hde_upset_pkg::instance_name[i], hde_upset_pkg::bist_writes[i], hde_upset_pkg::bist_reads[i]));
      end
    end
  endtask

  task automatic leave_mbist(input string what);
    logic [19:0] status;
    u_monitor.quiet = 1'b0;
    tap_set_mbist(1'b0);
    wait_cycles(16);
    check_register(ADDR_STATUS, 32'h0, {what, ": STATUS after BIST"});
    tap_instruction(IR_MBIST_STATUS);
    tap_read_status(status);
    if (status[1:0] !== 2'b00) begin
      fail($sformatf("%s: MBIST_STATUS %b after mbist_en was cleared", what, status));
    end
  endtask

  // end of run

  task automatic finish_test();
    if (!u_sink.done()) begin
      fail($sformatf("%0d expected result words never arrived", u_sink.expected.size()));
    end
    if (hde_upset_pkg::model_errors > 0) begin
      fail($sformatf("SRAM model: %s", hde_upset_pkg::first_model_error));
    end
    note($sformatf("%0d frames of results checked, %0d words, %0d map beats, %0d cycles",
                   u_sink.frames_received, u_sink.words_received, u_source.accepted, clk_cycle));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endtask

  // sustained workload

  // Every interior site takes the same number of cycles, and site groups run one after another, so a frame
  // of 80 interior groups lasts at least 80 times SITE_CYCLES. While the last interior site row of a frame
  // runs, the band guard lets the next frame write only its rows 0 to 11, and its first interior site row
  // needs row 51, so 40 rows of one write slot per 8 cycles (10,240 cycles) separate the interior rows of
  // two frames. The upper bound adds 32 cycles a group for the result return and slot wait, and 2,048 for
  // edge rows and table forwarding.
  localparam int INTERIOR_GROUPS = 80;
  localparam int BOUNDARY_WRITE_CYCLES = 40 * 32 * 8;
  localparam int FRAME_OVERHEAD_LIMIT = BOUNDARY_WRITE_CYCLES + INTERIOR_GROUPS * 32 + 2048;

  task automatic test_workload();
    hde_tables tables;
    logic [31:0] value;
    int site_cycles;
    longint period;
    longint stalled_before;
    int disc_tiles;
    watchdog_us = 2500.0;

    tables = new();
    tables.footprint(144, 1'b1);
    tables.disc_with_tiles(88);
    disc_tiles = 88;

    // widen the disc with +disc_tiles=N, to read SITE_CYCLES against the disc's size
    if ($value$plusargs("disc_tiles=%d", disc_tiles)) begin
      tables.disc_with_tiles(disc_tiles);
      for (int t = 5; t >= 0 && tables.tiles() < disc_tiles; t--) begin
        if (tables.half_width[4 * t + 3] < 24) begin
          tables.set_half_width(4 * t + 3, 24);
        end
      end
      note($sformatf("workload disc widened to %0d tiles", tables.tiles()));
    end
    tables.tilt_limit = 48;
    tables.clearance_limit = 24;
    if (tables.tiles() != disc_tiles) begin
      fail($sformatf("workload disc has %0d tiles, not %0d", tables.tiles(), disc_tiles));
    end
    for (int e = 0; e < GEOMETRY_ENTRIES; e++) begin
      if ((tables.dc[e] % 4) == 0) begin
        fail($sformatf("workload pad %0d is word aligned", e));
      end
    end

    power_on_reset();
    start_read_count();
    hde_upset_pkg::start_read_log();
    mark_band_writes();
    check_register(ADDR_SITE_CYCLES, 32'd0, "SITE_CYCLES after reset");
    load_tables(tables);
    set_run(1'b1);
    expect_reads(tables);
    expect_reads(tables);

    // A whole-frame burst, then a frame at twice the map rate, both faster than the lanes consume them. The second
    // frame offers each beat 8 cycles after the last was taken, so it keeps that pace after every hold.
    send_frame(new_terrain("burst"), tables, 1'b1, 0.0);
    send_frame(new_terrain("twice the map rate"), tables, 1'b1, 8.0, 0, 0, 4096, 8);
    wait_accepted(next_frame_id - 1, 1);
    stalled_before = u_source.stalled;
    wait_source(300000, "workload");
    if (u_source.stalled == stalled_before) begin
      fail("the map at twice the map rate was never held back");
    end
    wait_results(150000, "workload");
    check_read_count("workload");
    check_disc_slots(tables, "workload");

    // the map path: a burst into the empty block, the beats in flight at each hold, and every beat written once
    check_burst_start(0, "workload");
    check_holds(0, 1, 1'b1, "workload");
    check_band_writes(0, "workload");

    // throughput figure
    read_register(ADDR_SITE_CYCLES, value);
    site_cycles = int'(value[9:0]);
    $display("FIGURE site_cycles %0d", site_cycles);
    if (value[31:10] != 0) begin
      fail($sformatf("SITE_CYCLES reads %h, bits above 9 set", value));
    end
    if (site_cycles == 0) begin
      fail("SITE_CYCLES is 0 after two frames");
    end
    if (u_source.stalled == 0) begin
      fail("the map was never held back, so the workload did not offer it faster than the lanes consume it");
    end

    // cross-check against the frame period at m_res_tlast
    if (u_sink.tlast_cycle.size() != 2) begin
      fail($sformatf("%0d frames ended with m_res_tlast, expected 2", u_sink.tlast_cycle.size()));
    end else begin
      for (int f = 1; f < 2; f++) begin
        period = u_sink.tlast_cycle[f] - u_sink.tlast_cycle[f - 1];
        note($sformatf("frame period %0d cycles, %0d interior groups of %0d cycles leave %0d", period,
                       INTERIOR_GROUPS, site_cycles, period - INTERIOR_GROUPS * site_cycles));
        if (period < longint'(INTERIOR_GROUPS * site_cycles + BOUNDARY_WRITE_CYCLES)) begin
          fail($sformatf("frame period %0d is shorter than %0d interior groups of SITE_CYCLES %0d and %0d write cycles",
                         period, INTERIOR_GROUPS, site_cycles, BOUNDARY_WRITE_CYCLES));
        end
        if (period > longint'(INTERIOR_GROUPS * site_cycles + FRAME_OVERHEAD_LIMIT)) begin
          fail($sformatf("frame period %0d exceeds %0d interior groups of SITE_CYCLES %0d by more than %0d", period,
                         INTERIOR_GROUPS, site_cycles, FRAME_OVERHEAD_LIMIT));
        end
      end
    end
    note($sformatf("map held back for %0d cycles", u_source.stalled));
  endtask

  // random frames and tables

  function automatic hde_tables random_tables();
    hde_tables tables;
    tables = new();
    tables.footprint(random_range(48, 176), random_chance(50));

    // out-of-range offsets and half-widths, stored clamped
    repeat (random_range(2, 6)) begin
      tables.set_geometry_raw(random_range(0, GEOMETRY_ENTRIES - 1), random32());
    end

    // a line of pads for one heading, so that its plane is degenerate
    if (random_chance(60)) begin
      int h;
      h = random_range(0, 7);
      for (int l = 0; l < 4; l++) begin
        tables.set_geometry(4 * h + l, -9 + 5 * l, 3 * l - 6);
      end
    end
    tables.disc(random_range(0, 160));
    if (random_chance(30)) begin
      tables.set_half_width_raw(random_range(0, DISC_ENTRIES - 1), random32());
    end
    tables.tilt_limit = random_range(0, 100);
    tables.clearance_limit = random_range(0, 100);
    return tables;
  endfunction

  task automatic test_random();
    hde_tables tables;
    real paces [4] = '{0.0, 8.0, 16.0, 3.5};
    watchdog_us = 3000.0;
    u_axil.response_delay = 3;
    u_sink.ready_percent = random_range(60, 100);
    power_on_reset();
    tables = random_tables();
    load_tables(tables);
    set_run(1'b1);
    send_frame(new_terrain("random 0", random_chance(50), random_range(0, 6)), tables, 1'b1,
               paces[random_range(0, 3)], longint'(random_range(0, 3000)));

    // second set of tables
    tables = random_tables();
    change_tables(tables, "random tables");
    u_sink.ready_percent = random_range(40, 100);
    send_frame(new_terrain("random 1", 1'b1, random_range(0, 6)), tables, 1'b1, paces[random_range(0, 3)]);
    wait_source(200000, "random");
    wait_results(150000, "random");
  endtask

  // single-bit upsets

  // no other word written to the same band address holds the same value
  function automatic bit word_is_unique(input hde_frame frames [$], input int row, input int word);
    logic [63:0] value;
    value = frames[frames.size() - 1].stored_word(row, word);
    foreach (frames[f]) begin
      for (int r = 0; r < ROWS; r++) begin
        if (band_address(r, word) == band_address(row, word)) begin
          if (!(f == frames.size() - 1 && r == row) && frames[f].stored_word(r, word) == value) begin
            return 1'b0;
          end
        end
      end
    end
    return 1'b1;
  endfunction

  // one word that an interior site of a lane reads, by the specification's read list
  function automatic void pick_read_word(input hde_tables tables, input int lane, output int row, output int word);
    int q;
    int p;
    int s;
    int c;
    q = random_range(6, 25);
    p = 4 * random_range(0, 3) + lane;
    if (p < 3 || p > 12) begin
      p = (lane == 3) ? 3 : 4 + lane;
    end
    s = 4 * q;
    c = 8 * p;
    if (random_chance(50) || tables.tiles() == 0) begin
      int e;
      int column;
      e = random_range(0, GEOMETRY_ENTRIES - 1);
      column = c + tables.dc[e];
      row = s + tables.dr[e] + random_range(0, 3);
      word = column / 4 + (((column % 4) != 0 && random_chance(50)) ? 1 : 0);
    end else begin
      int t;
      int m;
      do begin
        t = random_range(0, 11);
        m = 0;
        for (int i = 0; i < 4; i++) begin
          m = (tables.half_width[4 * t + i] + 3) / 4 > m ? (tables.half_width[4 * t + i] + 3) / 4 : m;
        end
      end while (m == 0);
      row = s + 4 * t - 24 + random_range(0, 3);
      word = (c - 4 * m) / 4 + random_range(0, 2 * m - 1);
    end
  endfunction

  task automatic arm_frame_upsets(input hde_frame frames [$], input hde_tables tables, input int count);
    frame_upsets.delete();
    while (frame_upsets.size() < count) begin
      upset_t upset;
      bit duplicate;
      upset.lane = random_range(0, 3);
      if (frame_upsets.size() < count - 3) begin
        pick_read_word(tables, upset.lane, upset.row, upset.word);
      end else begin
        upset.row = random_range(0, ROWS - 1);
        upset.word = random_range(0, WORDS - 1);
      end

      // every other upset in a check bit
      if ((frame_upsets.size() % 2) == 0) begin
        upset.bit_index = 16 * random_range(0, 3) + 12 + random_range(0, 3);
      end else begin
        upset.bit_index = 16 * random_range(0, 3) + random_range(0, 11);
      end
      duplicate = 1'b0;
      foreach (frame_upsets[i]) begin
        if (frame_upsets[i].lane == upset.lane && frame_upsets[i].row == upset.row
            && frame_upsets[i].word == upset.word) begin
          duplicate = 1'b1;
        end
      end
      if (!duplicate && word_is_unique(frames, upset.row, upset.word)) begin
        frame_upsets.push_back(upset);
        void'(hde_upset_pkg::arm_upset(upset.lane, band_address(upset.row, upset.word),
                                       frames[frames.size() - 1].stored_word(upset.row, upset.word),
                                       upset.bit_index));
      end
    end
  endtask

  task automatic test_upset();
    hde_tables tables;
    hde_frame frames [$];
    watchdog_us = 2000.0;
    tables = new();
    tables.footprint(120, 1'b0);
    tables.disc_with_tiles(40);
    tables.tilt_limit = 60;
    tables.clearance_limit = 40;

    // mix aligned and unaligned pads, so that unread neighbours of aligned pads are tried too
    for (int e = 0; e < GEOMETRY_ENTRIES; e += 3) begin
      tables.set_geometry(e, tables.dr[e], clip(tables.dc[e] + 1, -24, 24));
    end
    power_on_reset();
    start_read_count();
    load_tables(tables);
    set_run(1'b1);

    for (int f = 0; f < 1; f++) begin
      expect_reads(tables);
      frames.push_back(new_terrain($sformatf("upset %0d", f), 1'b0, 6));
      arm_frame_upsets(frames, tables, 24);
      send_frame(frames[f], tables, 1'b1, 0.0);
      foreach (frame_upsets[i]) begin
        note($sformatf("  upset lane %0d row %0d word %0d bit %0d", frame_upsets[i].lane, frame_upsets[i].row,
                       frame_upsets[i].word, frame_upsets[i].bit_index));
      end
      frame_upsets.delete();
      wait_source(200000, "upset");
      wait_results(150000, "upset");
      if (hde_upset_pkg::upsets_pending != 0) begin
        fail($sformatf("%0d upsets never met their word: band address or stored word differs from the specification",
                       hde_upset_pkg::upsets_pending));
      end
    end
    check_read_count("upset");
    if (hde_upset_pkg::upsets_fired != 24) begin
      fail($sformatf("%0d upsets fired, expected 24", hde_upset_pkg::upsets_fired));
    end
  endtask

  // result overflow

  task automatic test_backpressure();
    hde_tables tables;
    logic [31:0] status;
    watchdog_us = 3000.0;
    tables = new();
    tables.footprint(128, 1'b1);
    tables.disc_with_tiles(16);
    tables.tilt_limit = 40;
    tables.clearance_limit = 30;
    power_on_reset();
    load_tables(tables);
    set_run(1'b1);

    // hold the result stream: frames 0 and 1 fill both banks, frame 2 is dropped
    u_sink.hold = 1'b1;
    send_frame(new_terrain("kept 0"), tables, 1'b1, 0.0);
    send_frame(new_terrain("kept 1"), tables, 1'b1, 0.0);
    send_frame(new_terrain("dropped 2"), tables, 1'b0, 0.0);
    wait_source(200000, "backpressure");
    wait_not_busy(100000, "backpressure");
    if (u_sink.words_received != 0 || u_sink.held_cycles == 0) begin
      fail($sformatf("with m_res_tready low, %0d words were taken and m_res_tvalid waited %0d cycles",
                     u_sink.words_received, u_sink.held_cycles));
    end
    note($sformatf("m_res_tvalid waited %0d cycles", u_sink.held_cycles));
    read_register(ADDR_STATUS, status);
    if (status[2] !== 1'b0) begin
      fail("STATUS bit 2 reads 1");
    end

    // drain with random ready, then a kept frame after the dropped one
    u_sink.ready_percent = 40;
    u_sink.hold = 1'b0;
    wait_results(20000, "backpressure drain");
    send_frame(new_terrain("kept 3"), tables, 1'b1, 0.0);
    wait_source(200000, "backpressure");
    wait_results(100000, "backpressure");
    if (u_sink.frames_received != 3) begin
      fail($sformatf("%0d frames received, expected 3", u_sink.frames_received));
    end
  endtask

  // band pace

  task automatic test_pace();
    hde_tables tables;
    watchdog_us = 4000.0;

    // a disc large enough that the lanes fall behind every pace below, so the band guard holds writes
    tables = new();
    tables.footprint(136, 1'b1);
    tables.disc_with_tiles(120);
    tables.tilt_limit = 60;
    tables.clearance_limit = 40;
    power_on_reset();
    start_read_count();
    mark_band_writes();
    load_tables(tables);
    set_run(1'b1);
    expect_reads(tables);

    // 15% blanking: active beats at 85% of the frame time and a gap after
    send_frame(new_terrain("blanking"), tables, 1'b1, 16.0 * 0.85, 0);
    wait_source(400000, "pace");
    wait_cycles(longint'(0.15 * 65536.0));

    // pads at the window's far rows, a small disc so that sites wait for rows, and the slowest legal pace
    tables.disc_with_tiles(8);
    tables.set_geometry(0, 24, -3);
    tables.set_geometry(1, 24, 21);
    tables.set_geometry(2, -22, 9);
    tables.set_geometry(3, 5, -24);
    tables.set_geometry(4, 24, 24);
    tables.set_geometry(5, 24, -24);
    tables.set_geometry(6, -24, 0);
    tables.set_geometry(7, -24, 23);
    change_tables(tables, "pace");
    expect_reads(tables);

    // a single frame with nothing after it
    send_frame(new_terrain("map rate, last"), tables, 1'b1, 16.0);
    wait_source(400000, "pace");
    wait_results(60000, "pace");
    check_read_count("pace");
    if (u_sink.frames_received != 2) begin
      fail($sformatf("%0d frames received, expected 2", u_sink.frames_received));
    end
    check_holds(0, 1, 1'b0, "pace");
    check_band_writes(0, "pace");
  endtask

  // edge sites after reset

  task automatic test_edges();
    hde_tables tables;
    int corner_rows [4] = '{-24, 24, -24, 24};
    int corner_columns [4] = '{-24, -24, 24, 24};
    watchdog_us = 2500.0;

    // pads at the window corners and a disc over the whole window
    tables = new();
    tables.footprint(160, 1'b0);
    for (int l = 0; l < 4; l++) begin
      tables.set_geometry(l, corner_rows[l], corner_columns[l]);
      tables.set_geometry(4 + l, corner_rows[(l + 1) % 4], corner_columns[l]);
    end
    for (int i = 0; i < DISC_ENTRIES; i++) begin
      tables.set_half_width(i, 24);
    end
    tables.tilt_limit = 80;
    tables.clearance_limit = 60;
    power_on_reset();
    start_read_count();
    load_tables(tables);
    set_run(1'b1);
    expect_reads(tables);
    send_frame(new_terrain("first after reset"), tables, 1'b1, 0.0);
    wait_source(200000, "edges");
    wait_results(150000, "edges");
    check_read_count("edges");
  endtask

  // disc rows told apart

  // A table write that lands in another disc entry leaves that row with the other entry's half-width. The two tables
  // of disc_rows_tables give every pair of rows a different half-width in at least one of them (i mod 7, then i div 7).
  // The ground is flat in the columns that the pads read, so every plane is level and a site's clearance code is the
  // height of the tallest spike inside its disc. A spike is kept only where some interior site's code then shows a
  // change of one row to another half-width of the table that no code showed before, and no earlier one is lost.
  localparam int GROUND = 1000;
  localparam int WIDTH_VALUES = 7;
  localparam int INTERIOR_ROWS = 20;
  localparam int INTERIOR_COLUMNS = 10;
  localparam int SPIKE_ATTEMPTS = 20000;

  typedef struct {
    int entry;
    int offset;
    int height;
  } spike_t;

  typedef spike_t spike_list_t [$];
  typedef logic [DISC_ENTRIES * WIDTH_VALUES - 1:0] width_changes_t;

  int spike [ROWS][COLUMNS];

  function automatic int interior_row(input int site);
    return 24 + 4 * (site / INTERIOR_COLUMNS);
  endfunction

  function automatic int interior_column(input int site);
    return 24 + 8 * (site % INTERIOR_COLUMNS);
  endfunction

  // spikes within reach of a site's disc, whose half-widths are below 7
  function automatic spike_list_t spikes_near(input int site);
    spike_list_t near;
    int row;
    int column;
    row = interior_row(site);
    column = interior_column(site);
    for (int i = 0; i < DISC_ENTRIES; i++) begin
      for (int x = -WIDTH_VALUES + 1; x < WIDTH_VALUES - 1; x++) begin
        if (spike[row + i - 24][column + x] != 0) begin
          near.push_back('{entry: i, offset: x, height: spike[row + i - 24][column + x]});
        end
      end
    end
    return near;
  endfunction

  // tallest spike inside the disc, with one row at another half-width
  function automatic int tallest_spike(input spike_list_t near, input hde_tables tables, input int entry,
                                       input int width);
    int tallest;
    tallest = 0;
    foreach (near[k]) begin
      int half;
      half = (near[k].entry == entry) ? width : tables.half_width[near[k].entry];
      if (near[k].offset >= -half && near[k].offset < half && near[k].height > tallest) begin
        tallest = near[k].height;
      end
    end
    return tallest;
  endfunction

  // changes of one row's half-width that show in a site's clearance code
  function automatic width_changes_t changes_shown(input hde_tables tables, input int site);
    spike_list_t near;
    width_changes_t shown;
    int tallest;
    near = spikes_near(site);
    tallest = tallest_spike(near, tables, -1, 0);
    shown = '0;
    foreach (near[k]) begin
      for (int width = 0; width < WIDTH_VALUES; width++) begin
        if (width != tables.half_width[near[k].entry]
            && tallest_spike(near, tables, near[k].entry, width) != tallest) begin
          shown[near[k].entry * WIDTH_VALUES + width] = 1'b1;
        end
      end
    end
    return shown;
  endfunction

  // Place spikes, tallest first, at random samples of the columns that no pad reads. Returns the number of changes
  // that no clearance code shows.
  function automatic int place_spikes(input hde_tables tables, output int placed, output int attempts);
    width_changes_t shown [INTERIOR_ROWS * INTERIOR_COLUMNS];
    width_changes_t wanted;
    width_changes_t all_shown;
    int height;
    wanted = '0;
    for (int i = 0; i < DISC_ENTRIES; i++) begin
      for (int width = 0; width < WIDTH_VALUES; width++) begin
        wanted[i * WIDTH_VALUES + width] = (width != tables.half_width[i]);
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        spike[r][c] = 0;
      end
    end
    foreach (shown[site]) begin
      shown[site] = '0;
    end
    all_shown = '0;
    height = 250;
    placed = 0;
    attempts = 0;
    while (attempts < SPIKE_ATTEMPTS && height > 0 && all_shown != wanted) begin
      int row;
      int column;
      width_changes_t trial [INTERIOR_ROWS * INTERIOR_COLUMNS];
      width_changes_t trial_shown;
      attempts++;

      // pads read columns 0 to 3 of every 8, since their column offsets are multiples of 8
      row = random_range(0, ROWS - 1);
      column = 8 * random_range(0, COLUMNS / 8 - 1) + random_range(4, 7);
      if (spike[row][column] != 0) begin
        continue;
      end
      spike[row][column] = height;
      trial = shown;
      trial_shown = '0;
      foreach (trial[site]) begin
        if (row >= interior_row(site) - 24 && row < interior_row(site) + 24
            && column > interior_column(site) - WIDTH_VALUES && column < interior_column(site) + WIDTH_VALUES - 1) begin
          trial[site] = changes_shown(tables, site);
        end
        trial_shown |= trial[site];
      end

      // keep a spike that adds a change and hides none
      if ((trial_shown & ~all_shown) != '0 && (all_shown & ~trial_shown) == '0) begin
        shown = trial;
        all_shown = trial_shown;
        height--;
        placed++;
      end else begin
        spike[row][column] = 0;
      end
    end
    return $countones(wanted & ~all_shown);
  endfunction

  // flat ground with the spikes, checked against the model: level planes, and codes that are the tallest spike
  task automatic disc_rows_frame(input hde_tables tables, input string label, output hde_frame frame);
    hde_model model;
    int unseen;
    int placed;
    int attempts;
    int errors_before;
    unseen = place_spikes(tables, placed, attempts);
    note($sformatf("%s: %0d spikes from %0d tries, %0d changes of one row's half-width shown by no site", label,
                   placed, attempts, unseen));
    if (unseen != 0) begin
      fail($sformatf("%s: %0d changes of one disc row's half-width would leave every result as it is", label, unseen));
    end
    frame = new(label);
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        frame.sample[r][c] = 12'(GROUND + spike[r][c]);
      end
    end
    model = predict(frame, tables, frame_upsets);
    errors_before = error_count;
    for (int site = 0; site < INTERIOR_ROWS * INTERIOR_COLUMNS && error_count - errors_before < 4; site++) begin
      int index;
      logic [31:0] word;
      index = 16 * (interior_row(site) / 4) + interior_column(site) / 8;
      word = model.result[index];
      if (word[11:10] != 2'b00 || word[22:15] != 8'd0
          || int'(word[30:23]) != tallest_spike(spikes_near(site), tables, -1, 0)) begin
        fail($sformatf("%s: the model's result for site %0d does not show the tallest spike: %s", label, index,
                       hde_model::describe(word)));
      end
    end
  endtask

  // two tables with every row's half-width below 7, and pads on columns that are multiples of 8
  function automatic hde_tables disc_rows_tables(input bit by_remainder);
    hde_tables tables;
    int pad_rows [4] = '{-24, -24, 20, 20};
    int pad_columns [4] = '{-24, 16, 16, -24};
    tables = new();
    for (int h = 0; h < 8; h++) begin
      for (int l = 0; l < 4; l++) begin
        tables.set_geometry(4 * h + l, pad_rows[l], pad_columns[l]);
      end
    end
    for (int i = 0; i < DISC_ENTRIES; i++) begin
      tables.set_half_width(i, by_remainder ? i % WIDTH_VALUES : i / WIDTH_VALUES);
    end
    tables.tilt_limit = 8;
    tables.clearance_limit = 120;
    return tables;
  endfunction

  // smallest disc

  task automatic test_small_disc();
    hde_tables tables;
    watchdog_us = 2500.0;
    tables = new();
    tables.footprint(128, 1'b1);
    tables.set_half_width(24, 1);
    tables.tilt_limit = 50;
    tables.clearance_limit = 20;
    if (tables.tiles() != 2) begin
      fail($sformatf("small disc has %0d tiles, not 2", tables.tiles()));
    end
    power_on_reset();
    start_read_count();
    load_tables(tables);
    set_run(1'b1);
    expect_reads(tables);
    send_frame(new_terrain("two tiles", 1'b1, 0), tables, 1'b1, 0.0);

    // a disc in the last two tile rows alone, the first of them one tile a side, 8 tiles
    tables = new();
    tables.footprint(112, 1'b0);
    tables.set_half_width(40, 3);
    tables.set_half_width(41, 4);
    tables.set_half_width(42, 2);
    tables.set_half_width(43, 3);
    tables.set_half_width(44, 9);
    tables.set_half_width(45, 9);
    tables.set_half_width(46, 8);
    tables.set_half_width(47, 7);
    tables.tilt_limit = 50;
    tables.clearance_limit = 20;
    if (tables.tiles() != 8) begin
      fail($sformatf("disc in the last tile rows has %0d tiles, not 8", tables.tiles()));
    end
    change_tables(tables, "small disc");
    expect_reads(tables);
    send_frame(new_terrain("last tile rows", 1'b1, 3), tables, 1'b1, 0.0);
    wait_source(200000, "small disc");
    wait_results(100000, "small disc");
    check_read_count("small disc");

    // two more tables that tell every disc row from every other, each on a map of its own
    start_read_count();
    for (int pass = 0; pass < 2; pass++) begin
      hde_frame frame;
      tables = disc_rows_tables(pass == 0);
      disc_rows_frame(tables, (pass == 0) ? "disc rows, i mod 7" : "disc rows, i div 7", frame);
      change_tables(tables, "disc rows");
      expect_reads(tables);
      send_frame(frame, tables, 1'b1, 0.0);
    end
    wait_source(200000, "disc rows");
    wait_results(100000, "disc rows");
    check_read_count("disc rows");
  endtask

  // memory BIST

  // stuck bit in one lane bank and one result bank, and the fail flags that must show it
  task automatic faulty_mbist(input int lane, input int bank, input int result_index, output int result_flag,
                              input string what);
    logic [19:0] status;
    logic [19:0] lane_flags;
    int instance_index;
    int result_instance;
    int seen;
    instance_index = hde_upset_pkg::find_lane_bank(lane, bank);
    result_instance = -1;
    seen = 0;
    for (int i = 0; i < hde_upset_pkg::instance_count; i++) begin
      if (hde_upset_pkg::instance_width[i] == 32) begin
        if (seen == result_index) begin
          result_instance = i;
        end
        seen++;
      end
    end
    if (instance_index < 0 || result_instance < 0) begin
      fail($sformatf("%s: no SRAM instance for lane %0d bank %0d or result bank %0d", what, lane, bank, result_index));
      result_flag = -1;
      return;
    end
    hde_upset_pkg::arm_fault(0, instance_index, random_range(0, 511), random_range(0, 63), random_chance(50));
    hde_upset_pkg::arm_fault(1, result_instance, random_range(0, 511), random_range(0, 31), random_chance(50));
    note($sformatf("%s: stuck bits in %s and %s", what, hde_upset_pkg::instance_name[instance_index],
                   hde_upset_pkg::instance_name[result_instance]));
    run_mbist(status, what);
    hde_upset_pkg::clear_all();

    // lane flags exactly the faulty bank, and exactly one result flag
    lane_flags = 20'd0;
    lane_flags[2 + 4 * lane + bank] = 1'b1;
    if (status[17:2] !== lane_flags[17:2]) begin
      fail($sformatf("%s: lane fail flags %b, expected %b", what, status[17:2], lane_flags[17:2]));
    end
    result_flag = -1;
    case (status[19:18])
      2'b01: result_flag = 0;
      2'b10: result_flag = 1;
      default: fail($sformatf("%s: result bank fail flags %b, expected exactly one", what, status[19:18]));
    endcase
  endtask

  task automatic test_mbist();
    hde_tables tables;
    hde_frame frame;
    logic [3:0] captured;
    logic [63:0] value;
    logic [19:0] status;
    int first_flag;
    int second_flag;
    watchdog_us = 2500.0;
    tables = new();
    // an empty disc: every clearance code is 0
    tables.footprint(100, 1'b1);
    tables.tilt_limit = 40;
    tables.clearance_limit = 0;
    power_on_reset();

    // IDCODE after reset, instruction capture, BYPASS and the codes that select it
    u_jtag.idle(1);
    u_jtag.shift_dr(32, 64'd0, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after trst_n reads %h", value[31:0]));
    end
    u_jtag.reset_by_tms();
    tap_check_idcode("IDCODE instruction");
    for (int i = 0; i < 5; i++) begin
      logic [3:0] codes [5] = '{4'b1111, 4'b0000, 4'b0010, 4'b0111, 4'b1110};
      logic [63:0] pattern;
      pattern = {32'd0, random32()};
      tap_instruction(codes[i]);
      u_jtag.shift_dr(33, pattern, value);
      if (value[32:0] !== {pattern[31:0], 1'b0}) begin
        fail($sformatf("instruction %b: BYPASS shifted %h, expected %h", codes[i], value[32:0], {pattern[31:0], 1'b0}));
      end
    end
    tap_instruction(IR_MBIST_STATUS);
    tap_read_status(status);
    if (status !== 20'd0) begin
      fail($sformatf("MBIST_STATUS %b before any BIST", status));
    end
    tap_instruction(IR_MBIST_CTRL);
    u_jtag.shift_dr(1, 64'd0, value);
    if (value[0] !== 1'b0) begin
      fail("MBIST_CTRL captures 1 after reset");
    end

    // name each lane SRAM's bank from the first rows of a frame that is not evaluated
    frame = new_terrain("before BIST", 1'b0, 6);
    for (int b = 0; b < 4; b++) begin
      hde_upset_pkg::signature[b] = frame.stored_word(b, 0);
    end
    hde_upset_pkg::signature_valid = 1'b1;
    load_tables(tables);
    send_frame(frame, tables, 1'b0, 0.0, 0, 0, 128);
    wait_source(20000, "mbist");
    wait_cycles(64);
    for (int l = 0; l < 4; l++) begin
      for (int b = 0; b < 4; b++) begin
        if (hde_upset_pkg::find_lane_bank(l, b) < 0) begin
          fail($sformatf("no SRAM of lane %0d took rows of bank %0d at address 0", l, b));
        end
      end
    end

    // clean run
    run_mbist(status, "clean BIST");
    if (status[19:2] !== 18'd0) begin
      fail($sformatf("clean BIST: fail flags %b", status[19:2]));
    end
    tap_instruction(IR_MBIST_CTRL);
    u_jtag.shift_dr(1, 64'd1, value);
    if (value[0] !== 1'b1) begin
      fail("MBIST_CTRL does not capture the mbist_en it holds");
    end
    leave_mbist("clean BIST");

    // stuck bits, then a core reset, then stuck bits in the other result bank
    faulty_mbist(1, 2, 0, first_flag, "faulty BIST 1");
    leave_mbist("faulty BIST 1");
    align_phase(0);
    rst_n = 1'b0;
    wait_cycles(10);
    rst_n = 1'b1;
    wait_cycles(8);
    faulty_mbist(3, 0, 1, second_flag, "faulty BIST 2");
    leave_mbist("faulty BIST 2");
    if (first_flag >= 0 && first_flag == second_flag) begin
      fail("both result SRAMs show the same fail flag");
    end

    // function again after BIST
    set_run(1'b1);
    send_frame(new_terrain("after BIST"), tables, 1'b1, 0.0);
    wait_source(200000, "mbist");
    wait_results(100000, "mbist");
  endtask

  // registers

  task automatic test_registers();
    hde_tables tables;
    hde_tables changed;
    logic [31:0] value;
    logic [31:0] previous;
    int response;
    int unmapped [9] = '{'h014, 'h018, 'h0FC, 'h104 + 4 * 31, 'h200 + 4 * 48, 'h300, 'hFFC, 'h002, 'h101};
    watchdog_us = 2500.0;
    u_axil.response_delay = 2;
    power_on_reset();

    // reset values
    check_register(ADDR_CTRL, 32'd0, "reset value");
    check_register(ADDR_STATUS, 32'd0, "reset value");
    check_register(ADDR_SITE_CYCLES, 32'd0, "reset value");
    check_register(ADDR_LIMITS, 32'd0, "reset value");
    check_register(ADDR_ID, ID_VALUE, "ID");
    verify_tables(register_tables, "reset value");

    // unmapped addresses: SLVERR, zero data, nothing written
    write_register(ADDR_LIMITS, 32'h0000_1234);
    register_tables.tilt_limit = 'h34;
    register_tables.clearance_limit = 'h12;
    foreach (unmapped[i]) begin
      read_register(unmapped[i], value, RESP_SLVERR);
      if (value !== 32'd0) begin
        fail($sformatf("read of unmapped %h returned %h", unmapped[i], value));
      end
      write_register(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR);
    end
    check_register(ADDR_LIMITS, 32'h0000_1234, "after unmapped writes");
    check_register(ADDR_CTRL, 32'd0, "after unmapped writes");
    verify_tables(register_tables, "after unmapped writes");

    // address and data in either order
    for (int order = 0; order < 3; order++) begin
      write_register(ADDR_LIMITS, 32'h0000_0101 * (order + 3), RESP_OKAY, order);
      check_register(ADDR_LIMITS, 32'h0000_0101 * (order + 3), $sformatf("write order %0d", order));
    end

    // clamping and unused bits
    tables = new();
    tables.set_geometry_raw(0, 32'h0000_2020);
    tables.set_geometry_raw(1, 32'h0000_1F1F);
    tables.set_geometry_raw(2, 32'h0000_1919);
    tables.set_geometry_raw(3, 32'h0000_2727);
    tables.set_geometry_raw(4, 32'hFFFF_FFFF);
    tables.set_geometry_raw(5, 32'h0000_1818);
    tables.set_geometry_raw(6, 32'h0000_2828);
    tables.set_geometry_raw(7, 32'hA5A5_5A5A);
    tables.set_half_width_raw(0, 32'h0000_001F);
    tables.set_half_width_raw(1, 32'h0000_0019);
    tables.set_half_width_raw(2, 32'h0000_0018);
    tables.set_half_width_raw(3, 32'hFFFF_FFE3);
    tables.tilt_limit = 255;
    tables.clearance_limit = 255;
    load_tables(tables);
    write_register(ADDR_LIMITS, 32'hFFFF_FFFF);
    check_register(ADDR_LIMITS, 32'h0000_FFFF, "LIMITS unused bits");
    for (int e = 0; e < 8; e++) begin
      note($sformatf("  GEOMETRY[%0d] written %h reads dr %0d dc %0d", e, tables.geometry_register[e], tables.dr[e],
                     tables.dc[e]));
    end

    // read-only registers
    write_register(ADDR_ID, 32'h0);
    check_register(ADDR_ID, ID_VALUE, "ID after a write");
    write_register(ADDR_SITE_CYCLES, 32'hFFFF_FFFF);
    check_register(ADDR_SITE_CYCLES, 32'd0, "SITE_CYCLES after a write");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    check_register(ADDR_STATUS, 32'd0, "STATUS after a write");

    // tables and limits refused while run is 1
    write_register(ADDR_CTRL, 32'hFFFF_FFFF);
    check_register(ADDR_CTRL, 32'd1, "CTRL unused bits");
    write_register(ADDR_GEOMETRY + 4 * 9, 32'h0000_0505, RESP_SLVERR);
    write_register(ADDR_DISC + 4 * 9, 32'h0000_0005, RESP_SLVERR);
    write_register(ADDR_LIMITS, 32'h0000_0000, RESP_SLVERR);
    verify_tables(tables, "tables written while run is 1");
    set_run(1'b0);

    // a write and a read that meet, with responses taken at once
    u_axil.response_delay = 0;
    for (int i = 0; i < 6; i++) begin
      logic [31:0] written;
      previous = 32'h0000_0101 * (i + 1);
      written = 32'h0000_0101 * (i + 9);
      write_register(ADDR_LIMITS, previous);
      fork
        write_register(ADDR_LIMITS, written);
        read_register(ADDR_LIMITS, value);
      join
      if (u_axil.write_response_time < u_axil.read_response_time) begin
        if (value !== written && value !== previous) begin
          fail($sformatf("read meeting a write returned %h, neither %h nor %h", value, previous, written));
        end
      end else if (value !== previous) begin
        fail($sformatf("read answered no later than the write returned %h, expected the old %h", value, previous));
      end
    end
    u_axil.response_delay = 2;

    // framing errors and frames around CTRL.run
    tables = new();
    tables.footprint(112, 1'b1);
    tables.disc_with_tiles(20);
    tables.tilt_limit = 40;
    tables.clearance_limit = 30;
    load_tables(tables);

    // beats before the first tuser: discarded, framing error
    u_source.queue_junk(5);
    wait_source(2000, "junk");
    wait_cycles(32);
    check_register(ADDR_STATUS, 32'h2, "framing error of beats before the first frame");
    write_register(ADDR_STATUS, 32'h0);
    check_register(ADDR_STATUS, 32'h2, "framing error after writing 0");
    write_register(ADDR_STATUS, 32'h2);
    check_register(ADDR_STATUS, 32'h0, "framing error after writing 1");

    // a framing error set while a write of 1 clears it
    race_framing_clear();

    // frame A is not evaluated: run rises during it
    send_frame(new_terrain("run set during"), tables, 1'b0, 0.0, 0, 0, 1600);
    wait_accepted(next_frame_id - 1, 1000);
    set_run(1'b1);
    wait_source(100000, "frame A");
    check_register(ADDR_STATUS, 32'h0, "STATUS after a frame that is not evaluated");

    // frame B is evaluated: wrong tlast on some beats, run cleared during it, tables written meanwhile
    send_frame(new_terrain("run cleared during"), tables, 1'b1, 0.0, 0, 97);
    wait_accepted(next_frame_id - 1, 1000);
    set_run(1'b0);
    check_register(ADDR_STATUS, 32'h3, "STATUS during an evaluated frame with wrong tlast");
    changed = tables.clone();
    changed.set_geometry(5, -7, 11);
    changed.tilt_limit = 70;
    write_register(ADDR_GEOMETRY + 4 * 5, changed.geometry_register[5]);
    write_register(ADDR_LIMITS, changed.limits_register());
    wait_source(100000, "frame B");
    write_register(ADDR_STATUS, 32'h2);
    read_register(ADDR_STATUS, value);
    if (value[1] !== 1'b0) begin
      fail("framing error still set after writing 1 to it");
    end

    // beats after the 4096th without tuser: discarded, framing error
    u_source.queue_junk(3);
    wait_source(2000, "extra beats");
    wait_cycles(32);
    read_register(ADDR_STATUS, value);
    if (value[1] !== 1'b1) begin
      fail("no framing error for beats after the end of a frame");
    end

    // SITE_CYCLES only grows while sites finish
    previous = 32'd0;
    while (u_sink.frames_received < 1) begin
      read_register(ADDR_SITE_CYCLES, value);
      if (value < previous) begin
        fail($sformatf("SITE_CYCLES fell from %0d to %0d", previous, value));
      end
      previous = value;
      wait_cycles(300);
    end
    wait_results(100000, "frame B");
    wait_not_busy(20000, "frame B");
    write_register(ADDR_STATUS, 32'h2);
    check_register(ADDR_STATUS, 32'h0, "STATUS after clearing");
    read_register(ADDR_SITE_CYCLES, value);
    if (value == 0 || value < previous) begin
      fail($sformatf("SITE_CYCLES %0d after an evaluated frame", value));
    end

    // frame C is short and not evaluated; run rises during it, so frame D is evaluated with the changed tables
    send_frame(new_terrain("short"), tables, 1'b0, 0.0, 0, 0, 600);
    wait_accepted(next_frame_id - 1, 300);
    set_run(1'b1);
    wait_source(100000, "frame C");
    check_register(ADDR_STATUS, 32'h0, "STATUS before the short frame ends");
    send_frame(new_terrain("after the short frame"), changed, 1'b1, 0.0);
    wait_accepted(next_frame_id - 1, 64);
    check_register(ADDR_STATUS, 32'h3, "STATUS after a short frame");
    wait_source(100000, "frame D");
    wait_results(100000, "frame D");
    if (u_sink.frames_received != 2) begin
      fail($sformatf("%0d frames received, expected 2", u_sink.frames_received));
    end
  endtask

  // A framing error set while a write of 1 clears it. A stray beat taken at clk edge E sets the bit at E + 5, since
  // the input stage and the four relay stages each hold it for a cycle. The write clears the bit in one core cycle,
  // the one that begins at the reg_clk edge R where s_axil_bvalid rises, and a set in that cycle wins. A set at edge
  // R + offset falls in the core cycle that ends there: 0 or less is before the clear (cleared, reads 0), 1 the
  // clear's own cycle, 2 the second core cycle of the write's register cycle, and 3 the cycle after it (all set).
  localparam int RACE_TRIALS = 12;
  localparam int RECEIVER_EDGES = 5;

  task automatic race_framing_clear();
    int hits [4];
    string places [4];
    int response_delay;
    logic [31:0] value;
    places = '{"the core cycle before the clear", "the clear's core cycle", "the second core cycle of its register cycle",
               "the core cycle after its register cycle"};
    hits = '{0, 0, 0, 0};
    response_delay = u_axil.response_delay;
    u_axil.response_delay = 0;
    for (int k = 0; k < RACE_TRIALS; k++) begin
      int offset;
      bit expected;

      // set the bit
      u_source.queue_junk(1);
      wait_source(2000, "framing error before the race");
      wait_cycles(8);
      check_register_bits(ADDR_STATUS, 32'h2, 32'h2, "framing error before the race");

      // clear it while a stray beat arrives, from two core cycles before the write's edge to eight after
      @(posedge reg_clk);
      fork
        begin
          repeat (2) begin
            @(posedge reg_clk);
          end
          write_register(ADDR_STATUS, 32'h2);
        end
        u_source.queue_junk(1, u_source.cycle + k);
      join
      wait_source(2000, "stray beat of the race");
      wait_cycles(8);
      read_register(ADDR_STATUS, value);
      offset = int'((u_source.accept_time + RECEIVER_EDGES * clk_period_ns * 1ns - bvalid_rise_time)
                    / (clk_period_ns * 1ns));
      expected = offset >= 1;
      if (offset >= 0 && offset <= 3) begin
        hits[offset]++;
      end
      note($sformatf("  framing error set %0d core cycles after the clearing write's edge: bit reads %0d", offset,
                     value[1]));
      if (value[1] !== expected) begin
        fail($sformatf("framing error set %0d core cycles after the clearing write's edge reads %b, expected %0d",
                       offset, value[1], expected));
      end
    end

    // every core cycle around the clear was reached
    for (int place = 0; place < 4; place++) begin
      note($sformatf("race of a framing error and its clear: %0d sets in %s", hits[place], places[place]));
      if (hits[place] == 0) begin
        fail($sformatf("race of a framing error and its clear: no set fell in %s", places[place]));
      end
    end
    u_axil.response_delay = response_delay;
    write_register(ADDR_STATUS, 32'h2);
    check_register(ADDR_STATUS, 32'h0, "framing error cleared after the race");
  endtask

  task automatic wait_accepted(input int frame_id, input int beats);
    longint start;
    start = clk_cycle;
    while (u_source.beats_accepted(frame_id) < beats) begin
      if (clk_cycle - start > 200000) begin
        fail($sformatf("frame %0d: fewer than %0d beats accepted", frame_id, beats));
        return;
      end
      wait_cycles(8);
    end
  endtask

  // each reset alone in mid-traffic

  task automatic test_resets();
    hde_tables tables;
    hde_tables changed;
    hde_tables cleared;
    logic [31:0] value;
    logic [63:0] captured;
    int dropped;
    int first_frame;
    realtime core_end;
    realtime register_end;
    watchdog_us = 5000.0;
    tables = new();
    tables.footprint(120, 1'b1);
    tables.disc_with_tiles(36);
    tables.tilt_limit = 50;
    tables.clearance_limit = 30;
    power_on_reset();
    mark_band_writes();
    load_tables(tables);
    set_run(1'b1);

    // rst_n alone while results drain, the next frame streams and a read waits
    u_sink.ready_percent = 4;
    send_frame(new_terrain("draining at rst_n"), tables, 1'b1, 0.0);
    send_frame(new_terrain("streaming at rst_n"), tables, 1'b1, 0.0);
    while (u_sink.words_received < 64) begin
      wait_cycles(64);
      if (clk_cycle > 400000) begin
        fail("no results before rst_n");
        break;
      end
    end
    // A limits write and a read presented at the reg_clk edge before rst_n falls are taken at the next edge,
    // before the readies fall, and complete normally. The write lands and the tables keep it. Clear run first,
    // because a limits write while it is 1 is refused.
    set_run(1'b0);
    changed = tables.clone();
    changed.tilt_limit = 53;
    changed.clearance_limit = 27;
    changed.set_geometry(7, -5, 13);

    // The frame streams in a burst with the FIFO full, so the relay is full too; assert rst_n just after a beat is
    // taken.
    wait_for_beat("rst_n");
    fork
      check_register(ADDR_ID, ID_VALUE, "read across rst_n");
      write_register(ADDR_LIMITS, changed.limits_register());
      begin
        align_phase(0);
        rst_n = 1'b0;
        check_recent_beat("rst_n asserted");
        wait_cycles(12);
        note($sformatf("%0d beats taken and not written, lost with the reset", beats_not_written()));
        if (beats_not_written() <= 8) begin
          fail($sformatf("rst_n: only %0d beats lost, so none was in the relay", beats_not_written()));
        end

        // a map beat and a register write wait for the first cycle after the reset
        u_source.flush();
        send_frame(new_terrain("offered in reset"), changed, 1'b0, 0.0, 0, 0, 64);
        first_frame = next_frame_id - 1;
        fork
          write_register(ADDR_GEOMETRY + 4 * 7, changed.geometry_register[7]);
          begin
            wait_cycles(4);
            align_phase(1);
            rst_n = 1'b1;
            mark_band_writes();

            // results not taken by the third clk edge of the reset are cleared with the buffer
            dropped = u_sink.discard_expected();
            note($sformatf("rst_n released, %0d expected words cleared with the buffer", dropped));
            wait_reset_end(1'b0, core_end);
          end
        join
      end
    join
    check_access_after(u_axil.write_accept_time, core_end, "after rst_n");
    check_map_after(first_frame, core_end, "after rst_n");
    tables = changed;
    register_tables = changed.clone();
    check_register(ADDR_CTRL, 32'd0, "CTRL after rst_n");
    check_register(ADDR_SITE_CYCLES, 32'd0, "SITE_CYCLES after rst_n");
    check_register(ADDR_STATUS, 32'd0, "STATUS after rst_n");
    verify_tables(tables, "tables kept through rst_n, with the writes taken before and after it");
    if (u_source.beats_accepted(next_frame_id - 1) == 0) begin
      fail("the beat offered during rst_n was not taken after it");
    end
    u_sink.ready_percent = 100;
    wait_source(20000, "after rst_n");

    // no beat held across the reset reaches the receiver
    check_band_writes(0, "after rst_n");
    check_register(ADDR_STATUS, 32'd0, "STATUS once the beats after rst_n are written");

    // With reg_clk edges at the odd clk edges of the reset, a limits write presented at edge 3 meets the
    // readies at edge 5, the last at which the specification lets them be high, and completes normally.
    changed = tables.clone();
    changed.tilt_limit = 57;
    changed.clearance_limit = 31;
    fork
      begin
        align_phase(1);
        rst_n = 1'b0;
        note("rst_n asserted with reg_clk edges at odd clk edges");
        wait_cycles(10);
        #(clk_period_ns * 0.5 * 1ns);
        rst_n = 1'b1;
      end
      begin
        align_phase(1);
        wait_cycles(2);
        #(1ns);
        write_register(ADDR_LIMITS, changed.limits_register());
      end
    join
    tables = changed;
    register_tables = changed.clone();
    check_register(ADDR_LIMITS, tables.limits_register(), "limits written at the last edge before the readies fall");
    set_run(1'b1);

    // reg_rst_n alone in mid-frame, with a write under way and beats in the relay; the frame finishes with the
    // lanes' tables, and no beat is lost
    mark_band_writes();
    send_frame(new_terrain("after rst_n, reg_rst_n during"), tables, 1'b1, 0.0);
    wait_accepted(next_frame_id - 1, 1500);
    wait_for_beat("reg_rst_n");
    fork
      begin
        int response;
        u_axil.write(12'(ADDR_CTRL), 32'd1, response);
      end
      begin
        wait_cycles(1);
        align_phase(1);
        reg_rst_n = 1'b0;
        check_recent_beat("reg_rst_n asserted");
        wait_cycles(20);
        align_phase(0);
        reg_rst_n = 1'b1;
      end
    join

    // a register write waits for the first cycle after the reset, while the map streams on
    cleared = new();
    cleared.tilt_limit = 90;
    cleared.clearance_limit = 70;
    fork
      wait_reset_end(1'b1, register_end);
      write_register(ADDR_LIMITS, cleared.limits_register());
    join
    check_access_after(u_axil.write_accept_time, register_end, "after reg_rst_n");
    check_register(ADDR_CTRL, 32'd0, "CTRL after reg_rst_n");
    verify_tables(cleared, "tables after reg_rst_n");
    register_tables = cleared.clone();
    wait_source(200000, "after reg_rst_n");
    wait_results(100000, "after reg_rst_n");
    wait_not_busy(20000, "after reg_rst_n");
    check_band_writes(0, "frame across reg_rst_n");

    // Both resets together while a burst fills the empty relay, some cycles after a beat was taken, then a map
    // beat and a register write that wait for the first cycle after them. The map beat starts a frame that is not
    // evaluated, since the reset clears CTRL.run, and the next frame is checked against the model.
    send_frame(new_terrain("cut by both resets"), cleared, 1'b0, 0.0, 0, 0, 400);
    wait_accepted(next_frame_id - 1, random_range(12, 24));
    wait_for_beat("both resets");
    wait_cycles(random_range(0, 3));
    #(clk_period_ns * 0.5 * 1ns);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    check_recent_beat("rst_n and reg_rst_n asserted");
    wait_cycles(2);
    #(1ns);
    u_source.flush();
    note($sformatf("%0d beats taken and not written, lost with the resets", beats_not_written()));
    if (beats_not_written() == 0) begin
      fail("both resets: no beat was in flight");
    end
    send_frame(new_terrain("offered in both resets"), cleared, 1'b0, 0.0, 0, 0, 64);
    first_frame = next_frame_id - 1;
    fork
      write_register(ADDR_LIMITS, cleared.limits_register());
      begin
        wait_cycles(6);
        align_phase(1);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        mark_band_writes();
        fork
          wait_reset_end(1'b0, core_end);
          wait_reset_end(1'b1, register_end);
        join
      end
    join
    check_access_after(u_axil.write_accept_time, (core_end > register_end) ? core_end : register_end,
                       "after both resets");
    check_map_after(first_frame, core_end, "after both resets");
    check_register(ADDR_CTRL, 32'd0, "CTRL after both resets");
    check_register(ADDR_SITE_CYCLES, 32'd0, "SITE_CYCLES after both resets");
    verify_tables(cleared, "tables after both resets");
    wait_source(20000, "after both resets");
    check_band_writes(0, "after both resets");
    check_register(ADDR_STATUS, 32'd0, "STATUS once the beats after both resets are written");

    // the next evaluated frame gets the cleared tables; trst_n alone in mid-frame and mid-shift
    set_run(1'b1);
    send_frame(new_terrain("cleared tables, trst_n during"), cleared, 1'b1, 0.0);
    wait_accepted(next_frame_id - 1, 1000);
    tap_instruction(IR_BYPASS);
    fork
      u_jtag.shift_dr(32, 64'd0, captured);
      begin
        #(420ns);
        trst_n = 1'b0;
        note("trst_n asserted");
        #(130ns);
        trst_n = 1'b1;
      end
    join
    if (!u_jtag.aborted) begin
      fail("trst_n did not cut the shift short");
    end

    // IDCODE selected by the reset, from the first tck cycle after it
    u_jtag.idle(1);
    u_jtag.shift_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after trst_n reads %h", captured[31:0]));
    end
    check_register_bits(ADDR_STATUS, 32'hD, 32'h1, "STATUS after trst_n");
    wait_source(200000, "trst_n");
    wait_results(100000, "trst_n");
  endtask

  // minimum reset lengths

  // assert the chosen resets now and release each after its length
  realtime reset_release_time = 0;

  task automatic pulse_resets(input bit core, input bit registers, input bit tap, input int clk_cycles);
    if (core) begin
      rst_n = 1'b0;
    end
    if (registers) begin
      reg_rst_n = 1'b0;
    end
    if (tap) begin
      trst_n = 1'b0;
    end
    fork
      begin
        #(real'(clk_cycles) * clk_period_ns * 1ns);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        reset_release_time = $realtime;
      end
      begin
        #(100ns);
        trst_n = 1'b1;
      end
    join
  endtask

  // Every register but CTRL against the reset table of the specification: rst_n clears STATUS and SITE_CYCLES,
  // reg_rst_n clears the limits and the tables, and trst_n neither. STATUS held a framing error and the tables held
  // the given ones before the reset. Each call reads one geometry and one nonzero disc entry, in turn.
  task automatic check_reset_state(input bit core, input bit registers, input hde_tables tables, input int entry,
                                   input string what);
    int geometry_entry;
    int disc_entry;
    geometry_entry = entry % GEOMETRY_ENTRIES;
    disc_entry = entry % DISC_ENTRIES;

    // a disc entry that the reset would change, where there is one
    for (int i = 0; i < DISC_ENTRIES; i++) begin
      if (tables.half_width[(entry + i) % DISC_ENTRIES] != 0) begin
        disc_entry = (entry + i) % DISC_ENTRIES;
        break;
      end
    end
    check_register(ADDR_ID, ID_VALUE, $sformatf("ID %s", what));
    check_register(ADDR_STATUS, core ? 32'd0 : 32'h2, $sformatf("STATUS %s", what));
    if (core) begin
      check_register(ADDR_SITE_CYCLES, 32'd0, $sformatf("SITE_CYCLES %s", what));
    end
    check_register(ADDR_LIMITS, registers ? 32'd0 : tables.limits_register(), $sformatf("LIMITS %s", what));
    check_register(ADDR_GEOMETRY + 4 * geometry_entry, registers ? 32'd0 : tables.geometry_readback(geometry_entry),
                   $sformatf("GEOMETRY[%0d] %s", geometry_entry, what));
    check_register(ADDR_DISC + 4 * disc_entry, registers ? 32'd0 : 32'(tables.half_width[disc_entry]),
                   $sformatf("DISC[%0d] %s", disc_entry, what));
  endtask

  task automatic test_reset_lengths();
    hde_tables tables;
    logic [31:0] value;
    logic [63:0] captured;
    string names [4] = '{"rst_n", "reg_rst_n", "trst_n", "all three"};
    watchdog_us = 2500.0;

    // all three at their minimum lengths from the power-up state
    @(posedge clk);
    for (int i = 0; i < 7; i++) begin
      @(posedge clk);
    end
    #(clk_period_ns * 0.25 * 1ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait (trst_n === 1'b0);
    #(100ns - $realtime);
    trst_n = 1'b1;
    start_checks();
    note("minimum resets from power-up released");
    check_register(ADDR_ID, ID_VALUE, "ID after minimum resets");
    check_register(ADDR_CTRL, 32'd0, "CTRL after minimum resets");
    u_jtag.idle(1);
    u_jtag.shift_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after minimum trst_n reads %h", captured[31:0]));
    end

    tables = new();
    tables.footprint(104, 1'b1);
    tables.disc_with_tiles(28);
    tables.tilt_limit = 45;
    tables.clearance_limit = 35;
    load_tables(tables);

    // each reset alone and all together, asserted in each cycle of a CTRL.run write and its crossing
    for (int combination = 0; combination < 4; combination++) begin
      bit core;
      bit registers;
      bit tap;
      core = (combination == 0) || (combination == 3);
      registers = (combination == 1) || (combination == 3);
      tap = (combination == 2) || (combination == 3);
      for (int offset = 0; offset < 8; offset++) begin
        int write_response;
        int length;
        bit run_expected;
        length = 8 + (offset % 2);
        write_response = -2;

        // random traffic: a stray beat, part of a frame that is not evaluated, a TAP shift, then the write. The
        // stray beat, or the frame's first beat cutting the last one short, sets the framing error, so that
        // STATUS holds a value that only rst_n clears.
        u_source.queue_junk(1);
        send_frame(new_terrain("partial"), tables, 1'b0, real'(random_range(0, 3)), 0, 0, random_range(40, 400));
        wait_cycles(random_range(16, 40));
        check_register_bits(ADDR_STATUS, 32'h2, 32'h2, $sformatf("framing error before %s", names[combination]));
        fork
          if (tap) begin
            u_jtag.shift_dr(32, 64'd0, captured);
          end
          u_axil.write(12'(ADDR_CTRL), 32'd1, write_response);
          begin
            @(posedge reg_clk);
            wait_cycles(offset);
            #(clk_period_ns * 0.5 * 1ns);

            // The core reset stops the map at its third clk edge and ends the partial frame, so offer beats
            // up to that edge and then drop the rest.
            fork
              pulse_resets(core, registers, tap, length);
              if (core) begin
                wait_cycles(2);
                #(1ns);
                u_source.flush();
              end
            join
          end
        join
        u_source.flush();

        // the register state that each reset leaves
        // a write held off by rst_n alone lands after it
        run_expected = !registers && (!core || u_axil.write_accept_time > reset_release_time);
        check_register(ADDR_CTRL, 32'(run_expected),
                       $sformatf("CTRL after %s in cycle %0d", names[combination], offset));
        check_reset_state(core, registers, tables, 8 * combination + offset,
                          $sformatf("after %s in cycle %0d", names[combination], offset));
        if (!registers && write_response != RESP_OKAY) begin
          fail($sformatf("CTRL write across %s in cycle %0d: response %0d", names[combination], offset,
                         write_response));
        end
        if (tap) begin
          u_jtag.idle(1);
          u_jtag.shift_dr(32, 64'd0, captured);
          if (captured[31:0] !== IDCODE_VALUE) begin
            fail($sformatf("IDCODE after %s in cycle %0d reads %h", names[combination], offset, captured[31:0]));
          end
        end

        // back to a known state
        set_run(1'b0);
        if (registers) begin
          load_tables(tables);
        end
      end
      note($sformatf("%s at minimum length in eight cycles of a transfer: done", names[combination]));
    end

    // a frame after all of them
    set_run(1'b1);
    send_frame(new_terrain("after the resets"), tables, 1'b1, 0.0);
    wait_source(200000, "reset lengths");
    wait_results(100000, "reset lengths");
  endtask

  // BIST in mid-frame

  task automatic test_bist_midframe();
    hde_tables tables;
    logic [31:0] value;
    logic [19:0] status;
    logic [63:0] captured;
    int dropped;
    longint since;
    watchdog_us = 2500.0;
    tables = new();
    tables.footprint(116, 1'b1);
    tables.disc_with_tiles(36);
    tables.tilt_limit = 50;
    tables.clearance_limit = 30;
    power_on_reset();
    mark_band_writes();
    load_tables(tables);
    set_run(1'b1);

    // BIST entered while a frame streams in a burst and its sites run. The FIFO is full, so beats wait in the relay
    // and the input stage, and the hold must drop them.
    send_frame(new_terrain("cut by BIST"), tables, 1'b1, 0.0);
    wait_accepted(next_frame_id - 1, 2500);
    u_sink.in_reset = 1'b1;
    tap_set_mbist(1'b1);
    if (u_source.idle()) begin
      fail("the frame cut by BIST was no longer streaming when mbist_en rose");
    end
    since = u_source.cycle - u_source.accept_cycle;
    wait_cycles(12);
    u_monitor.quiet = 1'b1;
    note($sformatf("mbist_en raised %0d cycles after a map beat was taken; %0d beats taken and not written, lost with the hold",
                   since, beats_not_written()));
    if (beats_not_written() <= 8) begin
      fail($sformatf("BIST: only %0d beats lost, so none was in the relay", beats_not_written()));
    end
    u_source.flush();
    check_register_bits(ADDR_STATUS, 32'hC, 32'h8, "STATUS in BIST");
    tap_instruction(IR_MBIST_STATUS);
    status = 20'd0;
    for (int poll = 0; poll < 40 && !status[1]; poll++) begin
      tap_read_status(status);
    end
    if (!status[1]) begin
      fail("MBIST_STATUS.running not seen after BIST was entered");
    end

    // trst_n alone in mid-BIST
    u_monitor.quiet = 1'b0;
    @(negedge tck);
    trst_n = 1'b0;
    note("trst_n asserted in BIST");
    #(110ns);
    trst_n = 1'b1;
    u_jtag.idle(1);
    wait_cycles(16);
    check_register(ADDR_STATUS, 32'h0, "STATUS after trst_n in BIST");
    dropped = u_sink.discard_expected();
    u_sink.in_reset = 1'b0;
    note($sformatf("BIST left, %0d expected words cleared", dropped));
    u_jtag.shift_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after trst_n reads %h", captured[31:0]));
    end

    // No beat held across BIST reaches the receiver: one would set the framing error, since no frame is open.
    wait_cycles(64);
    check_register(ADDR_STATUS, 32'h0, "STATUS before any beat after BIST");

    // beats before the next tuser are dropped; the next frame is evaluated
    mark_band_writes();
    u_source.queue_junk(7);
    send_frame(new_terrain("after BIST"), tables, 1'b1, 0.0);
    wait_source(200000, "after BIST");
    wait_results(100000, "after BIST");
    check_register(ADDR_STATUS, 32'h2, "framing error of beats after BIST");
    check_band_writes(7, "after BIST");
  endtask

  // tables forwarded while software writes them

  // Each frame's forward sends the tables as they stand when it begins, so a frame is scored on one whole set. The
  // forward of frame B begins once frame A's last site has finished, and A's first result word leaves right after
  // that, so from that word GEOMETRY[0] and LIMITS are written in turn, each write issued as soon as the last one
  // has been answered. Frame B's results must be those of a set that stood within a few cycles of that word. In the
  // forward of frame C the register reset acts instead, and C must get either the whole set of its start or the
  // whole cleared set.
  //
  // A write that the forward holds back is answered only once the forward has ended, so when one response takes far
  // longer than the others, the set that stood just before that write is also taken as the set of the forward's start.
  localparam int FORWARD_WRITES = 40;
  localparam int FORWARD_START_BEFORE = 64;
  localparam int FORWARD_START_AFTER = 2;
  localparam int HELD_WRITE_CYCLES = 16;
  localparam int FORWARD_RESET_DELAY = 30;

  // queue a frame whose results the sink keeps for the test to judge
  task automatic send_recorded_frame(input hde_frame frame, output int id);
    id = next_frame_id;
    next_frame_id++;
    u_sink.record_frame(id);
    note($sformatf("frame %0d (%s): results recorded", id, frame.label));
    u_source.queue_frame(frame, id, 0.0, 0, 4096, 0, 0);
  endtask

  // wait for the next result word and return the time of the clk edge that took it
  task automatic wait_next_word(input longint timeout_cycles, input string what, output realtime taken);
    int words;
    longint start;
    words = u_sink.words_received;
    start = clk_cycle;
    taken = 0;
    while (u_sink.words_received == words) begin
      if (clk_cycle - start > timeout_cycles) begin
        fail($sformatf("%s: no result word after %0d cycles", what, timeout_cycles));
        return;
      end
      @(u_sink.word_taken or posedge clk);
    end
    taken = $realtime;
  endtask

  function automatic int count_differences(input logic [31:0] words [$], input hde_model model);
    int differences;
    differences = 0;
    for (int i = 0; i < SITES; i++) begin
      if (words[i] !== model.result[i]) begin
        differences++;
      end
    end
    return differences;
  endfunction

  function automatic int model_differences(input hde_model first, input hde_model second);
    int differences;
    differences = 0;
    for (int i = 0; i < SITES; i++) begin
      if (first.result[i] !== second.result[i]) begin
        differences++;
      end
    end
    return differences;
  endfunction

  // A frame's recorded results against the sets that may stand at its forward's start. Others are counted too, to
  // say which set the results came closest to.
  function automatic void judge_frame(input int frame_id, input hde_frame frame, input hde_tables candidates [$],
                                      input string candidate_names [$], input hde_tables others [$],
                                      input string other_names [$], input string what);
    logic [31:0] words [$];
    bit lasts [$];
    int matched;
    int best;
    int best_differences;
    int errors_before;
    hde_model models [$];
    upset_t no_upsets [$];
    u_sink.recorded_words(frame_id, words, lasts);
    if (words.size() != SITES) begin
      fail($sformatf("%s: %0d result words recorded, expected %0d", what, words.size(), SITES));
      return;
    end
    for (int i = 0; i < SITES; i++) begin
      if (lasts[i] !== (i == SITES - 1)) begin
        fail($sformatf("%s: m_res_tlast %b on word %0d", what, lasts[i], i));
      end
    end

    // check that the other sets' limits give other results
    foreach (candidates[c]) begin
      models.push_back(predict(frame, candidates[c], no_upsets));
    end
    foreach (others[o]) begin
      hde_model model;
      model = predict(frame, others[o], no_upsets);
      foreach (models[c]) begin
        if (model_differences(model, models[c]) != 0) begin
          continue;
        end
        if (others[o].limits_register() != candidates[c].limits_register()) begin
          fail($sformatf("%s: set %s and set %s give the same results, so the frame cannot tell their limits apart",
                         what, other_names[o], candidate_names[c]));
        end else begin
          note($sformatf("%s: set %s gives the same results as set %s", what, other_names[o], candidate_names[c]));
        end
      end
      note($sformatf("%s: %0d of %0d words differ from the results of set %s", what,
                     count_differences(words, model), SITES, other_names[o]));
    end

    // find the candidate that the results match
    matched = -1;
    best = 0;
    best_differences = SITES + 1;
    foreach (models[c]) begin
      int differences;
      differences = count_differences(words, models[c]);
      note($sformatf("%s: %0d of %0d words differ from the results of set %s", what, differences, SITES,
                     candidate_names[c]));
      if (differences == 0 && matched < 0) begin
        matched = c;
      end
      if (differences < best_differences) begin
        best = c;
        best_differences = differences;
      end
    end
    if (matched >= 0) begin
      note($sformatf("%s: all %0d results are those of set %s", what, SITES, candidate_names[matched]));
      return;
    end
    fail($sformatf("%s: the results are those of no whole table set that the forward may send; nearest is set %s, %0d words differ",
                   what, candidate_names[best], best_differences));
    errors_before = error_count;
    for (int i = 0; i < SITES && error_count - errors_before < 4; i++) begin
      if (words[i] !== models[best].result[i]) begin
        fail($sformatf("%s: site %0d\n  got      %s\n  expected %s\n  model    %s", what, i,
                       hde_model::describe(words[i]), hde_model::describe(models[best].result[i]),
                       models[best].explain(i)));
      end
    end
  endfunction

  function automatic string set_name(input hde_tables tables, input hde_tables original, input int index);
    string geometry;
    geometry = "changed";
    if (tables.geometry_register[0] == original.geometry_register[0]) begin
      geometry = "as loaded";
    end
    return $sformatf("%0d (GEOMETRY[0] %s, LIMITS %h)", index, geometry, tables.limits_register());
  endfunction

  function automatic string stood_text(input realtime set_time [$], input int index, input realtime reference);
    if (index == 0) begin
      return ", loaded before the frames";
    end
    return $sformatf(", first held %0.1f clk cycles after frame A's first result word",
                     (set_time[index] - reference) / (clk_period_ns * 1ns));
  endfunction

  task automatic test_table_forward();
    hde_tables tables;
    hde_tables changed;
    hde_tables cleared;
    hde_tables sets [$];
    realtime set_time [$];
    hde_tables candidates [$];
    string candidate_names [$];
    hde_tables others [$];
    string other_names [$];
    hde_frame frame_b;
    hde_frame frame_c;
    int frame_b_id;
    int frame_c_id;
    int words_of_a;
    realtime first_word_a;
    realtime first_word_b;
    realtime longest_wait;
    int longest_write;
    realtime reset_time;
    watchdog_us = 2000.0;

    tables = new();
    tables.footprint(120, 1'b1);
    tables.disc_with_tiles(16);
    tables.tilt_limit = 60;
    tables.clearance_limit = 20;
    changed = tables.clone();
    changed.set_geometry(0, clip(tables.dr[0] - 7, -24, 24), clip(tables.dc[0] + 6, -24, 24));
    power_on_reset();
    load_tables(tables);
    set_run(1'b1);

    // check frame A as usual, record frame B, and clear run once B's first word is in the band
    words_of_a = u_sink.words_received;
    send_frame(new_terrain("A"), tables, 1'b1, 0.0);
    frame_b = new_terrain("B, table writes in its forward");
    send_recorded_frame(frame_b, frame_b_id);
    wait_accepted(frame_b_id, 20);
    set_run(1'b0);
    note($sformatf("run cleared after %0d beats of frame B", u_source.beats_accepted(frame_b_id)));
    if (u_source.beats_accepted(frame_b_id) < BEATS_IN_FLIGHT + 1) begin
      fail("run cleared before frame B's first word can have been written");
    end

    // write GEOMETRY[0] and LIMITS in turn from A's first result word
    if (u_sink.words_received != words_of_a) begin
      fail("frame A's results began before the table writes could start");
    end
    wait_next_word(200000, "frame A", first_word_a);
    note("frame A's first result word taken; table writes begin");
    sets.push_back(tables.clone());
    set_time.push_back(0);
    longest_wait = 0;
    longest_write = -1;
    for (int w = 0; w < 2 * FORWARD_WRITES; w++) begin
      hde_tables next;
      next = sets[sets.size() - 1].clone();
      if (w % 2 == 0) begin
        if ((w / 2) % 2 == 0) begin
          next.set_geometry(0, changed.dr[0], changed.dc[0]);
        end else begin
          next.set_geometry(0, tables.dr[0], tables.dc[0]);
        end
        write_register(ADDR_GEOMETRY, next.geometry_register[0]);
      end else begin
        next.tilt_limit = ((w / 2) % 2 == 0) ? 0 : 255;
        next.clearance_limit = next.tilt_limit;
        write_register(ADDR_LIMITS, next.limits_register());
      end

      // date the write from the edge where bvalid rose, one register cycle before the response was taken
      sets.push_back(next);
      set_time.push_back(u_axil.write_response_time - 2.0 * clk_period_ns * 1ns);
      if (u_axil.write_response_time - u_axil.write_accept_time > longest_wait) begin
        longest_wait = u_axil.write_response_time - u_axil.write_accept_time;
        longest_write = w;
      end
    end
    note($sformatf("%0d table writes from %0.1f to %0.1f clk cycles after frame A's first word; the longest response, %0.1f clk cycles after its handshake, was write %0d",
                   2 * FORWARD_WRITES, (set_time[1] - first_word_a) / (clk_period_ns * 1ns),
                   (set_time[set_time.size() - 1] - first_word_a) / (clk_period_ns * 1ns),
                   longest_wait / (clk_period_ns * 1ns), longest_write + 1));

    // sort the sets into those that stood around the forward's start and the others
    for (int k = 0; k < sets.size(); k++) begin
      realtime stood_until;
      bit known;
      stood_until = (k + 1 < sets.size()) ? set_time[k + 1] : $realtime;
      if ((stood_until > first_word_a - FORWARD_START_BEFORE * clk_period_ns * 1ns
           && set_time[k] <= first_word_a + FORWARD_START_AFTER * clk_period_ns * 1ns)
          || (k == longest_write && longest_wait > HELD_WRITE_CYCLES * clk_period_ns * 1ns)) begin
        candidates.push_back(sets[k]);
        candidate_names.push_back({set_name(sets[k], tables, k), stood_text(set_time, k, first_word_a)});
        continue;
      end
      known = 1'b0;
      foreach (candidates[c]) begin
        known |= candidates[c].geometry_register[0] == sets[k].geometry_register[0]
                 && candidates[c].limits_register() == sets[k].limits_register();
      end
      foreach (others[o]) begin
        known |= others[o].geometry_register[0] == sets[k].geometry_register[0]
                 && others[o].limits_register() == sets[k].limits_register();
      end
      if (!known) begin
        others.push_back(sets[k]);
        other_names.push_back({set_name(sets[k], tables, k), stood_text(set_time, k, first_word_a)});
      end
    end

    // evaluate frame C with the loaded set, and let the register reset act in its forward
    write_register(ADDR_GEOMETRY, tables.geometry_register[0]);
    write_register(ADDR_LIMITS, tables.limits_register());
    set_run(1'b1);
    frame_c = new_terrain("C, register reset in its forward");
    send_recorded_frame(frame_c, frame_c_id);
    wait_accepted(frame_c_id, 20);
    set_run(1'b0);
    while (u_sink.words_received < words_of_a + SITES) begin
      wait_cycles(64);
    end
    wait_next_word(200000, "frame B", first_word_b);
    wait_cycles(FORWARD_RESET_DELAY);
    #(clk_period_ns * 0.5 * 1ns);
    reset_time = $realtime;
    pulse_resets(1'b0, 1'b1, 1'b0, 8);
    note($sformatf("reg_rst_n asserted %0.1f clk cycles after frame B's first result word, for 4 reg_clk cycles",
                   (reset_time - first_word_b) / (clk_period_ns * 1ns)));
    cleared = new();
    wait_cycles(8);
    verify_tables(cleared, "tables after reg_rst_n");
    check_register(ADDR_CTRL, 32'd0, "CTRL after reg_rst_n");
    register_tables = cleared.clone();

    wait_source(200000, "table forward");
    wait_results(100000, "table forward");

    // judge frame B against the sets of its forward's start
    judge_frame(frame_b_id, frame_b, candidates, candidate_names, others, other_names, "frame B");

    // judge frame C against the loaded set and the cleared one
    candidates.delete();
    candidate_names.delete();
    others.delete();
    other_names.delete();
    candidates.push_back(tables);
    candidate_names.push_back("as loaded");
    candidates.push_back(cleared);
    candidate_names.push_back("cleared by reg_rst_n");
    judge_frame(frame_c_id, frame_c, candidates, candidate_names, others, other_names, "frame C");
  endtask

  // AXI4-Lite responses against their requests

  // Handshakes are counted at reg_clk edges. A write response is owed once both the address and the data of a
  // write have been taken, and a read response once a read address has been taken. The register reset acts at the
  // third reg_clk edge after reg_rst_n falls. Whatever is unanswered then is lost, so the counts start again and
  // both response valids must stay low until a new request is taken.
  bit handshake_check_on = 1'b0;
  bit register_reset_acted = 1'b0;
  int write_addresses_taken = 0;
  int write_data_taken = 0;
  int write_responses_taken = 0;
  int read_addresses_taken = 0;
  int read_responses_taken = 0;

  clocking handshake_cb @(posedge reg_clk);
    default input #1step;
    input reg_rst_n, s_axil_awvalid, s_axil_awready, s_axil_wvalid, s_axil_wready, s_axil_bvalid, s_axil_bready;
    input s_axil_bresp, s_axil_arvalid, s_axil_arready, s_axil_rvalid, s_axil_rready, s_axil_rresp;
  endclocking

  function automatic int writes_owed();
    int complete;
    complete = (write_addresses_taken < write_data_taken) ? write_addresses_taken : write_data_taken;
    return complete - write_responses_taken;
  endfunction

  function automatic int reads_owed();
    return read_addresses_taken - read_responses_taken;
  endfunction

  function automatic void clear_handshakes();
    write_addresses_taken = 0;
    write_data_taken = 0;
    write_responses_taken = 0;
    read_addresses_taken = 0;
    read_responses_taken = 0;
  endfunction

  initial begin
    int reset_edges;
    bit write_reported;
    bit read_reported;
    bit unknown_reported;
    reset_edges = 0;
    write_reported = 1'b0;
    read_reported = 1'b0;
    unknown_reported = 1'b0;
    forever begin
      @(handshake_cb);
      reset_edges = (handshake_cb.reg_rst_n === 1'b1) ? 0 : reset_edges + 1;
      if (!handshake_check_on) begin
        continue;
      end

      // lost with the register reset
      if (reset_edges >= 3) begin
        register_reset_acted = 1'b1;
        clear_handshakes();
      end
      if (!register_reset_acted || reset_edges == 3) begin
        continue;
      end

      // control outputs known
      if ($isunknown({handshake_cb.s_axil_awready, handshake_cb.s_axil_wready, handshake_cb.s_axil_bvalid,
                      handshake_cb.s_axil_arready, handshake_cb.s_axil_rvalid})
          || (handshake_cb.s_axil_bvalid === 1'b1 && $isunknown(handshake_cb.s_axil_bresp))
          || (handshake_cb.s_axil_rvalid === 1'b1 && $isunknown(handshake_cb.s_axil_rresp))) begin
        if (!unknown_reported) begin
          fail($sformatf("AXI4-Lite control output unknown: awready %b wready %b bvalid %b arready %b rvalid %b",
                         handshake_cb.s_axil_awready, handshake_cb.s_axil_wready, handshake_cb.s_axil_bvalid,
                         handshake_cb.s_axil_arready, handshake_cb.s_axil_rvalid));
        end
        unknown_reported = 1'b1;
      end else begin
        unknown_reported = 1'b0;
      end

      // a response only for a request taken
      if (handshake_cb.s_axil_bvalid === 1'b1 && writes_owed() <= 0) begin
        if (!write_reported) begin
          fail($sformatf("s_axil_bvalid high with no write owed a response: %0d addresses and %0d data taken, %0d responses, since the register reset",
                         write_addresses_taken, write_data_taken, write_responses_taken));
        end
        write_reported = 1'b1;
      end else begin
        write_reported = 1'b0;
      end
      if (handshake_cb.s_axil_rvalid === 1'b1 && reads_owed() <= 0) begin
        if (!read_reported) begin
          fail($sformatf("s_axil_rvalid high with no read owed a response: %0d addresses taken, %0d responses, since the register reset",
                         read_addresses_taken, read_responses_taken));
        end
        read_reported = 1'b1;
      end else begin
        read_reported = 1'b0;
      end

      // Count this edge's handshakes. A response that nothing was owed is reported above and not counted, so that
      // it does not pay for the next request.
      if (reset_edges < 3) begin
        write_responses_taken += int'(handshake_cb.s_axil_bvalid === 1'b1 && handshake_cb.s_axil_bready === 1'b1
                                      && writes_owed() > 0);
        read_responses_taken += int'(handshake_cb.s_axil_rvalid === 1'b1 && handshake_cb.s_axil_rready === 1'b1
                                     && reads_owed() > 0);
        write_addresses_taken += int'(handshake_cb.s_axil_awvalid === 1'b1 && handshake_cb.s_axil_awready === 1'b1);
        write_data_taken += int'(handshake_cb.s_axil_wvalid === 1'b1 && handshake_cb.s_axil_wready === 1'b1);
        read_addresses_taken += int'(handshake_cb.s_axil_arvalid === 1'b1 && handshake_cb.s_axil_arready === 1'b1);
      end
    end
  end

  // transfers around a reset of the register interface

  // A master that the block's resets do not reach raises valid at a reg_clk edge and keeps it up until the
  // handshake. The reset port falls between clk edges, from 8 clk cycles before that edge to 8 after it, so that the
  // request meets every edge of the reset's way through its synchronizer. Every transfer accepted across rst_n must
  // be answered. The register reset acts at its third reg_clk edge and loses a transfer that is unanswered then, so
  // across reg_rst_n such a transfer may get no response at all. The response valids must then stay low, which the
  // handshake check watches, and the next transfer gets its own data. A transfer taken after the register reset
  // acted is answered. A write taken before the register reset ends leaves the limits cleared, and one taken after
  // it leaves them written. A read returns the register as it stood just before the edge at which rvalid rose, and
  // the register reset clears the limits at its third reg_clk edge. rst_n keeps the limits.
  localparam int TRANSFER_KINDS = 3;
  localparam int FALL_RANGE = 8;

  task automatic transfer_across_reset(input bit core, input int kind, input int ready_lag, input int offset,
                                       inout int accepted_at [4], inout int accepted_after, inout int lost);
    string names [TRANSFER_KINDS] = '{"read of ID", "write of LIMITS", "read of LIMITS"};
    string reset_name;
    string ready_text;
    string what;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] expected;
    int response;
    bit accepted;
    realtime accept_time;
    realtime valid_seen_time;
    realtime response_time;
    realtime edge_time;
    realtime fall_time;
    realtime release_time;
    realtime reg_period;
    int first_edge;
    int accept_edge;
    int edge_after_fall;
    reset_name = "reg_rst_n";
    if (core) begin
      reset_name = "rst_n";
    end
    ready_text = "with valid";
    if (ready_lag != 0) begin
      ready_text = "one cycle later";
    end
    what = $sformatf("%s falling %0.1f clk cycles after valid rose, %s, ready %s", reset_name, real'(offset) + 0.5,
                     names[kind], ready_text);
    reg_period = 2.0 * clk_period_ns * 1ns;

    // give the limits a known value before the transfer
    previous = {16'd0, 16'(random_range(1, 16'hFFFF))};
    value = {16'd0, 16'(random_range(1, 16'hFFFF))};
    while (value == previous) begin
      value = {16'd0, 16'(random_range(1, 16'hFFFF))};
    end
    write_register(ADDR_LIMITS, previous);
    wait_cycles(4);
    #(1ns);

    // raise the request at the fourth reg_clk edge after a reference edge, and drop the reset port between clk
    // edges from the reference edge on
    edge_time = 0;
    fall_time = 0;
    release_time = 0;
    fork
      begin
        repeat (FALL_RANGE / 2) begin
          @(posedge reg_clk);
        end
        #(1ns);
        u_axil.transfer_through_reset(kind == 1, 12'(kind == 0 ? ADDR_ID : ADDR_LIMITS), value, ready_lag,
                                      response, data, accepted, accept_time, valid_seen_time, response_time);
      end
      begin
        @(posedge reg_clk);
        edge_time = $realtime + FALL_RANGE * clk_period_ns * 1ns;
        #((real'(offset + FALL_RANGE) + 0.5) * clk_period_ns * 1ns);
        fall_time = $realtime;
        if (core) begin
          rst_n = 1'b0;
        end else begin
          reg_rst_n = 1'b0;
        end
        #(8.0 * clk_period_ns * 1ns);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        release_time = $realtime;
      end
    join

    // count reg_clk edges from the request's edge; the reset acts at the third after the fall
    first_edge = $floor((fall_time - edge_time) / reg_period) + 1;
    if (!accepted) begin
      fail($sformatf("%s: the request was never accepted", what));
      return;
    end
    accept_edge = int'((accept_time - edge_time) / reg_period);
    edge_after_fall = accept_edge - first_edge + 1;
    if (accept_time > release_time) begin
      accepted_after++;
    end else if (edge_after_fall >= 1 && edge_after_fall <= 3) begin
      accepted_at[edge_after_fall]++;
    end
    if (response == RESP_ABORTED) begin
      if (core || accept_time > release_time || edge_after_fall > 3) begin
        fail($sformatf("%s: accepted at reg_clk edge %0d after the fall, no response in %0d reg_clk cycles", what,
                       edge_after_fall, u_axil.timeout_cycles));
        return;
      end

      // lost with the register reset; the slave answers the next transfer with its own data
      lost++;
      note($sformatf("  %s: accepted at reg_clk edge %0d after the fall, lost with the reset", what,
                     edge_after_fall));
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) begin
        fail($sformatf("%s: response valid high after the transfer was lost", what));
      end
      check_register(ADDR_ID, ID_VALUE, $sformatf("%s: ID after the lost transfer", what));
      check_register(ADDR_LIMITS, 32'd0, $sformatf("%s: LIMITS after the lost transfer", what));
      return;
    end
    if (accept_time < release_time && edge_after_fall >= 1) begin
      note($sformatf("  %s: accepted at reg_clk edge %0d after the fall, response %0d after %0d reg_clk cycles",
                     what, edge_after_fall, response, int'((response_time - accept_time) / reg_period)));
    end
    if (response != RESP_OKAY) begin
      fail($sformatf("%s: response %0d, expected OKAY", what, response));
    end
    case (kind)
      0: begin
        if (data !== ID_VALUE) begin
          fail($sformatf("%s: data %h, expected %h", what, data, ID_VALUE));
        end
      end
      1: begin
        expected = (!core && accept_time < release_time) ? 32'd0 : value;
        check_register(ADDR_LIMITS, expected, $sformatf("%s: LIMITS after the transfer", what));
      end
      default: begin
        int rise_edge;
        rise_edge = int'((valid_seen_time - edge_time) / reg_period) - 1;
        expected = (!core && rise_edge > first_edge + 2) ? 32'd0 : previous;
        if (data !== expected) begin
          fail($sformatf("%s: rvalid rose at reg_clk edge %0d after the fall and the read returned %h, expected %h",
                         what, rise_edge - first_edge + 1, data, expected));
        end
      end
    endcase
  endtask

  task automatic test_register_reset_transfer();
    int accepted_at [4];
    int accepted_after;
    int lost;
    watchdog_us = 1000.0;
    clear_handshakes();
    handshake_check_on = 1'b1;
    power_on_reset();

    // A lost transfer is known by its missing response, and every other response comes within a few cycles.
    u_axil.timeout_cycles = 40;
    for (int core = 0; core < 2; core++) begin
      string reset_name;
      string kinds [TRANSFER_KINDS] = '{"ID read", "LIMITS write", "LIMITS read"};
      reset_name = "reg_rst_n";
      if (core == 1) begin
        reset_name = "rst_n";
      end
      accepted_at = '{0, 0, 0, 0};
      accepted_after = 0;
      lost = 0;
      for (int kind = 0; kind < TRANSFER_KINDS; kind++) begin
        for (int ready_lag = 0; ready_lag < 2; ready_lag++) begin
          for (int offset = -FALL_RANGE; offset <= FALL_RANGE; offset++) begin
            transfer_across_reset(core == 1, kind, ready_lag, offset, accepted_at, accepted_after, lost);
          end
        end
        note($sformatf("%s: %0d transfers of the %s sweep done", reset_name, 2 * (2 * FALL_RANGE + 1),
                       kinds[kind]));
      end
      note($sformatf("%s: accepted at reg_clk edges 1, 2 and 3 after the fall: %0d, %0d and %0d; after the reset: %0d; lost: %0d",
                     reset_name, accepted_at[1], accepted_at[2], accepted_at[3], accepted_after, lost));
      if (accepted_after == 0 || accepted_at[1] == 0 || accepted_at[2] == 0 || (!core && accepted_at[3] == 0)) begin
        fail($sformatf("%s: the sweep did not reach every edge between the fall and the reset", reset_name));
      end
    end
    check_register(ADDR_ID, ID_VALUE, "ID after the sweep");
    u_axil.timeout_cycles = 400;
    handshake_check_on = 1'b0;
  endtask

  // each reset alone from any state of the register interface

  // The register reset is the interface's reset, so the master is reset with it and a transfer that is unanswered
  // when it acts is lost. After it, whatever the slave held before, both response valids are low and the next
  // transfer is answered with its own address and data. The core reset alone leaves the channels, and a transfer
  // accepted before the readies fall is answered. Each reset is applied alone at its minimum length, in both orders,
  // from the power-up state and then from each state that a master can leave the channels in.
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam int RESET_GAP_CYCLES = 10;
  localparam int TAP_RESET_CYCLES = 13;
  localparam int IDLE_READY_PERIOD = 20;
  localparam int CHANNEL_STATES = 7;

  // Leave the channels in the chosen state: 0 idle, 1 a write address taken, 2 write data taken, 3 a write
  // response waiting, 4 a read response waiting, 5 as 1 with a read response waiting, 6 as 3 with a read response
  // waiting.
  function automatic string channel_state_name(input int state);
    string names [CHANNEL_STATES] = '{"idle", "write address taken", "write data taken", "write response waiting",
                                      "read response waiting", "write address taken and read response waiting",
                                      "write and read responses waiting"};
    return names[state];
  endfunction

  task automatic leave_channels(input int state);
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [11:0] read_address;
    bit address_channel;
    bit data_channel;
    bit read_channel;
    write_address = 12'(ADDR_GEOMETRY + 4 * random_range(1, GEOMETRY_ENTRIES - 1));
    if (random_chance(50)) begin
      write_address = 12'(ADDR_DISC + 4 * random_range(1, DISC_ENTRIES - 1));
    end
    write_data = {16'd0, 16'(random_range(1, 16'hFFFF))};
    read_address = 12'(random_chance(50) ? ADDR_ID : ADDR_LIMITS);
    address_channel = (state == 1) || (state == 3) || (state == 5) || (state == 6);
    data_channel = (state == 2) || (state == 3) || (state == 6);
    read_channel = (state == 4) || (state == 5) || (state == 6);
    if (address_channel || data_channel || read_channel) begin
      u_axil.request_only(address_channel, data_channel, read_channel, write_address, write_data, read_address);
    end
    wait_cycles(4);
  endtask

  // rst_n for 8 clk cycles and reg_rst_n for 4 reg_clk cycles, 10 clk cycles apart, while the master keeps its
  // valids low and takes responses in one cycle of every ready_period (0: never)
  task automatic resets_alone(input bit register_first, input int ready_period, input string what);
    realtime core_end;
    realtime register_end;
    u_axil.idle_ready_stop = 1'b0;
    fork
      u_axil.idle_ready(ready_period);
      begin
        align_phase(random_range(0, 1));
        for (int step = 0; step < 2; step++) begin
          if (register_first == (step == 0)) begin
            reg_rst_n = 1'b0;
            #(2.0 * REGISTER_RESET_CYCLES * clk_period_ns * 1ns);
            reg_rst_n = 1'b1;
          end else begin
            rst_n = 1'b0;
            #(CORE_RESET_CYCLES * clk_period_ns * 1ns);
            rst_n = 1'b1;
          end
          if (step == 0) begin
            #(RESET_GAP_CYCLES * clk_period_ns * 1ns);

            // A response owed before the core reset is still waiting, unless a ready pulse took it.
            if (!register_first && writes_owed() > 0 && s_axil_bvalid !== 1'b1) begin
              fail($sformatf("%s: a write accepted before rst_n is unanswered and s_axil_bvalid is low after it",
                             what));
            end
            if (!register_first && reads_owed() > 0 && s_axil_rvalid !== 1'b1) begin
              fail($sformatf("%s: a read accepted before rst_n is unanswered and s_axil_rvalid is low after it",
                             what));
            end
          end
        end
        fork
          wait_reset_end(1'b0, core_end);
          wait_reset_end(1'b1, register_end);
        join
        wait_cycles(2);
        u_axil.idle_ready_stop = 1'b1;
      end
    join
    if ($isunknown({s_map_tready, m_res_tvalid, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid,
                    s_axil_rvalid, tdo})) begin
      fail($sformatf("%s: a control output is unknown after the resets", what));
    end
  endtask

  // Every register at its reset value, then writes of the tables and the limits read back. A slave that fails
  // here would fail every access after it, so the check stops after the first part that fails.
  task automatic check_after_resets(input string what);
    hde_tables tables;
    int geometry_entries [2];
    int disc_entries [2];
    int errors_before;
    errors_before = error_count;
    check_register(ADDR_CTRL, 32'd0, $sformatf("CTRL %s", what));
    check_register(ADDR_STATUS, 32'd0, $sformatf("STATUS %s", what));
    check_register(ADDR_SITE_CYCLES, 32'd0, $sformatf("SITE_CYCLES %s", what));
    check_register(ADDR_LIMITS, 32'd0, $sformatf("LIMITS %s", what));
    check_register(ADDR_ID, ID_VALUE, $sformatf("ID %s", what));
    for (int e = 0; e < GEOMETRY_ENTRIES && error_count == errors_before; e++) begin
      check_register(ADDR_GEOMETRY + 4 * e, 32'd0, $sformatf("GEOMETRY[%0d] %s", e, what));
    end
    for (int i = 0; i < DISC_ENTRIES && error_count == errors_before; i++) begin
      check_register(ADDR_DISC + 4 * i, 32'd0, $sformatf("DISC[%0d] %s", i, what));
    end
    if (error_count > errors_before) begin
      return;
    end

    // first entries, one more of each table, and the limits, each write in a random channel order
    tables = new();
    geometry_entries = '{0, random_range(1, GEOMETRY_ENTRIES - 1)};
    disc_entries = '{0, random_range(1, DISC_ENTRIES - 1)};
    tables.tilt_limit = random_range(1, 255);
    tables.clearance_limit = random_range(1, 255);
    foreach (geometry_entries[k]) begin
      tables.set_geometry_raw(geometry_entries[k], {18'd0, 6'(random_range(1, 63)), 2'd0, 6'(random_range(1, 63))});
      write_register(ADDR_GEOMETRY + 4 * geometry_entries[k], tables.geometry_register[geometry_entries[k]],
                     RESP_OKAY, random_range(0, 2));
    end
    write_register(ADDR_LIMITS, tables.limits_register(), RESP_OKAY, random_range(0, 2));
    foreach (disc_entries[k]) begin
      tables.set_half_width_raw(disc_entries[k], 32'(random_range(1, 31)));
      write_register(ADDR_DISC + 4 * disc_entries[k], tables.disc_register[disc_entries[k]], RESP_OKAY,
                     random_range(0, 2));
    end
    if (error_count > errors_before) begin
      return;
    end
    foreach (geometry_entries[k]) begin
      check_register(ADDR_GEOMETRY + 4 * geometry_entries[k], tables.geometry_readback(geometry_entries[k]),
                     $sformatf("GEOMETRY[%0d] written %s", geometry_entries[k], what));
    end
    check_register(ADDR_LIMITS, tables.limits_register(), $sformatf("LIMITS written %s", what));
    foreach (disc_entries[k]) begin
      check_register(ADDR_DISC + 4 * disc_entries[k], 32'(tables.half_width[disc_entries[k]]),
                     $sformatf("DISC[%0d] written %s", disc_entries[k], what));
    end
    check_register(ADDR_ID, ID_VALUE, $sformatf("ID after the writes %s", what));
  endtask

  task automatic test_reset_alone_handshake();
    logic [63:0] captured;
    int rounds;
    int errors_before;
    watchdog_us = 2000.0;
    clear_handshakes();
    register_reset_acted = 1'b0;
    handshake_check_on = 1'b1;

    // Power up with every reset port high, so that the channels keep whatever the flops started with (random in a
    // run with +verilator+rand+reset+2, and in the gate-level runs).
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    wait_cycles(8);
    start_checks();

    // TAP reset with tck held low
    tck_stopped = 1'b1;
    wait (tck === 1'b0);
    #(1ns);
    trst_n = 1'b0;
    #(TAP_RESET_CYCLES * clk_period_ns * 1ns);
    trst_n = 1'b1;
    #(1ns);
    tck_stopped = 1'b0;

    // rst_n and then reg_rst_n from the power-up state
    errors_before = error_count;
    resets_alone(1'b0, IDLE_READY_PERIOD, "from power-up");
    check_after_resets("after rst_n and then reg_rst_n from power-up");
    if (error_count > errors_before) begin
      note("the slave did not leave the resets alone idle from power-up; no further rounds");
      handshake_check_on = 1'b0;
      return;
    end
    note("from power-up, rst_n and then reg_rst_n alone: passed");
    u_jtag.idle(1);
    u_jtag.shift_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after trst_n with tck held reads %h", captured[31:0]));
    end

    // each state a master can leave, each order, and response readies pulsed or held low
    rounds = 0;
    for (int state = 0; state < CHANNEL_STATES; state++) begin
      for (int order = 0; order < 2; order++) begin
        for (int held = 0; held < 2; held++) begin
          string what;
          string order_text;
          string ready_text;
          errors_before = error_count;
          leave_channels(state);
          order_text = "rst_n and then reg_rst_n";
          if (order == 1) begin
            order_text = "reg_rst_n and then rst_n";
          end
          ready_text = "high one cycle in 20";
          if (held == 1) begin
            ready_text = "held low";
          end
          what = $sformatf("after %s with the channels left %s, readies %s", order_text, channel_state_name(state),
                           ready_text);
          resets_alone(order == 1, held ? 0 : IDLE_READY_PERIOD, what);
          check_after_resets(what);
          rounds++;

          // a slave left holding stale state fails every later round
          if (error_count > errors_before) begin
            note($sformatf("%s: the slave did not leave the resets idle; no further rounds", what));
            handshake_check_on = 1'b0;
            return;
          end
        end
      end
      note($sformatf("resets alone with the channels left %s: done", channel_state_name(state)));
    end
    note($sformatf("%0d rounds of resets alone after power-up", rounds));
    handshake_check_on = 1'b0;
  endtask

  // BIST hold across rst_n

  // While mbist_en is 1 the map input stays in reset, whatever rst_n does, so a frame offered from its first beat
  // waits through BIST and every reset in it, and is taken whole afterwards. A core reset in mid-March must also keep
  // both enables of every SRAM low for two cycles around each edge of its A_BIST_EN, which the SRAM models check.
  bit map_hold_check = 1'b0;
  string map_hold_phase = "";

  clocking map_cb @(posedge clk);
    default input #1step;
    input rst_n, s_map_tready;
  endclocking

  initial begin
    longint edges_since_release;
    edges_since_release = 0;
    forever begin
      @(map_cb);
      edges_since_release = (map_cb.rst_n === 1'b1) ? edges_since_release + 1 : 0;
      if (map_hold_check && map_cb.s_map_tready !== 1'b0) begin
        fail($sformatf("%s: s_map_tready %b while mbist_en is 1, at clk edge %0d after rst_n rose", map_hold_phase,
                       map_cb.s_map_tready, edges_since_release));
      end
    end
  end

  // restart the March model's check, and its counts, at the first operation after the core reset
  function automatic void restart_march_check();
    for (int i = 0; i < hde_upset_pkg::instance_count; i++) begin
      hde_upset_pkg::march_begin(i);
      hde_upset_pkg::bist_reads[i] = 0;
      hde_upset_pkg::bist_writes[i] = 0;
    end
  endfunction

  // poll MBIST_STATUS until done, then check that a whole clean March C- ran
  task automatic wait_clean_mbist(input string what);
    logic [19:0] status;
    status = 20'd0;
    tap_instruction(IR_MBIST_STATUS);
    for (int poll = 0; poll < 200 && !status[0]; poll++) begin
      tap_read_status(status);
    end
    if (!status[0]) begin
      fail($sformatf("%s: MBIST_STATUS.done never rose", what));
      return;
    end
    if (status[19:2] !== 18'd0) begin
      fail($sformatf("%s: fail flags %b", what, status[19:2]));
    end
    for (int i = 0; i < hde_upset_pkg::instance_count; i++) begin
      if (hde_upset_pkg::bist_writes[i] != 2560 || hde_upset_pkg::bist_reads[i] != 2560) begin
        fail($sformatf("%s: %s had %0d BIST writes and %0d reads after the reset, expected 2,560 each", what,
                       hde_upset_pkg::instance_name[i], hde_upset_pkg::bist_writes[i], hde_upset_pkg::bist_reads[i]));
      end
    end
    note($sformatf("%s: March C- ran whole again and ended clean", what));
  endtask

  function automatic void check_bist_enable_edges(input int violations_before, input string what);
    if (hde_upset_pkg::enable_violations != violations_before) begin
      fail($sformatf("%s: %0d SRAMs saw A_BIST_EN switch within two cycles of an active enable", what,
                     hde_upset_pkg::enable_violations - violations_before));
    end
  endfunction

  task automatic test_bist_reset_hold();
    hde_tables tables;
    longint taken;
    int frame_id;
    int violations;
    watchdog_us = 1500.0;
    tables = new();
    power_on_reset();

    // enter BIST and offer a frame from its first beat
    tap_set_mbist(1'b1);
    wait_cycles(12);
    u_monitor.quiet = 1'b1;
    map_hold_phase = "BIST running";
    map_hold_check = 1'b1;
    check_register(ADDR_STATUS, 32'h8, "STATUS in BIST");
    send_frame(new_terrain("offered in BIST"), tables, 1'b0, 0.0, 0, 0, 64);
    frame_id = next_frame_id - 1;
    taken = u_source.accepted;
    wait_cycles(200);

    // pulse rst_n alone for 8 clk cycles, leaving mbist_en at 1
    map_hold_phase = "rst_n pulsed in BIST";
    violations = hde_upset_pkg::enable_violations;
    align_phase(0);
    rst_n = 1'b0;
    note("rst_n asserted in BIST");
    wait_cycles(4);
    restart_march_check();
    wait_cycles(4);
    #(clk_period_ns * 0.5 * 1ns);
    rst_n = 1'b1;
    wait_cycles(8);
    check_bist_enable_edges(violations, "rst_n pulsed in mid-March");
    wait_clean_mbist("rst_n pulsed in BIST");

    // hold rst_n while mbist_en is cleared and set again, then release it
    map_hold_phase = "mbist_en set in rst_n";
    violations = hde_upset_pkg::enable_violations;
    align_phase(1);
    rst_n = 1'b0;
    note("rst_n asserted in BIST; mbist_en cleared and set while it is held");
    wait_cycles(8);
    tap_set_mbist(1'b0);
    tap_set_mbist(1'b1);
    restart_march_check();
    wait_cycles(8);
    #(clk_period_ns * 0.5 * 1ns);
    rst_n = 1'b1;
    wait_cycles(8);
    check_bist_enable_edges(violations, "mbist_en set in rst_n");
    wait_clean_mbist("mbist_en set in rst_n");
    if (u_source.accepted != taken) begin
      fail($sformatf("%0d map beats taken while mbist_en was 1", u_source.accepted - taken));
    end

    // leave BIST; the frame must be taken from its first beat and written whole
    map_hold_check = 1'b0;
    u_monitor.quiet = 1'b0;
    mark_band_writes();
    tap_set_mbist(1'b0);
    wait_source(20000, "frame offered in BIST");
    check_band_writes(0, "frame offered in BIST");
    if (u_source.beats_accepted(frame_id) != 64) begin
      fail($sformatf("%0d beats of the frame offered in BIST taken after it, expected 64",
                     u_source.beats_accepted(frame_id)));
    end
    check_register(ADDR_STATUS, 32'h0, "STATUS after the frame offered in BIST");
  endtask

  // BIST status across rst_n

  // A capture of MBIST_STATUS that shows done shows the fail flags of the run that set it, and one that does not
  // shows no flags. rst_n alone falls in one of the four tck cycles before a capture, in the first or second half of
  // the cycle, while mbist_en stays 1, so March C- runs again from the start with a stuck bit in another bank. Every
  // capture is checked: the run before the reset owns done until a capture shows it low.
  localparam int STATUS_TRIALS = 7;
  localparam int STATUS_IDLE_STEPS = 6;

  function automatic void check_status_capture(input logic [19:0] status, input logic [17:0] last_flags,
                                               input logic [17:0] new_flags, inout bit done_fell, input string what);
    if (status[0] === 1'b1) begin
      if (!done_fell && status[19:2] !== last_flags) begin
        fail($sformatf("%s: MBIST_STATUS shows done with fail flags %b, expected %b of the last run", what,
                       status[19:2], last_flags));
      end
      if (done_fell && status[19:2] !== new_flags) begin
        fail($sformatf("%s: MBIST_STATUS shows done with fail flags %b, expected %b of the new run", what,
                       status[19:2], new_flags));
      end
    end else if (status[0] === 1'b0) begin
      done_fell = 1'b1;
      if (status[19:2] !== 18'd0) begin
        fail($sformatf("%s: MBIST_STATUS shows fail flags %b while done is 0", what, status[19:2]));
      end
    end else begin
      fail($sformatf("%s: MBIST_STATUS.done is %b", what, status[0]));
    end
  endfunction

  // arm stuck bits in one lane bank and one result bank, and return the flags they must raise
  function automatic logic [17:0] arm_bist_faults(input int lane, input int bank, input int result_index,
                                                  input int result_flag [2]);
    int lane_instance;
    int result_instance;
    int seen;
    logic [17:0] flags;
    hde_upset_pkg::clear_all();
    lane_instance = hde_upset_pkg::find_lane_bank(lane, bank);
    result_instance = -1;
    seen = 0;
    for (int i = 0; i < hde_upset_pkg::instance_count; i++) begin
      if (hde_upset_pkg::instance_width[i] == 32) begin
        if (seen == result_index) begin
          result_instance = i;
        end
        seen++;
      end
    end
    if (lane_instance < 0 || result_instance < 0) begin
      fail($sformatf("no SRAM instance for lane %0d bank %0d or result bank %0d", lane, bank, result_index));
      return 18'd0;
    end
    hde_upset_pkg::arm_fault(0, lane_instance, random_range(0, 511), random_range(0, 63), random_chance(50));
    hde_upset_pkg::arm_fault(1, result_instance, random_range(0, 511), random_range(0, 31), random_chance(50));
    flags = 18'd0;
    flags[4 * lane + bank] = 1'b1;
    if (result_flag[result_index] >= 0) begin
      flags[16 + result_flag[result_index]] = 1'b1;
    end
    return flags;
  endfunction

  task automatic test_bist_status_reset();
    hde_tables tables;
    hde_frame frame;
    logic [19:0] status;
    logic [17:0] last_flags;
    logic [17:0] new_flags;
    int result_flag [2];
    bit done_fell;
    watchdog_us = 1500.0;
    tables = new();
    power_on_reset();

    // name each lane SRAM's bank from the first rows of a frame that is not evaluated
    frame = new_terrain("bank names", 1'b0, 6);
    for (int b = 0; b < 4; b++) begin
      hde_upset_pkg::signature[b] = frame.stored_word(b, 0);
    end
    hde_upset_pkg::signature_valid = 1'b1;
    send_frame(frame, tables, 1'b0, 0.0, 0, 0, 128);
    wait_source(20000, "bank names");
    wait_cycles(64);

    // run BIST once, which also shows which result bank raises which flag
    result_flag = '{-1, -1};
    last_flags = arm_bist_faults(0, 1, 0, result_flag);
    tap_set_mbist(1'b1);
    wait_cycles(12);
    u_monitor.quiet = 1'b1;
    tap_instruction(IR_MBIST_STATUS);
    status = 20'd0;
    for (int poll = 0; poll < 200 && !status[0]; poll++) begin
      tap_read_status(status);
      if (!status[0] && status[19:2] !== 18'd0) begin
        fail($sformatf("first BIST: fail flags %b while done is 0", status[19:2]));
      end
    end
    if (!status[0]) begin
      fail("first BIST: MBIST_STATUS.done never rose");
      return;
    end
    case (status[19:18])
      2'b01: result_flag = '{0, 1};
      2'b10: result_flag = '{1, 0};
      default: fail($sformatf("first BIST: result bank fail flags %b, expected exactly one", status[19:18]));
    endcase
    if (status[17:2] !== last_flags[15:0]) begin
      fail($sformatf("first BIST: lane fail flags %b, expected %b", status[17:2], last_flags[15:0]));
    end
    last_flags = status[19:2];
    note($sformatf("first BIST done, fail flags %b", last_flags));
    u_monitor.quiet = 1'b0;

    for (int trial = 0; trial < STATUS_TRIALS; trial++) begin
      realtime capture_time;
      realtime fall_time;
      int lane;
      int bank;
      int cycles_before;
      int phase_ns;
      lane = (trial + 1) % 4;
      bank = (3 * trial + 2) % 4;
      cycles_before = trial / 2;
      phase_ns = (trial % 2 == 0) ? random_range(3, 24) : random_range(26, 47);
      done_fell = 1'b0;

      // capture at the third tck edge of a shift that starts after some idle cycles, and drop rst_n before it
      @(posedge tck);
      #(1ns);
      capture_time = $realtime - 1ns + real'(STATUS_IDLE_STEPS + 3) * 50ns;
      fall_time = capture_time - real'(cycles_before) * 50ns - real'(phase_ns) * 1ns;
      fork
        begin
          logic [63:0] value;
          u_jtag.idle(STATUS_IDLE_STEPS);
          u_jtag.shift_dr(20, 64'd0, value);
          status = value[19:0];
        end
        begin
          #(fall_time - $realtime);
          rst_n = 1'b0;
          new_flags = arm_bist_faults(lane, bank, trial % 2, result_flag);
          #(4.0 * clk_period_ns * 1ns);
          restart_march_check();
          #(4.5 * clk_period_ns * 1ns);
          rst_n = 1'b1;
        end
      join
      note($sformatf("trial %0d: rst_n fell %0.1f ns before the capture; capture shows done %b, fail flags %b",
                     trial, (capture_time - fall_time) / 1ns, status[0], status[19:2]));
      check_status_capture(status, last_flags, new_flags, done_fell,
                           $sformatf("capture %0.1f ns after rst_n fell", (capture_time - fall_time) / 1ns));

      // check every capture until the new run is done
      for (int poll = 0; poll < 200 && !(done_fell && status[0] === 1'b1); poll++) begin
        tap_read_status(status);
        check_status_capture(status, last_flags, new_flags, done_fell, $sformatf("trial %0d, poll %0d", trial, poll));
      end
      if (!done_fell || status[0] !== 1'b1) begin
        fail($sformatf("trial %0d: BIST did not run again after rst_n", trial));
        return;
      end
      for (int i = 0; i < hde_upset_pkg::instance_count; i++) begin
        if (hde_upset_pkg::bist_writes[i] != 2560 || hde_upset_pkg::bist_reads[i] != 2560) begin
          fail($sformatf("trial %0d: %s had %0d BIST writes and %0d reads after rst_n, expected 2,560 each", trial,
                         hde_upset_pkg::instance_name[i], hde_upset_pkg::bist_writes[i], hde_upset_pkg::bist_reads[i]));
        end
      end
      last_flags = new_flags;
    end
    hde_upset_pkg::clear_all();
    leave_mbist("BIST status across rst_n");
  endtask

endmodule
