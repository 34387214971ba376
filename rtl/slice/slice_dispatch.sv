// ============================================================================
// slice_dispatch.sv : dispatch register and its bypass paths
// ============================================================================

module slice_dispatch
  import pos_pkg::*;
  import fields_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [SLICE_W-1:0]   slice_id,

  // new line from the allocate
  input  logic                 alloc_valid,
  input  logic                 alloc_new,
  input  request_t             alloc_request,
  input  logic                 alloc_data_ok,
  output logic                 head_valid,
  output logic [TRACKER_W-1:0] head_entry,

  // write data complete
  input  logic                 complete_valid,
  input  logic [TRACKER_W-1:0] complete_entry,

  // tracker read of a ready entry
  input  logic                 pick_valid,
  input  logic [TRACKER_W-1:0] pick_entry,
  output logic                 read_request,
  output logic [TRACKER_W-1:0] read_entry,
  input  logic                 read_grant,
  input  tracker_row_t         read_row,

  // order of write beats
  output logic                 order_valid,
  output logic [WBUF_W-1:0]    order_line,
  input  logic                 order_room,

  // memory port
  output logic                 disp_valid,
  input  logic                 disp_ready,
  output logic                 disp_write,
  output logic [LINE_W-1:0]    disp_line,
  output logic [MEM_ID_W-1:0]  disp_id
);

  // ---------------------------------------------------------------------------
  // Tracker read path
  // ---------------------------------------------------------------------------

  logic                 flight_q;
  logic [TRACKER_W-1:0] flight_entry_q;
  logic                 staging_valid_q;
  request_t             staging_q;
  request_t             row_request;

  assign read_request = pick_valid && !staging_valid_q && !flight_q;
  assign read_entry   = pick_entry;

  always_comb begin
    row_request.line        = read_row.line;
    row_request.port        = read_row.port;
    row_request.write       = read_row.write;
    row_request.tag         = read_row.tag;
    row_request.entry       = flight_entry_q;
    row_request.buffer_line = read_row.buffer_line;
  end

  // ---------------------------------------------------------------------------
  // Dispatch register sources
  // ---------------------------------------------------------------------------

  logic     out_valid_q;
  logic     wait_valid_q;
  logic     wait_done_q;
  request_t wait_q;
  logic     wait_fire;
  logic     out_free;
  logic     path_empty;
  logic     staging_go;
  logic     row_go;
  logic     wait_old_go;
  logic     wait_new_go;
  logic     alloc_go;
  logic     alloc_try;
  logic     alloc_wait;
  logic     load;
  request_t load_request;

  // The register is refilled only once empty. disp_ready then only clears
  // it and reaches no other logic.
  assign out_free   = !out_valid_q;
  assign path_empty = !staging_valid_q && !flight_q;

  // a write missing its data waits at the head of its line in its own register
  assign wait_fire  = wait_valid_q && complete_valid && complete_entry == wait_q.entry;
  assign alloc_wait = alloc_new && alloc_request.write && !alloc_data_ok && !wait_valid_q;

  // A row already read goes first and queued entries are never starved.
  // A waiting write that lost once goes before the allocate, a fresh one
  // after it. The fresh one yields to any allocate that may bypass, decided
  // before the hit is known, to keep the register select early.
  assign staging_go  = staging_valid_q && out_free && (!staging_q.write || order_room);
  assign row_go      = flight_q && out_free && (!row_request.write || order_room);
  assign wait_old_go = wait_valid_q && wait_done_q && path_empty && out_free && order_room;
  assign alloc_try   = alloc_valid && alloc_data_ok && path_empty && out_free && !wait_old_go
                    && (!alloc_request.write || order_room);
  assign alloc_go    = alloc_try && alloc_new;
  assign wait_new_go = wait_fire && path_empty && out_free && order_room && !alloc_try;

  assign load = staging_go || row_go || wait_old_go || alloc_go || wait_new_go;

  always_comb begin
    if (staging_valid_q)
      load_request = staging_q;
    else if (flight_q)
      load_request = row_request;
    else if (wait_old_go || wait_new_go)
      load_request = wait_q;
    else
      load_request = alloc_request;
  end

  // new lines that missed the bypass join the ready queue a cycle later
  logic                 head_valid_q;
  logic [TRACKER_W-1:0] head_entry_q;

  always_ff @(posedge clk) begin
    if (rst)
      head_valid_q <= 1'b0;
    else
      head_valid_q <= alloc_new && !alloc_go && !alloc_wait;
  end

  always_ff @(posedge clk) begin
    head_entry_q <= alloc_request.entry;
  end

  assign head_valid = head_valid_q;
  assign head_entry = head_entry_q;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic                out_write_q;
  logic [LINE_W-1:0]   out_line_q;
  logic [MEM_ID_W-1:0] out_id_q;
  logic [MEM_ID_W-1:0] load_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_q        <= 1'b0;
      staging_valid_q <= 1'b0;
      wait_valid_q    <= 1'b0;
      wait_done_q     <= 1'b0;
      out_valid_q     <= 1'b0;
    end else begin
      flight_q <= read_grant;

      if (flight_q && !row_go)
        staging_valid_q <= 1'b1;
      else if (staging_go)
        staging_valid_q <= 1'b0;

      if (alloc_wait) begin
        wait_valid_q <= 1'b1;
        wait_done_q  <= 1'b0;
      end else if (wait_old_go || wait_new_go) begin
        wait_valid_q <= 1'b0;
      end else if (wait_fire) begin
        wait_done_q  <= 1'b1;
      end

      if (load)
        out_valid_q <= 1'b1;
      else if (disp_ready)
        out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant)
      flight_entry_q <= pick_entry;
    if (flight_q && !row_go)
      staging_q <= row_request;
    if (alloc_wait)
      wait_q <= alloc_request;
    if (load) begin
      out_write_q <= load_request.write;
      out_line_q  <= load_request.line;
      out_id_q    <= load_id;
    end
  end

  // memory ID: slice, entry, and for a read the read-return line
  assign load_id = load_request.write
                 ? {slice_id, load_request.entry, (MEM_ID_W - SLICE_W - TRACKER_W)'(0)}
                 : {slice_id, load_request.entry, load_request.port, load_request.tag};

  // the write buffer starts reading a write's line as it enters the register
  assign order_valid = load && load_request.write;
  assign order_line  = load_request.buffer_line;

  assign disp_valid = out_valid_q;
  assign disp_write = out_write_q;
  assign disp_line  = out_line_q;
  assign disp_id    = out_id_q;

endmodule
