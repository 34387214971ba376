// ============================================================================
// match_table.sv : address-match table, lookup and allocate
// ============================================================================

module match_table
  import pos_pkg::*;
  import fields_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // table clear after reset, still running next cycle
  output logic                 clear_next,

  // new requests
  input  logic                 head_valid,
  input  request_t             head_request,
  output logic                 head_take,

  // parked requests woken by a retire
  input  logic                 woken_valid,
  input  request_t             woken_request,
  output logic                 woken_take,
  output logic [SET_W-1:0]     new_set,
  input  logic                 new_set_parked,
  input  logic                 park_full,

  // room for what an allocate may push
  input  logic                 link_room,
  input  logic                 response_room,

  // lookup and allocate results
  output logic                 lookup_start,
  output logic                 alloc_valid,
  output request_t             alloc_request,
  output logic                 alloc_hit,
  output logic                 alloc_new,
  output logic                 alloc_park,
  output logic [WAY_W-1:0]     alloc_way,
  output logic [TRACKER_W-1:0] alloc_old_tail,

  // retire update of one way
  input  logic                 retire_request,
  input  logic [SET_W-1:0]     retire_set,
  input  logic [WAY_W-1:0]     retire_way,
  output logic                 retire_result_valid,
  output logic                 retire_last
);

  // ---------------------------------------------------------------------------
  // Table clear
  // ---------------------------------------------------------------------------

  logic             clearing_q;
  logic [SET_W-1:0] clear_set_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing_q  <= 1'b1;
      clear_set_q <= '0;
    end else if (clearing_q) begin
      clear_set_q <= clear_set_q + 1'b1;
      if (clear_set_q == SET_W'(SETS - 1))
        clearing_q <= 1'b0;
    end
  end

  assign clear_next = clearing_q && clear_set_q != SET_W'(SETS - 1);

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------

  logic                 lookup_go;
  request_t             lookup_request;
  logic                 alloc_valid_q;
  request_t             alloc_request_q;
  logic                 park_behind_q;
  logic [WAYS-1:0]      forward_q;
  logic                 result_valid_q;
  logic [SET_W-1:0]     result_set_q;
  logic [WAY_W-1:0]     result_way_q;
  logic                 update_valid_q;
  logic [SET_W-1:0]     update_set_q;
  logic [WAY_W-1:0]     update_way_q;
  table_word_t          update_word_q;
  logic                 update_next_valid;
  logic [SET_W-1:0]     update_next_set;
  logic [WAY_W-1:0]     update_next_way;

  assign new_set = head_request.line[SET_W-1:0];

  // a lookup needs the cycle after it for its allocate
  assign lookup_go = !clearing_q
                  && !alloc_valid_q
                  && link_room
                  && response_room
                  && (woken_valid || (head_valid && !park_full));

  assign woken_take     = lookup_go && woken_valid;
  assign head_take      = lookup_go && !woken_valid;
  assign lookup_request = woken_valid ? woken_request : head_request;
  assign lookup_start   = lookup_go;

  always_ff @(posedge clk) begin
    if (rst)
      alloc_valid_q <= 1'b0;
    else
      alloc_valid_q <= lookup_go;
  end

  // a new request to a set with parked requests parks behind them
  always_ff @(posedge clk) begin
    if (lookup_go) begin
      alloc_request_q <= lookup_request;
      park_behind_q   <= !woken_valid && new_set_parked;
    end
  end

  // A retire update not yet written replaces the word read. The select is
  // computed in the lookup cycle from the update register as it will stand
  // in the allocate cycle, to keep it off the table's read path.
  assign update_next_valid = result_valid_q || update_valid_q;
  assign update_next_set   = result_valid_q ? result_set_q : update_set_q;
  assign update_next_way   = result_valid_q ? result_way_q : update_way_q;

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      if (lookup_go)
        forward_q[way] <= update_next_valid
                       && update_next_set == lookup_request.line[SET_W-1:0]
                       && update_next_way == WAY_W'(way);
    end
  end

  // ---------------------------------------------------------------------------
  // Allocate
  // ---------------------------------------------------------------------------

  logic [SET_W-1:0]     alloc_set;
  logic [TAG_W-1:0]     alloc_tag;
  table_word_t          read_word [WAYS];
  table_word_t          way_word [WAYS];
  logic [WAYS-1:0]      hit;
  logic [WAYS-1:0]      free;
  logic [WAYS-1:0]      free_pick;
  logic                 hit_any;
  logic                 free_any;
  logic [COUNT_W-1:0]   hit_count;
  logic [TRACKER_W-1:0] hit_tail;
  logic [WAYS-1:0]      alloc_write;
  table_word_t          alloc_word;

  assign alloc_set = alloc_request_q.line[SET_W-1:0];
  assign alloc_tag = alloc_request_q.line[LINE_W-1:SET_W];

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign way_word[way] = forward_q[way] ? update_word_q : read_word[way];
    assign hit[way]      = way_word[way].valid && way_word[way].tag == alloc_tag;
    assign free[way]     = !way_word[way].valid;
  end

  assign hit_any  = |hit;
  assign free_any = |free;

  // The search for a free way starts at a way that moves on with every new
  // line. Lines then spread over the ways, so that retire updates and the
  // allocate seldom want the same way.
  logic [WAY_W-1:0] start_way_q;

  always_comb begin
    free_pick = '0;
    for (int step = WAYS - 1; step >= 0; step--) begin
      if (free[WAY_W'(start_way_q + WAY_W'(step))])
        free_pick = WAYS'(1) << WAY_W'(start_way_q + WAY_W'(step));
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      start_way_q <= '0;
    else if (alloc_new)
      start_way_q <= start_way_q + 1'b1;
  end

  // count and tail of the hit way, counts raised before the select
  always_comb begin
    hit_count = '0;
    hit_tail  = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_count = hit_count | ({COUNT_W{hit[way]}} & (way_word[way].count + 1'b1));
      hit_tail  = hit_tail  | ({TRACKER_W{hit[way]}} & way_word[way].tail);
    end
  end

  assign alloc_valid    = alloc_valid_q;
  assign alloc_request  = alloc_request_q;
  assign alloc_hit      = alloc_valid_q && !park_behind_q && hit_any;
  assign alloc_new      = alloc_valid_q && !park_behind_q && !hit_any && free_any;
  assign alloc_park     = alloc_valid_q && (park_behind_q || (!hit_any && !free_any));
  assign alloc_old_tail = hit_tail;
  assign alloc_write    = (alloc_valid_q && !park_behind_q) ? (hit_any ? hit : free_pick) : '0;

  always_comb begin
    alloc_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (alloc_write[way])
        alloc_way = WAY_W'(way);
    end
  end

  always_comb begin
    alloc_word.spare = 1'b0;
    alloc_word.count = hit_any ? hit_count : COUNT_W'(1);
    alloc_word.tail  = alloc_request_q.entry;
    alloc_word.valid = 1'b1;
    alloc_word.tag   = alloc_tag;
  end

  // ---------------------------------------------------------------------------
  // Retire update
  // ---------------------------------------------------------------------------

  logic                 table_free;
  logic                 update_try;
  logic                 retire_try;
  logic                 update_merged;
  logic                 update_done;
  logic                 retire_done;
  table_word_t          result_word;
  logic [COUNT_W-1:0]   result_count;

  // Lookups go first and a retire takes the cycles in between. Its read and
  // its write skip a way that the allocate writes, unless the allocate
  // writes the same set, which already holds the update.
  assign table_free    = !lookup_go && !clearing_q;
  assign update_try    = update_valid_q && table_free;
  assign retire_try    = retire_request && table_free
                      && !(update_valid_q && update_way_q == retire_way);
  assign update_merged = alloc_write[update_way_q] && alloc_set == update_set_q;
  assign update_done   = update_try && (!alloc_write[update_way_q] || update_merged);
  assign retire_done   = retire_try && !alloc_write[retire_way]
                      && (!update_valid_q || update_done);

  always_ff @(posedge clk) begin
    if (rst)
      result_valid_q <= 1'b0;
    else
      result_valid_q <= retire_done;
  end

  always_ff @(posedge clk) begin
    if (retire_done) begin
      result_set_q <= retire_set;
      result_way_q <= retire_way;
    end
  end

  assign result_count        = read_word[result_way_q].count - 1'b1;
  assign retire_result_valid = result_valid_q;
  assign retire_last         = result_count == '0;

  always_comb begin
    result_word       = read_word[result_way_q];
    result_word.count = result_count;
    result_word.valid = !retire_last;
  end

  always_ff @(posedge clk) begin
    if (rst)
      update_valid_q <= 1'b0;
    else if (result_valid_q)
      update_valid_q <= 1'b1;
    else if (update_done)
      update_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (result_valid_q) begin
      update_set_q  <= result_set_q;
      update_way_q  <= result_way_q;
      update_word_q <= result_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Table ways
  // ---------------------------------------------------------------------------

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic             update_port;
    logic             retire_port;
    logic             enable;
    logic             write;
    logic [SET_W-1:0] address;
    table_word_t      write_word;

    assign update_port = update_try && update_way_q == WAY_W'(way);
    assign retire_port = retire_try && retire_way == WAY_W'(way);
    assign enable      = lookup_go || clearing_q || alloc_write[way] || update_port || retire_port;
    assign write       = clearing_q || alloc_write[way] || update_port;

    always_comb begin
      if (lookup_go)
        address = lookup_request.line[SET_W-1:0];
      else if (clearing_q)
        address = clear_set_q;
      else if (alloc_write[way])
        address = alloc_set;
      else if (update_port)
        address = update_set_q;
      else
        address = retire_set;
    end

    always_comb begin
      if (clearing_q)
        write_word = '0;
      else if (alloc_write[way])
        write_word = alloc_word;
      else
        write_word = update_word_q;
    end

    sram_32x46 u_way (
      .clk   (clk),
      .ce    (enable),
      .we    (write),
      .addr  (address),
      .wdata (write_word),
      .rdata (read_word[way])
    );
  end

endmodule
