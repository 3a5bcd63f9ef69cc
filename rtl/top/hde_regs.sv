// Register block

module hde_regs
  import hde_pkg::*;
(
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        run,
  input  logic        table_forward,
  input  logic [6:0]  table_index,
  output logic [15:0] table_data,

  input  logic        busy,
  input  logic        framing_error,
  input  logic        mbist_active,
  input  logic [9:0]  site_cycles,
  output logic        framing_error_clear
);

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_SITE_CYCLES = 12'h008;
  localparam logic [11:0] ADDRESS_LIMITS = 12'h00c;
  localparam logic [11:0] ADDRESS_ID = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4844_0100;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam int ENTRIES = TABLE_LIMITS + 1;

  // core reset as seen on reg_clk
  logic core_ready_q;
  logic interface_ready;

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= core_rst_n;
    end
  end

  assign interface_ready = core_rst_n && core_ready_q;

  // write channels
  logic        aw_full_q;
  logic [11:0] aw_address_q;
  logic        w_full_q;
  logic [15:0] w_data_q;
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        accept_aw;
  logic        accept_w;
  logic        write_held;
  logic        write_execute;
  logic        aw_full_next;
  logic        w_full_next;
  logic        bvalid_next;

  assign accept_aw = s_axil_awvalid && s_axil_awready;
  assign accept_w = s_axil_wvalid && s_axil_wready;
  assign write_execute = aw_full_q && w_full_q && !bvalid_q && !write_held;
  assign aw_full_next = accept_aw || (aw_full_q && !write_execute);
  assign w_full_next = accept_w || (w_full_q && !write_execute);
  assign bvalid_next = write_execute || (bvalid_q && !s_axil_bready);

  // write decode
  logic       run_q;
  logic       write_is_ctrl;
  logic       write_is_status;
  logic       write_is_limits;
  logic       write_is_geometry;
  logic       write_is_disc;
  logic       write_is_readonly;
  logic       write_error;
  logic       write_commit;
  logic [5:0] write_disc_index;

  assign write_is_ctrl = aw_address_q == ADDRESS_CTRL;
  assign write_is_status = aw_address_q == ADDRESS_STATUS;
  assign write_is_limits = aw_address_q == ADDRESS_LIMITS;
  assign write_is_readonly = (aw_address_q == ADDRESS_SITE_CYCLES) || (aw_address_q == ADDRESS_ID);
  assign write_is_geometry = (aw_address_q[11:7] == 5'b00010) && (aw_address_q[1:0] == 2'd0);
  assign write_disc_index = aw_address_q[7:2];
  assign write_is_disc = (aw_address_q[11:8] == 4'h2) && (write_disc_index < 6'(DISC_ENTRIES)) && (aw_address_q[1:0] == 2'd0);

  assign write_error = !(write_is_ctrl || write_is_status || write_is_limits || write_is_readonly || write_is_geometry || write_is_disc)
                       || ((write_is_limits || write_is_geometry || write_is_disc) && run_q);
  assign write_commit = write_execute && !write_error;

  // A table or limits write waits for the end of a table forward, so that a frame gets one whole table set.
  assign write_held = table_forward && (write_is_limits || write_is_geometry || write_is_disc);

  // The register reset is the AXI4-Lite interface's reset: it clears the channels, and a transfer not answered when
  // it acts is lost. The core reset leaves them, so that a transfer accepted before the readies fall completes.
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_full_q <= 1'b0;
      aw_address_q <= 12'd0;
      w_full_q <= 1'b0;
      w_data_q <= 16'd0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      aw_full_q <= aw_full_next;
      w_full_q <= w_full_next;
      bvalid_q <= bvalid_next;
      if (accept_aw) begin
        aw_address_q <= s_axil_awaddr;
      end
      if (accept_w) begin
        w_data_q <= s_axil_wdata[15:0];
      end
      if (write_execute) begin
        bresp_q <= write_error ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  // write readies
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
    end else begin
      awready_q <= interface_ready && !aw_full_next && !bvalid_next;
      wready_q <= interface_ready && !w_full_next && !bvalid_next;
    end
  end

  assign s_axil_awready = awready_q;
  assign s_axil_wready = wready_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = bresp_q;

  // control register
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
    end else if (!core_rst_n) begin
      run_q <= 1'b0;
    end else if (write_commit && write_is_ctrl) begin
      run_q <= w_data_q[0];
    end
  end

  assign run = run_q;

  // STATUS write toggle and data bits
  logic status_write_toggle_q;
  logic status_write_bit1;
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic status_write_bit2;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_write_toggle_q <= 1'b0;
      status_write_bit1 <= 1'b0;
      status_write_bit2 <= 1'b0;
    end else if (write_commit && write_is_status) begin
      status_write_toggle_q <= !status_write_toggle_q;
      status_write_bit1 <= w_data_q[1];
      status_write_bit2 <= w_data_q[2];
    end
  end

  // STATUS clear pulse, a hook of the overflow ECO
  // The pulse lasts the first core cycle of the write's register cycle only, so that a set in the second core
  // cycle is not cleared. It follows a toggle rather than the write strobe, so that back-to-back writes each clear.
  logic status_write_seen_q;
  (* keep *) logic status_clear_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_write_seen_q <= 1'b0;
    end else begin
      status_write_seen_q <= status_write_toggle_q;
    end
  end

  assign status_clear_pulse = status_write_toggle_q != status_write_seen_q;
  assign framing_error_clear = status_clear_pulse && status_write_bit1;

  // table shadows, one clock gate per entry
  logic [OFFSET_BITS-1:0]     geometry_row_q [GEOMETRY_ENTRIES];
  logic [OFFSET_BITS-1:0]     geometry_column_q [GEOMETRY_ENTRIES];
  logic [HALF_WIDTH_BITS-1:0] disc_width_q [DISC_ENTRIES];
  logic [7:0]                 tilt_limit_q;
  logic [7:0]                 clearance_limit_q;
  logic [ENTRIES-1:0]         entry_write;
  logic [ENTRIES-1:0]         entry_clk;
  logic [OFFSET_BITS-1:0]     clamped_row;
  logic [OFFSET_BITS-1:0]     clamped_column;
  logic [HALF_WIDTH_BITS-1:0] clamped_width;

  always_comb begin
    for (int i = 0; i < GEOMETRY_ENTRIES; i++) begin
      entry_write[i] = write_commit && write_is_geometry && (aw_address_q[6:2] == 5'(i));
    end
    for (int i = 0; i < DISC_ENTRIES; i++) begin
      entry_write[TABLE_DISC_BASE + i] = write_commit && write_is_disc && (write_disc_index == 6'(i));
    end
    entry_write[TABLE_LIMITS] = write_commit && write_is_limits;
  end

  // limit offsets to the table range
  always_comb begin
    clamped_row = w_data_q[5:0];
    if ($signed(w_data_q[5:0]) > 6'sd24) begin
      clamped_row = 6'd24;
    end else if ($signed(w_data_q[5:0]) < -6'sd24) begin
      clamped_row = 6'h28;
    end
    clamped_column = w_data_q[13:8];
    if ($signed(w_data_q[13:8]) > 6'sd24) begin
      clamped_column = 6'd24;
    end else if ($signed(w_data_q[13:8]) < -6'sd24) begin
      clamped_column = 6'h28;
    end
    clamped_width = (w_data_q[4:0] > 5'd24) ? 5'd24 : w_data_q[4:0];
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_gate
    hde_clock_gate u_gate (
      .clk(reg_clk),
      .enable(entry_write[e]),
      .test_enable(test_mode),
      .gated_clk(entry_clk[e])
    );
  end

  for (genvar i = 0; i < GEOMETRY_ENTRIES; i++) begin : g_geometry
    logic [OFFSET_BITS-1:0] row_q;
    logic [OFFSET_BITS-1:0] column_q;

    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        row_q <= '0;
        column_q <= '0;
      end else begin
        row_q <= clamped_row;
        column_q <= clamped_column;
      end
    end

    assign geometry_row_q[i] = row_q;
    assign geometry_column_q[i] = column_q;
  end

  for (genvar i = 0; i < DISC_ENTRIES; i++) begin : g_disc
    logic [HALF_WIDTH_BITS-1:0] width_q;

    always_ff @(posedge entry_clk[TABLE_DISC_BASE + i] or negedge rst_n) begin
      if (!rst_n) begin
        width_q <= '0;
      end else begin
        width_q <= clamped_width;
      end
    end

    assign disc_width_q[i] = width_q;
  end

  always_ff @(posedge entry_clk[TABLE_LIMITS] or negedge rst_n) begin
    if (!rst_n) begin
      tilt_limit_q <= 8'd0;
      clearance_limit_q <= 8'd0;
    end else begin
      tilt_limit_q <= w_data_q[7:0];
      clearance_limit_q <= w_data_q[15:8];
    end
  end

  // table forwarding read, entry order of the broadcast
  logic [5:0] forward_disc_index;

  assign forward_disc_index = 6'(table_index - 7'(TABLE_DISC_BASE));

  always_comb begin
    table_data = 16'd0;
    if (table_index < 7'(TABLE_DISC_BASE)) begin
      table_data = {2'd0, geometry_column_q[table_index[4:0]], 2'd0, geometry_row_q[table_index[4:0]]};
    end else if (table_index < 7'(TABLE_LIMITS)) begin
      table_data = {11'd0, disc_width_q[forward_disc_index]};
    end else begin
      table_data = {clearance_limit_q, tilt_limit_q};
    end
  end

  // read channel
  logic        ar_full_q;
  logic [11:0] ar_address_q;
  logic        arready_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic        rvalid_next;
  logic        accept_ar;

  assign accept_ar = s_axil_arvalid && s_axil_arready;
  assign rvalid_next = ar_full_q || (rvalid_q && !s_axil_rready);

  // read decode
  logic [5:0]  read_disc_index;
  logic        read_mapped;
  logic [31:0] read_data;

  assign read_disc_index = ar_address_q[7:2];

  always_comb begin
    read_mapped = 1'b1;
    read_data = 32'd0;
    if (ar_address_q == ADDRESS_CTRL) begin
      read_data[0] = run_q;
    end else if (ar_address_q == ADDRESS_STATUS) begin
      read_data[0] = busy;
      read_data[1] = framing_error;
      read_data[3] = mbist_active;
    end else if (ar_address_q == ADDRESS_SITE_CYCLES) begin
      read_data[9:0] = site_cycles;
    end else if (ar_address_q == ADDRESS_LIMITS) begin
      read_data[15:0] = {clearance_limit_q, tilt_limit_q};
    end else if (ar_address_q == ADDRESS_ID) begin
      read_data = ID_VALUE;
    end else if ((ar_address_q[11:7] == 5'b00010) && (ar_address_q[1:0] == 2'd0)) begin
      read_data[15:0] = {2'd0, geometry_column_q[ar_address_q[6:2]], 2'd0, geometry_row_q[ar_address_q[6:2]]};
    end else if ((ar_address_q[11:8] == 4'h2) && (read_disc_index < 6'(DISC_ENTRIES)) && (ar_address_q[1:0] == 2'd0)) begin
      read_data[4:0] = disc_width_q[read_disc_index];
    end else begin
      read_mapped = 1'b0;
    end
  end

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_full_q <= 1'b0;
      ar_address_q <= 12'd0;
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
      rdata_q <= 32'd0;
    end else begin
      ar_full_q <= accept_ar;
      rvalid_q <= rvalid_next;
      if (accept_ar) begin
        ar_address_q <= s_axil_araddr;
      end
      if (ar_full_q) begin
        rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
        rdata_q <= read_data;
      end
    end
  end

  // read ready
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
    end else begin
      arready_q <= interface_ready && !accept_ar && !rvalid_next;
    end
  end

  // Reserved STATUS bit 2 has its own read-data register on a tie net, which the overflow ECO rewires.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic status_read_select;
  /* verilator lint_on UNUSEDSIGNAL */
  (* keep *) logic status_reserved_tie;
  (* keep *) logic status_reserved_rdata_q;

  assign status_read_select = ar_address_q == ADDRESS_STATUS;

  hde_tie_low u_status_reserved_tie (
    .tie(status_reserved_tie)
  );

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_reserved_rdata_q <= 1'b0;
    end else if (ar_full_q) begin
      status_reserved_rdata_q <= status_reserved_tie;
    end
  end

  assign s_axil_arready = arready_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rresp = rresp_q;
  assign s_axil_rdata = {rdata_q[31:3], rdata_q[2] | status_reserved_rdata_q, rdata_q[1:0]};

  // every write writes the whole register
  logic unused_write_bits;

  assign unused_write_bits = ^{s_axil_wstrb, s_axil_wdata[31:16]};

endmodule
