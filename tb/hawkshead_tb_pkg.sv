// ============================================================================
// hawkshead_tb_pkg.sv : testbench types, functions and common state
// ============================================================================

`timescale 1ns/1ps

package hawkshead_tb_pkg;

  // ==========================================================================
  // Sizes and encodings
  // ==========================================================================

  localparam int ADDR_W   = 40;
  localparam int DATA_W   = 256;
  localparam int STRB_W   = 32;
  localparam int ID_W     = 12;
  localparam int MEM_ID_W = 16;
  localparam int LINE_W   = 34;
  localparam int PT_W     = 576;

  localparam logic [1:0] BURST_FIXED = 2'b00;
  localparam logic [1:0] BURST_INCR  = 2'b01;
  localparam logic [1:0] BURST_WRAP  = 2'b10;
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Lite register map
  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_CONTROL          = 12'h004;
  localparam logic [11:0] REG_BARRIER          = 12'h008;
  localparam logic [11:0] REG_STATUS           = 12'h00C;
  localparam logic [11:0] REG_ERROR            = 12'h010;
  localparam logic [11:0] REG_ERROR_ADDR_LO    = 12'h014;
  localparam logic [11:0] REG_ERROR_ADDR_HI    = 12'h018;
  localparam logic [11:0] REG_ERROR_COUNT      = 12'h01C;
  localparam logic [11:0] REG_READS            = 12'h020;
  localparam logic [11:0] REG_WRITES           = 12'h024;
  localparam logic [11:0] REG_HITS             = 12'h028;
  localparam logic [11:0] REG_PARKS            = 12'h02C;
  localparam logic [11:0] REG_READ_ERROR_COUNT = 12'h030;
  localparam logic [31:0] ID_VALUE             = 32'h4850_4F53;

  // error counters
  localparam int READ_ERROR_LAG = 3;
  localparam int COUNT_MAX      = 65535;

  // memory latency and reset lengths
  localparam int MEM_LATENCY    = 20;
  localparam int CORE_RESET_MIN = 16;
  localparam int LITE_RESET_MIN = 8;
  localparam int PT_RESET_MIN   = 8;
  localparam int TABLE_CLEAR    = 32;
  localparam int TRACKER_FILL   = 128;

  // resources per port and per slice
  localparam int SEQUENCE_SLOTS = 64;
  localparam int RETURN_LINES   = 64;
  localparam int BUFFER_LINES   = 64;

  // ==========================================================================
  // Address functions
  // ==========================================================================

  function automatic logic [1:0] slice_of(logic [LINE_W-1:0] line);
    logic [1:0] hash;
    hash = '0;
    for (int field = 0; field < LINE_W / 2; field++)
      hash ^= line[2*field +: 2];
    return hash;
  endfunction

  function automatic logic [4:0] set_of(logic [LINE_W-1:0] line);
    return line[4:0];
  endfunction

  // a line address in the given slice and set, with a random tag
  function automatic logic [LINE_W-1:0] line_in(int slice, int set);
    logic [LINE_W-1:0] line;
    line = {$urandom, $urandom};
    line[4:0] = 5'(set);
    line[7:6] = '0;
    line[7:6] = slice_of(line) ^ 2'(slice);
    return line;
  endfunction

  // distinct lines in one slice and set
  function automatic void lines_in_set(int slice, int set, int count,
                                       ref logic [LINE_W-1:0] lines [$]);
    lines.delete();
    while (lines.size() < count) begin
      logic [LINE_W-1:0] line;
      bit                fresh;
      line  = line_in(slice, set);
      fresh = 1'b1;
      foreach (lines[index])
        if (lines[index] == line)
          fresh = 1'b0;
      if (fresh)
        lines.push_back(line);
    end
  endfunction

  function automatic logic [LINE_W-1:0] random_line();
    return LINE_W'({$urandom, $urandom});
  endfunction

  function automatic logic [DATA_W-1:0] random_data();
    logic [DATA_W-1:0] data;
    for (int word = 0; word < DATA_W / 32; word++)
      data[32*word +: 32] = $urandom;
    return data;
  endfunction

  // power-up content of a memory line, also the bench memory's default
  function automatic logic [2*DATA_W-1:0] initial_line(logic [LINE_W-1:0] line);
    logic [2*DATA_W-1:0] image;
    logic [63:0]         mix;
    mix = {30'h1d2c_3b4a, line} ^ 64'h9e37_79b9_7f4a_7c15;
    for (int word = 0; word < 8; word++) begin
      mix = mix * 64'h5851_f42d_4c95_7f2d + 64'h1405_7b7e_f767_814f;
      image[64*word +: 64] = mix ^ (mix >> 29);
    end
    return image;
  endfunction

  // ==========================================================================
  // Burst rules
  // ==========================================================================

  function automatic bit burst_legal(logic [7:0] len, logic [2:0] size,
                                     logic [1:0] burst, logic [ADDR_W-1:0] addr);
    if (size == 3'd5) begin
      if (burst == BURST_INCR)
        return len == 0 || (len == 1 && addr[5] == 1'b0);
      if (burst == BURST_WRAP)
        return len == 1;
      return 1'b0;
    end
    if (size < 3'd5)
      return len == 0 && burst == BURST_INCR;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Transactions and common state
  // ==========================================================================

  `include "pos_request.svh"
  `include "lite_op.svh"
  `include "request_fifo.svh"

  // bench clock count, advanced by the top on every core_clk edge
  longint unsigned cycle;
  realtime         core_period_ns;

  // requests waiting to be driven, per port and channel
  pos_request ar_pending [2][$];
  pos_request aw_pending [2][$];
  pos_request w_pending  [2][$];

  // Lite accesses waiting to be driven
  lite_op lite_pending [$];

  // memory controller controls
  bit         hold_r;
  bit         hold_b;
  logic [1:0] next_bresp [$];
  // An entry of next_rresp answers both beats of the next read. An entry of
  // next_rresp_beats answers each beat, the upper half's in bits [3:2].
  logic [1:0] next_rresp [$];
  logic [3:0] next_rresp_beats [$];
  int         rresp_error_pct;
  int         bresp_error_pct;

  // master behaviour
  int         valid_gap_pct;
  int         ready_low_pct;

  // memory contents, written by the memory controller model
  logic [2*DATA_W-1:0] memory [logic [LINE_W-1:0]];

  `include "pos_ref_model.svh"

  pos_ref_model model;

endpackage
