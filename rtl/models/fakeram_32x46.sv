// ============================================================================
// fakeram_32x46.sv : macro model, contents unknown at power-up
// ============================================================================

module fakeram_32x46 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [4:0]   addr_in,
  input  logic [45:0]  wd_in,
  output logic [45:0]  rd_out
);

  logic [45:0] mem [32];

  // read holds its output on write and idle cycles
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
