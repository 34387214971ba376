// ============================================================================
// retire.sv : completion pending bits and list advance
// ============================================================================

module retire
  import pos_pkg::*;
  import fields_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // completions from the memory port
  input  logic                 cmpl_rd_valid,
  input  logic [TRACKER_W-1:0] cmpl_rd_index,
  input  logic                 cmpl_wr_valid,
  input  logic [TRACKER_W-1:0] cmpl_wr_index,
  input  logic                 cmpl_wr_error,

  // row of the retiring entry
  output logic                 row_request,
  output logic [TRACKER_W-1:0] row_entry,
  input  logic                 row_grant,
  input  tracker_row_t         read_row,

  // successors still in the link queue
  output logic [TRACKER_W-1:0] search_entry,
  input  logic                 search_found,
  input  logic [TRACKER_W-1:0] search_next,
  input  logic                 push_valid,
  input  logic [TRACKER_W-1:0] push_tail,
  input  logic [TRACKER_W-1:0] push_next,

  // count update in the table
  output logic                 table_request,
  output logic [SET_W-1:0]     table_set,
  output logic [WAY_W-1:0]     table_way,
  input  logic                 table_result_valid,
  input  logic                 table_last,

  // results
  output logic                 free_valid,
  output logic [TRACKER_W-1:0] free_entry,
  output logic                 head_valid,
  output logic [TRACKER_W-1:0] head_entry,
  output logic                 wake_valid,
  output logic [SET_W-1:0]     wake_set,
  output logic                 error_valid,
  output logic [LINE_W-1:0]    error_line
);

  // ---------------------------------------------------------------------------
  // Completion inputs and pending bits
  // ---------------------------------------------------------------------------

  logic                 read_done_q;
  logic [TRACKER_W-1:0] read_index_q;
  logic                 write_done_q;
  logic [TRACKER_W-1:0] write_index_q;
  logic                 write_error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done_q  <= 1'b0;
      write_done_q <= 1'b0;
    end else begin
      read_done_q  <= cmpl_rd_valid;
      write_done_q <= cmpl_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_index_q  <= cmpl_rd_index;
    write_index_q <= cmpl_wr_index;
    write_error_q <= cmpl_wr_error;
  end

  logic [TRACKER_ENTRIES-1:0] pending_q;
  logic [TRACKER_ENTRIES-1:0] error_q;
  logic                       pick_found;
  logic [TRACKER_W-1:0]       pick_index;
  logic                       row_new_q;
  logic [TRACKER_W-1:0]       row_entry_q;
  logic                       stage_load;
  logic                       pick_take;

  slice_round_robin #(.WIDTH(TRACKER_ENTRIES), .INDEX_W(TRACKER_W)) u_pick (
    .clk     (clk),
    .rst     (rst),
    .request (pending_q),
    .advance (pick_take),
    .found   (pick_found),
    .index   (pick_index)
  );

  assign pick_take = stage_load && pick_found;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
      error_q   <= '0;
    end else begin
      for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
        logic read_hit;
        logic write_hit;
        read_hit  = read_done_q && read_index_q == TRACKER_W'(entry);
        write_hit = write_done_q && write_index_q == TRACKER_W'(entry);
        if (read_hit || write_hit)
          pending_q[entry] <= 1'b1;
        else if (row_new_q && row_entry_q == TRACKER_W'(entry))
          pending_q[entry] <= 1'b0;
        if (read_hit || write_hit)
          error_q[entry] <= write_hit && write_error_q;
      end
    end
  end

  // Links pushed by the allocate are watched a cycle late, off its path.
  // The count stage reads the table no earlier than a cycle after the last
  // push that can name its entry.
  logic                 link_valid_q;
  logic [TRACKER_W-1:0] link_tail_q;
  logic [TRACKER_W-1:0] link_next_q;

  always_ff @(posedge clk) begin
    if (rst)
      link_valid_q <= 1'b0;
    else
      link_valid_q <= push_valid;
  end

  always_ff @(posedge clk) begin
    link_tail_q <= push_tail;
    link_next_q <= push_next;
  end

  // ---------------------------------------------------------------------------
  // Row stage: read the row, watch for a late link
  // ---------------------------------------------------------------------------

  logic                 row_valid_q;
  logic                 row_read_q;
  logic                 row_held_q;
  logic [SET_W-1:0]     row_set_q;
  logic [WAY_W-1:0]     row_way_q;
  logic                 row_found_q;
  logic [TRACKER_W-1:0] row_next_q;
  logic                 row_found;
  logic [TRACKER_W-1:0] row_next;
  logic                 count_valid_q;
  logic                 count_load;
  logic [SET_W-1:0]     load_set;
  logic [WAY_W-1:0]     load_way;
  logic [TRACKER_W-1:0] load_next;

  assign search_entry = row_entry_q;
  assign row_entry    = row_entry_q;
  assign row_request  = row_valid_q && !row_read_q && !row_held_q;

  // the count stage takes the row when its own table result is due
  assign count_load = (row_read_q || row_held_q) && (!count_valid_q || table_result_valid);
  assign stage_load = !row_valid_q || count_load;

  // a link pushed after the read, or still queued at the read, wins
  always_comb begin
    row_found = row_found_q;
    row_next  = row_next_q;
    if (row_grant && search_found) begin
      row_found = 1'b1;
      row_next  = search_next;
    end
    if (link_valid_q && link_tail_q == row_entry_q) begin
      row_found = 1'b1;
      row_next  = link_next_q;
    end
  end

  assign load_set  = row_held_q ? row_set_q : read_row.line[SET_W-1:0];
  assign load_way  = row_held_q ? row_way_q : read_row.way;
  assign load_next = row_found ? row_next : read_row.next;

  // the picked entry leaves the pending bits a cycle later, before the
  // next pick can be made
  always_ff @(posedge clk) begin
    if (rst)
      row_new_q <= 1'b0;
    else
      row_new_q <= pick_take;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid_q <= 1'b0;
      row_read_q  <= 1'b0;
      row_held_q  <= 1'b0;
    end else if (stage_load) begin
      row_valid_q <= pick_found;
      row_read_q  <= 1'b0;
      row_held_q  <= 1'b0;
    end else begin
      row_read_q  <= row_grant;
      row_held_q  <= row_held_q || row_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      row_entry_q <= pick_index;
      row_found_q <= 1'b0;
    end else begin
      row_found_q <= row_found || row_read_q;
      row_next_q  <= load_next;
    end
    if (row_read_q) begin
      row_set_q <= read_row.line[SET_W-1:0];
      row_way_q <= read_row.way;
    end
  end

  // a write error is reported with the line of the retiring write
  assign error_valid = row_read_q && error_q[row_entry_q[ENTRY_BITS-1:0]];
  assign error_line  = read_row.line;

  // ---------------------------------------------------------------------------
  // Count stage: decrement the line's count in the table
  // ---------------------------------------------------------------------------

  logic [TRACKER_W-1:0] count_entry_q;
  logic [SET_W-1:0]     count_set_q;
  logic [WAY_W-1:0]     count_way_q;
  logic [TRACKER_W-1:0] count_next_q;

  always_ff @(posedge clk) begin
    if (rst)
      count_valid_q <= 1'b0;
    else if (count_load)
      count_valid_q <= 1'b1;
    else if (table_result_valid)
      count_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (count_load) begin
      count_entry_q <= row_entry_q;
      count_set_q   <= load_set;
      count_way_q   <= load_way;
      count_next_q  <= load_next;
    end else if (link_valid_q && link_tail_q == count_entry_q) begin
      count_next_q  <= link_next_q;
    end
  end

  // requested until the read is done, the result follows a cycle later
  assign table_request = count_valid_q && !table_result_valid;
  assign table_set     = count_set_q;
  assign table_way     = count_way_q;

  // results
  assign free_valid = table_result_valid;
  assign free_entry = count_entry_q;
  assign head_valid = table_result_valid && !table_last;
  assign head_entry = count_next_q;
  assign wake_valid = table_result_valid && table_last;
  assign wake_set   = count_set_q;

endmodule
