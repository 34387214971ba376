// ============================================================================
// slice_reserve.sv : two free indices picked ahead of use
// ============================================================================

module slice_reserve
  #(parameter int WIDTH   = 128,
    parameter int INDEX_W = 7)
(
  input  logic               clk,
  input  logic               rst,

  // the index on offer is taken this cycle
  input  logic               take,
  output logic [INDEX_W-1:0] offer,

  // an index on offer next cycle, with and without a take now
  output logic               ready_if_take,
  output logic               ready_if_idle,

  // index returned to the free pool
  input  logic               release_valid,
  input  logic [INDEX_W-1:0] release_index
);

  logic [WIDTH-1:0]   held_q;
  logic [1:0]         valid_q;
  logic [INDEX_W-1:0] index_q [2];
  logic               turn_q;
  logic               found;
  logic [WIDTH-1:0]   grant;
  logic [INDEX_W-1:0] index;
  logic [1:0]         load;
  logic [1:0]         valid_next;

  // The offer alternates between two registers, so that the one taken is
  // refilled a cycle later from registered state only.
  slice_first_one #(.WIDTH(WIDTH), .INDEX_W(INDEX_W)) u_pick (
    .request (~held_q),
    .found   (found),
    .grant   (grant),
    .index   (index)
  );

  // an empty register refills from the free pool, one per cycle
  assign load[0] = !valid_q[0];
  assign load[1] = !valid_q[1] && !load[0];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign valid_next[slot] = load[slot] ? found : valid_q[slot];
  end

  assign offer         = index_q[turn_q];
  assign ready_if_take = valid_next[!turn_q];
  assign ready_if_idle = valid_next[turn_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      held_q  <= '0;
      valid_q <= '0;
      turn_q  <= 1'b0;
    end else begin
      for (int position = 0; position < WIDTH; position++) begin
        if (|load && grant[position])
          held_q[position] <= 1'b1;
        else if (release_valid && release_index == INDEX_W'(position))
          held_q[position] <= 1'b0;
      end
      for (int slot = 0; slot < 2; slot++)
        valid_q[slot] <= valid_next[slot] && !(take && turn_q == 1'(slot));
      turn_q <= turn_q ^ take;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (load[slot])
        index_q[slot] <= index;
    end
  end

endmodule
