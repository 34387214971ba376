// ============================================================================
// scan_stream.sv : one chain's shift pattern and output compare
// ============================================================================

module scan_stream #(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic scan_out,
  output logic scan_in,
  output logic done,
  output int   compared,
  output int   errors
);

  int unsigned length;
  int unsigned invert;
  int unsigned extra;
  int unsigned lfsr;
  bit          pattern [$];

  initial begin
    scan_in  = 1'b0;
    done     = 1'b0;
    compared = 0;
    errors   = 0;

    // expected chain from the netlist's structure
    if (!$value$plusargs($sformatf("length%0d=%%d", INDEX), length))
      $fatal(1, "scan chain %0d: no +length%0d", INDEX, INDEX);
    if (!$value$plusargs($sformatf("invert%0d=%%d", INDEX), invert))
      $fatal(1, "scan chain %0d: no +invert%0d", INDEX, INDEX);
    if (!$value$plusargs("extra=%d", extra))
      extra = 64;

    // 32-bit Galois LFSR, a different seed on each chain
    lfsr = 32'hACE1_2468 ^ (INDEX * 32'h9E37_79B9);
    for (int unsigned bit_index = 0; bit_index < length + extra; bit_index++) begin
      lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'hA300_0000 : lfsr >> 1;
      pattern.push_back(lfsr[0]);
    end

    // Inputs change and outputs are sampled a quarter period after the
    // rising edge, so the stream has no race with either clock edge.
    for (int unsigned cycle = 0; cycle < length + pattern.size(); cycle++) begin
      @(posedge clk);
      #2.5;
      if (cycle >= length) begin
        compared++;
        if (scan_out !== (pattern[cycle - length] ^ invert[0])) begin
          if (errors < 5)
            $display("scan chain %0d: bit %0d out %b, expected %b", INDEX,
                     cycle - length, scan_out, pattern[cycle - length] ^ invert[0]);
          errors++;
        end
      end
      scan_in = cycle < pattern.size() ? pattern[cycle] : 1'b0;
    end
    done = 1'b1;
  end

endmodule
