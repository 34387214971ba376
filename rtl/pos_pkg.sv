// ============================================================================
// pos_pkg.sv : shared sizes and encodings
// ============================================================================

package pos_pkg;

  // AXI4 widths
  localparam int ADDR_W     = 40;
  localparam int DATA_W     = 256;
  localparam int STRB_W     = DATA_W / 8;
  localparam int AXI_ID_W   = 12;
  localparam int MEM_ID_W   = 16;
  localparam int LITE_ADDR_W = 12;
  localparam int LITE_DATA_W = 32;

  // line address is byte address [39:6]
  localparam int LINE_W     = ADDR_W - 6;

  // slices
  localparam int SLICES     = 4;
  localparam int SLICE_W    = 2;

  // match table
  localparam int SETS       = 32;
  localparam int SET_W      = 5;
  localparam int WAYS       = 4;
  localparam int WAY_W      = 2;
  localparam int TAG_W      = LINE_W - SET_W;
  localparam int COUNT_W    = 8;

  // tracker: the slice is hardened without parameter overrides, so the
  // entry count is set here (64 to 128)
  localparam int TRACKER_ENTRIES = 128;
  localparam int TRACKER_W       = 7;

  // write buffer, read-return buffer and write sequence slots
  localparam int WBUF_LINES = 64;
  localparam int WBUF_W     = 6;
  localparam int RR_LINES   = 64;
  localparam int RR_W       = 6;
  localparam int SEQ_SLOTS  = 64;
  localparam int SEQ_W      = 6;

  // park queue
  localparam int PARK_DEPTH = 4;

  // scan chains at the top: top core, lite, pass-through, one per slice
  localparam int SCAN_CHAINS = 3 + SLICES;

  // pass-through width
  localparam int PT_W       = 576;

  // AXI4 encodings
  localparam logic [1:0] BURST_FIXED = 2'b00;
  localparam logic [1:0] BURST_INCR  = 2'b01;
  localparam logic [1:0] BURST_WRAP  = 2'b10;
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

endpackage
