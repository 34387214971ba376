// ============================================================================
// pos_slice.sv : ordering slice, hardened partition
// ============================================================================

module pos_slice
  import pos_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // scan
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic                 scan_in,
  output logic                 scan_out,

  // static configuration
  input  logic [SLICE_W-1:0]   cfg_slice_id,

  // requests from the crossbar
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [LINE_W-1:0]    req_line,
  input  logic                 req_port,
  input  logic                 req_write,
  input  logic                 req_half,
  input  logic                 req_two_beats,
  input  logic [SEQ_W-1:0]     req_tag,

  // write data from the crossbar
  input  logic                 wdata_valid,
  output logic                 wdata_ready,
  input  logic                 wdata_port,
  input  logic [DATA_W-1:0]    wdata_data,
  input  logic [STRB_W-1:0]    wdata_strb,
  input  logic                 wdata_last,

  // early write response
  output logic                 wresp_valid,
  input  logic                 wresp_ready,
  output logic                 wresp_port,
  output logic [SEQ_W-1:0]     wresp_seq,

  // dispatch to the memory port
  output logic                 disp_valid,
  input  logic                 disp_ready,
  output logic                 disp_write,
  output logic [LINE_W-1:0]    disp_line,
  output logic [MEM_ID_W-1:0]  disp_id,

  // write beats to the memory port
  output logic                 mwdata_valid,
  input  logic                 mwdata_ready,
  output logic [DATA_W-1:0]    mwdata_data,
  output logic [STRB_W-1:0]    mwdata_strb,
  output logic                 mwdata_last,

  // completions, one input per memory channel
  input  logic                 cmpl_rd_valid,
  input  logic [TRACKER_W-1:0] cmpl_rd_index,
  input  logic                 cmpl_wr_valid,
  input  logic [TRACKER_W-1:0] cmpl_wr_index,
  input  logic                 cmpl_wr_error,

  // status
  output logic                 stat_clear_busy,
  output logic                 stat_lookup,
  output logic                 stat_hit,
  output logic                 stat_park,
  output logic                 stat_wr_error,
  output logic [LINE_W-1:0]    stat_wr_error_line
);

endmodule
