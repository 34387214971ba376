// ============================================================================
// fakeram7_128x64.sv : macro model, contents unknown at power-up
// ============================================================================

module fakeram7_128x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [6:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0] mem [128];

  // read holds its output on write and idle cycles
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
