// ============================================================================
// tracker.sv : request tracker memory and its port arbiter
// ============================================================================

module tracker
  import pos_pkg::*;
  import fields_pkg::*;
(
  input  logic                 clk,

  // every allocate writes the row of its entry
  input  logic                 alloc_valid,
  input  request_t             alloc_request,
  input  logic [WAY_W-1:0]     alloc_way,

  // link update, read then write of the old tail
  input  logic                 link_write_request,
  input  logic [TRACKER_W-1:0] link_write_entry,
  input  logic [TRACKER_W-1:0] link_write_next,
  output logic                 link_write_grant,
  input  logic                 link_read_request,
  input  logic [TRACKER_W-1:0] link_read_entry,
  output logic                 link_read_grant,

  // retire and dispatch reads
  input  logic                 retire_read_request,
  input  logic [TRACKER_W-1:0] retire_read_entry,
  output logic                 retire_read_grant,
  input  logic                 dispatch_read_request,
  input  logic [TRACKER_W-1:0] dispatch_read_entry,
  output logic                 dispatch_read_grant,

  // row of the last read, held until the next read
  output tracker_row_t         read_row
);

  logic                 enable;
  logic                 write;
  logic [TRACKER_W-1:0] address;
  tracker_row_t         write_row;
  tracker_row_t         alloc_row;
  tracker_row_t         link_row;

  // port priority
  assign link_write_grant    = link_write_request && !alloc_valid;
  assign retire_read_grant   = retire_read_request && !alloc_valid && !link_write_request;
  assign link_read_grant     = link_read_request && !alloc_valid && !link_write_request
                            && !retire_read_request;
  assign dispatch_read_grant = dispatch_read_request && !alloc_valid && !link_write_request
                            && !retire_read_request && !link_read_request;

  assign enable = alloc_valid || link_write_request || retire_read_request
               || link_read_request || dispatch_read_request;
  assign write  = alloc_valid || link_write_request;

  always_comb begin
    if (alloc_valid)
      address = alloc_request.entry;
    else if (link_write_request)
      address = link_write_entry;
    else if (retire_read_request)
      address = retire_read_entry;
    else if (link_read_request)
      address = link_read_entry;
    else
      address = dispatch_read_entry;
  end

  // new row, next pointer filled in by a later link update
  always_comb begin
    alloc_row.spare       = '0;
    alloc_row.buffer_line = alloc_request.buffer_line;
    alloc_row.way         = alloc_way;
    alloc_row.next        = '0;
    alloc_row.write       = alloc_request.write;
    alloc_row.port        = alloc_request.port;
    alloc_row.tag         = alloc_request.tag;
    alloc_row.line        = alloc_request.line;
  end

  always_comb begin
    link_row      = read_row;
    link_row.next = link_write_next;
  end

  assign write_row = alloc_valid ? alloc_row : link_row;

  sram_128x64 u_rows (
    .clk   (clk),
    .ce    (enable),
    .we    (write),
    .addr  (address),
    .wdata (write_row),
    .rdata (read_row)
  );

endmodule
