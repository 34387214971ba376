// ============================================================================
// slice_first_one.sv : lowest set bit of a vector
// ============================================================================

module slice_first_one
  #(parameter int WIDTH   = 128,
    parameter int INDEX_W = 7)
(
  input  logic [WIDTH-1:0]   request,
  output logic               found,
  output logic [WIDTH-1:0]   grant,
  output logic [INDEX_W-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);

  // prefix OR, bit i holds request[i:0] reduced
  logic [WIDTH-1:0] prefix [LEVELS+1];

  assign prefix[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    assign prefix[level+1] = prefix[level] | (prefix[level] << (1 << level));
  end

  assign found = |request;
  assign grant = request & ~(prefix[LEVELS] << 1);

  // one-hot to binary
  for (genvar bit_index = 0; bit_index < INDEX_W; bit_index++) begin : g_index
    logic [WIDTH-1:0] select;
    for (genvar position = 0; position < WIDTH; position++) begin : g_select
      assign select[position] = ((position >> bit_index) & 1) == 1;
    end
    assign index[bit_index] = |(grant & select);
  end

endmodule
