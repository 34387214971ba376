// ============================================================================
// tb_hawkshead.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module tb_hawkshead;

  import hawkshead_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk;
  logic lite_clk;
  logic pt_clk;
  logic core_rst_n;
  logic lite_rst_n;
  logic pt_rst_n;

  real  period_ns;

  // lite_clk is core_clk divided by two, with rising edges aligned
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    core_period_ns = period_ns;
    core_clk = 1'b0;
    lite_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      lite_clk = !lite_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // pt_clk is asynchronous to both
  initial begin
    pt_clk = 1'b0;
    #0.137;
    forever #0.5 pt_clk = !pt_clk;
  end

  always @(posedge core_clk)
    cycle++;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                scan_en;
  logic                test_mode;
  logic [6:0]          scan_in;
  logic [6:0]          scan_out;

  logic [ID_W-1:0]     s_awid    [2];
  logic [ADDR_W-1:0]   s_awaddr  [2];
  logic [7:0]          s_awlen   [2];
  logic [2:0]          s_awsize  [2];
  logic [1:0]          s_awburst [2];
  logic                s_awvalid [2];
  logic                s_awready [2];
  logic [DATA_W-1:0]   s_wdata   [2];
  logic [STRB_W-1:0]   s_wstrb   [2];
  logic                s_wlast   [2];
  logic                s_wvalid  [2];
  logic                s_wready  [2];
  logic [ID_W-1:0]     s_bid     [2];
  logic [1:0]          s_bresp   [2];
  logic                s_bvalid  [2];
  logic                s_bready  [2];
  logic [ID_W-1:0]     s_arid    [2];
  logic [ADDR_W-1:0]   s_araddr  [2];
  logic [7:0]          s_arlen   [2];
  logic [2:0]          s_arsize  [2];
  logic [1:0]          s_arburst [2];
  logic                s_arvalid [2];
  logic                s_arready [2];
  logic [ID_W-1:0]     s_rid     [2];
  logic [DATA_W-1:0]   s_rdata   [2];
  logic [1:0]          s_rresp   [2];
  logic                s_rlast   [2];
  logic                s_rvalid  [2];
  logic                s_rready  [2];

  logic [MEM_ID_W-1:0] m_awid;
  logic [ADDR_W-1:0]   m_awaddr;
  logic [7:0]          m_awlen;
  logic [2:0]          m_awsize;
  logic [1:0]          m_awburst;
  logic                m_awvalid;
  logic                m_awready;
  logic [DATA_W-1:0]   m_wdata;
  logic [STRB_W-1:0]   m_wstrb;
  logic                m_wlast;
  logic                m_wvalid;
  logic                m_wready;
  logic [MEM_ID_W-1:0] m_bid;
  logic [1:0]          m_bresp;
  logic                m_bvalid;
  logic                m_bready;
  logic [MEM_ID_W-1:0] m_arid;
  logic [ADDR_W-1:0]   m_araddr;
  logic [7:0]          m_arlen;
  logic [2:0]          m_arsize;
  logic [1:0]          m_arburst;
  logic                m_arvalid;
  logic                m_arready;
  logic [MEM_ID_W-1:0] m_rid;
  logic [DATA_W-1:0]   m_rdata;
  logic [1:0]          m_rresp;
  logic                m_rlast;
  logic                m_rvalid;
  logic                m_rready;

  logic [11:0]         l_awaddr;
  logic                l_awvalid;
  logic                l_awready;
  logic [31:0]         l_wdata;
  logic [3:0]          l_wstrb;
  logic                l_wvalid;
  logic                l_wready;
  logic [1:0]          l_bresp;
  logic                l_bvalid;
  logic                l_bready;
  logic [11:0]         l_araddr;
  logic                l_arvalid;
  logic                l_arready;
  logic [31:0]         l_rdata;
  logic [1:0]          l_rresp;
  logic                l_rvalid;
  logic                l_rready;

  logic [PT_W-1:0]     pt_din;
  logic [PT_W-1:0]     pt_dout;

  assign scan_en   = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in   = '0;

  hawkshead_pos dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_rst_n),
    .pt_clk         (pt_clk),
    .pt_rst_n       (pt_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s0_axi_awid    (s_awid[0]),
    .s0_axi_awaddr  (s_awaddr[0]),
    .s0_axi_awlen   (s_awlen[0]),
    .s0_axi_awsize  (s_awsize[0]),
    .s0_axi_awburst (s_awburst[0]),
    .s0_axi_awvalid (s_awvalid[0]),
    .s0_axi_awready (s_awready[0]),
    .s0_axi_wdata   (s_wdata[0]),
    .s0_axi_wstrb   (s_wstrb[0]),
    .s0_axi_wlast   (s_wlast[0]),
    .s0_axi_wvalid  (s_wvalid[0]),
    .s0_axi_wready  (s_wready[0]),
    .s0_axi_bid     (s_bid[0]),
    .s0_axi_bresp   (s_bresp[0]),
    .s0_axi_bvalid  (s_bvalid[0]),
    .s0_axi_bready  (s_bready[0]),
    .s0_axi_arid    (s_arid[0]),
    .s0_axi_araddr  (s_araddr[0]),
    .s0_axi_arlen   (s_arlen[0]),
    .s0_axi_arsize  (s_arsize[0]),
    .s0_axi_arburst (s_arburst[0]),
    .s0_axi_arvalid (s_arvalid[0]),
    .s0_axi_arready (s_arready[0]),
    .s0_axi_rid     (s_rid[0]),
    .s0_axi_rdata   (s_rdata[0]),
    .s0_axi_rresp   (s_rresp[0]),
    .s0_axi_rlast   (s_rlast[0]),
    .s0_axi_rvalid  (s_rvalid[0]),
    .s0_axi_rready  (s_rready[0]),
    .s1_axi_awid    (s_awid[1]),
    .s1_axi_awaddr  (s_awaddr[1]),
    .s1_axi_awlen   (s_awlen[1]),
    .s1_axi_awsize  (s_awsize[1]),
    .s1_axi_awburst (s_awburst[1]),
    .s1_axi_awvalid (s_awvalid[1]),
    .s1_axi_awready (s_awready[1]),
    .s1_axi_wdata   (s_wdata[1]),
    .s1_axi_wstrb   (s_wstrb[1]),
    .s1_axi_wlast   (s_wlast[1]),
    .s1_axi_wvalid  (s_wvalid[1]),
    .s1_axi_wready  (s_wready[1]),
    .s1_axi_bid     (s_bid[1]),
    .s1_axi_bresp   (s_bresp[1]),
    .s1_axi_bvalid  (s_bvalid[1]),
    .s1_axi_bready  (s_bready[1]),
    .s1_axi_arid    (s_arid[1]),
    .s1_axi_araddr  (s_araddr[1]),
    .s1_axi_arlen   (s_arlen[1]),
    .s1_axi_arsize  (s_arsize[1]),
    .s1_axi_arburst (s_arburst[1]),
    .s1_axi_arvalid (s_arvalid[1]),
    .s1_axi_arready (s_arready[1]),
    .s1_axi_rid     (s_rid[1]),
    .s1_axi_rdata   (s_rdata[1]),
    .s1_axi_rresp   (s_rresp[1]),
    .s1_axi_rlast   (s_rlast[1]),
    .s1_axi_rvalid  (s_rvalid[1]),
    .s1_axi_rready  (s_rready[1]),
    .m_axi_awid     (m_awid),
    .m_axi_awaddr   (m_awaddr),
    .m_axi_awlen    (m_awlen),
    .m_axi_awsize   (m_awsize),
    .m_axi_awburst  (m_awburst),
    .m_axi_awvalid  (m_awvalid),
    .m_axi_awready  (m_awready),
    .m_axi_wdata    (m_wdata),
    .m_axi_wstrb    (m_wstrb),
    .m_axi_wlast    (m_wlast),
    .m_axi_wvalid   (m_wvalid),
    .m_axi_wready   (m_wready),
    .m_axi_bid      (m_bid),
    .m_axi_bresp    (m_bresp),
    .m_axi_bvalid   (m_bvalid),
    .m_axi_bready   (m_bready),
    .m_axi_arid     (m_arid),
    .m_axi_araddr   (m_araddr),
    .m_axi_arlen    (m_arlen),
    .m_axi_arsize   (m_arsize),
    .m_axi_arburst  (m_arburst),
    .m_axi_arvalid  (m_arvalid),
    .m_axi_arready  (m_arready),
    .m_axi_rid      (m_rid),
    .m_axi_rdata    (m_rdata),
    .m_axi_rresp    (m_rresp),
    .m_axi_rlast    (m_rlast),
    .m_axi_rvalid   (m_rvalid),
    .m_axi_rready   (m_rready),
    .s_axil_awaddr  (l_awaddr),
    .s_axil_awvalid (l_awvalid),
    .s_axil_awready (l_awready),
    .s_axil_wdata   (l_wdata),
    .s_axil_wstrb   (l_wstrb),
    .s_axil_wvalid  (l_wvalid),
    .s_axil_wready  (l_wready),
    .s_axil_bresp   (l_bresp),
    .s_axil_bvalid  (l_bvalid),
    .s_axil_bready  (l_bready),
    .s_axil_araddr  (l_araddr),
    .s_axil_arvalid (l_arvalid),
    .s_axil_arready (l_arready),
    .s_axil_rdata   (l_rdata),
    .s_axil_rresp   (l_rresp),
    .s_axil_rvalid  (l_rvalid),
    .s_axil_rready  (l_rready),
    .pt_din         (pt_din),
    .pt_dout        (pt_dout)
  );

  // ==========================================================================
  // Bench agents
  // ==========================================================================

  for (genvar port = 0; port < 2; port++) begin : g_port
    axi_ingress_master #(.PORT(port)) u_master (
      .clk     (core_clk),
      .rst_n   (core_rst_n),
      .awid    (s_awid[port]),
      .awaddr  (s_awaddr[port]),
      .awlen   (s_awlen[port]),
      .awsize  (s_awsize[port]),
      .awburst (s_awburst[port]),
      .awvalid (s_awvalid[port]),
      .awready (s_awready[port]),
      .wdata   (s_wdata[port]),
      .wstrb   (s_wstrb[port]),
      .wlast   (s_wlast[port]),
      .wvalid  (s_wvalid[port]),
      .wready  (s_wready[port]),
      .bid     (s_bid[port]),
      .bresp   (s_bresp[port]),
      .bvalid  (s_bvalid[port]),
      .bready  (s_bready[port]),
      .arid    (s_arid[port]),
      .araddr  (s_araddr[port]),
      .arlen   (s_arlen[port]),
      .arsize  (s_arsize[port]),
      .arburst (s_arburst[port]),
      .arvalid (s_arvalid[port]),
      .arready (s_arready[port]),
      .rid     (s_rid[port]),
      .rdata   (s_rdata[port]),
      .rresp   (s_rresp[port]),
      .rlast   (s_rlast[port]),
      .rvalid  (s_rvalid[port]),
      .rready  (s_rready[port])
    );
  end

  mem_ctrl_model u_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awid    (m_awid),
    .awaddr  (m_awaddr),
    .awlen   (m_awlen),
    .awsize  (m_awsize),
    .awburst (m_awburst),
    .awvalid (m_awvalid),
    .awready (m_awready),
    .wdata   (m_wdata),
    .wstrb   (m_wstrb),
    .wlast   (m_wlast),
    .wvalid  (m_wvalid),
    .wready  (m_wready),
    .bid     (m_bid),
    .bresp   (m_bresp),
    .bvalid  (m_bvalid),
    .bready  (m_bready),
    .arid    (m_arid),
    .araddr  (m_araddr),
    .arlen   (m_arlen),
    .arsize  (m_arsize),
    .arburst (m_arburst),
    .arvalid (m_arvalid),
    .arready (m_arready),
    .rid     (m_rid),
    .rdata   (m_rdata),
    .rresp   (m_rresp),
    .rlast   (m_rlast),
    .rvalid  (m_rvalid),
    .rready  (m_rready)
  );

  axil_master u_lite (
    .clk     (lite_clk),
    .rst_n   (lite_rst_n),
    .awaddr  (l_awaddr),
    .awvalid (l_awvalid),
    .awready (l_awready),
    .wdata   (l_wdata),
    .wstrb   (l_wstrb),
    .wvalid  (l_wvalid),
    .wready  (l_wready),
    .bresp   (l_bresp),
    .bvalid  (l_bvalid),
    .bready  (l_bready),
    .araddr  (l_araddr),
    .arvalid (l_arvalid),
    .arready (l_arready),
    .rdata   (l_rdata),
    .rresp   (l_rresp),
    .rvalid  (l_rvalid),
    .rready  (l_rready)
  );

  pt_checker u_pt (
    .clk   (pt_clk),
    .rst_n (pt_rst_n),
    .din   (pt_din),
    .dout  (pt_dout)
  );

  // ==========================================================================
  // Request tasks
  // ==========================================================================

  function automatic logic [ADDR_W-1:0] line_addr(logic [LINE_W-1:0] line, int offset = 0);
    return {line, 6'(offset)};
  endfunction

  function automatic pos_request make_read(int port, logic [ADDR_W-1:0] addr,
                                           logic [7:0] len = 1, logic [2:0] size = 5,
                                           logic [1:0] burst = BURST_INCR);
    pos_request req;
    req = new(1'b0, port, 12'($urandom_range(4095)), addr, len, size, burst);
    req.w_delay = -1;
    return req;
  endfunction

  function automatic pos_request make_write(int port, logic [ADDR_W-1:0] addr,
                                            logic [7:0] len = 1, logic [2:0] size = 5,
                                            logic [1:0] burst = BURST_INCR,
                                            bit partial = 1'b0);
    pos_request req;
    req = new(1'b1, port, 12'($urandom_range(4095)), addr, len, size, burst);
    req.w_delay = -1;
    for (int beat = 0; beat <= int'(len); beat++) begin
      logic [STRB_W-1:0] strb;
      if (size < 3'd5) begin
        int bytes;
        int lane;
        bytes = 1 << size;
        lane  = int'(addr[4:0]) & ~(bytes - 1);
        strb  = STRB_W'(((64'd1 << bytes) - 1) << lane);
      end else if (partial) begin
        strb = $urandom | 32'h0000_0001;
      end else begin
        strb = '1;
      end
      req.wdata.push_back(random_data());
      req.wstrb.push_back(strb);
    end
    return req;
  endfunction

  task automatic send(pos_request req);
    if (req.write) begin
      aw_pending[req.port].push_back(req);
      w_pending[req.port].push_back(req);
    end else begin
      ar_pending[req.port].push_back(req);
    end
  endtask

  function automatic bit queues_empty();
    for (int port = 0; port < 2; port++)
      if (ar_pending[port].size() || aw_pending[port].size() || w_pending[port].size())
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until_done(pos_request req, int limit = 3000);
    for (int waited = 0; waited < limit && !req.done; waited++)
      @(posedge core_clk);
    if (!req.done)
      model.fail($sformatf("no response for %s", req.describe()));
  endtask

  task automatic wait_until_dispatched(pos_request req, int limit = 3000);
    for (int waited = 0; waited < limit && !req.dispatched; waited++)
      @(posedge core_clk);
    if (!req.dispatched)
      model.fail($sformatf("never dispatched: %s", req.describe()));
  endtask

  task automatic wait_until_accepted(pos_request req, int limit = 3000);
    for (int waited = 0; waited < limit && !req.accepted; waited++)
      @(posedge core_clk);
    if (!req.accepted)
      model.fail($sformatf("never accepted: %s", req.describe()));
  endtask

  // the memory has answered the request, so its tracker entry is free soon after
  task automatic wait_until_retired(pos_request req, int limit = 3000);
    for (int waited = 0; waited < limit && !req.memory_returned; waited++)
      @(posedge core_clk);
    if (!req.memory_returned)
      model.fail($sformatf("memory never answered: %s", req.describe()));
    wait_cycles(4);
  endtask

  task automatic wait_idle(int limit = 20000);
    int quiet;
    quiet = 0;
    for (int waited = 0; waited < limit && quiet < 4; waited++) begin
      @(posedge core_clk);
      if (queues_empty() && model.outstanding() == 0)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 4)
      model.fail($sformatf("block did not drain: %0d requests and responses outstanding",
                           model.outstanding()));
  endtask

  // ==========================================================================
  // Order checks
  // ==========================================================================

  function automatic string dispatch_trace(pos_request req);
    string text;
    text = $sformatf("%s accepted in cycle %0d", req.describe(), req.accept_cycle);
    if (!req.dispatched)
      return {text, ", never dispatched"};
    text = {text, $sformatf(", dispatched in cycle %0d as memory ID %04h", req.dispatch_cycle,
                            req.memory_id)};
    if (req.memory_returned)
      text = {text, $sformatf(", completed in cycle %0d", req.return_cycle)};
    return text;
  endfunction

  // The second request of a line may reach the memory controller only after
  // the first has completed there. The model names each memory read by the
  // read-return line in its ID, so the two are told apart even when they are
  // reads of one port.
  function automatic void expect_line_order(string name, pos_request first,
                                            pos_request second);
    if (!first.dispatched || !second.dispatched || !first.memory_returned) begin
      model.fail($sformatf("%s: not both dispatched: %s; then %s", name, dispatch_trace(first),
                           dispatch_trace(second)));
      return;
    end
    if (second.dispatch_cycle <= first.return_cycle)
      model.fail($sformatf("%s: dispatched before the older request completed: %s; then %s",
                           name, dispatch_trace(first), dispatch_trace(second)));
  endfunction

  // every request of the first list dispatched before any of the second
  function automatic void expect_all_before(string name, pos_request older [$],
                                            pos_request younger [$]);
    foreach (older[index])
      foreach (younger[other])
        if (!older[index].dispatched || !younger[other].dispatched ||
            younger[other].dispatch_cycle <= older[index].dispatch_cycle) begin
          model.fail($sformatf("%s: younger %s; older %s", name,
                               dispatch_trace(younger[other]), dispatch_trace(older[index])));
          return;
        end
  endfunction

  // ==========================================================================
  // Lite tasks
  // ==========================================================================

  task automatic lite_wait(lite_op op, int limit = 2000);
    for (int waited = 0; waited < limit && !op.done; waited++)
      @(posedge lite_clk);
    if (!op.done)
      model.fail($sformatf("Lite %s of %03h got no response", op.write ? "write" : "read",
                           op.addr));
  endtask

  task automatic lite_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                            output logic [1:0] resp);
    lite_op op;
    op = new(1'b1, addr, data, strb);
    lite_pending.push_back(op);
    lite_wait(op);
    resp = op.resp;
  endtask

  task automatic lite_read(logic [11:0] addr, output logic [31:0] data,
                           output logic [1:0] resp);
    lite_op op;
    op = new(1'b0, addr, '0, '0);
    lite_pending.push_back(op);
    lite_wait(op);
    data = op.rdata;
    resp = op.resp;
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, string name,
                            logic [31:0] mask = '1);
    logic [31:0] data;
    logic [1:0]  resp;
    lite_read(addr, data, resp);
    if (resp !== RESP_OKAY)
      model.fail($sformatf("Lite read of %s answered %0d", name, resp));
    else if ((data & mask) !== (expected & mask))
      model.fail($sformatf("%s reads %08h, expected %08h", name, data & mask,
                           expected & mask));
  endtask

  task automatic expect_write_ok(logic [11:0] addr, logic [31:0] data, string name,
                                 logic [3:0] strb = 4'hf);
    logic [1:0] resp;
    lite_write(addr, data, strb, resp);
    if (resp !== RESP_OKAY)
      model.fail($sformatf("Lite write of %s answered %0d", name, resp));
  endtask

  task automatic read_counter(logic [11:0] addr, output logic [31:0] value);
    logic [1:0] resp;
    lite_read(addr, value, resp);
    if (resp !== RESP_OKAY)
      model.fail($sformatf("Lite read of counter %03h answered %0d", addr, resp));
  endtask

  // Counters and error status against the prediction, on an idle block.
  // ERROR bit 2 and READ_ERROR_COUNT are judged by the Lite monitor, which
  // knows the window of each read.
  task automatic check_status_registers();
    logic [31:0] count;
    logic [1:0]  count_resp;
    expect_reg(REG_READS, model.reads_forwarded, "READS");
    expect_reg(REG_WRITES, model.writes_forwarded, "WRITES");
    expect_reg(REG_ERROR, {30'd0, model.burst_error_flag, model.write_error_flag}, "ERROR",
               ~32'h4);
    expect_reg(REG_ERROR_COUNT, model.write_error_count, "ERROR_COUNT");
    lite_read(REG_READ_ERROR_COUNT, count, count_resp);
    if (model.error_lines.size() > 0) begin
      logic [31:0] low;
      logic [31:0] high;
      logic [1:0]  resp;
      bit          known;
      lite_read(REG_ERROR_ADDR_LO, low, resp);
      lite_read(REG_ERROR_ADDR_HI, high, resp);
      known = 1'b0;
      foreach (model.error_lines[index])
        if ({high[7:0], low} == line_addr(model.error_lines[index]))
          known = 1'b1;
      if (!known)
        model.fail($sformatf("ERROR_ADDR %02h%08h is no failing write's address", high[7:0],
                             low));
      if (model.error_lines.size() == 1 ||
          model.error_times[1] - model.error_times[0] > 20.0 * period_ns)
        if ({high[7:0], low} != line_addr(model.error_lines[0]))
          model.fail($sformatf("ERROR_ADDR %02h%08h, expected the first failure %010h",
                               high[7:0], low, line_addr(model.error_lines[0])));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Drop every request the masters hold, as a master in reset would.
  task automatic drop_traffic();
    for (int port = 0; port < 2; port++) begin
      ar_pending[port].delete();
      aw_pending[port].delete();
      w_pending[port].delete();
    end
    hold_r = 1'b0;
    hold_b = 1'b0;
    next_rresp.delete();
    next_rresp_beats.delete();
    next_bresp.delete();
  endtask

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    model.core_reset($realtime);
    drop_traffic();
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    model.resync_memory();
  endtask

  task automatic assert_lite_reset();
    lite_rst_n = 1'b0;
    lite_pending.delete();
    model.count_enable = 1'b1;
  endtask

  // core reset of the given length, starting phase ns after a core_clk edge
  task automatic core_reset_pulse(int cycles, realtime phase);
    @(posedge core_clk);
    #(phase);
    assert_core_reset();
    #(cycles * period_ns);
    release_core_reset();
  endtask

  // ==========================================================================
  // Traffic generators
  // ==========================================================================

  // a pool of lines in few sets of one slice, so that requests collide
  logic [LINE_W-1:0] pool [$];

  task automatic make_pool(int lines, int sets);
    int slice;
    int first_set;
    slice     = $urandom_range(3);
    first_set = $urandom_range(31);
    pool.delete();
    for (int index = 0; index < lines; index++)
      pool.push_back(line_in(slice, (first_set + index % sets) % 32));
  endtask

  function automatic pos_request random_request(int port, bit allow_illegal);
    logic [LINE_W-1:0] line;
    logic [ADDR_W-1:0] addr;
    int                shape;
    pos_request        req;
    bit                write;
    line  = ($urandom_range(3) == 0) ? random_line() : pool[$urandom_range(pool.size() - 1)];
    write = $urandom_range(1);
    shape = $urandom_range(allow_illegal ? 9 : 7);
    addr  = line_addr(line);
    case (shape)
      0, 1, 2: begin
        addr[4:0] = $urandom_range(3) == 0 ? 5'($urandom) : 5'd0;
        req = write ? make_write(port, addr, 1, 5, BURST_INCR, $urandom_range(3) == 0)
                    : make_read(port, addr, 1, 5, BURST_INCR);
      end
      3: begin
        addr[5] = $urandom_range(1);
        req = write ? make_write(port, addr, 0, 5, BURST_INCR, $urandom_range(1))
                    : make_read(port, addr, 0, 5, BURST_INCR);
      end
      4, 5: begin
        addr[5] = $urandom_range(1);
        req = write ? make_write(port, addr, 1, 5, BURST_WRAP)
                    : make_read(port, addr, 1, 5, BURST_WRAP);
      end
      6, 7: begin
        logic [2:0] size;
        size = 3'($urandom_range(4));
        addr[5:0] = 6'($urandom) & ~6'((1 << size) - 1);
        req = write ? make_write(port, addr, 0, size, BURST_INCR)
                    : make_read(port, addr, 0, size, BURST_INCR);
      end
      default: begin
        logic [7:0] len;
        logic [2:0] size;
        logic [1:0] burst;
        len   = 8'($urandom_range(3));
        size  = 3'($urandom_range(7));
        burst = 2'($urandom_range(3));
        addr[5:0] = 6'($urandom);
        if (burst_legal(len, size, burst, addr))
          len = 8'd2;
        req = write ? make_write(port, addr, len, size, burst)
                    : make_read(port, addr, len, size, burst);
      end
    endcase
    if (write && $urandom_range(3) == 0)
      req.w_delay = $urandom_range(6);
    return req;
  endfunction

  task automatic random_traffic(int count, bit allow_illegal, int spread);
    for (int index = 0; index < count; index++) begin
      pos_request req;
      req = random_request($urandom_range(1), allow_illegal);
      req.not_before = cycle + longint'($urandom_range(spread));
      send(req);
    end
  endtask

  // Writes to four lines held behind reads fill the write buffer of each
  // slice from empty, in bursts of twelve back to back from both ports, so
  // that buffer lines are picked in consecutive cycles. The first burst holds
  // the given number of writes, which moves the burst boundaries.
  task automatic fill_write_buffers(int first_burst);
    for (int slice = 0; slice < 4; slice++) begin
      logic [LINE_W-1:0] lines [4];
      pos_request        heads [4];
      pos_request        last;
      longint unsigned   start;
      int                first_set;
      wait_idle();
      hold_r    = 1'b1;
      first_set = $urandom_range(31);
      foreach (lines[index]) begin
        lines[index] = line_in(slice, (first_set + 8 * index) % 32);
        heads[index] = make_read(index % 2, line_addr(lines[index]));
        send(heads[index]);
      end
      foreach (heads[index])
        wait_until_dispatched(heads[index]);
      start = cycle + 4;
      for (int index = 0; index < BUFFER_LINES - 4; index++) begin
        int burst;
        burst = (index < first_burst) ? 0 : 1 + (index - first_burst) / 12;
        last = make_write(index % 2, line_addr(lines[index % 4]));
        last.not_before = start + longint'(40 * burst);
        send(last);
      end
      wait_until_accepted(last);
      wait_cycles(10);
      hold_r = 1'b0;
      wait_idle();
    end
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  // A lone request of a line completes around the arrival of two followers
  // to that line, offered two cycles apart on the other port. The completion
  // is swept from eight cycles before the first follower is offered to ten
  // cycles after it is accepted, over every slice. With the set full, the
  // other three ways are held by requests of the other kind, so that the
  // first follower can only take the way that the completion clears.
  task automatic sweep_two_followers(string name, bit tail_write, bit followers_write,
                                     bit set_full);
    $display("case %s from cycle %0d", name, cycle);
    for (int delay = -8; delay <= 10; delay++) begin
      logic [LINE_W-1:0] lines [$];
      pos_request        holders [$];
      pos_request        tail;
      pos_request        first;
      pos_request        second;
      lines_in_set((delay + 8) % 4, $urandom_range(31), set_full ? 4 : 1, lines);
      hold_r = 1'b1;
      hold_b = 1'b1;
      for (int index = 1; index < lines.size(); index++) begin
        holders.push_back(tail_write ? make_read(index % 2, line_addr(lines[index]))
                                     : make_write(index % 2, line_addr(lines[index])));
        send(holders[index - 1]);
      end
      foreach (holders[index])
        wait_until_dispatched(holders[index]);
      tail = tail_write ? make_write(0, line_addr(lines[0])) : make_read(0, line_addr(lines[0]));
      send(tail);
      wait_until_dispatched(tail);
      if (tail.write)
        wait_until_done(tail);
      wait_cycles(MEM_LATENCY + 4);

      first  = followers_write ? make_write(1, line_addr(lines[0]))
                               : make_read(1, line_addr(lines[0]));
      second = followers_write ? make_write(1, line_addr(lines[0]))
                               : make_read(1, line_addr(lines[0]));

      // only the tail's own kind of response is released
      if (delay < 0) begin
        hold_r = tail_write;
        hold_b = !tail_write;
        wait_cycles(-delay);
      end
      first.not_before  = cycle;
      second.not_before = cycle + 2;
      send(first);
      send(second);
      if (delay >= 0) begin
        wait_until_accepted(first, 200);
        wait_cycles(delay);
        hold_r = tail_write;
        hold_b = !tail_write;
      end
      wait_until_dispatched(first, 400);
      wait_cycles(MEM_LATENCY + 10);
      hold_r = 1'b0;
      hold_b = 1'b0;
      wait_idle();
      expect_line_order($sformatf("%s, completion at %0d", name, delay), tail, first);
      expect_line_order($sformatf("%s, completion at %0d", name, delay), first, second);
    end
  endtask

  // The retire reads a tracker row and takes the line's count from the table
  // a cycle or more later, and meanwhile a hit can link a new request behind
  // that row. A lone completion leaves the count stage free, so the row
  // moves on at once and the late link is seen there. Here four reads or
  // four writes of one slice complete back to back, so that the follower's
  // lookup delays the count stage and the old tail's row waits in the row
  // stage while its link lands. The follower to the old tail's line is
  // offered one cycle later in each round, from well before to well after
  // the tail completes.
  localparam int TRAIN_LENGTH = 4;

  task automatic late_link_sweep(int slice, bit train_write, bit follower_write);
    $display("case late link behind a completion train from cycle %0d, slice %0d", cycle, slice);
    for (int offset = 0; offset <= 16; offset++) begin
      logic [LINE_W-1:0] lines [$];
      pos_request        train [$];
      pos_request        follower;
      int                first_set;
      first_set = $urandom_range(31);
      for (int index = 0; index < TRAIN_LENGTH; index++)
        lines.push_back(line_in(slice, (first_set + 8 * index) % 32));
      wait_idle();
      hold_r = 1'b1;
      hold_b = 1'b1;
      foreach (lines[index]) begin
        train.push_back(train_write ? make_write(index % 2, line_addr(lines[index]))
                                    : make_read(index % 2, line_addr(lines[index])));
        send(train[index]);
      end
      foreach (train[index])
        wait_until_dispatched(train[index]);
      wait_cycles(MEM_LATENCY + 4);

      // the last request of the train is the old tail
      follower = follower_write ? make_write(1, line_addr(lines[TRAIN_LENGTH - 1]))
                                : make_read(1, line_addr(lines[TRAIN_LENGTH - 1]));
      follower.not_before = cycle + 1 + longint'(offset);
      send(follower);
      hold_r = 1'b0;
      hold_b = 1'b0;
      wait_until_dispatched(follower, 400);
      wait_idle();
      expect_line_order($sformatf("late link, follower at %0d", offset),
                        train[TRAIN_LENGTH - 1], follower);
    end
  endtask

  // A write without data waits at the head of its port's beat queue, with
  // the last beat written from that same port by the write ahead of it in
  // its line. Reads held at the memory take one more tracker entry in each
  // round, so the late writes walk up the tracker entries of the slice.
  localparam int HELD_READS = 125;

  task automatic late_data_every_entry(int slice, ref bit [TRACKER_FILL-1:0] reached);
    int         used [32];
    pos_request held [$];
    foreach (used[set])
      used[set] = 0;
    wait_idle();
    $display("case late writes at the head of their beat queue from cycle %0d, slice %0d", cycle,
             slice);
    hold_r = 1'b1;
    for (int round = 0; round < TRACKER_FILL; round++) begin
      pos_request leader;
      pos_request late;
      int         port;
      int         set;
      port = round % 2;

      // one line in the set with the most free ways
      set = 0;
      foreach (used[index])
        if (used[index] < used[set])
          set = index;
      leader = make_write(port, line_addr(line_in(slice, set)));
      late   = make_write(port, line_addr(leader.line), 1, 5, BURST_INCR, round % 3 == 0);
      late.w_hold = 1'b1;
      send(leader);
      send(late);
      wait_until_accepted(late, 400);

      // taken while the two writes hold theirs, so the next round moves up
      if (held.size() < HELD_READS) begin
        set = round % 32;
        while (used[set] == 4)
          set = (set + 1) % 32;
        used[set]++;
        held.push_back(make_read(held.size() % 2, line_addr(line_in(slice, set))));
        send(held[held.size() - 1]);
      end
      wait_until_retired(leader);
      wait_cycles(8);
      if (late.dispatched)
        model.fail($sformatf("%s reached memory before its data", late.describe()));
      late.w_hold = 1'b0;
      wait_until_retired(late);
      reached[late.memory_id[13:7]] = 1'b1;
    end
    hold_r = 1'b0;
    wait_idle();
  endtask

  // Four ways of one set are held at the memory by a read and three writes.
  // Reads to four more lines of the set fill the park queue, and a read to
  // another set of the slice must wait for the lookups. Releasing the held
  // read frees one way, and each parked read retires before the next one
  // gets the way.
  task automatic full_park_queue();
    logic [LINE_W-1:0] lines [$];
    pos_request        holders [4];
    pos_request        parked [4];
    pos_request        other;
    logic [31:0]       parks_before;
    logic [31:0]       parks_after;
    int                slice;
    int                set;
    slice = $urandom_range(3);
    set   = $urandom_range(31);
    lines_in_set(slice, set, 8, lines);
    $display("case MC-3 from cycle %0d, slice %0d set %0d", cycle, slice, set);
    wait_idle();
    read_counter(REG_PARKS, parks_before);
    hold_r = 1'b1;
    hold_b = 1'b1;
    foreach (holders[index]) begin
      holders[index] = (index == 0) ? make_read(0, line_addr(lines[index]))
                                    : make_write(index % 2, line_addr(lines[index]));
      send(holders[index]);
    end
    foreach (holders[index])
      wait_until_dispatched(holders[index]);

    // parked in the order of their arrival
    foreach (parked[index]) begin
      parked[index] = make_read((index + 1) % 2, line_addr(lines[4 + index]));
      parked[index].not_before = cycle + longint'(4 * index);
      send(parked[index]);
    end
    foreach (parked[index])
      wait_until_accepted(parked[index]);
    wait_cycles(10);
    other = make_read(1, line_addr(line_in(slice, (set + 16) % 32)));
    send(other);
    wait_until_accepted(other);
    wait_cycles(40);
    foreach (parked[index])
      if (parked[index].dispatched)
        model.fail($sformatf("MC-3: dispatched while every way of its set was held: %s",
                             dispatch_trace(parked[index])));
    if (other.dispatched)
      model.fail($sformatf("MC-3: looked up while the park queue was full: %s",
                           dispatch_trace(other)));

    // one way at a time
    hold_r = 1'b0;
    wait_until_retired(parked[3], 1000);
    hold_b = 1'b0;
    wait_idle();
    expect_line_order("MC-3, oldest parked request", holders[0], parked[0]);
    for (int index = 1; index < 4; index++)
      expect_line_order($sformatf("MC-3, parked request %0d", index), parked[index - 1],
                        parked[index]);
    if (!other.dispatched || other.dispatch_cycle <= holders[0].return_cycle)
      model.fail($sformatf("MC-3: looked up while the park queue was full: %s; way holder %s",
                           dispatch_trace(other), dispatch_trace(holders[0])));
    read_counter(REG_PARKS, parks_after);
    if (parks_after - parks_before != 32'd4)
      model.fail($sformatf("MC-3: PARKS rose by %0d, expected 4", parks_after - parks_before));
  endtask

  // A miss to line Y parks in a full set. The read holding one way is
  // released, and a second request to Y on the same port is offered from
  // four cycles before the release to ten cycles after it.
  task automatic park_then_same_line();
    $display("case MC-4 from cycle %0d", cycle);
    for (int delay = -4; delay <= 10; delay++) begin
      for (int kind = 0; kind < 2; kind++) begin
        logic [LINE_W-1:0] lines [$];
        pos_request        holders [4];
        pos_request        parked;
        pos_request        second;
        int                slice;
        slice = (delay + 4 + kind) % 4;
        lines_in_set(slice, $urandom_range(31), 5, lines);
        hold_r = 1'b1;
        hold_b = 1'b1;
        foreach (holders[index]) begin
          holders[index] = (index == 0) ? make_read(0, line_addr(lines[index]))
                                        : make_write(index % 2, line_addr(lines[index]));
          send(holders[index]);
        end
        foreach (holders[index])
          wait_until_dispatched(holders[index]);
        parked = kind ? make_write(1, line_addr(lines[4])) : make_read(1, line_addr(lines[4]));
        second = kind ? make_write(1, line_addr(lines[4])) : make_read(1, line_addr(lines[4]));
        send(parked);
        wait_until_accepted(parked);
        wait_cycles(10);
        if (delay < 0) begin
          send(second);
          wait_until_accepted(second);
          wait_cycles(-delay);
          hold_r = 1'b0;
        end else begin
          hold_r = 1'b0;
          wait_cycles(delay);
          send(second);
        end
        wait_until_dispatched(parked);
        wait_cycles(40);
        hold_b = 1'b0;
        wait_idle();
        expect_line_order($sformatf("MC-4, request at %0d", delay), holders[0], parked);
        expect_line_order($sformatf("MC-4, request at %0d", delay), parked, second);
      end
    end
  endtask

  // Requests accepted before a barrier but held at the ingress because
  // their slice is full belong to the older epoch, so younger requests to
  // other slices wait for them. The slice is full either by reads to 127
  // lines and one held write, one line for each way of the table, or by
  // writes behind four held writes in every buffer line. Two older requests
  // then wait for the slice: the first in the crossbar register and the
  // second at its ingress port. The second is a read of a pinned line, whose
  // request at the memory is held apart from the ones that fill the slice.
  // Once the slice has room again, the second read still waits for the pin,
  // so younger requests that got past it show up for the whole wait.
  localparam int PIN_WAIT = 100;

  task automatic barrier_behind_full_slice(bit tracker_full);
    logic [LINE_W-1:0] lines [$];
    logic [LINE_W-1:0] pin_line;
    pos_request        pin;
    pos_request        older [$];
    pos_request        younger [$];
    pos_request        filled [$];
    pos_request        first;
    pos_request        second;
    string             full_part;
    int                slice;
    int                pin_set;
    slice   = $urandom_range(3);
    pin_set = $urandom_range(31);
    wait_idle();
    full_part = tracker_full ? "tracker" : "write buffer";
    $display("case DR-17 with the %s full from cycle %0d, slice %0d", full_part, cycle, slice);

    // the pin is held by the other kind of response than the requests that fill the slice
    pin_line = line_in(slice, pin_set);
    hold_r   = 1'b1;
    hold_b   = 1'b1;
    pin = tracker_full ? make_write(0, line_addr(pin_line)) : make_read(0, line_addr(pin_line));
    send(pin);
    wait_until_dispatched(pin);
    older.push_back(pin);
    if (tracker_full) begin
      for (int set = 0; set < 32; set++) begin
        logic [LINE_W-1:0] set_lines [$];
        lines_in_set(slice, set, (set == pin_set) ? 3 : 4, set_lines);
        lines = {lines, set_lines};
      end
      foreach (lines[index])
        filled.push_back(make_read(index % 2, line_addr(lines[index])));
    end else begin
      for (int index = 0; index < 4; index++) begin
        lines.push_back(line_in(slice, (pin_set + 1 + 8 * index) % 32));
        filled.push_back(make_write(index % 2, line_addr(lines[index])));
      end
      for (int index = 0; index < BUFFER_LINES; index++)
        filled.push_back(make_write(index % 2, line_addr(lines[index % 4])));
    end
    foreach (filled[index]) begin
      send(filled[index]);
      older.push_back(filled[index]);
    end
    foreach (filled[index])
      wait_until_accepted(filled[index], 1000);
    wait_cycles(20);

    first  = make_write(0, line_addr(line_in(slice, (pin_set + 4) % 32)));
    second = make_read(1, line_addr(pin_line));
    send(first);
    wait_until_accepted(first, 1000);
    wait_cycles(10);
    send(second);
    wait_until_accepted(second, 1000);
    wait_cycles(20);
    older.push_back(first);
    older.push_back(second);
    if (first.dispatched || second.dispatched)
      model.fail($sformatf("DR-17: request found no full %s: %s; %s", full_part,
                           dispatch_trace(first), dispatch_trace(second)));

    // the barrier, then younger requests to the other slices
    expect_write_ok(REG_BARRIER, 32'h1, "BARRIER");
    for (int step = 1; step <= 2; step++) begin
      int other;
      other = (slice + step) % 4;
      younger.push_back(make_write(1, line_addr(line_in(other, $urandom_range(31)))));
      if (!tracker_full)
        younger.push_back(make_read(0, line_addr(line_in(other, $urandom_range(31)))));
    end
    foreach (younger[index])
      send(younger[index]);
    foreach (younger[index])
      wait_until_accepted(younger[index], 1000);
    wait_cycles(40);

    // room in the slice again, while the pin holds the second request
    if (tracker_full)
      hold_r = 1'b0;
    else
      hold_b = 1'b0;
    foreach (older[index])
      if (older[index] != second)
        wait_until_dispatched(older[index]);
    wait_cycles(PIN_WAIT);
    if (second.dispatched)
      model.fail($sformatf("DR-17: dispatched while its line was held: %s",
                           dispatch_trace(second)));
    foreach (younger[index])
      if (younger[index].dispatched)
        model.fail($sformatf("DR-17 with the %s full: dispatched while an older request waits for its line: %s; older %s",
                             full_part, dispatch_trace(younger[index]), dispatch_trace(second)));
    hold_r = 1'b0;
    hold_b = 1'b0;
    wait_idle();
    expect_all_before($sformatf("DR-17 with the %s full, barrier passed", full_part), older,
                      younger);
  endtask

  // ==========================================================================
  // Memory read errors
  // ==========================================================================

  // rate of failing R beats given for the run, restored after each case
  int rresp_error_setting;

  // The Lite monitor also judges both reads against the model. The values
  // written out here are known from the case itself.
  task automatic expect_read_errors(int unsigned count, logic [31:0] error, string name);
    wait_cycles(READ_ERROR_LAG + 1);
    expect_reg(REG_READ_ERROR_COUNT, count, {"READ_ERROR_COUNT ", name});
    expect_reg(REG_ERROR, error, {"ERROR ", name});
  endtask

  task automatic read_error_beats();
    pos_request  reads [$];
    int unsigned count;
    bit          port_failed [2];
    $display("case read error beats from cycle %0d", cycle);
    expect_write_ok(REG_ERROR, 32'h7, "ERROR");
    expect_read_errors(0, 32'h0, "after clearing");

    // the lower beat of a whole-line read
    next_rresp_beats.push_back({RESP_OKAY, RESP_SLVERR});
    send(make_read(0, line_addr(random_line())));
    wait_idle();
    expect_read_errors(1, 32'h4, "after one failing beat");

    // the upper beat of a line whose read asked for the lower half only
    next_rresp_beats.push_back({RESP_DECERR, RESP_OKAY});
    send(make_read(1, line_addr(random_line()), 0));
    wait_idle();
    expect_read_errors(2, 32'h4, "after a failing beat of the other half");

    // both beats of one read, WRAP from the upper half
    next_rresp_beats.push_back({RESP_SLVERR, RESP_DECERR});
    send(make_read(1, line_addr(random_line(), 32), 1, 5, BURST_WRAP));
    wait_idle();
    expect_read_errors(4, 32'h4, "after both beats of a read");

    // Reads of both ports together. The memory hands out the responses in
    // its own AR order, so every entry has a failing beat.
    count = 4;
    for (int index = 0; index < 8; index++) begin
      logic [3:0] beats;
      beats = (index % 3 == 0) ? {RESP_OKAY, RESP_DECERR} :
              (index % 3 == 1) ? {RESP_SLVERR, RESP_OKAY} : {RESP_DECERR, RESP_SLVERR};
      count += (beats[1:0] != RESP_OKAY) + (beats[3:2] != RESP_OKAY);
      next_rresp_beats.push_back(beats);
      reads.push_back(make_read(index % 2, line_addr(random_line())));
      send(reads[index]);
    end
    wait_idle();
    port_failed = '{1'b0, 1'b0};
    foreach (reads[index])
      if (reads[index].memory_rresp[0] != RESP_OKAY || reads[index].memory_rresp[1] != RESP_OKAY)
        port_failed[reads[index].port] = 1'b1;
    if (!port_failed[0] || !port_failed[1])
      model.fail("read error beats: the reads of one port met no failing beat");
    expect_read_errors(count, 32'h4, "after reads of both ports");

    // CONTROL does not gate the count
    expect_write_ok(REG_CONTROL, 32'h0, "CONTROL");
    next_rresp.push_back(RESP_DECERR);
    send(make_read(0, line_addr(random_line())));
    wait_idle();
    expect_read_errors(count + 2, 32'h4, "with counting off");
    expect_write_ok(REG_CONTROL, 32'h1, "CONTROL");
    check_status_registers();
  endtask

  // a clear of one ERROR bit leaves the other two and their counts
  task automatic error_bits_apart();
    $display("case ERROR bits cleared apart from cycle %0d", cycle);
    expect_write_ok(REG_ERROR, 32'h7, "ERROR");
    next_bresp.push_back(RESP_SLVERR);
    send(make_write(0, line_addr(random_line())));
    send(make_read(1, line_addr(random_line()), 2));
    next_rresp.push_back(RESP_SLVERR);
    send(make_read(0, line_addr(random_line())));
    wait_idle();
    wait_cycles(10);
    expect_read_errors(2, 32'h7, "with all three bits set");
    expect_reg(REG_ERROR_COUNT, 32'd1, "ERROR_COUNT with all three bits set");

    expect_write_ok(REG_ERROR, 32'h1, "ERROR");
    expect_read_errors(2, 32'h6, "after clearing bit 0");
    expect_reg(REG_ERROR_COUNT, 32'd0, "ERROR_COUNT after clearing bit 0");

    next_bresp.push_back(RESP_DECERR);
    send(make_write(1, line_addr(random_line())));
    wait_idle();
    wait_cycles(10);
    expect_read_errors(2, 32'h7, "after a new write error");
    expect_write_ok(REG_ERROR, 32'h4, "ERROR", 4'he);
    expect_read_errors(2, 32'h7, "after a clear without wstrb[0]");
    expect_write_ok(REG_ERROR, 32'h4, "ERROR", 4'h1);
    expect_reg(REG_READ_ERROR_COUNT, 32'd0, "READ_ERROR_COUNT right after the clear's B");
    expect_read_errors(0, 32'h3, "after clearing bit 2");
    expect_reg(REG_ERROR_COUNT, 32'd1, "ERROR_COUNT after clearing bit 2");
    check_status_registers();

    next_rresp.push_back(RESP_DECERR);
    send(make_read(1, line_addr(random_line())));
    wait_idle();
    expect_write_ok(REG_ERROR, 32'h2, "ERROR");
    expect_read_errors(2, 32'h5, "after clearing bit 1");
    expect_reg(REG_ERROR_COUNT, 32'd1, "ERROR_COUNT after clearing bit 1");
    expect_write_ok(REG_ERROR, 32'h5, "ERROR");
    expect_read_errors(0, 32'h0, "after clearing bits 0 and 2");
    check_status_registers();
  endtask

  // READ_ERROR_COUNT is read-only, and the map ends behind it
  task automatic read_error_register_access();
    logic [31:0] value;
    logic [1:0]  resp;
    $display("case READ_ERROR_COUNT access from cycle %0d", cycle);
    next_rresp_beats.push_back({RESP_OKAY, RESP_DECERR});
    send(make_read(0, line_addr(random_line())));
    wait_idle();
    expect_read_errors(1, 32'h4, "before writes to it");
    expect_reg(REG_READ_ERROR_COUNT | 12'h3, 32'd1, "READ_ERROR_COUNT at an unaligned address");
    lite_write(REG_READ_ERROR_COUNT, 32'hffff_ffff, 4'hf, resp);
    if (resp !== RESP_OKAY)
      model.fail($sformatf("write of READ_ERROR_COUNT answered %0d", resp));
    lite_write(REG_READ_ERROR_COUNT, 32'h0, 4'hf, resp);
    if (resp !== RESP_OKAY)
      model.fail($sformatf("write of READ_ERROR_COUNT answered %0d", resp));
    expect_read_errors(1, 32'h4, "after writes to it");
    lite_read(REG_READ_ERROR_COUNT + 12'h4, value, resp);
    if (resp !== RESP_SLVERR || value !== 32'h0)
      model.fail($sformatf("read of unmapped 034 gave %08h resp %0d", value, resp));
    lite_write(REG_READ_ERROR_COUNT + 12'h4, 32'h0, 4'hf, resp);
    if (resp !== RESP_SLVERR)
      model.fail($sformatf("write of unmapped 034 answered %0d", resp));
    expect_read_errors(1, 32'h4, "after a write to 034");
  endtask

  // A read whose two beats fail is held at the memory while an ERROR write
  // clears bit 2. The beats are released from eight cycles before the write
  // is queued to 24 cycles after, so that they land before the write's
  // handshake, between its handshake and its B, and after its B.
  task automatic read_error_clear_sweep();
    int landed [3];
    landed = '{0, 0, 0};
    $display("case clear of bit 2 against failing beats from cycle %0d", cycle);
    for (int offset = -8; offset <= 24; offset++) begin
      pos_request held;
      lite_op     clear;
      logic [31:0] value;
      logic [1:0]  resp;
      wait_idle();
      expect_write_ok(REG_ERROR, 32'h4, "ERROR");
      hold_r = 1'b1;
      next_rresp_beats.push_back({RESP_DECERR, RESP_SLVERR});
      held = make_read(offset & 1, line_addr(random_line()));
      send(held);
      wait_until_dispatched(held);
      wait_cycles(MEM_LATENCY + 2);
      clear = new(1'b1, REG_ERROR, 32'h4, 4'h1);
      @(posedge lite_clk);
      if (offset < 0) begin
        hold_r = 1'b0;
        wait_cycles(-offset);
        lite_pending.push_back(clear);
      end else begin
        lite_pending.push_back(clear);
        wait_cycles(offset);
        hold_r = 1'b0;
      end
      lite_wait(clear);
      if (clear.resp !== RESP_OKAY)
        model.fail($sformatf("ERROR write answered %0d", clear.resp));
      wait_idle();
      wait_cycles(READ_ERROR_LAG + 1);
      lite_read(REG_READ_ERROR_COUNT, value, resp);
      lite_read(REG_ERROR, value, resp);
      foreach (held.memory_beat_time[half]) begin
        realtime when;
        when = held.memory_beat_time[half];
        landed[(when < clear.accept_time) ? 0 : (when > clear.done_time) ? 2 : 1]++;
      end
      $display("clear of bit 2, release at %0d: beats at %0.3f and %0.3f ns, write accepted at %0.3f and answered at %0.3f ns",
               offset, held.memory_beat_time[0], held.memory_beat_time[1], clear.accept_time,
               clear.done_time);
    end
    $display("clear of bit 2: %0d beats before the write, %0d between, %0d after its B",
             landed[0], landed[1], landed[2]);
    if (landed[0] == 0 || landed[1] == 0 || landed[2] == 0)
      model.fail("clear of bit 2: the sweep missed one of the three outcomes");
  endtask

  // a clear of bit 2 in mid-stream, with every beat failing and the beats
  // of different reads interleaved
  task automatic read_error_clear_in_stream();
    logic [31:0] value;
    logic [1:0]  resp;
    bit          shuffle_setting;
    $display("case clear of bit 2 in a stream of failing beats from cycle %0d", cycle);
    shuffle_setting  = u_memory.shuffle;
    u_memory.shuffle = 1'b1;
    rresp_error_pct  = 100;
    for (int index = 0; index < 400; index++) begin
      pos_request req;
      req = make_read(index % 2, line_addr(random_line()), index % 5 == 0 ? 0 : 1);
      req.not_before = cycle + longint'(index);
      send(req);
    end
    for (int round = 0; round < 3; round++) begin
      wait_cycles(60);
      lite_read(REG_READ_ERROR_COUNT, value, resp);
      expect_write_ok(REG_ERROR, 32'h4, "ERROR");
      lite_read(REG_READ_ERROR_COUNT, value, resp);
      lite_read(REG_ERROR, value, resp);
    end
    wait_idle();
    rresp_error_pct  = rresp_error_setting;
    u_memory.shuffle = shuffle_setting;
    wait_cycles(READ_ERROR_LAG + 1);
    lite_read(REG_READ_ERROR_COUNT, value, resp);
    lite_read(REG_ERROR, value, resp);
  endtask

  // Every beat fails while a stream of reads runs. The memory R channel
  // carries one beat a cycle, so the count passes 0xFFFF after about 65,500
  // cycles and must hold there for the last 2,500 beats.
  localparam int SATURATING_READS = 34000;

  task automatic read_error_saturation();
    pos_request      last;
    longint unsigned start;
    logic [31:0]     value;
    logic [1:0]      resp;
    $display("case READ_ERROR_COUNT saturation from cycle %0d", cycle);
    expect_write_ok(REG_ERROR, 32'h4, "ERROR");
    rresp_error_pct = 100;
    start = cycle + 4;
    for (int index = 0; index < SATURATING_READS; index++) begin
      last = make_read(index % 2, line_addr(random_line()));
      last.not_before = start + longint'(index);
      send(last);
    end
    for (int waited = 0; waited < 60 && !last.done; waited++) begin
      wait_cycles(2000);
      lite_read(REG_READ_ERROR_COUNT, value, resp);
      $display("saturation: READ_ERROR_COUNT %0d in cycle %0d", value, cycle);
    end
    wait_idle();
    rresp_error_pct = rresp_error_setting;
    expect_read_errors(COUNT_MAX, 32'h4, "after the stream");
    next_rresp.push_back(RESP_SLVERR);
    send(make_read(1, line_addr(random_line())));
    wait_idle();
    expect_read_errors(COUNT_MAX, 32'h4, "after one more failing read");
    expect_write_ok(REG_ERROR, 32'h4, "ERROR");
    expect_read_errors(0, 32'h0, "after clearing a saturated count");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  string test_name;
  int    seed;

  // One 64-byte request per cycle, alternating ports, reads and writes
  // alternating on each port. The memory port's W and R channels are exactly
  // full at this load, so a lost cycle is never made up: the first 64
  // requests are offered back to back to fill the block's queues first.
  localparam int HEAD_START       = 64;
  localparam int OCCUPANCY_GROWTH = 16;
  localparam int RATE_GOAL        = 1000;
  localparam int DISPATCH_GOAL    = 10;

  task automatic run_workload();
    longint unsigned start;
    longint unsigned base_lines;
    longint unsigned base_inside;
    longint unsigned end_lines;
    longint unsigned end_inside;
    longint unsigned rate;
    longint unsigned base_r;
    longint unsigned base_w;
    longint unsigned base_ar;
    longint unsigned base_aw;
    int              requests;
    requests = 12400 + HEAD_START;
    start    = cycle + 8;
    for (int index = 0; index < requests; index++) begin
      pos_request req;
      int         port;
      bit         write;
      port  = index % 2;
      write = (index / 2) % 2;
      if (write)
        req = make_write(port, line_addr(random_line()));
      else
        req = make_read(port, line_addr(random_line()));
      req.not_before = start + longint'(index < HEAD_START ? 0 : index - HEAD_START);
      send(req);
    end
    wait (cycle >= start + 2000);
    base_lines  = model.lines_completed;
    base_inside = model.inside_block();
    base_r      = u_memory.r_busy;
    base_w      = u_memory.w_busy;
    base_ar     = u_memory.ar_count;
    base_aw     = u_memory.aw_count;
    wait (cycle >= start + 12000);
    end_lines  = model.lines_completed;
    end_inside = model.inside_block();
    rate = (end_lines - base_lines) * 1000 / 10000;
    $display("FIGURE requests_per_kcycle %0d", rate);
    $display("workload: %0d line transfers in 10000 cycles, %0d requests inside at the start of the window, %0d at its end",
             end_lines - base_lines, base_inside, end_inside);
    $display("workload: memory port R busy %0d, W busy %0d cycles, %0d AR and %0d AW",
             u_memory.r_busy - base_r, u_memory.w_busy - base_w,
             u_memory.ar_count - base_ar, u_memory.aw_count - base_aw);
    if (end_inside > base_inside + OCCUPANCY_GROWTH)
      model.fail($sformatf("requests inside the block grew from %0d to %0d over the window",
                           base_inside, end_inside));
    if (rate < RATE_GOAL)
      model.fail($sformatf("%0d line transfers per 1000 cycles, below the goal of %0d", rate,
                           RATE_GOAL));
    wait_idle();
  endtask

  // cycles from the ingress handshake to the memory-port handshake, idle block
  task automatic run_first_dispatch();
    int worst;
    worst = 0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int kind = 0; kind < 2; kind++) begin
        pos_request req;
        realtime    from;
        int         cycles;
        int         port;
        port = (slice + kind) % 2;
        wait_idle();
        wait_cycles(40);
        if (kind == 1)
          req = make_write(port, line_addr(line_in(slice, $urandom_range(31))));
        else
          req = make_read(port, line_addr(line_in(slice, $urandom_range(31))));
        send(req);
        wait_until_done(req);
        wait_until_dispatched(req);
        from = req.accept_time;
        if (req.write && req.wlast_time > from)
          from = req.wlast_time;
        cycles = int'((req.dispatch_time - from) / period_ns + 0.5);
        $display("first dispatch: slice %0d %s port %0d: %0d cycles", slice,
                 req.write ? "write" : "read", port, cycles);
        if (cycles > worst)
          worst = cycles;
      end
    end
    wait_idle();
    $display("FIGURE first_dispatch_cycles %0d", worst);
    if (worst > DISPATCH_GOAL)
      model.fail($sformatf("first dispatch took %0d cycles, above the goal of %0d", worst,
                           DISPATCH_GOAL));
  endtask

  // same-line order, the link race, a full set, half lines and completions
  task automatic run_ordering();
    logic [31:0] parks_before;
    logic [31:0] parks_after;

    // write buffers filled from empty, again after a core reset with the bursts moved
    fill_write_buffers(12);
    core_reset_pulse(CORE_RESET_MIN, 0.3 * period_ns);
    wait_cycles(TABLE_CLEAR + 16);
    fill_write_buffers(6);

    // same line from both ports, and reads after acknowledged writes
    for (int round = 0; round < 6; round++) begin
      logic [LINE_W-1:0] line;
      pos_request        first;
      pos_request        second;
      line  = random_line();
      first = make_write(round % 2, line_addr(line), 1, 5, BURST_INCR, round > 2);
      send(first);
      send(make_read(round % 2, line_addr(line)));
      send(make_write(1 - round % 2, line_addr(line)));
      send(make_read(1 - round % 2, line_addr(line)));
      wait_until_done(first);
      second = make_read(1 - round % 2, line_addr(line));
      send(second);
      send(make_write(round % 2, line_addr(line)));
      wait_idle();
    end

    // One ID on every request of both ports. The first read of each port
    // waits behind a held write of its line, so that the later reads and
    // writes to other lines finish first at the memory.
    begin
      logic [ID_W-1:0]   shared_id;
      logic [LINE_W-1:0] lines [6];
      pos_request        sent [$];
      shared_id = 12'($urandom_range(4095));
      foreach (lines[index])
        lines[index] = random_line();
      hold_b = 1'b1;
      for (int port = 0; port < 2; port++) begin
        sent.push_back(make_write(port, line_addr(lines[port])));
        sent.push_back(make_read(port, line_addr(lines[port])));
      end
      for (int index = 0; index < 12; index++)
        sent.push_back((index % 3 == 2) ? make_write(index % 2, line_addr(lines[2 + index % 4]))
                                        : make_read(index % 2, line_addr(lines[2 + index % 4])));
      foreach (sent[index]) begin
        sent[index].id = shared_id;
        send(sent[index]);
      end
      wait_cycles(MEM_LATENCY + 40);
      hold_b = 1'b0;
      wait_idle();
    end

    // The old tail's completion is swept across the hit that links behind
    // it, from eight cycles before the follower is sent to ten cycles after
    // it is accepted, which covers the retire landing in each cycle around
    // the allocate whatever the completion path's latency. Every slice gets
    // the whole sweep.
    for (int sweep = 0; sweep < 8; sweep++) begin
      int tail_kind;
      tail_kind = sweep / 4;
      for (int delay = -8; delay <= 10; delay++) begin
        logic [LINE_W-1:0] line;
        pos_request        tail;
        pos_request        follower;
        line = line_in(sweep % 4, $urandom_range(31));
        if (tail_kind == 0) begin
          hold_b = 1'b1;
          tail = make_write(0, line_addr(line));
        end else begin
          hold_r = 1'b1;
          tail = make_read(0, line_addr(line));
        end
        send(tail);
        wait_until_dispatched(tail);
        if (tail.write)
          wait_until_done(tail);

        // the tail's response is due by now and waits only for the release
        wait_cycles(MEM_LATENCY + 4);
        follower = (delay % 2) ? make_write(1, line_addr(line)) : make_read(1, line_addr(line));
        if (delay < 0) begin
          hold_b = 1'b0;
          hold_r = 1'b0;
          wait_cycles(-delay);
          send(follower);
        end else begin
          send(follower);
          for (int waited = 0; waited < 200 && !follower.accepted; waited++)
            @(posedge core_clk);
          wait_cycles(delay);
          hold_b = 1'b0;
          hold_r = 1'b0;
        end
        wait_idle();
      end
    end

    // the old tail's row read before its link lands
    for (int slice = 0; slice < 4; slice++)
      for (int kind = 0; kind < 2; kind++)
        late_link_sweep(slice, kind, kind ^ (slice % 2));

    // second followers behind a completing read, and new requests to a
    // line whose table clear is in flight
    sweep_two_followers("MC-1", 1'b0, 1'b0, 1'b0);
    sweep_two_followers("MC-2", 1'b1, 1'b1, 1'b1);
    sweep_two_followers("MC-2 behind a read", 1'b0, 1'b1, 1'b1);

    // six requests to one set of one slice, with a hit in that set
    read_counter(REG_PARKS, parks_before);
    begin
      logic [LINE_W-1:0] lines [5];
      int                slice;
      int                set;
      slice = $urandom_range(3);
      set   = $urandom_range(31);
      foreach (lines[index])
        lines[index] = line_in(slice, set);
      hold_r = 1'b1;
      hold_b = 1'b1;
      send(make_write(0, line_addr(lines[0])));
      send(make_read(1, line_addr(lines[1])));
      send(make_write(0, line_addr(lines[2])));
      send(make_read(1, line_addr(lines[3])));
      wait_cycles(30);
      send(make_read(0, line_addr(lines[4])));
      wait_cycles(4);
      send(make_write(1, line_addr(lines[0])));
      send(make_write(1, line_addr(lines[4])));
      wait_cycles(60);
      hold_r = 1'b0;
      hold_b = 1'b0;
      wait_idle();
    end
    read_counter(REG_PARKS, parks_after);
    if (parks_after == parks_before)
      model.fail("a miss into a full set was not counted as parked");

    // a full park queue, and a parked line asked for again
    full_park_queue();
    park_then_same_line();

    // single beats to each half, WRAP from the upper half, narrow beats
    for (int port = 0; port < 2; port++) begin
      logic [LINE_W-1:0] line;
      pos_request        last_write;
      line = random_line();
      send(make_write(port, line_addr(line, 0), 0));
      last_write = make_write(port, line_addr(line, 32), 0);
      send(last_write);
      wait_until_done(last_write);
      send(make_read(port, line_addr(line, 0), 0));
      send(make_read(port, line_addr(line, 32), 0));
      send(make_read(port, line_addr(line, 0), 1));
      send(make_read(port, line_addr(line, 32), 1, 5, BURST_WRAP));
      send(make_read(port, line_addr(line, 0), 1, 5, BURST_WRAP));
      last_write = make_write(port, line_addr(line, 32), 1, 5, BURST_WRAP, 1'b1);
      send(last_write);
      wait_until_done(last_write);
      send(make_read(port, line_addr(line, 0), 1));
      send(make_read(port, line_addr(line, 32 + 7), 0));
      send(make_write(port, line_addr(line, 32 + 8), 0, 2));
      last_write = make_write(port, line_addr(line, 3), 0, 0);
      send(last_write);
      wait_until_done(last_write);
      send(make_read(port, line_addr(line, 32 + 8), 0, 2));
      send(make_read(port, line_addr(line, 32), 1, 5, BURST_WRAP));
      send(make_write(port, line_addr(line, 32), 0, 5, BURST_INCR, 1'b1));
      send(make_read(1 - port, line_addr(line, 0), 1));
      wait_idle();
    end

    // back-to-back R and B completions into one slice
    begin
      int            slice;
      pos_request    sent [$];
      slice = $urandom_range(3);
      hold_r = 1'b1;
      hold_b = 1'b1;
      for (int index = 0; index < 72; index++) begin
        pos_request req;
        if (index % 3 == 2)
          req = make_read(index % 2, line_addr(line_in(slice, index % 32)));
        else
          req = make_write(index % 2, line_addr(line_in(slice, index % 32)));
        send(req);
        sent.push_back(req);
      end
      foreach (sent[index])
        wait_until_dispatched(sent[index]);
      wait_cycles(4);
      hold_r = 1'b0;
      hold_b = 1'b0;
      wait_idle();
    end

    // Every slice is filled past its write buffer and its tracker. Six lines
    // get a held write at their head and eleven writes behind it, six more a
    // held read and eleven reads, so the ingress must stall.
    for (int slice = 0; slice < 4; slice++) begin
      logic [LINE_W-1:0] lines [12];
      hold_r = 1'b1;
      hold_b = 1'b1;
      foreach (lines[index]) begin
        lines[index] = line_in(slice, (3 * index + slice) % 32);
        if (index < 6)
          send(make_read(index % 2, line_addr(lines[index])));
        else
          send(make_write(index % 2, line_addr(lines[index])));
      end
      wait_cycles(20);
      for (int round = 0; round < 11; round++)
        foreach (lines[index])
          if (index < 6)
            send(make_write((index + round) % 2, line_addr(lines[index]), 1, 5, BURST_INCR,
                            round % 3 == 0));
          else
            send(make_read((index + round) % 2, line_addr(lines[index])));
      wait_cycles(200);
      hold_r = 1'b0;
      hold_b = 1'b0;
      wait_idle();
    end

    // A write that hits waits for its data after the request ahead of it
    // completes, and a read behind it sees its data.
    for (int slice = 0; slice < 4; slice++) begin
      logic [LINE_W-1:0] line;
      pos_request        head;
      pos_request        late;
      line = line_in(slice, $urandom_range(31));
      hold_r = 1'b1;
      head = make_read(0, line_addr(line));
      send(head);
      wait_until_dispatched(head);
      late = make_write(1, line_addr(line));
      late.w_hold = 1'b1;
      send(late);
      send(make_read(0, line_addr(line)));
      wait_cycles(10);
      hold_r = 1'b0;
      wait_cycles(40);
      if (late.dispatched)
        model.fail($sformatf("%s reached memory before its data", late.describe()));
      late.w_hold = 1'b0;
      wait_idle();
    end

    // Writes without data wait at the head of their lines. Held reads of
    // other lines fill the lowest tracker entries first, so that over the
    // rounds every entry of each slice holds such a write. Partial strobes
    // show a line whose strobes another write changed.
    for (int slice = 0; slice < 4; slice++) begin
      for (int filled = 0; filled < TRACKER_FILL; filled += 8) begin
        pos_request late [$];
        hold_r = 1'b1;
        for (int index = 0; index < filled; index++)
          send(make_read(index % 2, line_addr(line_in(slice, index % 32))));
        for (int index = 0; index < 8; index++) begin
          pos_request req;
          req = make_write(index % 2, line_addr(line_in(slice, (index * 4 + filled) % 32)), 1, 5,
                           BURST_INCR, 1'b1);
          req.w_hold = 1'b1;
          send(req);
          late.push_back(req);
        end
        for (int waited = 0; waited < 400 && !late[7].accepted; waited++)
          @(posedge core_clk);
        wait_cycles(30);
        foreach (late[index])
          if (late[index].dispatched)
            model.fail($sformatf("%s reached memory before its data", late[index].describe()));
        foreach (late[index])
          late[index].w_hold = 1'b0;
        wait_cycles(20);
        hold_r = 1'b0;
        wait_idle();
      end
    end

    // A write that hits waits for its data after the request ahead of it
    // completes. Each round holds four writes at the memory, then adds four
    // reads to chains behind held reads, then four writes without data that
    // hit the held writes. The chains keep their entries, so the writes
    // without data move up the tracker round by round. These writes fail at
    // the memory, and the reads that later take their entries must not count
    // as failed writes.
    for (int slice = 0; slice < 4; slice++) begin
      logic [LINE_W-1:0]     chains [4];
      bit [TRACKER_FILL-1:0] reached;
      int                    first_set;
      wait_idle();
      reached   = '0;
      hold_r    = 1'b1;
      first_set = $urandom_range(31);
      foreach (chains[index])
        chains[index] = line_in(slice, (first_set + 8 * index) % 32);
      for (int round = 0; round <= 28; round++) begin
        pos_request spacers [$];
        pos_request anchors [$];
        pos_request fillers [$];
        pos_request late [$];

        // two spacers take the entries on offer and free them again
        for (int index = 0; index < 2 && round < 28; index++) begin
          logic [LINE_W-1:0] line;
          line = line_in(slice, (first_set + 2 + index) % 32);
          spacers.push_back(make_write(index, line_addr(line)));
          send(spacers[index]);
        end
        foreach (spacers[index])
          wait_until_retired(spacers[index]);

        hold_b = 1'b1;
        for (int index = 0; index < 4; index++) begin
          logic [LINE_W-1:0] line;
          line = line_in(slice, (first_set + 4 + round + 8 * index) % 32);
          anchors.push_back(make_write(index % 2, line_addr(line)));
          send(anchors[index]);
        end
        foreach (anchors[index])
          wait_until_dispatched(anchors[index]);

        for (int index = 0; index < 4 && round < 28; index++) begin
          fillers.push_back(make_read(index % 2, line_addr(chains[index])));
          send(fillers[index]);
        end
        foreach (fillers[index])
          wait_until_accepted(fillers[index]);
        wait_cycles(6);

        foreach (anchors[index]) begin
          late.push_back(make_write(index % 2, line_addr(anchors[index].line), 1, 5, BURST_INCR,
                                    round % 3 == 0));
          late[index].w_hold = 1'b1;
          send(late[index]);
        end
        foreach (late[index])
          wait_until_accepted(late[index]);
        wait_cycles(10);

        hold_b = 1'b0;
        foreach (anchors[index])
          wait_until_retired(anchors[index]);
        wait_cycles(12);
        foreach (late[index])
          if (late[index].dispatched)
            model.fail($sformatf("%s reached memory before its data",
                                 late[index].describe()));
        foreach (late[index]) begin
          next_bresp.push_back(RESP_SLVERR);
          late[index].w_hold = 1'b0;
        end
        foreach (late[index]) begin
          wait_until_retired(late[index]);
          reached[late[index].memory_id[13:7]] = 1'b1;
        end
      end
      hold_r = 1'b0;
      wait_idle();
      wait_cycles(10);
      check_status_registers();
      expect_write_ok(REG_ERROR, 32'h1, "ERROR");
      model.clear_errors(1'b1, 1'b0);
      $display("late writes behind a hit reached %0d of %0d tracker entries of slice %0d",
               $countones(reached), TRACKER_FILL, slice);
    end

    // late writes at the head of their beat queue, on every tracker entry
    for (int slice = 0; slice < 4; slice++) begin
      bit [TRACKER_FILL-1:0] reached;
      reached = '0;
      late_data_every_entry(slice, reached);
      $display("late writes at the head of their beat queue reached %0d of %0d tracker entries of slice %0d",
               $countones(reached), TRACKER_FILL, slice);
    end

    // Each sequence slot of both ports in turn holds a write whose data comes
    // late while every older write of its port has been answered.
    for (int slot = 0; slot < SEQUENCE_SLOTS; slot++) begin
      pos_request late [2];
      foreach (late[port]) begin
        late[port] = make_write(port, line_addr(random_line()));
        late[port].w_delay = 8;
        send(late[port]);
      end
      foreach (late[port])
        wait_until_done(late[port]);
    end

    // collisions in a few sets, with random bursts and stalls
    make_pool(10, 3);
    valid_gap_pct = 20;
    ready_low_pct = 20;
    random_traffic(400, 1'b0, 300);
    wait_idle();
    valid_gap_pct = 0;
    ready_low_pct = 0;
  endtask

  // barriers with writes still lacking data, and illegal bursts
  task automatic run_barrier();
    // A write without data holds every younger epoch. Each epoch gets one
    // request, so that four epochs are kept and a fourth barrier must wait.
    begin
      pos_request held;
      pos_request younger [$];
      lite_op     fourth;
      held = make_write(0, line_addr(line_in(0, $urandom_range(31))));
      held.w_hold = 1'b1;
      send(held);
      for (int waited = 0; waited < 200 && !held.accepted; waited++)
        @(posedge core_clk);
      wait_cycles(4);
      for (int epoch = 1; epoch <= 3; epoch++) begin
        expect_write_ok(REG_BARRIER, 32'h1, "BARRIER");
        expect_reg(REG_STATUS, {28'd0, 3'(epoch), 1'b1}, "STATUS with barriers open",
                   32'h10f);
        younger.push_back(make_read(epoch % 2, line_addr(line_in(epoch, $urandom_range(31)))));
        send(younger[younger.size() - 1]);
        if (epoch == 1) begin
          younger.push_back(make_write(1, line_addr(line_in(2, $urandom_range(31)))));
          send(younger[younger.size() - 1]);
        end
        wait_cycles(20);
      end
      fourth = new(1'b1, REG_BARRIER, 32'h1, 4'hf);
      lite_pending.push_back(fourth);
      wait_cycles(60);
      if (fourth.done)
        model.fail("a barrier with four epochs kept was answered before the oldest drained");
      foreach (younger[index])
        if (younger[index].dispatched)
          model.fail($sformatf("%s passed an open barrier", younger[index].describe()));
      held.w_hold = 1'b0;
      lite_wait(fourth);
      if (fourth.resp !== RESP_OKAY)
        model.fail($sformatf("fourth barrier answered %0d", fourth.resp));
      wait_idle();
      wait_cycles(10);
      expect_reg(REG_STATUS, 32'h0, "STATUS after the barriers closed", 32'h10f);
    end

    // requests held at the ingress by a full slice when a barrier is written
    barrier_behind_full_slice(1'b1);
    barrier_behind_full_slice(1'b0);

    // a barrier on an idle block
    expect_write_ok(REG_BARRIER, 32'h1, "BARRIER");
    wait_cycles(10);
    expect_reg(REG_STATUS, 32'h0, "STATUS after an idle barrier", 32'h10f);
    expect_reg(REG_BARRIER, 32'h0, "BARRIER");

    // illegal bursts between legal ones, W beats drained
    begin
      logic [LINE_W-1:0] line;
      line = random_line();
      for (int port = 0; port < 2; port++) begin
        send(make_write(port, line_addr(line), 1));
        send(make_write(port, line_addr(line, 32), 1));
        send(make_read(port, line_addr(line, 32), 1));
        send(make_write(port, line_addr(line), 3));
        send(make_read(port, line_addr(line), 2));
        send(make_read(port, line_addr(line), 0, 5, BURST_FIXED));
        send(make_write(port, line_addr(line), 0, 5, BURST_WRAP));
        send(make_read(port, line_addr(line), 0, 6));
        send(make_write(port, line_addr(line), 1, 2));
        send(make_read(port, line_addr(line), 0, 5, 2'b11));
        send(make_write(port, line_addr(line), 0));
        send(make_read(port, line_addr(line), 1));
      end
      wait_idle();
      expect_reg(REG_ERROR, 32'h2, "ERROR after illegal bursts");
      expect_write_ok(REG_ERROR, 32'h2, "ERROR", 4'h0);
      expect_reg(REG_ERROR, 32'h2, "ERROR after a write without strobes");
      expect_write_ok(REG_ERROR, 32'h2, "ERROR");
      model.clear_errors(1'b0, 1'b1);
      expect_reg(REG_ERROR, 32'h0, "ERROR after clearing");
    end

    // barriers in random traffic
    make_pool(12, 4);
    for (int round = 0; round < 6; round++) begin
      random_traffic(60, 1'b1, 80);
      wait_cycles($urandom_range(5, 60));
      expect_write_ok(REG_BARRIER, 32'h1, "BARRIER");
    end
    wait_idle();
    wait_cycles(10);
    expect_reg(REG_STATUS, 32'h0, "STATUS after random barriers", 32'h10f);
  endtask

  // registers, counters and the memory error status
  task automatic run_lite();
    logic [31:0] value;
    logic [1:0]  resp;
    logic [LINE_W-1:0] line_a;
    logic [LINE_W-1:0] line_b;
    logic [11:0]       unmapped [5];

    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_CONTROL, 32'h1, "CONTROL");
    expect_reg(REG_STATUS, 32'h0, "STATUS", 32'h10f);
    expect_reg(REG_ERROR, 32'h0, "ERROR");
    expect_reg(REG_ERROR_COUNT, 32'h0, "ERROR_COUNT");
    expect_reg(REG_READ_ERROR_COUNT, 32'h0, "READ_ERROR_COUNT");
    expect_reg(REG_BARRIER, 32'h0, "BARRIER");
    for (int counter = 0; counter < 4; counter++)
      expect_reg(REG_READS + 12'(4 * counter), 32'h0, "counter after reset");

    // offsets outside the map
    unmapped = '{12'h034, 12'h03c, 12'h100, 12'h7fc, 12'hffc};
    foreach (unmapped[index]) begin
      logic [11:0] addr;
      addr = unmapped[index];
      lite_read(addr, value, resp);
      if (resp !== RESP_SLVERR || value !== 32'h0)
        model.fail($sformatf("read of unmapped %03h gave %08h resp %0d", addr, value, resp));
      lite_write(addr, 32'hffff_ffff, 4'hf, resp);
      if (resp !== RESP_SLVERR)
        model.fail($sformatf("write of unmapped %03h answered %0d", addr, resp));
    end
    expect_write_ok(REG_ID, 32'h0, "ID");
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    expect_reg(REG_ID | 12'h3, ID_VALUE, "ID at an unaligned address");

    // counters with certain hits: each second request meets a held first
    hold_r = 1'b1;
    hold_b = 1'b1;
    line_a = random_line();
    line_b = random_line();
    send(make_write(0, line_addr(line_a)));
    send(make_read(1, line_addr(line_b)));
    wait_cycles(30);
    send(make_write(1, line_addr(line_a)));
    send(make_read(0, line_addr(line_b)));
    send(make_read(1, line_addr(line_b), 0));
    wait_cycles(30);
    hold_r = 1'b0;
    hold_b = 1'b0;
    wait_idle();
    check_status_registers();
    expect_reg(REG_HITS, 32'd3, "HITS");
    expect_reg(REG_PARKS, 32'd0, "PARKS");

    // counting off, a strobe-less write, counting on, clearing
    expect_write_ok(REG_CONTROL, 32'h0, "CONTROL");
    expect_reg(REG_CONTROL, 32'h0, "CONTROL");
    send(make_write(0, line_addr(random_line())));
    send(make_read(1, line_addr(random_line())));
    wait_idle();
    check_status_registers();
    expect_write_ok(REG_CONTROL, 32'h1, "CONTROL", 4'h0);
    expect_reg(REG_CONTROL, 32'h0, "CONTROL after a write without strobes");
    expect_write_ok(REG_CONTROL, 32'h1, "CONTROL");
    send(make_write(1, line_addr(random_line())));
    wait_idle();
    check_status_registers();
    expect_write_ok(REG_CONTROL, 32'h3, "CONTROL");
    expect_reg(REG_CONTROL, 32'h1, "CONTROL after clearing counters");
    wait_cycles(8);
    check_status_registers();
    expect_reg(REG_HITS, 32'd0, "HITS after clearing");

    // memory write errors after the early response: SLVERR, then DECERR
    next_bresp.push_back(RESP_SLVERR);
    send(make_write(0, line_addr(random_line())));
    wait_idle();
    wait_cycles(10);
    check_status_registers();
    next_bresp.push_back(RESP_DECERR);
    send(make_write(1, line_addr(random_line(), 32), 0));
    wait_idle();
    wait_cycles(10);
    check_status_registers();
    expect_write_ok(REG_ERROR, 32'h1, "ERROR", 4'h0);
    wait_cycles(8);
    check_status_registers();
    expect_write_ok(REG_ERROR, 32'h1, "ERROR");
    wait_cycles(8);
    check_status_registers();
    next_bresp.push_back(RESP_DECERR);
    send(make_write(0, line_addr(random_line())));
    wait_idle();
    wait_cycles(10);
    check_status_registers();

    // read errors from memory reach the ingress response
    next_rresp.push_back(RESP_SLVERR);
    send(make_read(0, line_addr(random_line())));
    next_rresp.push_back(RESP_DECERR);
    send(make_read(1, line_addr(random_line(), 32), 0));
    wait_idle();
    check_status_registers();

    // memory read errors in ERROR bit 2 and READ_ERROR_COUNT
    read_error_beats();
    error_bits_apart();
    read_error_register_access();
    read_error_clear_sweep();
    read_error_clear_in_stream();
    read_error_saturation();
    check_status_registers();
  endtask

  // pass-through with resets of its own at the minimum length
  task automatic run_passthrough();
    make_pool(8, 2);
    random_traffic(100, 1'b0, 400);
    for (int round = 0; round < 6; round++) begin
      repeat ($urandom_range(20, 120)) @(posedge pt_clk);
      #(0.13 + 0.1 * round);
      pt_rst_n = 1'b0;
      #(PT_RESET_MIN * 1.0);
      pt_rst_n = 1'b1;
    end
    repeat (200) @(posedge pt_clk);
    wait_idle();
  endtask

  // core reset alone in mid-traffic, then an access in the first cycle after
  task automatic run_reset_core();
    pos_request      firsts [$];
    longint unsigned released;
    for (int round = 0; round < 8; round++) begin
      make_pool(8, 2);
      random_traffic(80, round % 2, 60);
      wait_cycles($urandom_range(3, 50));
      @(posedge core_clk);
      #(0.05 + (period_ns - 0.1) * $urandom_range(100) / 100.0);
      assert_core_reset();
      #(CORE_RESET_MIN * period_ns);

      // queued while in reset, so presented from the first cycle after it
      firsts.delete();
      for (int index = 0; index < 4; index++) begin
        pos_request req;
        req = (index % 2) ? make_write(index / 2, line_addr(pool[index]))
                          : make_read(index / 2, line_addr(pool[index]));
        send(req);
        firsts.push_back(req);
      end
      release_core_reset();
      released = cycle;
      wait_idle();
      foreach (firsts[index])
        if (firsts[index].accept_cycle > released + 50)
          model.fail($sformatf("%s accepted %0d cycles after core reset", firsts[index].describe(),
                               firsts[index].accept_cycle - released));
      check_status_registers();
      expect_reg(REG_STATUS, 32'h0, "STATUS after core reset", 32'h10f);
    end

    // a reset between the two W beats of a write, then writes to its line
    for (int port = 0; port < 2; port++) begin
      logic [LINE_W-1:0] line;
      pos_request        split;
      line  = random_line();
      split = make_write(port, line_addr(line));
      split.w_split = 1'b1;
      send(split);
      for (int waited = 0; waited < 200 && split.w_beats_in == 0; waited++)
        @(posedge core_clk);
      wait_cycles(6);
      #(0.3 * period_ns);
      assert_core_reset();
      #(CORE_RESET_MIN * period_ns);
      send(make_write(port, line_addr(line)));
      send(make_write(port, line_addr(line, 32), 0));
      send(make_read(1 - port, line_addr(line)));
      release_core_reset();
      wait_idle();
      send(make_read(port, line_addr(line)));
      wait_idle();
    end

    // read errors cleared by a core reset, on an idle block and with
    // failing beats in flight
    for (int round = 0; round < 2; round++) begin
      $display("case read errors and a core reset from cycle %0d, round %0d", cycle, round);
      next_rresp_beats.push_back({RESP_DECERR, RESP_OKAY});
      next_rresp.push_back(RESP_SLVERR);
      send(make_read(0, line_addr(random_line())));
      send(make_read(1, line_addr(random_line())));
      wait_idle();
      expect_read_errors(3, 32'h4, "before the core reset");
      if (round == 1) begin
        rresp_error_pct = 100;
        make_pool(8, 2);
        random_traffic(60, 1'b0, 40);
        wait_cycles(30);
      end
      core_reset_pulse(CORE_RESET_MIN, 0.4 * period_ns);
      rresp_error_pct = rresp_error_setting;
      expect_read_errors(0, 32'h0, "after the core reset");
      next_rresp.push_back(RESP_DECERR);
      send(make_read(1, line_addr(random_line())));
      wait_idle();
      expect_read_errors(2, 32'h4, "after the core reset and a failing read");
      expect_write_ok(REG_ERROR, 32'h4, "ERROR");
      check_status_registers();
    end
  endtask

  // Lite reset alone, and core reset in each phase of a Lite transfer. The
  // access is queued at a lite_clk edge and the reset falls 0.1 ns plus a
  // whole number of core_clk half-periods later, so that twelve offsets run
  // from before the handshake to after the response.
  task automatic run_reset_lite();
    for (int offset = 0; offset < 12; offset++) begin
      lite_op  op;
      lite_op  first;
      realtime released;
      make_pool(6, 2);
      random_traffic(30, 1'b0, 40);
      op = new(offset % 3 != 2, (offset % 3 == 0) ? REG_BARRIER :
                                (offset % 3 == 1) ? REG_CONTROL : REG_STATUS, 32'h1, 4'hf);
      @(posedge lite_clk);
      lite_pending.push_back(op);
      #(0.1 + offset * period_ns / 2.0);
      assert_lite_reset();
      #(LITE_RESET_MIN * 2.0 * period_ns);
      first = new(1'b0, REG_ID, '0, '0);
      lite_pending.push_back(first);
      lite_rst_n = 1'b1;
      released = $realtime;
      lite_wait(first);
      if (first.resp !== RESP_OKAY || first.rdata !== ID_VALUE)
        model.fail($sformatf("first Lite read after Lite reset gave %08h resp %0d",
                             first.rdata, first.resp));
      if (first.accept_time > released + 9 * 2.0 * period_ns)
        model.fail("Lite port opened later than 8 cycles after Lite reset");
      expect_reg(REG_CONTROL, 32'h1, "CONTROL after Lite reset");
      wait_idle();
      check_status_registers();
    end

    for (int offset = 0; offset < 12; offset++) begin
      lite_op  op;
      lite_op  blocked;
      realtime released;
      make_pool(6, 2);
      random_traffic(30, 1'b0, 40);
      op = new(offset % 3 != 2, (offset % 3 == 0) ? REG_BARRIER :
                                (offset % 3 == 1) ? REG_CONTROL : REG_STATUS, 32'h1, 4'hf);
      @(posedge lite_clk);
      lite_pending.push_back(op);
      #(0.1 + offset * period_ns / 2.0);
      assert_core_reset();
      #(8 * period_ns);
      blocked = new(1'b0, REG_ID, '0, '0);
      lite_pending.push_back(blocked);
      #((CORE_RESET_MIN - 8) * period_ns);
      release_core_reset();
      released = $realtime;
      lite_wait(op);
      lite_wait(blocked);
      if (op.addr == REG_BARRIER ? (op.resp !== RESP_OKAY && op.resp !== RESP_SLVERR)
                                 : op.resp !== RESP_OKAY)
        model.fail($sformatf("Lite %s of %03h across a core reset answered %0d",
                             op.write ? "write" : "read", op.addr, op.resp));
      if (blocked.accept_time < released)
        model.fail("Lite port accepted an access while the core was in reset");
      if (blocked.accept_time > released + 29 * 2.0 * period_ns)
        model.fail("Lite port opened later than 28 cycles after core reset");
      if (blocked.resp !== RESP_OKAY || blocked.rdata !== ID_VALUE)
        model.fail($sformatf("Lite read after core reset gave %08h resp %0d", blocked.rdata,
                             blocked.resp));
      expect_write_ok(REG_CONTROL, 32'h1, "CONTROL");
      wait_idle();
      check_status_registers();
      expect_reg(REG_STATUS, 32'h0, "STATUS after core reset", 32'h10f);
    end

    // a Lite reset leaves the read errors in the core
    $display("case read errors and a Lite reset from cycle %0d", cycle);
    next_rresp.push_back(RESP_DECERR);
    send(make_read(0, line_addr(random_line())));
    wait_idle();
    expect_read_errors(2, 32'h4, "before a Lite reset");
    @(posedge lite_clk);
    #(0.1);
    assert_lite_reset();
    #(LITE_RESET_MIN * 2.0 * period_ns);
    lite_rst_n = 1'b1;
    expect_read_errors(2, 32'h4, "after a Lite reset");
    check_status_registers();
  endtask

  // all three resets together at their minimum lengths, in mid-traffic
  task automatic run_reset_all();
    for (int round = 0; round < 6; round++) begin
      lite_op op;
      make_pool(8, 2);
      random_traffic(60, 1'b0, 50);
      op = new(1'b1, REG_BARRIER, 32'h1, 4'hf);
      lite_pending.push_back(op);
      wait_cycles($urandom_range(5, 40));
      #(0.05 + 0.2 * round);
      assert_core_reset();
      assert_lite_reset();
      pt_rst_n = 1'b0;
      fork
        #(PT_RESET_MIN * 1.0) pt_rst_n = 1'b1;
        #(LITE_RESET_MIN * 2.0 * period_ns) lite_rst_n = 1'b1;
      join_none
      #(CORE_RESET_MIN * period_ns);
      for (int index = 0; index < 2; index++)
        send(make_write(index, line_addr(pool[index])));
      send(make_read(0, line_addr(pool[0])));
      release_core_reset();
      wait_idle();
      expect_reg(REG_ID, ID_VALUE, "ID after all resets");
      expect_reg(REG_CONTROL, 32'h1, "CONTROL after all resets");
      check_status_registers();
    end
  endtask

  // random bursts, collisions, stalls, barriers and memory errors
  task automatic run_random();
    logic [31:0] value;
    logic [1:0]  resp;
    make_pool(12, 3);
    for (int round = 0; round < 8; round++) begin
      random_traffic(150, 1'b1, 200);
      if (round % 2)
        expect_write_ok(REG_BARRIER, 32'h1, "BARRIER");

      // read error status in mid-traffic, judged by the Lite monitor
      wait_cycles($urandom_range(10, 40));
      lite_read(REG_READ_ERROR_COUNT, value, resp);
      lite_read(REG_ERROR, value, resp);
      wait_cycles($urandom_range(50, 150));
    end
    wait_idle();
    wait_cycles(10);
    check_status_registers();
  endtask

  // ==========================================================================
  // Sequence, watchdog and verdict
  // ==========================================================================

  task automatic finish_run();
    wait_idle();
    model.final_check($realtime);
    if (u_memory.slverr_sent + u_memory.decerr_sent > 0)
      $display("memory: %0d R beats with SLVERR and %0d with DECERR", u_memory.slverr_sent,
               u_memory.decerr_sent);
    if (rresp_error_setting > 0 && (u_memory.slverr_sent == 0 || u_memory.decerr_sent == 0))
      model.fail($sformatf("+rresp_error_pct=%0d, but not both SLVERR and DECERR were sent",
                           rresp_error_setting));
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", model.errors);
    end
    $finish;
  endtask

  initial begin
    int watchdog_cycles;
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("valid_gap_pct=%d", valid_gap_pct))
      valid_gap_pct = 0;
    if (!$value$plusargs("ready_low_pct=%d", ready_low_pct))
      ready_low_pct = 0;
    if (!$value$plusargs("rresp_error_pct=%d", rresp_error_pct))
      rresp_error_pct = 0;
    rresp_error_setting = rresp_error_pct;
    if (!$value$plusargs("bresp_error_pct=%d", bresp_error_pct))
      bresp_error_pct = 0;
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
      watchdog_cycles = (test_name == "ordering") ? 200000 :
                        (test_name == "lite")     ? 150000 : 60000;
    void'($urandom(seed));
    hold_r = 1'b0;
    hold_b = 1'b0;
    cycle  = 0;

    fork
      begin
        wait (cycle >= longint'(watchdog_cycles));
        model.fail($sformatf("watchdog: run %s still going after %0d cycles", test_name,
                             watchdog_cycles));
        model.final_check($realtime);
        $display("BENCH FAIL");
        $error("watchdog expired");
        $finish;
      end
    join_none

    // power-up: every reset asserted, then released one by one
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    pt_rst_n   = 1'b1;
    #0.1;
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    pt_rst_n   = 1'b0;
    #(2.0 * CORE_RESET_MIN * period_ns);
    pt_rst_n   = 1'b1;
    lite_rst_n = 1'b1;
    #(0.3 * period_ns);
    release_core_reset();
    wait_cycles(TABLE_CLEAR + 16);

    $display("run %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":       run_workload();
      "first_dispatch": run_first_dispatch();
      "ordering":       run_ordering();
      "barrier":        run_barrier();
      "lite":           run_lite();
      "passthrough":    run_passthrough();
      "reset_core":     run_reset_core();
      "reset_lite":     run_reset_lite();
      "reset_all":      run_reset_all();
      "random":         run_random();
      default:          model.fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
