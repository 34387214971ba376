// ============================================================================
// link_queue.sv : queued next-pointer updates of old tails
// ============================================================================

module link_queue
  import pos_pkg::*;
  import fields_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 core_rst_n,

  // a hit links its entry behind the old tail
  input  logic                 offer_valid,
  input  logic                 push_valid,
  input  logic [TRACKER_W-1:0] push_tail,
  input  logic [TRACKER_W-1:0] push_next,
  output logic                 room,

  // tracker port
  output logic                 read_request,
  output logic [TRACKER_W-1:0] read_entry,
  input  logic                 read_grant,
  output logic                 write_request,
  output logic [TRACKER_W-1:0] write_entry,
  output logic [TRACKER_W-1:0] write_next,
  input  logic                 write_grant,

  // retire looks for a successor not yet written
  input  logic [TRACKER_W-1:0] search_entry,
  output logic                 search_found,
  output logic [TRACKER_W-1:0] search_next,

  // retired entries drop their pending updates
  input  logic                 cancel_valid,
  input  logic [TRACKER_W-1:0] cancel_entry
);

  localparam int PTR_BITS   = $clog2(LINK_DEPTH);
  localparam int COUNT_BITS = $clog2(LINK_DEPTH + 1);

  logic [LINK_DEPTH-1:0] valid_q;
  logic [TRACKER_W-1:0]  tail_q [LINK_DEPTH];
  logic [TRACKER_W-1:0]  next_q [LINK_DEPTH];
  logic [PTR_BITS-1:0]   write_ptr_q;
  logic [PTR_BITS-1:0]   read_ptr_q;
  logic [COUNT_BITS-1:0] count_q;
  logic                  read_done_q;
  logic                  occupied;
  logic                  head_live;
  logic                  pop;

  assign occupied  = count_q != '0;
  assign head_live = occupied && valid_q[read_ptr_q];
  assign room      = count_q < COUNT_BITS'(LINK_DEPTH);

  // head: read the old tail's row, then write it back with the pointer
  assign read_request  = head_live && !read_done_q;
  assign read_entry    = tail_q[read_ptr_q];
  assign write_request = head_live && read_done_q;
  assign write_entry   = tail_q[read_ptr_q];
  assign write_next    = next_q[read_ptr_q];

  // a cancelled head leaves without a write
  assign pop = write_grant || (occupied && !valid_q[read_ptr_q]);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q     <= '0;
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
      read_done_q <= 1'b0;
    end else begin
      for (int slot = 0; slot < LINK_DEPTH; slot++) begin
        if (push_valid && write_ptr_q == PTR_BITS'(slot))
          valid_q[slot] <= 1'b1;
        else if (cancel_valid && tail_q[slot] == cancel_entry)
          valid_q[slot] <= 1'b0;
        else if (pop && read_ptr_q == PTR_BITS'(slot))
          valid_q[slot] <= 1'b0;
      end
      if (push_valid)
        write_ptr_q <= write_ptr_q + 1'b1;
      if (pop)
        read_ptr_q <= read_ptr_q + 1'b1;
      if (push_valid && !pop)
        count_q <= count_q + 1'b1;
      else if (pop && !push_valid)
        count_q <= count_q - 1'b1;
      if (pop)
        read_done_q <= 1'b0;
      else if (read_grant)
        read_done_q <= 1'b1;
    end
  end

  // The slot at the write pointer is empty and takes data on every
  // allocate, which keeps the late hit off its enable.
  always_ff @(posedge clk) begin
    if (offer_valid) begin
      tail_q[write_ptr_q] <= push_tail;
      next_q[write_ptr_q] <= push_next;
    end
  end

  // a lookup starts only with room for its link
  always_ff @(posedge clk) begin
    if (!rst && core_rst_n)
      assert (!(push_valid && count_q == COUNT_BITS'(LINK_DEPTH)));
  end

  // at most one update per old tail
  always_comb begin
    search_found = 1'b0;
    search_next  = '0;
    for (int slot = 0; slot < LINK_DEPTH; slot++) begin
      if (valid_q[slot] && tail_q[slot] == search_entry) begin
        search_found = 1'b1;
        search_next  = next_q[slot];
      end
    end
  end

endmodule
