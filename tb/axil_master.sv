// ============================================================================
// axil_master.sv : AXI4-Lite master and monitor on lite_clk
// ============================================================================

`timescale 1ns/1ps

module axil_master
  import hawkshead_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  lite_op current;
  bit     aw_done;
  bit     w_done;
  bit     reset_seen;

  function automatic bit current_is(bit write);
    if (current == null)
      return 1'b0;
    return current.write == write;
  endfunction

  // apply an accepted write to the prediction
  function automatic void write_taken(lite_op op);
    if (op.addr == REG_BARRIER)
      model.barrier_accepted($realtime);
  endfunction

  function automatic void write_answered(lite_op op);
    if (op.addr == REG_BARRIER)
      model.barrier_answered(op.resp, $realtime);
    if (op.addr == REG_ERROR && op.resp == RESP_OKAY && op.wstrb[0])
      model.clear_errors(op.wdata[0], op.wdata[1]);
    if (op.addr == REG_ERROR && op.resp == RESP_OKAY && op.wstrb[0] && op.wdata[2])
      model.read_errors_cleared(op.accept_time, op.done_time);
    if (op.addr == REG_CONTROL && op.resp == RESP_OKAY && op.wstrb[0]) begin
      model.count_enable = op.wdata[0];
      if (op.wdata[1]) begin
        model.reads_forwarded  = 0;
        model.writes_forwarded = 0;
      end
    end
  endfunction

  // ==========================================================================
  // One access at a time
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awvalid <= 1'b0;
      wvalid  <= 1'b0;
      arvalid <= 1'b0;
      bready  <= 1'b0;
      rready  <= 1'b0;
      if (current != null) begin
        if (current.write && current.accepted && current.addr == REG_ERROR &&
            current.wstrb[0] && current.wdata[2])
          model.read_clear_lost();
        current.aborted = 1'b1;
        current.done    = 1'b1;
        current.done_time  = $realtime;
        current = null;
      end
    end else begin
      if (bvalid === 1'b1 && bready === 1'b0 && !current_is(1'b1))
        model.fail("Lite B with no write outstanding");
      if (rvalid === 1'b1 && rready === 1'b0 && !current_is(1'b0))
        model.fail("Lite R with no read outstanding");
      if (current != null && current.write) begin
        if (bvalid === 1'b1 && !current.accepted)
          model.fail("Lite B before the write was accepted");
        if (awvalid && awready === 1'b1) begin
          aw_done = 1'b1;
          awvalid <= 1'b0;
        end
        if (wvalid && wready === 1'b1) begin
          w_done = 1'b1;
          wvalid <= 1'b0;
        end
        if (aw_done && w_done && !current.accepted) begin
          current.accepted = 1'b1;
          current.accept_time = $realtime;
          write_taken(current);
        end
        if (bready && bvalid === 1'b1) begin
          current.resp   = bresp;
          current.done   = 1'b1;
          current.done_time = $realtime;
          write_answered(current);
          bready  <= 1'b0;
          current = null;
        end else if (current.accepted) begin
          bready <= !(ready_low_pct > 0 && $urandom_range(99) < ready_low_pct);
        end
      end else if (current != null) begin
        if (rvalid === 1'b1 && !current.accepted)
          model.fail("Lite R before the read was accepted");
        if (arvalid && arready === 1'b1) begin
          current.accepted = 1'b1;
          current.accept_time = $realtime;
          arvalid <= 1'b0;
        end
        if (rready && rvalid === 1'b1) begin
          current.resp   = rresp;
          current.rdata  = rdata;
          current.done   = 1'b1;
          current.done_time = $realtime;
          model.lite_read_answered(current);
          rready  <= 1'b0;
          current = null;
        end else if (current.accepted) begin
          rready <= !(ready_low_pct > 0 && $urandom_range(99) < ready_low_pct);
        end
      end

      if (current == null && lite_pending.size() > 0) begin
        current = lite_pending.pop_front();
        aw_done = 1'b0;
        w_done  = 1'b0;
        if (current.write) begin
          awaddr  <= current.addr;
          awvalid <= 1'b1;
          wdata   <= current.wdata;
          wstrb   <= current.wstrb;
          wvalid  <= 1'b1;
        end else begin
          araddr  <= current.addr;
          arvalid <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================

  // Outputs are sampled a quarter and three quarters into every lite_clk
  // cycle. A change between the two shows a ready or valid that moved with
  // core_clk in mid-cycle, which a master on lite_clk cannot see safely.
  logic [4:0] early_sample;

  always @(posedge clk) begin
    if (reset_seen) begin
      #(0.5 * core_period_ns);
      early_sample = {awready, wready, arready, bvalid, rvalid};
      if ($isunknown(early_sample))
        model.fail("Lite ready or valid unknown");
      if (!rst_n && early_sample !== '0)
        model.fail("Lite ready or valid high during Lite reset");
      #(core_period_ns);
      if (rst_n && {awready, wready, arready, bvalid, rvalid} !== early_sample)
        model.fail("Lite ready or valid changed in mid-cycle");
    end
  end

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    #0.05;
    if ({awready, wready, arready, bvalid, rvalid} !== '0)
      model.fail("Lite ready or valid still high after Lite reset assertion");
  end

  initial begin
    reset_seen = 1'b0;
    awvalid    = 1'b0;
    wvalid     = 1'b0;
    arvalid    = 1'b0;
    bready     = 1'b0;
    rready     = 1'b0;
    awaddr     = '0;
    araddr     = '0;
    wdata      = '0;
    wstrb      = '0;
  end

endmodule
