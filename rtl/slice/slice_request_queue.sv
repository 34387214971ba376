// ============================================================================
// slice_request_queue.sv : request input register, queue and reservations
// ============================================================================

module slice_request_queue
  import pos_pkg::*;
  import fields_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // requests from the crossbar
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [LINE_W-1:0]    req_line,
  input  logic                 req_port,
  input  logic                 req_write,
  input  logic                 req_half,
  input  logic [SEQ_W-1:0]     req_tag,

  // table clear still running next cycle
  input  logic                 clear_next,

  // releases
  input  logic                 entry_free_valid,
  input  logic [TRACKER_W-1:0] entry_free_index,
  input  logic                 line_free_valid,
  input  logic [WBUF_W-1:0]    line_free_index,
  input  logic                 beats_done_valid,
  input  logic                 beats_done_port,

  // request accepted in the previous cycle
  output logic                 accept_valid,
  output logic                 accept_write,
  output logic                 accept_port,
  output beat_target_t         accept_target,

  // oldest request waiting for the lookup
  output logic                 head_valid,
  output request_t             head_request,
  input  logic                 head_take
);

  localparam int COUNT_BITS = $clog2(REQUEST_DEPTH + 2);
  localparam int PTR_BITS   = $clog2(REQUEST_DEPTH);
  localparam int WAIT_BITS  = $clog2(WAIT_DEPTH + 1);

  logic ready_q;
  logic accept_now;

  assign accept_now = req_valid && ready_q;

  // ---------------------------------------------------------------------------
  // Tracker entry and buffer line reservation
  // ---------------------------------------------------------------------------

  logic                 entry_if_take;
  logic                 entry_if_idle;
  logic [TRACKER_W-1:0] entry_offer;
  logic                 line_if_take;
  logic                 line_if_idle;
  logic [WBUF_W-1:0]    line_offer;

  // an entry is held from its pick until its retire
  slice_reserve #(.WIDTH(TRACKER_ENTRIES), .INDEX_W(TRACKER_W)) u_entries (
    .clk           (clk),
    .rst           (rst),
    .take          (accept_now),
    .offer         (entry_offer),
    .ready_if_take (entry_if_take),
    .ready_if_idle (entry_if_idle),
    .release_valid (entry_free_valid),
    .release_index (entry_free_index)
  );

  // a buffer line is held from its pick until both halves are read out
  slice_reserve #(.WIDTH(WBUF_LINES), .INDEX_W(WBUF_W)) u_lines (
    .clk           (clk),
    .rst           (rst),
    .take          (accept_now && req_write),
    .offer         (line_offer),
    .ready_if_take (line_if_take),
    .ready_if_idle (line_if_idle),
    .release_valid (line_free_valid),
    .release_index (line_free_index)
  );

  // ---------------------------------------------------------------------------
  // Writes still waiting for beats, per port
  // ---------------------------------------------------------------------------

  logic [WAIT_BITS-1:0] wait_count_q [2];
  logic [1:0]           wait_room_idle;
  logic [1:0]           wait_room_add;

  for (genvar port = 0; port < 2; port++) begin : g_wait
    logic                 add;
    logic                 remove;
    logic [WAIT_BITS-1:0] kept;
    logic [WAIT_BITS-1:0] grown;

    assign add    = accept_now && req_write && req_port == 1'(port);
    assign remove = beats_done_valid && beats_done_port == 1'(port);
    assign kept   = wait_count_q[port] - WAIT_BITS'(remove);
    assign grown  = wait_count_q[port] + WAIT_BITS'(!remove);

    // room for one more write after this cycle, without and with a write now
    assign wait_room_idle[port] = kept < WAIT_BITS'(WAIT_DEPTH);
    assign wait_room_add[port]  = kept < WAIT_BITS'(WAIT_DEPTH - 1);

    always_ff @(posedge clk) begin
      if (rst)
        wait_count_q[port] <= '0;
      else
        wait_count_q[port] <= add ? grown : kept;
    end
  end

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic     input_valid_q;
  logic     input_new_q;
  request_t input_request_q;
  logic     input_half_q;
  logic     input_leave;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid_q <= 1'b0;
      input_new_q   <= 1'b0;
    end else begin
      input_new_q <= accept_now;
      if (accept_now)
        input_valid_q <= 1'b1;
      else if (input_leave)
        input_valid_q <= 1'b0;
    end
  end

  // With ready high the register always empties this cycle. Its data is
  // taken unqualified to keep req_valid off the wide enable.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      input_request_q.line        <= req_line;
      input_request_q.port        <= req_port;
      input_request_q.write       <= req_write;
      input_request_q.tag         <= req_tag;
      input_request_q.entry       <= entry_offer;
      input_request_q.buffer_line <= line_offer;
      input_half_q                <= req_half;
    end
  end

  assign accept_valid              = input_new_q;
  assign accept_write              = input_request_q.write;
  assign accept_port               = input_request_q.port;
  assign accept_target.buffer_line = input_request_q.buffer_line;
  assign accept_target.entry       = input_request_q.entry;
  assign accept_target.half        = input_half_q;
  assign accept_target.seq         = input_request_q.tag;

  // ---------------------------------------------------------------------------
  // Queue behind the input register
  // ---------------------------------------------------------------------------

  request_t              queue_q [REQUEST_DEPTH];
  logic [PTR_BITS-1:0]   write_ptr_q;
  logic [PTR_BITS-1:0]   read_ptr_q;
  logic [COUNT_BITS-1:0] queue_count_q;
  logic                  queue_empty;
  logic                  queue_push;
  logic                  queue_pop;

  assign queue_empty = queue_count_q == '0;
  assign queue_pop   = head_take && !queue_empty;
  assign queue_push  = input_valid_q && !(head_take && queue_empty)
                    && (queue_count_q < COUNT_BITS'(REQUEST_DEPTH) || queue_pop);
  assign input_leave = queue_push || (head_take && queue_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q   <= '0;
      read_ptr_q    <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_push)
        write_ptr_q <= write_ptr_q == PTR_BITS'(REQUEST_DEPTH - 1) ? '0 : write_ptr_q + 1'b1;
      if (queue_pop)
        read_ptr_q <= read_ptr_q == PTR_BITS'(REQUEST_DEPTH - 1) ? '0 : read_ptr_q + 1'b1;
      if (queue_push && !queue_pop)
        queue_count_q <= queue_count_q + 1'b1;
      else if (queue_pop && !queue_push)
        queue_count_q <= queue_count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push)
      queue_q[write_ptr_q] <= input_request_q;
  end

  assign head_valid   = !queue_empty || input_valid_q;
  assign head_request = queue_empty ? input_request_q : queue_q[read_ptr_q];

  // ---------------------------------------------------------------------------
  // Ready for the next cycle
  // ---------------------------------------------------------------------------

  logic [COUNT_BITS-1:0] occupancy;
  logic                  room_idle;
  logic                  room_take;
  logic                  ready_idle;
  logic                  ready_read;
  logic                  ready_write;

  // the handshake of this cycle only selects between precomputed cases
  assign occupancy  = queue_count_q + COUNT_BITS'(input_valid_q) - COUNT_BITS'(head_take);
  assign room_idle  = occupancy <= COUNT_BITS'(REQUEST_DEPTH);
  assign room_take  = occupancy < COUNT_BITS'(REQUEST_DEPTH);

  assign ready_idle  = !clear_next && room_idle && entry_if_idle && line_if_idle && &wait_room_idle;
  assign ready_read  = !clear_next && room_take && entry_if_take && line_if_idle && &wait_room_idle;
  assign ready_write = !clear_next && room_take && entry_if_take && line_if_take
                    && (req_port ? wait_room_add[1] && wait_room_idle[0]
                                 : wait_room_add[0] && wait_room_idle[1]);

  logic ready_next;
  logic port_ready_q;

  assign ready_next = !accept_now ? ready_idle : req_write ? ready_write : ready_read;

  // the port has a register of its own, apart from the loads inside
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q      <= 1'b0;
      port_ready_q <= 1'b0;
    end else begin
      ready_q      <= ready_next;
      port_ready_q <= ready_next;
    end
  end

  assign req_ready = port_ready_q;

endmodule
