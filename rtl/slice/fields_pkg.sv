// ============================================================================
// fields_pkg.sv : slice word layouts and queue depths
// ============================================================================

package fields_pkg;

  import pos_pkg::*;

  // index bits that select a tracker entry in a per-entry vector
  localparam int ENTRY_BITS = $clog2(TRACKER_ENTRIES);

  // queue depths
  localparam int REQUEST_DEPTH  = 8;
  localparam int LINK_DEPTH     = 4;
  localparam int WAIT_DEPTH     = 4;
  localparam int RESPONSE_DEPTH = 8;
  localparam int ORDER_DEPTH    = 32;   // dispatched writes waiting for the W channel

  // match table word, one per way and set
  typedef struct packed {
    logic                 spare;
    logic [COUNT_W-1:0]   count;
    logic [TRACKER_W-1:0] tail;
    logic                 valid;
    logic [TAG_W-1:0]     tag;
  } table_word_t;

  // tracker row, one per entry
  typedef struct packed {
    logic [6:0]           spare;
    logic [WBUF_W-1:0]    buffer_line;
    logic [WAY_W-1:0]     way;
    logic [TRACKER_W-1:0] next;
    logic                 write;
    logic                 port;
    logic [SEQ_W-1:0]     tag;
    logic [LINE_W-1:0]    line;
  } tracker_row_t;

  // request on its way to the lookup
  typedef struct packed {
    logic [LINE_W-1:0]    line;
    logic                 port;
    logic                 write;
    logic [SEQ_W-1:0]     tag;
    logic [TRACKER_W-1:0] entry;
    logic [WBUF_W-1:0]    buffer_line;
  } request_t;

  // write waiting for its beats
  typedef struct packed {
    logic [WBUF_W-1:0]    buffer_line;
    logic [TRACKER_W-1:0] entry;
    logic                 half;
    logic [SEQ_W-1:0]     seq;
  } beat_target_t;

endpackage
