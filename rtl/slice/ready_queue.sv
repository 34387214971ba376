// ============================================================================
// ready_queue.sv : per-entry state and entries ready to dispatch
// ============================================================================

module ready_queue
  import pos_pkg::*;
  import fields_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // request accepted by the slice
  input  logic                 accept_valid,
  input  logic [TRACKER_W-1:0] accept_entry,
  input  logic                 accept_write,

  // write data complete in the buffer
  input  logic                 complete_valid,
  input  logic [TRACKER_W-1:0] complete_entry,
  output logic                 complete_appended,

  // request appended to its line
  input  logic                 append_valid,
  input  logic [TRACKER_W-1:0] append_entry,
  output logic                 append_data_ok,

  // entries at the head of their line
  input  logic                 head_alloc_valid,
  input  logic [TRACKER_W-1:0] head_alloc_entry,
  input  logic                 head_retire_valid,
  input  logic [TRACKER_W-1:0] head_retire_entry,

  // next entry to dispatch
  output logic                 pick_valid,
  output logic [TRACKER_W-1:0] pick_entry,
  input  logic                 pick_take
);

  logic [TRACKER_ENTRIES-1:0] data_ok_q;
  logic [TRACKER_ENTRIES-1:0] appended_q;
  logic [TRACKER_ENTRIES-1:0] head_wait_q;
  logic [TRACKER_ENTRIES-1:0] ready_q;

  logic                       select_found;
  logic [TRACKER_W-1:0]       select_index;
  logic [TRACKER_ENTRIES-1:0] in_pick;
  logic                       pick_load;
  logic                       pick_valid_q;
  logic [TRACKER_W-1:0]       pick_entry_q;

  assign complete_appended = appended_q[complete_entry[ENTRY_BITS-1:0]];
  assign append_data_ok    = data_ok_q[append_entry[ENTRY_BITS-1:0]]
                          || (complete_valid && complete_entry == append_entry);

  // the entry in the pick register leaves the ready bits a cycle later
  for (genvar entry = 0; entry < TRACKER_ENTRIES; entry++) begin : g_in_pick
    assign in_pick[entry] = pick_valid_q && pick_entry_q == TRACKER_W'(entry);
  end

  slice_round_robin #(.WIDTH(TRACKER_ENTRIES), .INDEX_W(TRACKER_W)) u_select (
    .clk     (clk),
    .rst     (rst),
    .request (ready_q & ~in_pick),
    .advance (pick_load && select_found),
    .found   (select_found),
    .index   (select_index)
  );

  assign pick_load = !pick_valid_q || pick_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_ok_q   <= '0;
      appended_q  <= '0;
      head_wait_q <= '0;
      ready_q     <= '0;
    end else begin
      for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
        logic accepted;
        logic completed;
        logic at_head;
        accepted  = accept_valid && accept_entry == TRACKER_W'(entry);
        completed = complete_valid && complete_entry == TRACKER_W'(entry);
        at_head   = (head_alloc_valid && head_alloc_entry == TRACKER_W'(entry))
                 || (head_retire_valid && head_retire_entry == TRACKER_W'(entry));

        if (accepted)
          data_ok_q[entry] <= !accept_write;
        else if (completed)
          data_ok_q[entry] <= 1'b1;

        if (accepted)
          appended_q[entry] <= 1'b0;
        else if (append_valid && append_entry == TRACKER_W'(entry))
          appended_q[entry] <= 1'b1;

        // a head entry is ready once its data is in
        if (at_head && !(data_ok_q[entry] || completed))
          head_wait_q[entry] <= 1'b1;
        else if (completed)
          head_wait_q[entry] <= 1'b0;

        if ((at_head && (data_ok_q[entry] || completed))
            || (completed && head_wait_q[entry]))
          ready_q[entry] <= 1'b1;
        else if (in_pick[entry])
          ready_q[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      pick_valid_q <= 1'b0;
    else if (pick_load)
      pick_valid_q <= select_found;
  end

  always_ff @(posedge clk) begin
    if (pick_load)
      pick_entry_q <= select_index;
  end

  assign pick_valid = pick_valid_q;
  assign pick_entry = pick_entry_q;

endmodule
