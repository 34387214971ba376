// ============================================================================
// tb_scan_slice.sv : scan shift through the slice netlist
// ============================================================================

module tb_scan_slice;

  localparam real PERIOD_NS = 10.0;

  logic core_clk = 1'b0;
  logic scan_in;
  logic scan_out;
  logic done;
  int   compared;
  int   errors;

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  pos_slice dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_stream #(.INDEX(0)) u_chain0 (
    .clk      (core_clk),
    .scan_out (scan_out),
    .scan_in  (scan_in),
    .done     (done),
    .compared (compared),
    .errors   (errors)
  );

  initial begin
    wait (done);
    $display("FIGURE scan_chains_pos_slice 1");
    $display("FIGURE scan_bits_shifted_pos_slice %0d", compared);
    $display("FIGURE scan_bit_errors_pos_slice %0d", errors);
    if (errors != 0 || compared == 0)
      $fatal(1, "SCAN SHIFT FAIL");
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
