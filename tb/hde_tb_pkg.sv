// Testbench stimulus and reporting

package hde_tb_pkg;

  import hde_model_pkg::*;

  // register map
  localparam int ADDR_CTRL = 'h000;
  localparam int ADDR_STATUS = 'h004;
  localparam int ADDR_SITE_CYCLES = 'h008;
  localparam int ADDR_LIMITS = 'h00C;
  localparam int ADDR_ID = 'h010;
  localparam int ADDR_GEOMETRY = 'h100;
  localparam int ADDR_DISC = 'h200;
  localparam logic [31:0] ID_VALUE = 32'h4844_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1004_D001;
  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_ABORTED = -1;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // error reporting
  int error_count = 0;
  string first_error = "";
  int error_limit = 40;

  function automatic void fail(input string text);
    if (error_count == 0) begin
      first_error = text;
      for (int i = 0; i < text.len(); i++) begin
        if (text.getc(i) == "\n") begin
          first_error = text.substr(0, i - 1);
          break;
        end
      end
    end
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR at %0.3f ns: %s", $realtime / 1.0ns, text);
    end
  endfunction

  function automatic void note(input string text);
    $display("[%0.1f us] %s", $realtime / 1.0us, text);
  endfunction

  // xorshift generator, independent of $urandom
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void seed_random(input int seed);
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0) begin
      random_state = 1;
    end
    for (int i = 0; i < 8; i++) begin
      void'(random32());
    end
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  // integer from low to high, inclusive
  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit random_chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic int clip(input int value, input int low, input int high);
    return (value < low) ? low : ((value > high) ? high : value);
  endfunction

  // integer square root, rounded down
  function automatic int isqrt(input int value);
    int root;
    root = 0;
    while ((root + 1) * (root + 1) <= value) begin
      root++;
    end
    return root;
  endfunction

  // elevation map of one frame
  class hde_frame;
    logic [11:0] sample [ROWS][COLUMNS];
    string label;

    function new(input string name = "frame");
      label = name;
      fill(0);
    endfunction

    function void fill(input int value);
      for (int r = 0; r < ROWS; r++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          sample[r][c] = 12'(value);
        end
      end
    endfunction

    // tilted ground with noise, boulders, craters, a step and an optional flat patch
    function void terrain(input bit flat_patch, input int noise);
      int base;
      int slope_x;
      int slope_y;
      int values [ROWS][COLUMNS];
      base = random_range(600, 3400);
      slope_x = random_range(-48, 48);
      slope_y = random_range(-48, 48);
      for (int r = 0; r < ROWS; r++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          values[r][c] = base + (slope_x * c + slope_y * r) / 16 + random_range(-noise, noise);
        end
      end

      // boulders and craters
      repeat (random_range(8, 40)) begin
        int row;
        int column;
        int radius;
        int height;
        row = random_range(0, ROWS - 1);
        column = random_range(0, COLUMNS - 1);
        radius = random_range(0, 5);
        height = random_range(-160, 320);
        for (int r = row - radius; r <= row + radius; r++) begin
          for (int c = column - radius; c <= column + radius; c++) begin
            if (r >= 0 && r < ROWS && c >= 0 && c < COLUMNS) begin
              values[r][c] += height;
            end
          end
        end
      end

      // a step across the map
      if (random_chance(70)) begin
        int row;
        int height;
        row = random_range(0, ROWS - 4);
        height = random_range(-2500, 2500);
        for (int r = row; r < ROWS; r++) begin
          for (int c = 0; c < COLUMNS; c++) begin
            values[r][c] += height;
          end
        end
      end

      // a flat patch, where pads tie
      if (flat_patch) begin
        int row;
        int column;
        int height;
        row = random_range(0, 96);
        column = random_range(0, 96);
        height = random_range(0, 4095);
        for (int r = row; r < row + 32; r++) begin
          for (int c = column; c < column + 32; c++) begin
            values[r][c] = height;
          end
        end
      end

      for (int r = 0; r < ROWS; r++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          sample[r][c] = 12'(clip(values[r][c], 0, 4095));
        end
      end
    endfunction

    // uniform random samples
    function void noise_only();
      for (int r = 0; r < ROWS; r++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          logic [31:0] value;
          value = random32();
          sample[r][c] = value[11:0];
        end
      end
    endfunction

    function logic [63:0] stored_word(input int row, input int word);
      return encode_word(sample[row][4 * word], sample[row][4 * word + 1], sample[row][4 * word + 2],
                         sample[row][4 * word + 3]);
    endfunction

    // beat as offered on the map stream, with junk in the check nibbles
    function logic [63:0] beat(input int row, input int word);
      logic [63:0] value;
      value = 64'(random32()) << 32 | 64'(random32());
      for (int f = 0; f < 4; f++) begin
        value[16 * f +: 12] = sample[row][4 * word + f];
      end
      return value;
    endfunction
  endclass

  // tables as the lanes use them, and the register values that software writes
  class hde_tables;
    int dr [GEOMETRY_ENTRIES];
    int dc [GEOMETRY_ENTRIES];
    int half_width [DISC_ENTRIES];
    int tilt_limit;
    int clearance_limit;
    logic [31:0] geometry_register [GEOMETRY_ENTRIES];
    logic [31:0] disc_register [DISC_ENTRIES];

    function new();
      for (int e = 0; e < GEOMETRY_ENTRIES; e++) begin
        set_geometry(e, 0, 0);
      end
      for (int i = 0; i < DISC_ENTRIES; i++) begin
        set_half_width(i, 0);
      end
      tilt_limit = 0;
      clearance_limit = 0;
    endfunction

    function void set_geometry(input int entry, input int row_offset, input int column_offset);
      dr[entry] = row_offset;
      dc[entry] = column_offset;
      geometry_register[entry] = {18'd0, 6'(column_offset), 2'd0, 6'(row_offset)};
    endfunction

    // raw register value, stored as the lanes will see it after clamping
    function void set_geometry_raw(input int entry, input logic [31:0] value);
      geometry_register[entry] = value;
      dr[entry] = clip(int'($signed(value[5:0])), -24, 24);
      dc[entry] = clip(int'($signed(value[13:8])), -24, 24);
    endfunction

    function void set_half_width(input int entry, input int width);
      half_width[entry] = width;
      disc_register[entry] = 32'(width);
    endfunction

    function void set_half_width_raw(input int entry, input logic [31:0] value);
      disc_register[entry] = value;
      half_width[entry] = clip(int'(value[4:0]), 0, 24);
    endfunction

    // register value that a read returns
    function logic [31:0] geometry_readback(input int entry);
      return {18'd0, 6'(dc[entry]), 2'd0, 6'(dr[entry])};
    endfunction

    function logic [31:0] limits_register();
      return {16'd0, 8'(clearance_limit), 8'(tilt_limit)};
    endfunction

    // four legs on a circle, turned 11.25 degrees per heading
    function void footprint(input int radius_x8, input bit unaligned);
      // cosine and sine of 0 to 78.75 degrees in steps of 11.25, times 1024
      int cosine [8] = '{1024, 1004, 946, 851, 724, 569, 392, 200};
      int sine [8] = '{0, 200, 392, 569, 724, 851, 946, 1004};
      for (int h = 0; h < 8; h++) begin
        for (int l = 0; l < 4; l++) begin
          int x;
          int y;
          int column_offset;
          int row_offset;
          // rotate by 90 degrees per leg
          case (l)
            0: begin x = cosine[h]; y = sine[h]; end
            1: begin x = -sine[h]; y = cosine[h]; end
            2: begin x = -cosine[h]; y = -sine[h]; end
            default: begin x = sine[h]; y = -cosine[h]; end
          endcase
          column_offset = (x * radius_x8) / 8192 - 2;
          row_offset = (y * radius_x8) / 8192 - 2;
          if (unaligned && ((column_offset % 4) == 0)) begin
            column_offset = column_offset + ((column_offset < 20) ? 1 : -1);
          end
          set_geometry(4 * h + l, clip(row_offset, -24, 24), clip(column_offset, -24, 24));
        end
      end
    endfunction

    // disc of a radius in eighths of a sample
    function void disc(input int radius_x8);
      for (int i = 0; i < DISC_ENTRIES; i++) begin
        int y_x16;
        int square;
        y_x16 = 2 * (i - 24) + 1;
        square = 4 * radius_x8 * radius_x8 - 64 * y_x16 * y_x16;
        set_half_width(i, (square <= 0) ? 0 : clip(isqrt(square) / 16, 0, 24));
      end
    endfunction

    // disc size in tiles, by the specification's tile rule
    function int tiles();
      int total;
      total = 0;
      for (int t = 0; t < TILE_ROWS; t++) begin
        int widest;
        widest = 0;
        for (int i = 0; i < 4; i++) begin
          if (half_width[4 * t + i] > widest) begin
            widest = half_width[4 * t + i];
          end
        end
        total += 2 * ((widest + 3) / 4);
      end
      return total;
    endfunction

    // largest disc radius whose tile count is at most the target
    function void disc_with_tiles(input int target);
      int radius;
      radius = 8;
      disc(radius);
      while (radius < 8 * 24 && tiles() <= target) begin
        radius++;
        disc(radius);
      end
      radius--;
      disc(radius);
    endfunction

    function void copy_to(input hde_model model);
      for (int e = 0; e < GEOMETRY_ENTRIES; e++) begin
        model.dr[e] = dr[e];
        model.dc[e] = dc[e];
      end
      for (int i = 0; i < DISC_ENTRIES; i++) begin
        model.half_width[i] = half_width[i];
      end
      model.tilt_limit = tilt_limit;
      model.clearance_limit = clearance_limit;
    endfunction

    function hde_tables clone();
      hde_tables copy;
      copy = new();
      for (int e = 0; e < GEOMETRY_ENTRIES; e++) begin
        copy.dr[e] = dr[e];
        copy.dc[e] = dc[e];
        copy.geometry_register[e] = geometry_register[e];
      end
      for (int i = 0; i < DISC_ENTRIES; i++) begin
        copy.half_width[i] = half_width[i];
        copy.disc_register[i] = disc_register[i];
      end
      copy.tilt_limit = tilt_limit;
      copy.clearance_limit = clearance_limit;
      return copy;
    endfunction
  endclass

  // expected results of one frame
  function automatic hde_model predict(input hde_frame frame, input hde_tables tables, input upset_t upsets [$]);
    hde_model model;
    model = new();
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        model.map[r][c] = frame.sample[r][c];
      end
    end
    tables.copy_to(model);
    foreach (upsets[i]) begin
      model.upsets.push_back(upsets[i]);
    end
    model.evaluate();
    return model;
  endfunction

  // count of result words with a flag
  function automatic int count_flag(input hde_model model, input int flag_bit);
    int total;
    total = 0;
    for (int i = 0; i < SITES; i++) begin
      total += int'(model.result[i][flag_bit]);
    end
    return total;
  endfunction

endpackage
