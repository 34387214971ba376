// ============================================================================
// pos_slice.sv : ordering slice, hardened partition
// ============================================================================

module pos_slice
  import pos_pkg::*;
  import fields_pkg::*;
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

  // ---------------------------------------------------------------------------
  // Reset, configuration and scan
  // ---------------------------------------------------------------------------

  logic               reset_q;
  logic               rst;
  logic [SLICE_W-1:0] slice_id_q;

  always_ff @(posedge core_clk) begin
    reset_q    <= !core_rst_n;
    slice_id_q <= cfg_slice_id;
  end

  // test mode hands the reset to the pin so that scan controls it
  assign rst = test_mode ? !core_rst_n : reset_q;

  // chains are stitched in the layout
  assign scan_out = 1'b0;

  // ---------------------------------------------------------------------------
  // Connections between the units
  // ---------------------------------------------------------------------------

  logic                 clear_next;
  logic                 accept_valid;
  logic                 accept_write;
  logic                 accept_port;
  beat_target_t         accept_target;
  logic                 head_valid;
  request_t             head_request;
  logic                 head_take;
  logic                 woken_valid;
  request_t             woken_request;
  logic                 woken_take;
  logic [SET_W-1:0]     new_set;
  logic                 new_set_parked;
  logic                 park_full;
  logic                 link_room;
  logic                 lookup_room;
  logic                 beat_room;
  logic                 lookup_start;
  logic                 alloc_valid;
  request_t             alloc_request;
  logic                 alloc_hit;
  logic                 alloc_new;
  logic                 alloc_park;
  logic [WAY_W-1:0]     alloc_way;
  logic [TRACKER_W-1:0] alloc_old_tail;
  logic                 append_data_ok;
  logic                 table_request;
  logic [SET_W-1:0]     table_set;
  logic [WAY_W-1:0]     table_way;
  logic                 table_result_valid;
  logic                 table_last;
  logic                 link_write_request;
  logic [TRACKER_W-1:0] link_write_entry;
  logic [TRACKER_W-1:0] link_write_next;
  logic                 link_write_grant;
  logic                 link_read_request;
  logic [TRACKER_W-1:0] link_read_entry;
  logic                 link_read_grant;
  logic                 row_request;
  logic [TRACKER_W-1:0] row_entry;
  logic                 row_grant;
  logic                 dispatch_read_request;
  logic [TRACKER_W-1:0] dispatch_read_entry;
  logic                 dispatch_read_grant;
  tracker_row_t         read_row;
  logic [TRACKER_W-1:0] search_entry;
  logic                 search_found;
  logic [TRACKER_W-1:0] search_next;
  logic                 free_valid;
  logic [TRACKER_W-1:0] free_entry;
  logic                 successor_valid;
  logic [TRACKER_W-1:0] successor_entry;
  logic                 wake_valid;
  logic [SET_W-1:0]     wake_set;
  logic                 error_valid;
  logic [LINE_W-1:0]    error_line;
  logic                 complete_valid;
  logic                 complete_port;
  logic [TRACKER_W-1:0] complete_entry;
  logic [SEQ_W-1:0]     complete_seq;
  logic                 complete_appended;
  logic                 line_free_valid;
  logic [WBUF_W-1:0]    line_free_line;
  logic                 order_valid;
  logic [WBUF_W-1:0]    order_line;
  logic                 order_room;
  logic                 pick_valid;
  logic [TRACKER_W-1:0] pick_entry;
  logic                 alloc_head_valid;
  logic [TRACKER_W-1:0] alloc_head_entry;
  logic                 appended;

  assign appended = alloc_hit || alloc_new;

  // ---------------------------------------------------------------------------
  // Request queue
  // ---------------------------------------------------------------------------

  slice_request_queue u_request_queue (
    .clk              (core_clk),
    .rst              (rst),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_line         (req_line),
    .req_port         (req_port),
    .req_write        (req_write),
    .req_half         (req_half),
    .req_tag          (req_tag),
    .clear_next       (clear_next),
    .entry_free_valid (free_valid),
    .entry_free_index (free_entry),
    .line_free_valid  (line_free_valid),
    .line_free_index  (line_free_line),
    .beats_done_valid (complete_valid),
    .beats_done_port  (complete_port),
    .accept_valid     (accept_valid),
    .accept_write     (accept_write),
    .accept_port      (accept_port),
    .accept_target    (accept_target),
    .head_valid       (head_valid),
    .head_request     (head_request),
    .head_take        (head_take)
  );

  // ---------------------------------------------------------------------------
  // Match table, park queue and link queue
  // ---------------------------------------------------------------------------

  match_table u_match_table (
    .clk                 (core_clk),
    .rst                 (rst),
    .clear_next          (clear_next),
    .head_valid          (head_valid),
    .head_request        (head_request),
    .head_take           (head_take),
    .woken_valid         (woken_valid),
    .woken_request       (woken_request),
    .woken_take          (woken_take),
    .new_set             (new_set),
    .new_set_parked      (new_set_parked),
    .park_full           (park_full),
    .link_room           (link_room),
    .response_room       (lookup_room),
    .lookup_start        (lookup_start),
    .alloc_valid         (alloc_valid),
    .alloc_request       (alloc_request),
    .alloc_hit           (alloc_hit),
    .alloc_new           (alloc_new),
    .alloc_park          (alloc_park),
    .alloc_way           (alloc_way),
    .alloc_old_tail      (alloc_old_tail),
    .retire_request      (table_request),
    .retire_set          (table_set),
    .retire_way          (table_way),
    .retire_result_valid (table_result_valid),
    .retire_last         (table_last)
  );

  park_queue u_park_queue (
    .clk               (core_clk),
    .rst               (rst),
    .core_rst_n        (core_rst_n),
    .offer_valid       (alloc_valid),
    .push_valid        (alloc_park),
    .push_request      (alloc_request),
    .full              (park_full),
    .lookup_set        (new_set),
    .lookup_set_parked (new_set_parked),
    .wake_valid        (wake_valid),
    .wake_set          (wake_set),
    .woken_valid       (woken_valid),
    .woken_request     (woken_request),
    .woken_take        (woken_take)
  );

  link_queue u_link_queue (
    .clk           (core_clk),
    .rst           (rst),
    .core_rst_n    (core_rst_n),
    .offer_valid   (alloc_valid),
    .push_valid    (alloc_hit),
    .push_tail     (alloc_old_tail),
    .push_next     (alloc_request.entry),
    .room          (link_room),
    .read_request  (link_read_request),
    .read_entry    (link_read_entry),
    .read_grant    (link_read_grant),
    .write_request (link_write_request),
    .write_entry   (link_write_entry),
    .write_next    (link_write_next),
    .write_grant   (link_write_grant),
    .search_entry  (search_entry),
    .search_found  (search_found),
    .search_next   (search_next),
    .cancel_valid  (free_valid),
    .cancel_entry  (free_entry)
  );

  // ---------------------------------------------------------------------------
  // Tracker and retire
  // ---------------------------------------------------------------------------

  tracker u_tracker (
    .clk                   (core_clk),
    .alloc_valid           (alloc_valid),
    .alloc_request         (alloc_request),
    .alloc_way             (alloc_way),
    .link_write_request    (link_write_request),
    .link_write_entry      (link_write_entry),
    .link_write_next       (link_write_next),
    .link_write_grant      (link_write_grant),
    .link_read_request     (link_read_request),
    .link_read_entry       (link_read_entry),
    .link_read_grant       (link_read_grant),
    .retire_read_request   (row_request),
    .retire_read_entry     (row_entry),
    .retire_read_grant     (row_grant),
    .dispatch_read_request (dispatch_read_request),
    .dispatch_read_entry   (dispatch_read_entry),
    .dispatch_read_grant   (dispatch_read_grant),
    .read_row              (read_row)
  );

  retire u_retire (
    .clk                (core_clk),
    .rst                (rst),
    .cmpl_rd_valid      (cmpl_rd_valid),
    .cmpl_rd_index      (cmpl_rd_index),
    .cmpl_wr_valid      (cmpl_wr_valid),
    .cmpl_wr_index      (cmpl_wr_index),
    .cmpl_wr_error      (cmpl_wr_error),
    .row_request        (row_request),
    .row_entry          (row_entry),
    .row_grant          (row_grant),
    .read_row           (read_row),
    .search_entry       (search_entry),
    .search_found       (search_found),
    .search_next        (search_next),
    .push_valid         (alloc_hit),
    .push_tail          (alloc_old_tail),
    .push_next          (alloc_request.entry),
    .table_request      (table_request),
    .table_set          (table_set),
    .table_way          (table_way),
    .table_result_valid (table_result_valid),
    .table_last         (table_last),
    .free_valid         (free_valid),
    .free_entry         (free_entry),
    .head_valid         (successor_valid),
    .head_entry         (successor_entry),
    .wake_valid         (wake_valid),
    .wake_set           (wake_set),
    .error_valid        (error_valid),
    .error_line         (error_line)
  );

  // ---------------------------------------------------------------------------
  // Ready queue and dispatch
  // ---------------------------------------------------------------------------

  ready_queue u_ready_queue (
    .clk               (core_clk),
    .rst               (rst),
    .accept_valid      (accept_valid),
    .accept_entry      (accept_target.entry),
    .accept_write      (accept_write),
    .complete_valid    (complete_valid),
    .complete_entry    (complete_entry),
    .complete_appended (complete_appended),
    .append_valid      (appended),
    .append_entry      (alloc_request.entry),
    .append_data_ok    (append_data_ok),
    .head_alloc_valid  (alloc_head_valid),
    .head_alloc_entry  (alloc_head_entry),
    .head_retire_valid (successor_valid),
    .head_retire_entry (successor_entry),
    .pick_valid        (pick_valid),
    .pick_entry        (pick_entry),
    .pick_take         (dispatch_read_grant)
  );

  slice_dispatch u_dispatch (
    .clk            (core_clk),
    .rst            (rst),
    .slice_id       (slice_id_q),
    .alloc_valid    (alloc_valid),
    .alloc_new      (alloc_new),
    .alloc_request  (alloc_request),
    .alloc_data_ok  (append_data_ok),
    .head_valid     (alloc_head_valid),
    .head_entry     (alloc_head_entry),
    .complete_valid (complete_valid),
    .complete_entry (complete_entry),
    .pick_valid     (pick_valid),
    .pick_entry     (pick_entry),
    .read_request   (dispatch_read_request),
    .read_entry     (dispatch_read_entry),
    .read_grant     (dispatch_read_grant),
    .read_row       (read_row),
    .order_valid    (order_valid),
    .order_line     (order_line),
    .order_room     (order_room),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready),
    .disp_write     (disp_write),
    .disp_line      (disp_line),
    .disp_id        (disp_id)
  );

  // ---------------------------------------------------------------------------
  // Write buffer and early responses
  // ---------------------------------------------------------------------------

  write_buffer u_write_buffer (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .wdata_valid    (wdata_valid),
    .wdata_ready    (wdata_ready),
    .wdata_port     (wdata_port),
    .wdata_data     (wdata_data),
    .wdata_strb     (wdata_strb),
    .wdata_last     (wdata_last),
    .beat_room      (beat_room),
    .target_valid   (accept_valid && accept_write),
    .target_port    (accept_port),
    .target         (accept_target),
    .complete_valid (complete_valid),
    .complete_port  (complete_port),
    .complete_entry (complete_entry),
    .complete_seq   (complete_seq),
    .order_valid    (order_valid),
    .order_line     (order_line),
    .order_room     (order_room),
    .issue_valid    (disp_valid && disp_ready && disp_write),
    .free_valid     (line_free_valid),
    .free_line      (line_free_line),
    .mwdata_valid   (mwdata_valid),
    .mwdata_ready   (mwdata_ready),
    .mwdata_data    (mwdata_data),
    .mwdata_strb    (mwdata_strb),
    .mwdata_last    (mwdata_last)
  );

  response_queue u_response_queue (
    .clk         (core_clk),
    .rst         (rst),
    .core_rst_n  (core_rst_n),
    .alloc_push  (appended && alloc_request.write && append_data_ok),
    .alloc_port  (alloc_request.port),
    .alloc_seq   (alloc_request.tag),
    .beat_push   (complete_valid && complete_appended),
    .beat_port   (complete_port),
    .beat_seq    (complete_seq),
    .lookup_room (lookup_room),
    .beat_room   (beat_room),
    .wresp_valid (wresp_valid),
    .wresp_ready (wresp_ready),
    .wresp_port  (wresp_port),
    .wresp_seq   (wresp_seq)
  );

  // ---------------------------------------------------------------------------
  // Event pulses
  // ---------------------------------------------------------------------------

  logic              stat_clear_busy_q;
  logic              stat_lookup_q;
  logic              stat_hit_q;
  logic              stat_park_q;
  logic              stat_wr_error_q;
  logic [LINE_W-1:0] stat_wr_error_line_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      stat_clear_busy_q <= 1'b1;
      stat_lookup_q     <= 1'b0;
      stat_hit_q        <= 1'b0;
      stat_park_q       <= 1'b0;
      stat_wr_error_q   <= 1'b0;
    end else begin
      stat_clear_busy_q <= clear_next;
      stat_lookup_q     <= lookup_start;
      stat_hit_q        <= alloc_hit;
      stat_park_q       <= alloc_park;
      stat_wr_error_q   <= error_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (error_valid)
      stat_wr_error_line_q <= error_line;
  end

  // the clear flag has a copy of its own at the port
  assign stat_clear_busy    = stat_clear_busy_q;
  assign stat_lookup        = stat_lookup_q;
  assign stat_hit           = stat_hit_q;
  assign stat_park          = stat_park_q;
  assign stat_wr_error      = stat_wr_error_q;
  assign stat_wr_error_line = stat_wr_error_line_q;

endmodule
