// Map band SRAM simulation model

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  localparam int WIDTH = 64;
  localparam int DEPTH = 512;

  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] read_data;
  int index;
  longint clock_count;
  string path = $sformatf("%m");

  // port selected by A_BIST_EN, as in the macro
  wire              port_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire [8:0]        port_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0]  port_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0]  port_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  wire              port_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire              port_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire              port_ren = A_BIST_EN ? A_BIST_REN : A_REN;

  // register and fill with pseudo-random words, so that an unwritten word is rarely a codeword
  initial begin
    longint unsigned state;
    index = hde_upset_pkg::register_instance(path, WIDTH);
    state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(index + 1) * 64'hBF58_476D_1CE4_E5B9;
    for (int i = 0; i < DEPTH; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      memory[i] = state[WIDTH-1:0];
    end
    read_data = ~state[WIDTH-1:0];
    clock_count = 0;
  end

  // A_CLK cycles, for the read log
  always @(posedge A_CLK) begin
    clock_count <= clock_count + 1;
  end

  // write, read and write-through
  always @(posedge port_clk) begin
    if (port_men && port_wen) begin
      logic [WIDTH-1:0] merged;
      merged = (memory[port_addr] & ~port_bm) | (port_din & port_bm);
      if (A_BIST_EN) begin
        merged = hde_upset_pkg::apply_faults(index, int'(port_addr), merged);
        hde_upset_pkg::bist_writes[index]++;
        hde_upset_pkg::march_access(index, int'(port_addr), 1'b1, 64'(port_din));
      end else begin
        merged = hde_upset_pkg::on_functional_write(index, int'(port_addr), merged);
      end
      memory[port_addr] <= merged;
      if (port_ren) begin
        read_data <= merged;
      end
    end else if (port_men && port_ren) begin
      read_data <= hde_upset_pkg::apply_faults(index, int'(port_addr), memory[port_addr]);
      if (A_BIST_EN) begin
        hde_upset_pkg::bist_reads[index]++;
        hde_upset_pkg::march_access(index, int'(port_addr), 1'b0, 64'(port_din));
      end else begin
        hde_upset_pkg::on_functional_read(index, clock_count);
      end
    end
  end

  assign A_DOUT = read_data;

  // March C- order restarts with each BIST entry
  always @(posedge A_BIST_EN) begin
    hde_upset_pkg::march_begin(index);
  end

  // no access two cycles either side of an A_BIST_EN edge
  logic bist_en_last;
  logic access_last;
  logic access_before_last;
  int edges_to_check;

  initial begin
    bist_en_last = 1'b0;
    access_last = 1'b0;
    access_before_last = 1'b0;
    edges_to_check = 0;
  end

  always @(posedge A_CLK) begin
    logic access;
    access = A_MEN || A_BIST_MEN;
    if (hde_upset_pkg::enable_check_on) begin
      if (A_BIST_EN != bist_en_last) begin
        if (access || access_last || access_before_last) begin
          hde_upset_pkg::note_enable_violation(index, $sformatf("enable high within two cycles before A_BIST_EN went %0d",
                                                                A_BIST_EN));
        end
        edges_to_check = 1;
      end else if (edges_to_check > 0) begin
        if (access) begin
          hde_upset_pkg::note_enable_violation(index, $sformatf("enable high in the second cycle after A_BIST_EN went %0d",
                                                                A_BIST_EN));
        end
        edges_to_check--;
      end
    end
    bist_en_last <= A_BIST_EN;
    access_before_last <= access_last;
    access_last <= access;
  end

endmodule
