// Hazard evaluator constants

package hde_pkg;

  // plane evaluators per lane, 2 or 3
  localparam int HEADINGS_PER_PASS = 2;
  localparam int PASSES = (8 + HEADINGS_PER_PASS - 1) / HEADINGS_PER_PASS;

  // map and band
  localparam int SAMPLE_BITS = 12;
  localparam int CHECK_BITS = 4;
  localparam int FIELD_BITS = 16;
  localparam int WORD_BITS = 64;
  localparam int FRAME_ROWS = 128;
  localparam int FRAME_WORDS = 32;
  localparam int BAND_ADDR_BITS = 9;

  // sites
  localparam int SITE_ROWS = 32;
  localparam int SITE_COLUMNS = 16;
  localparam int SITE_INDEX_BITS = 9;
  localparam int WINDOW_LOW = 24;
  localparam int WINDOW_HIGH = 100;

  // tables
  localparam int GEOMETRY_ENTRIES = 32;
  localparam int DISC_ENTRIES = 48;
  localparam int OFFSET_BITS = 6;
  localparam int HALF_WIDTH_BITS = 5;
  localparam int OFFSET_LIMIT = 24;
  localparam int TABLE_DISC_BASE = 32;
  localparam int TABLE_LIMITS = 80;

  // broadcast operations
  localparam logic [1:0] OP_MAP = 2'd1;
  localparam logic [1:0] OP_BIST = 2'd1;
  localparam logic [1:0] OP_SITE = 2'd2;
  localparam logic [1:0] OP_TABLE = 2'd3;

  // slot frame at the broadcast register
  localparam int SLOTS = 8;
  localparam int SLOT_WRITE = 0;
  localparam int SLOT_SITE = 1;

  // result word fields
  localparam int RESULT_SAFE = 9;
  localparam int RESULT_CHECK = 10;
  localparam int RESULT_EDGE = 11;
  localparam int RESULT_HEADING_LOW = 12;
  localparam int RESULT_TILT_LOW = 15;
  localparam int RESULT_CLEARANCE_LOW = 23;

  // plane arithmetic
  localparam int GRADIENT_BITS = 16;
  localparam int HEIGHT_BITS = 24;
  localparam int GRADIENT_LIMIT = 32767;

  // residue check of one sample
  function automatic logic [3:0] residue(input logic [11:0] sample);
    logic [7:0] sum;
    sum = 8'd0;
    for (int i = 0; i < 12; i++) begin
      if (sample[i]) begin
        sum = sum + 8'(i + 1);
      end
    end
    return 4'(sum % 8'd13);
  endfunction

endpackage
