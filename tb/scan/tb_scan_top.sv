// ============================================================================
// tb_scan_top.sv : scan shift through every chain of the top
// ============================================================================

module tb_scan_top;

  localparam real PERIOD_NS = 10.0;
  localparam int  CHAINS    = 7;

  // every clock runs at the shift rate, in phase
  logic core_clk = 1'b0;
  logic lite_clk;
  logic pt_clk;

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  int                compared [CHAINS];
  int                errors   [CHAINS];

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  assign lite_clk = core_clk;
  assign pt_clk   = core_clk;

  hawkshead_pos dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .lite_clk   (lite_clk),
    .lite_rst_n (1'b1),
    .pt_clk     (pt_clk),
    .pt_rst_n   (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_stream #(.INDEX(chain)) u_stream (
      .clk      (core_clk),
      .scan_out (scan_out[chain]),
      .scan_in  (scan_in[chain]),
      .done     (done[chain]),
      .compared (compared[chain]),
      .errors   (errors[chain])
    );
  end

  initial begin
    int total_compared;
    int total_errors;

    wait (&done);
    total_compared = 0;
    total_errors   = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("FIGURE scan_bit_errors_hawkshead_pos_chain%0d %0d", chain, errors[chain]);
      total_compared += compared[chain];
      total_errors   += errors[chain];
    end
    $display("FIGURE scan_chains_hawkshead_pos %0d", CHAINS);
    $display("FIGURE scan_bits_shifted_hawkshead_pos %0d", total_compared);
    $display("FIGURE scan_bit_errors_hawkshead_pos %0d", total_errors);
    if (total_errors != 0)
      $fatal(1, "SCAN SHIFT FAIL");
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
