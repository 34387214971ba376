// ============================================================================
// tb_reset_x_top.sv : unknown control outputs of the top after reset
// ============================================================================

module tb_reset_x_top;

  import pos_pkg::*;

  localparam real CORE_PERIOD = 1.25;
  localparam real LITE_PERIOD = 2.5;
  localparam real PT_PERIOD   = 1.0;

  // Minimum reset lengths of the interface specification, section 7.1
  localparam real CORE_RESET_NS = 16 * CORE_PERIOD;
  localparam real LITE_RESET_NS = 8 * LITE_PERIOD;
  localparam real PT_RESET_NS   = 8 * PT_PERIOD;

  localparam int HOLD_CYCLES = 200;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // Lite rising edges coincide with core rising edges, as at the pins.
  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;
  logic pt_clk   = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(CORE_PERIOD / 2);
    forever begin
      lite_clk = 1'b1;
      #(LITE_PERIOD / 2);
      lite_clk = 1'b0;
      #(LITE_PERIOD / 2);
    end
  end

  always #(PT_PERIOD / 2) pt_clk = ~pt_clk;

  logic core_rst_n;
  logic lite_rst_n;
  logic pt_rst_n;

  // ==========================================================================
  // Idle stimulus
  // ==========================================================================

  // Valids are low and readies high. Payloads are unknown unless
  // +idle_data=0, so that no control output can depend on them.
  logic payload_known;
  initial payload_known = $test$plusargs("idle_data=0");

  function automatic logic [DATA_W-1:0] payload();
    return payload_known ? '0 : 'x;
  endfunction

  logic [SCAN_CHAINS-1:0] scan_out;

  logic s0_axi_awready, s0_axi_wready, s0_axi_bvalid, s0_axi_arready, s0_axi_rvalid, s0_axi_rlast;
  logic s1_axi_awready, s1_axi_wready, s1_axi_bvalid, s1_axi_arready, s1_axi_rvalid, s1_axi_rlast;
  logic [1:0] s0_axi_bresp, s0_axi_rresp, s1_axi_bresp, s1_axi_rresp;
  logic m_axi_awvalid, m_axi_wvalid, m_axi_wlast, m_axi_bready, m_axi_arvalid, m_axi_rready;
  logic s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;
  logic [1:0] s_axil_bresp, s_axil_rresp;

  hawkshead_pos dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lite_clk        (lite_clk),
    .lite_rst_n      (lite_rst_n),
    .pt_clk          (pt_clk),
    .pt_rst_n        (pt_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (payload()),
    .scan_out        (scan_out),

    .s0_axi_awid     (payload()),
    .s0_axi_awaddr   (payload()),
    .s0_axi_awlen    (payload()),
    .s0_axi_awsize   (payload()),
    .s0_axi_awburst  (payload()),
    .s0_axi_awvalid  (1'b0),
    .s0_axi_awready  (s0_axi_awready),
    .s0_axi_wdata    (payload()),
    .s0_axi_wstrb    (payload()),
    .s0_axi_wlast    (payload()),
    .s0_axi_wvalid   (1'b0),
    .s0_axi_wready   (s0_axi_wready),
    .s0_axi_bid      (),
    .s0_axi_bresp    (s0_axi_bresp),
    .s0_axi_bvalid   (s0_axi_bvalid),
    .s0_axi_bready   (1'b1),
    .s0_axi_arid     (payload()),
    .s0_axi_araddr   (payload()),
    .s0_axi_arlen    (payload()),
    .s0_axi_arsize   (payload()),
    .s0_axi_arburst  (payload()),
    .s0_axi_arvalid  (1'b0),
    .s0_axi_arready  (s0_axi_arready),
    .s0_axi_rid      (),
    .s0_axi_rdata    (),
    .s0_axi_rresp    (s0_axi_rresp),
    .s0_axi_rlast    (s0_axi_rlast),
    .s0_axi_rvalid   (s0_axi_rvalid),
    .s0_axi_rready   (1'b1),

    .s1_axi_awid     (payload()),
    .s1_axi_awaddr   (payload()),
    .s1_axi_awlen    (payload()),
    .s1_axi_awsize   (payload()),
    .s1_axi_awburst  (payload()),
    .s1_axi_awvalid  (1'b0),
    .s1_axi_awready  (s1_axi_awready),
    .s1_axi_wdata    (payload()),
    .s1_axi_wstrb    (payload()),
    .s1_axi_wlast    (payload()),
    .s1_axi_wvalid   (1'b0),
    .s1_axi_wready   (s1_axi_wready),
    .s1_axi_bid      (),
    .s1_axi_bresp    (s1_axi_bresp),
    .s1_axi_bvalid   (s1_axi_bvalid),
    .s1_axi_bready   (1'b1),
    .s1_axi_arid     (payload()),
    .s1_axi_araddr   (payload()),
    .s1_axi_arlen    (payload()),
    .s1_axi_arsize   (payload()),
    .s1_axi_arburst  (payload()),
    .s1_axi_arvalid  (1'b0),
    .s1_axi_arready  (s1_axi_arready),
    .s1_axi_rid      (),
    .s1_axi_rdata    (),
    .s1_axi_rresp    (s1_axi_rresp),
    .s1_axi_rlast    (s1_axi_rlast),
    .s1_axi_rvalid   (s1_axi_rvalid),
    .s1_axi_rready   (1'b1),

    .m_axi_awid      (),
    .m_axi_awaddr    (),
    .m_axi_awlen     (),
    .m_axi_awsize    (),
    .m_axi_awburst   (),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (1'b1),
    .m_axi_wdata     (),
    .m_axi_wstrb     (),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (1'b1),
    .m_axi_bid       (payload()),
    .m_axi_bresp     (payload()),
    .m_axi_bvalid    (1'b0),
    .m_axi_bready    (m_axi_bready),
    .m_axi_arid      (),
    .m_axi_araddr    (),
    .m_axi_arlen     (),
    .m_axi_arsize    (),
    .m_axi_arburst   (),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (1'b1),
    .m_axi_rid       (payload()),
    .m_axi_rdata     (payload()),
    .m_axi_rresp     (payload()),
    .m_axi_rlast     (payload()),
    .m_axi_rvalid    (1'b0),
    .m_axi_rready    (m_axi_rready),

    .s_axil_awaddr   (payload()),
    .s_axil_awvalid  (1'b0),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (payload()),
    .s_axil_wstrb    (payload()),
    .s_axil_wvalid   (1'b0),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (1'b1),
    .s_axil_araddr   (payload()),
    .s_axil_arvalid  (1'b0),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (1'b1),

    .pt_din          ({PT_W{payload_known ? 1'b0 : 1'bx}}),
    .pt_dout         ()
  );

  // ==========================================================================
  // Checker
  // ==========================================================================

  // Every valid and ready must be known. A response field must be known
  // while its valid is high. The interface specification (section 7.1) lets
  // it be unknown while its valid is low, so that case is counted apart and
  // fails only with +strict_payload. In a netlist scan_out is the last chain
  // flop, which has no reset, so it fails only with +strict_scan.
  bit    core_checked;
  bit    lite_checked;
  bit    scan_checked;
  bit    strict_payload;
  bit    strict_scan;
  int    unknown_events;
  int    scan_unknown;
  int    failures;
  string unknown_seen [string];
  string idle_unknown [string];
  string run   = "rtl_hawkshead_pos";
  string phase = "power-up";

  initial strict_payload = $test$plusargs("strict_payload");
  initial strict_scan    = $test$plusargs("strict_scan");

  task automatic report(string name);
    if (!unknown_seen.exists(name)) begin
      unknown_seen[name] = phase;
      $display("%t %s: %s is unknown", $realtime, phase, name);
    end
    unknown_events++;
  endtask

  task automatic check_handshake(string name, logic value);
    if ($isunknown(value))
      report(name);
  endtask

  task automatic check_payload(string name, logic [1:0] value, logic valid);
    if (!$isunknown(value))
      return;
    if (valid !== 1'b0 || strict_payload)
      report(name);
    else if (!idle_unknown.exists(name))
      idle_unknown[name] = phase;
  endtask

  // Outputs are sampled a little after each core clock edge.
  always begin
    @(core_clk);
    #0.2;
    if (core_checked) begin
      check_handshake("s0_axi_awready", s0_axi_awready);
      check_handshake("s0_axi_wready", s0_axi_wready);
      check_handshake("s0_axi_bvalid", s0_axi_bvalid);
      check_handshake("s0_axi_arready", s0_axi_arready);
      check_handshake("s0_axi_rvalid", s0_axi_rvalid);
      check_payload("s0_axi_bresp", s0_axi_bresp, s0_axi_bvalid);
      check_payload("s0_axi_rresp", s0_axi_rresp, s0_axi_rvalid);
      check_payload("s0_axi_rlast", s0_axi_rlast, s0_axi_rvalid);

      check_handshake("s1_axi_awready", s1_axi_awready);
      check_handshake("s1_axi_wready", s1_axi_wready);
      check_handshake("s1_axi_bvalid", s1_axi_bvalid);
      check_handshake("s1_axi_arready", s1_axi_arready);
      check_handshake("s1_axi_rvalid", s1_axi_rvalid);
      check_payload("s1_axi_bresp", s1_axi_bresp, s1_axi_bvalid);
      check_payload("s1_axi_rresp", s1_axi_rresp, s1_axi_rvalid);
      check_payload("s1_axi_rlast", s1_axi_rlast, s1_axi_rvalid);

      check_handshake("m_axi_awvalid", m_axi_awvalid);
      check_handshake("m_axi_wvalid", m_axi_wvalid);
      check_handshake("m_axi_bready", m_axi_bready);
      check_handshake("m_axi_arvalid", m_axi_arvalid);
      check_handshake("m_axi_rready", m_axi_rready);
      check_payload("m_axi_wlast", m_axi_wlast, m_axi_wvalid);
    end
    if (lite_checked) begin
      check_handshake("s_axil_awready", s_axil_awready);
      check_handshake("s_axil_wready", s_axil_wready);
      check_handshake("s_axil_bvalid", s_axil_bvalid);
      check_handshake("s_axil_arready", s_axil_arready);
      check_handshake("s_axil_rvalid", s_axil_rvalid);
      check_payload("s_axil_bresp", s_axil_bresp, s_axil_bvalid);
      check_payload("s_axil_rresp", s_axil_rresp, s_axil_rvalid);
    end
    if (scan_checked && strict_scan)
      for (int index = 0; index < SCAN_CHAINS; index++)
        check_handshake($sformatf("scan_out[%0d]", index), scan_out[index]);
    else if (scan_checked && $isunknown(scan_out))
      scan_unknown++;
  end

  // After a core reset the ingress ports open 32 to 48 core cycles after
  // the release and the Lite port within 28 Lite cycles. After a Lite reset
  // alone the Lite port opens within 8 Lite cycles (interface specification,
  // sections 7.2 and 7.3). The limits also show that the checked window
  // reaches past the table clear.
  localparam int INGRESS_OPEN_FIRST = 32;
  localparam int INGRESS_OPEN_LAST  = 48;
  localparam int LITE_OPEN_CORE     = 2 * 28;
  localparam int LITE_OPEN_LITE     = 2 * 8;

  task automatic hold(int cycles, string name, bit core_reset, bit lite_reset);
    int core_open_cycle;
    int lite_open_cycle;

    core_open_cycle = -1;
    lite_open_cycle = -1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      #0.2;
      if (core_open_cycle < 0 && s0_axi_awready === 1'b1 && s1_axi_arready === 1'b1)
        core_open_cycle = cycle;
      if (lite_open_cycle < 0 && s_axil_awready === 1'b1 && s_axil_arready === 1'b1)
        lite_open_cycle = cycle;
    end
    $display("FIGURE four_state_%s_%s_checked_cycles %0d", run, name, cycles);
    $display("FIGURE four_state_%s_%s_ingress_open_cycle %0d", run, name, core_open_cycle);
    $display("FIGURE four_state_%s_%s_lite_open_cycle %0d", run, name, lite_open_cycle);

    if (core_open_cycle < 0 || lite_open_cycle < 0) begin
      $display("%s: ports still closed %0d cycles after the reset", name, cycles);
      failures++;
    end else if (core_reset && (core_open_cycle < INGRESS_OPEN_FIRST ||
                                core_open_cycle > INGRESS_OPEN_LAST ||
                                lite_open_cycle > LITE_OPEN_CORE)) begin
      $display("%s: ingress open after %0d cycles, Lite after %0d", name,
               core_open_cycle, lite_open_cycle);
      failures++;
    end else if (lite_reset && !core_reset && lite_open_cycle > LITE_OPEN_LITE) begin
      $display("%s: Lite open after %0d core cycles", name, lite_open_cycle);
      failures++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Each reset is held for exactly its minimum length, and its outputs are
  // checked again from the end of that window.
  task automatic pulse_core();
    core_checked = 1'b0;
    core_rst_n   = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n   = 1'b1;
    core_checked = 1'b1;
  endtask

  task automatic pulse_lite();
    lite_checked = 1'b0;
    lite_rst_n   = 1'b0;
    #(LITE_RESET_NS);
    lite_rst_n   = 1'b1;
    lite_checked = 1'b1;
  endtask

  task automatic pulse_pt();
    pt_rst_n = 1'b0;
    #(PT_RESET_NS);
    pt_rst_n = 1'b1;
  endtask

  // After power-up the resets are asserted off the clock edges, since
  // assertion is asynchronous.
  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("run=%s", run));

    // all three together from power-up, before the first edge
    phase = "together";
    fork
      pulse_core();
      pulse_lite();
      pulse_pt();
    join
    scan_checked = 1'b1;
    hold(HOLD_CYCLES, "together", 1'b1, 1'b1);

    // core alone
    #0.37;
    phase = "core";
    pulse_core();
    hold(HOLD_CYCLES, "core", 1'b1, 1'b0);

    // Lite alone
    #0.81;
    phase = "lite";
    pulse_lite();
    hold(HOLD_CYCLES, "lite", 1'b0, 1'b1);

    // pass-through alone
    #0.53;
    phase = "pt";
    pulse_pt();
    hold(HOLD_CYCLES, "pt", 1'b0, 1'b0);

    // together again, from a running block
    #0.29;
    phase = "together again";
    fork
      pulse_core();
      pulse_lite();
      pulse_pt();
    join
    hold(HOLD_CYCLES, "together_again", 1'b1, 1'b1);

    foreach (idle_unknown[name])
      $display("%s is unknown while its valid is low, first in phase %s", name, idle_unknown[name]);
    $display("FIGURE four_state_%s_idle_payload_x_outputs %0d", run, idle_unknown.size());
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
