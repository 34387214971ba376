// ============================================================================
// response_queue.sv : early write responses to the ingress ports
// ============================================================================

module response_queue
  import pos_pkg::*;
  import fields_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             core_rst_n,

  // write appended with its data already in
  input  logic             alloc_push,
  input  logic             alloc_port,
  input  logic [SEQ_W-1:0] alloc_seq,

  // last beat of a write already appended
  input  logic             beat_push,
  input  logic             beat_port,
  input  logic [SEQ_W-1:0] beat_seq,

  // room for the pushes that a lookup or a beat can still cause
  output logic             lookup_room,
  output logic             beat_room,

  output logic             wresp_valid,
  input  logic             wresp_ready,
  output logic             wresp_port,
  output logic [SEQ_W-1:0] wresp_seq
);

  localparam int PTR_BITS   = $clog2(RESPONSE_DEPTH);
  localparam int COUNT_BITS = PTR_BITS + 2;

  // ---------------------------------------------------------------------------
  // Push registers
  // ---------------------------------------------------------------------------

  logic             alloc_valid_q;
  logic [SEQ_W:0]   alloc_entry_q;
  logic             beat_valid_q;
  logic [SEQ_W:0]   beat_entry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid_q <= 1'b0;
      beat_valid_q  <= 1'b0;
    end else begin
      alloc_valid_q <= alloc_push;
      beat_valid_q  <= beat_push;
    end
  end

  always_ff @(posedge clk) begin
    alloc_entry_q <= {alloc_port, alloc_seq};
    beat_entry_q  <= {beat_port, beat_seq};
  end

  // ---------------------------------------------------------------------------
  // Queue and output register
  // ---------------------------------------------------------------------------

  logic [SEQ_W:0]      slot_q [RESPONSE_DEPTH];
  logic [PTR_BITS:0]   write_ptr_q;
  logic [PTR_BITS:0]   read_ptr_q;
  logic [PTR_BITS:0]   count;
  logic [PTR_BITS-1:0] write_slot;
  logic                out_valid_q;
  logic                out_port_q;
  logic [SEQ_W-1:0]    out_seq_q;
  logic                out_load;

  assign count      = write_ptr_q - read_ptr_q;
  assign out_load   = count != '0 && (!out_valid_q || wresp_ready);
  assign write_slot = write_ptr_q[PTR_BITS-1:0];

  // both pushes in one cycle fill two slots
  always_ff @(posedge clk) begin
    if (alloc_valid_q)
      slot_q[write_slot] <= alloc_entry_q;
    if (beat_valid_q && alloc_valid_q)
      slot_q[write_slot + 1'b1] <= beat_entry_q;
    else if (beat_valid_q)
      slot_q[write_slot] <= beat_entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      out_valid_q <= 1'b0;
    end else begin
      write_ptr_q <= write_ptr_q + (PTR_BITS + 1)'(alloc_valid_q) + (PTR_BITS + 1)'(beat_valid_q);
      if (out_load)
        read_ptr_q <= read_ptr_q + 1'b1;
      if (out_load)
        out_valid_q <= 1'b1;
      else if (wresp_ready)
        out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load)
      {out_port_q, out_seq_q} <= slot_q[read_ptr_q[PTR_BITS-1:0]];
  end

  assign wresp_valid = out_valid_q;
  assign wresp_port  = out_port_q;
  assign wresp_seq   = out_seq_q;

  // pushes never find the queue full
  always_ff @(posedge clk) begin
    if (!rst && core_rst_n)
      assert (count <= (PTR_BITS + 1)'(RESPONSE_DEPTH));
  end

  // ---------------------------------------------------------------------------
  // Room
  // ---------------------------------------------------------------------------

  logic [COUNT_BITS-1:0] occupancy;

  // A lookup adds at most three entries before its own push lands, and a
  // beat given ready adds at most five, counting the push registers.
  assign occupancy   = COUNT_BITS'(count) + COUNT_BITS'(out_valid_q)
                     + COUNT_BITS'(alloc_valid_q) + COUNT_BITS'(beat_valid_q);
  assign lookup_room = occupancy <= COUNT_BITS'(RESPONSE_DEPTH - 3);
  assign beat_room   = occupancy <= COUNT_BITS'(RESPONSE_DEPTH - 5);

endmodule
