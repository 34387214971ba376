// ============================================================================
// tb_reset_x_slice.sv : unknown handshakes of the slice after reset
// ============================================================================

module tb_reset_x_slice;

  import pos_pkg::*;

  localparam real CORE_PERIOD        = 1.25;
  localparam real CORE_RESET_NS      = 16 * CORE_PERIOD;
  localparam int  HOLD_CYCLES        = 200;
  localparam int  TABLE_CLEAR_CYCLES = 32;

  logic core_clk = 1'b0;
  logic core_rst_n;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // ==========================================================================
  // Idle stimulus
  // ==========================================================================

  // Valids are low and readies high. Payloads are unknown unless
  // +idle_data=0.
  logic payload_known;
  initial payload_known = $test$plusargs("idle_data=0");

  function automatic logic [DATA_W-1:0] payload();
    return payload_known ? '0 : 'x;
  endfunction

  logic req_ready;
  logic wdata_ready;
  logic wresp_valid;
  logic disp_valid;
  logic mwdata_valid;
  logic scan_out;

  pos_slice dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (payload_known ? 1'b0 : 1'bx),
    .scan_out           (scan_out),
    .cfg_slice_id       (2'd1),
    .req_valid          (1'b0),
    .req_ready          (req_ready),
    .req_line           (payload()),
    .req_port           (payload()),
    .req_write          (payload()),
    .req_half           (payload()),
    .req_tag            (payload()),
    .wdata_valid        (1'b0),
    .wdata_ready        (wdata_ready),
    .wdata_port         (payload()),
    .wdata_data         (payload()),
    .wdata_strb         (payload()),
    .wdata_last         (payload()),
    .wresp_valid        (wresp_valid),
    .wresp_ready        (1'b1),
    .wresp_port         (),
    .wresp_seq          (),
    .disp_valid         (disp_valid),
    .disp_ready         (1'b1),
    .disp_write         (),
    .disp_line          (),
    .disp_id            (),
    .mwdata_valid       (mwdata_valid),
    .mwdata_ready       (1'b1),
    .mwdata_data        (),
    .mwdata_strb        (),
    .mwdata_last        (),
    .cmpl_rd_valid      (1'b0),
    .cmpl_rd_index      (payload()),
    .cmpl_wr_valid      (1'b0),
    .cmpl_wr_index      (payload()),
    .cmpl_wr_error      (payload()),
    .stat_clear_busy    (),
    .stat_lookup        (),
    .stat_hit           (),
    .stat_park          (),
    .stat_wr_error      (),
    .stat_wr_error_line ()
  );

  // ==========================================================================
  // Checker
  // ==========================================================================

  // scan_out is the last chain flop in a netlist and carries no reset, so
  // it is counted apart and fails only with +strict_scan.
  bit    checked;
  bit    strict_scan;
  int    unknown_events;
  int    scan_unknown;
  int    failures;
  string unknown_seen [string];
  string phase = "power-up";

  string run = "rtl_pos_slice";

  initial strict_scan = $test$plusargs("strict_scan");

  task automatic check_handshake(string name, logic value);
    if (!$isunknown(value))
      return;
    if (!unknown_seen.exists(name)) begin
      unknown_seen[name] = phase;
      $display("%t %s: %s is unknown", $realtime, phase, name);
    end
    unknown_events++;
  endtask

  always begin
    @(core_clk);
    #0.2;
    if (checked) begin
      check_handshake("req_ready", req_ready);
      check_handshake("wdata_ready", wdata_ready);
      check_handshake("wresp_valid", wresp_valid);
      check_handshake("disp_valid", disp_valid);
      check_handshake("mwdata_valid", mwdata_valid);
      if (strict_scan)
        check_handshake("scan_out", scan_out);
      else if ($isunknown(scan_out))
        scan_unknown++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The request port must open again after the 32-cycle table clear, so
  // that the checked window reaches past it.
  task automatic pulse_and_hold(string name);
    int open_cycle;

    phase      = name;
    checked    = 1'b0;
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    checked    = 1'b1;
    open_cycle = -1;
    for (int cycle = 0; cycle < HOLD_CYCLES; cycle++) begin
      @(posedge core_clk);
      #0.2;
      if (open_cycle < 0 && req_ready === 1'b1)
        open_cycle = cycle;
    end
    $display("FIGURE four_state_%s_%s_checked_cycles %0d", run, name, HOLD_CYCLES);
    $display("FIGURE four_state_%s_%s_open_cycle %0d", run, name, open_cycle);
    if (open_cycle < TABLE_CLEAR_CYCLES) begin
      $display("%s: req_ready open at cycle %0d after the reset, not after the table clear",
               name, open_cycle);
      failures++;
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("run=%s", run));
    pulse_and_hold("power_up");
    #0.37;
    pulse_and_hold("again");

    $display("FIGURE four_state_%s_scan_out_x_samples %0d", run, scan_unknown);
    $display("FIGURE four_state_%s_x_outputs %0d", run, unknown_seen.size());
    $display("FIGURE four_state_%s_x_events %0d", run, unknown_events);
    $display("FIGURE four_state_%s_port_failures %0d", run, failures);
    if (unknown_events != 0 || failures != 0)
      $fatal(1, "FOUR STATE FAIL");
    $display("FOUR STATE PASS");
    $finish;
  end

endmodule
