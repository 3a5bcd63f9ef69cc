// Band banks and read path

module hde_bank_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         map_write,
  input  logic [10:0]  map_address,
  input  logic [63:0]  map_data,
  input  logic         read_valid,
  input  logic [3:0]   read_group,
  input  logic [1:0]   read_phase,
  input  logic [4:0]   read_word,
  input  logic         bist_mode,
  input  logic         bist_command,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic         bist_data,
  input  logic [8:0]   bist_address,
  input  logic         functional_quiet,
  input  logic         bist_quiet,
  input  logic         bist_enable_next,
  input  logic         check_valid,
  input  logic         sample_load,
  output logic [255:0] capture_data,
  output logic [191:0] capture_heights,
  output logic [191:0] sample_heights,
  output logic         check_fail
);

  logic [63:0] data_q;
  logic        bist_enable_q;
  logic        data_load;
  logic        data_clk;
  logic        sample_clk;
  logic [15:0] field_fail;
  logic [3:0]  next_group_banks;

  // Rows below the patch's first row in its group lie in the next group.
  assign next_group_banks = (4'd1 << read_phase) - 4'd1;

  // bank drive registers at the macro pins
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        enable_next;
    logic        write_next;
    logic        read_next;
    logic [8:0]  address_next;
    logic [3:0]  group;
    logic        enable_q;
    logic        write_q;
    logic        read_q;
    logic [8:0]  address_q;
    logic [63:0] read_data;
    logic [63:0] capture_q;

    assign group = read_group + {3'd0, next_group_banks[b]};

    always_comb begin
      enable_next = 1'b0;
      write_next = 1'b0;
      read_next = 1'b0;
      address_next = {group, read_word};
      if (bist_mode) begin
        enable_next = bist_command && (bist_write || bist_read) && bist_quiet;
        write_next = bist_write;
        read_next = bist_read;
        address_next = bist_address;
      end else if (map_write) begin
        enable_next = functional_quiet && (map_address[10:9] == 2'(b));
        write_next = 1'b1;
        address_next = map_address[8:0];
      end else if (read_valid) begin
        enable_next = functional_quiet;
        read_next = 1'b1;
      end
    end

    // Each bank keeps its own drive registers, at its own pin edge. Synthesis would otherwise merge the banks'
    // equal address and write registers into one, whose net then spans all four banks and breaks the SRAM pins'
    // slew limit.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        write_q <= 1'b0;
        read_q <= 1'b0;
        address_q <= '0;
      end else begin
        enable_q <= enable_next;
        write_q <= write_next;
        read_q <= read_next;
        address_q <= address_next;
      end
    end

    // The functional and BIST ports share one set of drive registers, and the enables stay low around each
    // A_BIST_EN edge.
    hde_sram_512x64 u_sram (
      .clk(clk),
      .memory_enable(enable_q),
      .write_enable(write_q),
      .read_enable(read_q),
      .address(address_q),
      .write_data(data_q),
      .read_data(read_data),
      .bist_enable(bist_enable_q),
      .bist_memory_enable(enable_q),
      .bist_write_enable(write_q),
      .bist_read_enable(read_q),
      .bist_address(address_q),
      .bist_write_data(data_q)
    );

    // capture straight from the macro
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_q <= '0;
      end else begin
        capture_q <= read_data;
      end
    end

    assign capture_data[64*b +: 64] = capture_q;

    // residue check of every field
    for (genvar f = 0; f < 4; f++) begin : g_field
      assign capture_heights[12*(4*b + f) +: 12] = capture_q[16*f +: 12];
      assign field_fail[4*b + f] = (capture_q[16*f + 12 +: 4] != hde_pkg::residue(capture_q[16*f +: 12]));
    end
  end

  // shared write data
  assign data_load = bist_mode ? (bist_command && bist_write) : map_write;

  hde_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_load),
    .test_enable(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
    end else if (bist_mode) begin
      data_q <= {64{bist_data}};
    end else begin
      data_q <= map_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_fail <= 1'b0;
    end else begin
      check_fail <= check_valid && (field_fail != 16'd0);
    end
  end

  // A_BIST_EN follows the mode history through a reset too
  always_ff @(posedge clk) begin
    bist_enable_q <= bist_enable_next;
  end

  // sample heights of tile reads
  hde_clock_gate u_sample_gate (
    .clk(clk),
    .enable(sample_load),
    .test_enable(test_mode),
    .gated_clk(sample_clk)
  );

  for (genvar b = 0; b < 4; b++) begin : g_sample_row
    for (genvar f = 0; f < 4; f++) begin : g_sample
      logic [11:0] height_q;

      always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
          height_q <= '0;
        end else begin
          height_q <= capture_heights[12*(4*b + f) +: 12];
        end
      end

      assign sample_heights[12*(4*b + f) +: 12] = height_q;
    end
  end

endmodule
