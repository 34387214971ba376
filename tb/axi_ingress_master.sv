// ============================================================================
// axi_ingress_master.sv : AXI4 master and monitor for one ingress port
// ============================================================================

`timescale 1ns/1ps

module axi_ingress_master
  import hawkshead_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                clk,
  input  logic                rst_n,

  output logic [ID_W-1:0]     awid,
  output logic [ADDR_W-1:0]   awaddr,
  output logic [7:0]          awlen,
  output logic [2:0]          awsize,
  output logic [1:0]          awburst,
  output logic                awvalid,
  input  logic                awready,
  output logic [DATA_W-1:0]   wdata,
  output logic [STRB_W-1:0]   wstrb,
  output logic                wlast,
  output logic                wvalid,
  input  logic                wready,
  input  logic [ID_W-1:0]     bid,
  input  logic [1:0]          bresp,
  input  logic                bvalid,
  output logic                bready,
  output logic [ID_W-1:0]     arid,
  output logic [ADDR_W-1:0]   araddr,
  output logic [7:0]          arlen,
  output logic [2:0]          arsize,
  output logic [1:0]          arburst,
  output logic                arvalid,
  input  logic                arready,
  input  logic [ID_W-1:0]     rid,
  input  logic [DATA_W-1:0]   rdata,
  input  logic [1:0]          rresp,
  input  logic                rlast,
  input  logic                rvalid,
  output logic                rready
);

  pos_request ar_current;
  pos_request aw_current;
  pos_request w_current;
  int         w_beat;

  // cycles since the reset was released, for the table-clear check
  longint unsigned since_release;
  bit              reset_seen;

  function automatic bit gap();
    return valid_gap_pct > 0 && $urandom_range(99) < valid_gap_pct;
  endfunction

  function automatic bit ready_now();
    return !(ready_low_pct > 0 && $urandom_range(99) < ready_low_pct);
  endfunction

  // ==========================================================================
  // AR channel
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arvalid    <= 1'b0;
      ar_current = null;
    end else begin
      if (arvalid && arready) begin
        ar_current.accept_cycle = cycle;
        model.ingress_request(ar_current, $realtime);
        ar_current = null;
      end
      if (ar_current == null && ar_pending[PORT].size() > 0 &&
          ar_pending[PORT][0].not_before <= cycle && !gap()) begin
        ar_current = ar_pending[PORT].pop_front();
        arid    <= ar_current.id;
        araddr  <= ar_current.addr;
        arlen   <= ar_current.len;
        arsize  <= ar_current.size;
        arburst <= ar_current.burst;
      end
      arvalid <= ar_current != null;
    end
  end

  // ==========================================================================
  // AW channel
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awvalid    <= 1'b0;
      aw_current = null;
    end else begin
      if (awvalid && awready) begin
        aw_current.accept_cycle = cycle;
        model.ingress_request(aw_current, $realtime);
        aw_current = null;
      end
      if (aw_current == null && aw_pending[PORT].size() > 0 &&
          aw_pending[PORT][0].not_before <= cycle && !gap()) begin
        aw_current = aw_pending[PORT].pop_front();
        awid    <= aw_current.id;
        awaddr  <= aw_current.addr;
        awlen   <= aw_current.len;
        awsize  <= aw_current.size;
        awburst <= aw_current.burst;
      end
      awvalid <= aw_current != null;
    end
  end

  // ==========================================================================
  // W channel, in AW order
  // ==========================================================================

  // A write with a negative w_delay may drive its beats before its AW is
  // accepted, which AXI4 allows. A split write holds its second beat back.
  function automatic bit w_may_start(pos_request req);
    if (req.w_hold || req.not_before > cycle)
      return 1'b0;
    if (req.w_delay < 0)
      return 1'b1;
    return req.accepted && cycle >= req.accept_cycle + longint'(req.w_delay);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wvalid    <= 1'b0;
      w_current = null;
      w_beat    = 0;
    end else begin
      if (wvalid && wready) begin
        model.ingress_w(w_current, wlast, $realtime);
        w_beat++;
        if (w_beat == w_current.beats()) begin
          void'(w_pending[PORT].pop_front());
          w_current = null;
          w_beat    = 0;
        end
      end
      if (w_current == null && w_pending[PORT].size() > 0 &&
          w_may_start(w_pending[PORT][0]))
        w_current = w_pending[PORT][0];
      if (w_current != null && w_beat == 1 && w_current.w_split) begin
        wvalid <= 1'b0;
      end else if (w_current != null && (w_beat > 0 || wvalid || !gap())) begin
        wdata  <= w_current.wdata[w_beat];
        wstrb  <= w_current.wstrb[w_beat];
        wlast  <= w_beat == w_current.beats() - 1;
        wvalid <= 1'b1;
      end else begin
        wvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // B and R channels
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bready <= 1'b0;
      rready <= 1'b0;
    end else begin
      if (bvalid === 1'b1 && bready)
        model.ingress_b(PORT, bid, bresp, $realtime);
      if (rvalid === 1'b1 && rready)
        model.ingress_r(PORT, rid, rdata, rresp, rlast, $realtime);
      bready <= ready_now();
      rready <= ready_now();
    end
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================

  logic            bvalid_held;
  logic [ID_W-1:0] bid_held;
  logic            rvalid_held;
  logic [ID_W-1:0] rid_held;

  always @(posedge clk) begin
    if (reset_seen) begin
      if ($isunknown({awready, wready, arready, bvalid, rvalid}))
        model.fail($sformatf("port %0d ready or valid unknown", PORT));
      if (rst_n && bvalid === 1'b1 && $isunknown({bid, bresp}))
        model.fail($sformatf("port %0d B fields unknown", PORT));
      if (rst_n && rvalid === 1'b1 && $isunknown({rid, rresp, rlast}))
        model.fail($sformatf("port %0d R fields unknown", PORT));
    end
    if (!rst_n && reset_seen && {awready, wready, arready, bvalid, rvalid} !== '0)
      model.fail($sformatf("port %0d ready or valid high during core reset", PORT));
    if (rst_n && since_release < TABLE_CLEAR && {awready, wready, arready} !== '0)
      model.fail($sformatf("port %0d ready %0d cycles after reset, before the table clear",
                           PORT, since_release));

    // a response stays valid and unchanged until taken
    if (rst_n && bvalid_held && (bvalid !== 1'b1 || bid !== bid_held))
      model.fail($sformatf("port %0d B dropped or changed before BREADY", PORT));
    if (rst_n && rvalid_held && (rvalid !== 1'b1 || rid !== rid_held))
      model.fail($sformatf("port %0d R dropped or changed before RREADY", PORT));
    bvalid_held = rst_n && bvalid === 1'b1 && !bready;
    bid_held    = bid;
    rvalid_held = rst_n && rvalid === 1'b1 && !rready;
    rid_held    = rid;

    if (!rst_n)
      since_release = 0;
    else
      since_release++;
  end

  // outputs must fall with the reset itself, not at the next edge
  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    #0.05;
    if ({awready, wready, arready, bvalid, rvalid} !== '0)
      model.fail($sformatf("port %0d ready or valid still high after reset assertion", PORT));
  end

  initial begin
    since_release = 0;
    reset_seen    = 1'b0;
    bvalid_held   = 1'b0;
    rvalid_held   = 1'b0;
    w_beat        = 0;
    arvalid       = 1'b0;
    awvalid       = 1'b0;
    wvalid        = 1'b0;
    bready        = 1'b0;
    rready        = 1'b0;
    arid          = '0;
    araddr        = '0;
    arlen         = '0;
    arsize        = '0;
    arburst       = '0;
    awid          = '0;
    awaddr        = '0;
    awlen         = '0;
    awsize        = '0;
    awburst       = '0;
    wdata         = '0;
    wstrb         = '0;
    wlast         = 1'b0;
  end

endmodule
