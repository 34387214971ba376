// ============================================================================
// slice_round_robin.sv : rotating pick of one requester
// ============================================================================

module slice_round_robin
  #(parameter int WIDTH   = 128,
    parameter int INDEX_W = 7)
(
  input  logic               clk,
  input  logic               rst,
  input  logic [WIDTH-1:0]   request,
  input  logic               advance,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  logic [WIDTH-1:0]   above_q;
  logic               advance_q;
  logic [INDEX_W-1:0] last_q;
  logic               upper_found;
  logic [INDEX_W-1:0] upper_index;
  logic [INDEX_W-1:0] lower_index;

  // requesters above the last grant go first
  slice_first_one #(.WIDTH(WIDTH), .INDEX_W(INDEX_W)) u_upper (
    .request (request & above_q),
    .found   (upper_found),
    .grant   (),
    .index   (upper_index)
  );

  slice_first_one #(.WIDTH(WIDTH), .INDEX_W(INDEX_W)) u_lower (
    .request (request),
    .found   (found),
    .grant   (),
    .index   (lower_index)
  );

  assign index = upper_found ? upper_index : lower_index;

  // the mask follows the grant a cycle later, off the pick path
  always_ff @(posedge clk) begin
    if (rst) begin
      advance_q <= 1'b0;
      above_q   <= '0;
    end else begin
      advance_q <= advance;
      if (advance_q) begin
        for (int position = 0; position < WIDTH; position++)
          above_q[position] <= INDEX_W'(position) > last_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance)
      last_q <= index;
  end

endmodule
