// ============================================================================
// pt_checker.sv : pass-through stimulus and two-cycle latency check
// ============================================================================

`timescale 1ns/1ps

module pt_checker
  import hawkshead_tb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  output logic [PT_W-1:0] din,
  input  logic [PT_W-1:0] dout
);

  logic [PT_W-1:0] sampled [3];
  bit              reset_seen;
  int              edges_in_reset;
  int              edges_since_release;

  function automatic logic [PT_W-1:0] random_word();
    logic [PT_W-1:0] word;
    for (int part = 0; part < PT_W / 32; part++)
      word[32*part +: 32] = $urandom;
    return word;
  endfunction

  // new input in the middle of each cycle
  always @(negedge clk)
    din <= random_word();

  // ==========================================================================
  // Output check half a cycle after each edge
  // ==========================================================================

  always @(posedge clk) begin
    sampled[2] = sampled[1];
    sampled[1] = sampled[0];
    sampled[0] = din;
    if (!rst_n) begin
      edges_in_reset++;
      edges_since_release = 0;
    end else begin
      edges_in_reset = 0;
      edges_since_release++;
    end
  end

  // The release passes a two-stage synchronizer and then refills both
  // stages, so zero or the delayed input are both legal for three edges.
  always @(negedge clk) begin
    if (reset_seen) begin
      if (!rst_n && edges_in_reset > 0 && dout !== '0)
        model.fail("pass-through output not zero in reset");
      if (rst_n && edges_since_release >= 4 && dout !== sampled[1])
        model.fail($sformatf("pass-through output is not the input of two edges before (%0d edges after reset)",
                             edges_since_release));
      if (rst_n && edges_since_release < 4 && dout !== '0 && dout !== sampled[1])
        model.fail("pass-through output neither zero nor the delayed input after reset");
    end
  end

  always @(negedge rst_n)
    reset_seen = 1'b1;

  initial begin
    reset_seen          = 1'b0;
    edges_in_reset      = 0;
    edges_since_release = 0;
    din                 = '0;
  end

endmodule
