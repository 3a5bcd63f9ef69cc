// Hazard evaluator reference model

package hde_model_pkg;

  localparam int ROWS = 128;
  localparam int COLUMNS = 128;
  localparam int WORDS = 32;
  localparam int LANES = 4;
  localparam int SITES = 512;
  localparam int HEADINGS = 8;
  localparam int LEGS = 4;
  localparam int GEOMETRY_ENTRIES = 32;
  localparam int DISC_ENTRIES = 48;
  localparam int TILE_ROWS = 12;

  // one flipped bit of one lane's stored word
  typedef struct {
    int lane;
    int row;
    int word;
    int bit_index;
  } upset_t;

  // residue check of one sample
  function automatic logic [3:0] residue(input logic [11:0] sample);
    int sum;
    sum = 0;
    for (int i = 0; i < 12; i++) begin
      if (sample[i]) begin
        sum += i + 1;
      end
    end
    return 4'(sum % 13);
  endfunction

  // stored word of four samples
  function automatic logic [63:0] encode_word(input logic [11:0] s0, input logic [11:0] s1,
                                               input logic [11:0] s2, input logic [11:0] s3);
    return {residue(s3), s3, residue(s2), s2, residue(s1), s1, residue(s0), s0};
  endfunction

  // band address of a frame row and word column
  function automatic int band_address(input int row, input int word);
    return 32 * ((row / 4) % 16) + word;
  endfunction

  function automatic int ceil_div4(input int value);
    return (value + 3) / 4;
  endfunction

  function automatic longint abs_long(input longint value);
    return (value < 0) ? -value : value;
  endfunction

  class hde_model;

    // inputs
    logic [11:0] map [ROWS][COLUMNS];
    int dr [GEOMETRY_ENTRIES];
    int dc [GEOMETRY_ENTRIES];
    int half_width [DISC_ENTRIES];
    int tilt_limit;
    int clearance_limit;
    upset_t upsets [$];

    // outputs
    logic [31:0] result [SITES];
    int tiles;

    // lane copies of the band after upsets
    logic [63:0] stored [LANES][ROWS][WORDS];

    // per-heading detail of the last evaluated site
    int heading_tilt [HEADINGS];
    int heading_clearance [HEADINGS];
    bit heading_degenerate [HEADINGS];
    bit heading_safe [HEADINGS];
    longint heading_gx [HEADINGS];
    longint heading_gy [HEADINGS];
    longint heading_b [HEADINGS];
    int pad_height [GEOMETRY_ENTRIES];
    bit site_check_error;

    function new();
      for (int r = 0; r < ROWS; r++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          map[r][c] = 12'd0;
        end
      end
      for (int e = 0; e < GEOMETRY_ENTRIES; e++) begin
        dr[e] = 0;
        dc[e] = 0;
      end
      for (int i = 0; i < DISC_ENTRIES; i++) begin
        half_width[i] = 0;
      end
      tilt_limit = 0;
      clearance_limit = 0;
      tiles = 0;
    endfunction

    // disc size in tiles
    function int disc_tiles();
      int total;
      total = 0;
      for (int t = 0; t < TILE_ROWS; t++) begin
        total += 2 * tile_row_half(t);
      end
      return total;
    endfunction

    // tiles on each side of the site column in one tile row
    function int tile_row_half(input int t);
      int widest;
      widest = 0;
      for (int i = 0; i < 4; i++) begin
        if (half_width[4 * t + i] > widest) begin
          widest = half_width[4 * t + i];
        end
      end
      return ceil_div4(widest);
    endfunction

    function bit is_interior(input int index);
      int s;
      int c;
      s = 4 * (index / 16);
      c = 8 * (index % 16);
      return (s >= 24) && (s <= 100) && (c >= 24) && (c <= 100);
    endfunction

    // build every lane's band and apply the upsets
    function void build_band();
      for (int r = 0; r < ROWS; r++) begin
        for (int w = 0; w < WORDS; w++) begin
          logic [63:0] word;
          word = encode_word(map[r][4 * w], map[r][4 * w + 1], map[r][4 * w + 2], map[r][4 * w + 3]);
          for (int l = 0; l < LANES; l++) begin
            stored[l][r][w] = word;
          end
        end
      end
      foreach (upsets[i]) begin
        stored[upsets[i].lane][upsets[i].row][upsets[i].word][upsets[i].bit_index] ^= 1'b1;
      end
    endfunction

    // residue failure of any field of a stored word
    function bit word_fails(input int lane, input int row, input int word);
      logic [63:0] value;
      value = stored[lane][row][word];
      for (int f = 0; f < 4; f++) begin
        if (residue(value[16 * f +: 12]) != value[16 * f + 12 +: 4]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // sample as the lane reads it
    function int sample(input int lane, input int row, input int column);
      logic [63:0] value;
      value = stored[lane][row][column / 4];
      return int'(value[16 * (column % 4) +: 12]);
    endfunction

    // check every word read for one site
    function bit site_reads_fail(input int lane, input int s, input int c);
      for (int e = 0; e < GEOMETRY_ENTRIES; e++) begin
        int column;
        column = c + dc[e];
        for (int y = 0; y < 4; y++) begin
          if (word_fails(lane, s + dr[e] + y, column / 4)) begin
            return 1'b1;
          end
          if ((column % 4) != 0) begin
            if (word_fails(lane, s + dr[e] + y, column / 4 + 1)) begin
              return 1'b1;
            end
          end
        end
      end
      for (int t = 0; t < TILE_ROWS; t++) begin
        int m;
        m = tile_row_half(t);
        for (int u = 0; u < 2 * m; u++) begin
          int x;
          x = -4 * m + 4 * u;
          for (int y = 0; y < 4; y++) begin
            if (word_fails(lane, s + 4 * t - 24 + y, (c + x) / 4)) begin
              return 1'b1;
            end
          end
        end
      end
      return 1'b0;
    endfunction

    // evaluate one interior site
    function logic [31:0] evaluate_site(input int index);
      int s;
      int c;
      int lane;
      int best;
      logic [31:0] word;

      s = 4 * (index / 16);
      c = 8 * (index % 16);
      lane = (index % 16) % 4;
      word = 32'(index);

      // edge site
      if (!is_interior(index)) begin
        word[11] = 1'b1;
        return word;
      end

      // check errors
      site_check_error = site_reads_fail(lane, s, c);
      if (site_check_error) begin
        word[10] = 1'b1;
        return word;
      end

      // pad heights
      for (int e = 0; e < GEOMETRY_ENTRIES; e++) begin
        int highest;
        highest = 0;
        for (int y = 0; y < 4; y++) begin
          for (int x = 0; x < 4; x++) begin
            int z;
            z = sample(lane, s + dr[e] + y, c + dc[e] + x);
            if (z > highest) begin
              highest = z;
            end
          end
        end
        pad_height[e] = highest;
      end

      // planes, tilt and clearance per heading
      for (int h = 0; h < HEADINGS; h++) begin
        evaluate_heading(lane, s, c, h);
      end

      // best heading
      best = 0;
      for (int h = 1; h < HEADINGS; h++) begin
        if (better(h, best)) begin
          best = h;
        end
      end
      word[9] = heading_safe[best];
      word[14:12] = 3'(best);
      word[22:15] = 8'(heading_tilt[best]);
      word[30:23] = 8'(heading_clearance[best]);
      return word;
    endfunction

    // order of headings for the best choice
    function bit better(input int a, input int b);
      if (heading_safe[a] != heading_safe[b]) begin
        return heading_safe[a];
      end
      if (heading_clearance[a] != heading_clearance[b]) begin
        return heading_clearance[a] < heading_clearance[b];
      end
      if (heading_tilt[a] != heading_tilt[b]) begin
        return heading_tilt[a] < heading_tilt[b];
      end
      return a < b;
    endfunction

    function void evaluate_heading(input int lane, input int s, input int c, input int h);
      int dropped;
      int leg_count;
      longint px [3];
      longint py [3];
      longint pz [3];
      longint ux;
      longint uy;
      longint uz;
      longint vx;
      longint vy;
      longint vz;
      longint det;
      longint numx;
      longint numy;
      longint gx;
      longint gy;
      longint b;
      longint g;
      longint larger;
      longint smaller;
      longint e_max;
      bit any_sample;

      // drop the lowest pad, lowest leg number on a tie
      dropped = 0;
      for (int l = 1; l < LEGS; l++) begin
        if (pad_height[4 * h + l] < pad_height[4 * h + dropped]) begin
          dropped = l;
        end
      end
      leg_count = 0;
      for (int l = 0; l < LEGS; l++) begin
        if (l != dropped) begin
          px[leg_count] = longint'(dc[4 * h + l] + 2);
          py[leg_count] = longint'(dr[4 * h + l] + 2);
          pz[leg_count] = longint'(pad_height[4 * h + l]);
          leg_count++;
        end
      end

      // plane through the other three
      ux = px[1] - px[0];
      uy = py[1] - py[0];
      uz = pz[1] - pz[0];
      vx = px[2] - px[0];
      vy = py[2] - py[0];
      vz = pz[2] - pz[0];
      det = ux * vy - uy * vx;
      numx = uz * vy - uy * vz;
      numy = ux * vz - uz * vx;

      if (det == 0) begin
        heading_degenerate[h] = 1'b1;
        heading_tilt[h] = 255;
        heading_clearance[h] = 255;
        heading_safe[h] = 1'b0;
        heading_gx[h] = 0;
        heading_gy[h] = 0;
        heading_b[h] = 0;
        return;
      end
      heading_degenerate[h] = 1'b0;
      gx = gradient(numx, det);
      gy = gradient(numy, det);
      b = 256 * pz[0] - gx * px[0] - gy * py[0];
      heading_gx[h] = gx;
      heading_gy[h] = gy;
      heading_b[h] = b;

      // tilt code
      larger = (abs_long(gx) > abs_long(gy)) ? abs_long(gx) : abs_long(gy);
      smaller = (abs_long(gx) > abs_long(gy)) ? abs_long(gy) : abs_long(gx);
      g = larger + (smaller >> 1);
      heading_tilt[h] = ((g >> 4) > 255) ? 255 : int'(g >> 4);

      // clearance over the disc
      any_sample = 1'b0;
      e_max = 0;
      for (int i = 0; i < DISC_ENTRIES; i++) begin
        int y;
        y = i - 24;
        for (int x = -half_width[i]; x < half_width[i]; x++) begin
          longint e;
          e = 256 * longint'(sample(lane, s + y, c + x)) - (b + gx * longint'(x) + gy * longint'(y));
          if (!any_sample || e > e_max) begin
            e_max = e;
          end
          any_sample = 1'b1;
        end
      end
      if (!any_sample || e_max <= 0) begin
        heading_clearance[h] = 0;
      end else begin
        heading_clearance[h] = ((e_max / 256) > 255) ? 255 : int'(e_max / 256);
      end

      heading_safe[h] = (heading_tilt[h] <= tilt_limit) && (heading_clearance[h] <= clearance_limit);
    endfunction

    // gradient with 8 fraction bits, limited to 32767
    function longint gradient(input longint numerator, input longint denominator);
      longint q;
      q = (abs_long(numerator) * 256) / abs_long(denominator);
      if (q > 32767) begin
        q = 32767;
      end
      if ((numerator < 0) != (denominator < 0)) begin
        q = -q;
      end
      return q;
    endfunction

    // all 512 results of the frame
    function void evaluate();
      build_band();
      tiles = disc_tiles();
      for (int i = 0; i < SITES; i++) begin
        result[i] = evaluate_site(i);
      end
    endfunction

    // readable form of a result word
    static function string describe(input logic [31:0] word);
      return $sformatf("site %0d safe %0d check %0d edge %0d heading %0d tilt %0d clearance %0d rsv %0d",
                       word[8:0], word[9], word[10], word[11], word[14:12], word[22:15], word[30:23], word[31]);
    endfunction

    // per-heading detail of one site, evaluated again
    function string explain(input int index);
      string text;
      logic [31:0] word;
      word = evaluate_site(index);
      text = describe(word);
      if (is_interior(index) && !site_check_error) begin
        for (int h = 0; h < HEADINGS; h++) begin
          text = {text, $sformatf("\n    heading %0d: degenerate %0d tilt %0d clearance %0d gx %0d gy %0d b %0d",
                                  h, heading_degenerate[h], heading_tilt[h], heading_clearance[h],
                                  heading_gx[h], heading_gy[h], heading_b[h])};
        end
      end
      return text;
    endfunction

  endclass

endpackage
