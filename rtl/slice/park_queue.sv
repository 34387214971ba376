// ============================================================================
// park_queue.sv : misses waiting for a free way in their set
// ============================================================================

module park_queue
  import pos_pkg::*;
  import fields_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             core_rst_n,

  // allocate parks a request
  input  logic             offer_valid,
  input  logic             push_valid,
  input  request_t         push_request,
  output logic             full,

  // lookup of a new request
  input  logic [SET_W-1:0] lookup_set,
  output logic             lookup_set_parked,

  // retire cleared a way
  input  logic             wake_valid,
  input  logic [SET_W-1:0] wake_set,

  // oldest woken request goes back to the lookup
  output logic             woken_valid,
  output request_t         woken_request,
  input  logic             woken_take
);

  localparam int COUNT_BITS = $clog2(PARK_DEPTH + 1);

  // slot 0 holds the oldest request
  logic [PARK_DEPTH-1:0] valid_q;
  logic [PARK_DEPTH-1:0] woken_q;
  request_t              slot_q [PARK_DEPTH];
  logic [COUNT_BITS-1:0] count_q;

  assign full = count_q == COUNT_BITS'(PARK_DEPTH);

  always_comb begin
    lookup_set_parked = 1'b0;
    for (int slot = 0; slot < PARK_DEPTH; slot++) begin
      if (valid_q[slot] && slot_q[slot].line[SET_W-1:0] == lookup_set)
        lookup_set_parked = 1'b1;
    end
  end

  // wake the oldest sleeping request of the set
  logic [PARK_DEPTH-1:0] wake_mark;

  always_comb begin
    logic marked;
    marked    = 1'b0;
    wake_mark = '0;
    for (int slot = 0; slot < PARK_DEPTH; slot++) begin
      if (!marked && wake_valid && valid_q[slot] && !woken_q[slot]
          && slot_q[slot].line[SET_W-1:0] == wake_set) begin
        wake_mark[slot] = 1'b1;
        marked          = 1'b1;
      end
    end
  end

  // oldest woken request
  logic [PARK_DEPTH-1:0] take_from;

  always_comb begin
    logic seen;
    seen          = 1'b0;
    take_from     = '0;
    woken_request = slot_q[0];
    for (int slot = 0; slot < PARK_DEPTH; slot++) begin
      if (valid_q[slot] && woken_q[slot] && !seen)
        woken_request = slot_q[slot];
      seen            = seen || (valid_q[slot] && woken_q[slot]);
      take_from[slot] = seen;
    end
  end

  assign woken_valid = take_from[PARK_DEPTH-1];

  // remove the taken slot, then append at the tail
  logic [PARK_DEPTH-1:0] shift;
  logic [COUNT_BITS-1:0] tail;

  assign shift = woken_take ? take_from : '0;

  assign tail = count_q - COUNT_BITS'(woken_take);

  // a new request looks up only with room to park it
  always_ff @(posedge clk) begin
    if (!rst && core_rst_n)
      assert (!(push_valid && tail == COUNT_BITS'(PARK_DEPTH)));
  end

  // next state of each slot
  logic [PARK_DEPTH-1:0] valid_above;
  logic [PARK_DEPTH-1:0] woken_above;
  request_t              slot_above [PARK_DEPTH];

  for (genvar slot = 0; slot < PARK_DEPTH; slot++) begin : g_above
    if (slot < PARK_DEPTH - 1) begin : g_inner
      assign valid_above[slot] = valid_q[slot+1];
      assign woken_above[slot] = woken_q[slot+1] || wake_mark[slot+1];
      assign slot_above[slot]  = slot_q[slot+1];
    end else begin : g_last
      assign valid_above[slot] = 1'b0;
      assign woken_above[slot] = 1'b0;
      assign slot_above[slot]  = slot_q[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      woken_q <= '0;
      count_q <= '0;
    end else begin
      for (int slot = 0; slot < PARK_DEPTH; slot++) begin
        if (push_valid && tail == COUNT_BITS'(slot)) begin
          valid_q[slot] <= 1'b1;
          woken_q[slot] <= 1'b0;
        end else if (shift[slot]) begin
          valid_q[slot] <= valid_above[slot];
          woken_q[slot] <= woken_above[slot];
        end else if (wake_mark[slot]) begin
          woken_q[slot] <= 1'b1;
        end
      end
      if (push_valid && !woken_take)
        count_q <= count_q + 1'b1;
      else if (woken_take && !push_valid)
        count_q <= count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < PARK_DEPTH; slot++) begin
      if (offer_valid && tail == COUNT_BITS'(slot))
        slot_q[slot] <= push_request;
      else if (shift[slot])
        slot_q[slot] <= slot_above[slot];
    end
  end

endmodule
