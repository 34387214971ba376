// ============================================================================
// ingress_port.sv : AXI4 ingress, burst check and write routing
// ============================================================================

module ingress_port
  import pos_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,
  input  logic                  open,
  input  logic [1:0]            epoch,

  // AXI4 write address
  input  logic [AXI_ID_W-1:0]   axi_awid,
  input  logic [ADDR_W-1:0]     axi_awaddr,
  input  logic [7:0]            axi_awlen,
  input  logic [2:0]            axi_awsize,
  input  logic [1:0]            axi_awburst,
  input  logic                  axi_awvalid,
  output logic                  axi_awready,

  // AXI4 write data
  input  logic [DATA_W-1:0]     axi_wdata,
  input  logic [STRB_W-1:0]     axi_wstrb,
  input  logic                  axi_wlast,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,

  // AXI4 read address
  input  logic [AXI_ID_W-1:0]   axi_arid,
  input  logic [ADDR_W-1:0]     axi_araddr,
  input  logic [7:0]            axi_arlen,
  input  logic [2:0]            axi_arsize,
  input  logic [1:0]            axi_arburst,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,

  // reads to the crossbar
  output logic                  ar_valid,
  input  logic                  ar_grant,
  output logic [SLICE_W-1:0]    ar_slice,
  output logic [LINE_W-1:0]     ar_line,
  output logic                  ar_half,
  output logic [RR_W-1:0]       ar_tag,
  output logic [1:0]            ar_epoch,

  // writes to the crossbar
  output logic                  aw_valid,
  input  logic                  aw_grant,
  output logic [SLICE_W-1:0]    aw_slice,
  output logic [LINE_W-1:0]     aw_line,
  output logic                  aw_half,
  output logic [SEQ_W-1:0]      aw_tag,
  output logic [1:0]            aw_route,
  output logic [1:0]            aw_epoch,

  // write beats to the crossbar
  output logic                  w_valid,
  input  logic                  w_grant,
  output logic [SLICE_W-1:0]    w_slice,
  output logic [DATA_W-1:0]     w_data,
  output logic [STRB_W-1:0]     w_strb,
  output logic                  w_last,

  // slice acceptance of this port's writes
  input  logic [SLICES-1:0]     accept_valid,
  input  logic [1:0]            accept_route [SLICES],

  // read-return line allocation
  output logic                  rr_alloc_valid,
  input  logic                  rr_alloc_ready,
  input  logic                  rr_error_ready,
  input  logic [RR_W-1:0]       rr_alloc_line,
  output logic [AXI_ID_W-1:0]   rr_alloc_id,
  output logic                  rr_alloc_error,
  output logic [7:0]            rr_alloc_len,
  output logic                  rr_alloc_half,
  output logic                  rr_alloc_two_beats,

  // write sequence allocation
  output logic                  seq_alloc_valid,
  input  logic                  seq_alloc_ready,
  input  logic [SEQ_W-1:0]      seq_alloc_slot,
  output logic [AXI_ID_W-1:0]   seq_alloc_id,
  output logic                  seq_alloc_error,

  // drained error writes
  output logic                  drain_done_valid,
  output logic [SEQ_W-1:0]      drain_done_slot,

  // legal handshakes for the epoch counts
  output logic                  ar_accept,
  output logic                  aw_accept,

  // status
  output logic                  slverr_event
);

  localparam int AW_W    = AXI_ID_W + LINE_W + 2 + 1 + SLICE_W + 1;
  localparam int AR_W    = AW_W + 8 + 1;
  localparam int W_W     = DATA_W + STRB_W + 1;
  localparam int ROUTES  = 4;

  // ==========================================================================
  // Burst check and slice hash
  // ==========================================================================

  // The check and hash are taken before the skid registers, so the crossbar
  // arbitration starts from registered slice numbers.
  logic               aw_in_legal;
  logic [LINE_W-1:0]  aw_in_line;
  logic               aw_in_half;
  logic [SLICE_W-1:0] aw_in_slice;
  logic               ar_in_legal;
  logic [LINE_W-1:0]  ar_in_line;
  logic               ar_in_half;
  logic               ar_in_two_beats;
  logic [SLICE_W-1:0] ar_in_slice;

  burst_check u_aw_check (
    .addr      (axi_awaddr[ADDR_W-1:5]),
    .len       (axi_awlen),
    .size      (axi_awsize),
    .burst     (axi_awburst),
    .legal     (aw_in_legal),
    .line      (aw_in_line),
    .half      (aw_in_half),
    .two_beats (),
    .slice     (aw_in_slice)
  );

  burst_check u_ar_check (
    .addr      (axi_araddr[ADDR_W-1:5]),
    .len       (axi_arlen),
    .size      (axi_arsize),
    .burst     (axi_arburst),
    .legal     (ar_in_legal),
    .line      (ar_in_line),
    .half      (ar_in_half),
    .two_beats (ar_in_two_beats),
    .slice     (ar_in_slice)
  );

  // ==========================================================================
  // Skid registers
  // ==========================================================================

  logic              aw_in_ready;
  logic              aw_head_valid;
  logic              aw_pop;
  logic [AW_W-1:0]   aw_head;
  logic              w_in_ready;
  logic              w_head_valid;
  logic              w_pop;
  logic [W_W-1:0]    w_head;
  logic              ar_in_ready;
  logic              ar_head_valid;
  logic              ar_pop;
  logic [AR_W-1:0]   ar_head;

  skid_buffer #(.WIDTH(AW_W)) u_aw_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (axi_awvalid && open),
    .in_ready  (aw_in_ready),
    .in_data   ({axi_awid, aw_in_line, epoch, aw_in_legal, aw_in_slice, aw_in_half}),
    .out_valid (aw_head_valid),
    .out_ready (aw_pop),
    .out_data  (aw_head)
  );

  skid_buffer #(.WIDTH(W_W)) u_w_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (axi_wvalid && open),
    .in_ready  (w_in_ready),
    .in_data   ({axi_wdata, axi_wstrb, axi_wlast}),
    .out_valid (w_head_valid),
    .out_ready (w_pop),
    .out_data  (w_head)
  );

  skid_buffer #(.WIDTH(AR_W)) u_ar_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (axi_arvalid && open),
    .in_ready  (ar_in_ready),
    .in_data   ({axi_arid, ar_in_line, axi_arlen, epoch, ar_in_legal, ar_in_slice, ar_in_half, ar_in_two_beats}),
    .out_valid (ar_head_valid),
    .out_ready (ar_pop),
    .out_data  (ar_head)
  );

  // ready outputs fall with the reset, before the first edge
  assign axi_awready = aw_in_ready && open && port_rst_n;
  assign axi_wready  = w_in_ready && open && port_rst_n;
  assign axi_arready = ar_in_ready && open && port_rst_n;

  // a request takes the current epoch at its handshake
  assign aw_accept = axi_awvalid && axi_awready && aw_in_legal;
  assign ar_accept = axi_arvalid && axi_arready && ar_in_legal;

  // ==========================================================================
  // Read requests
  // ==========================================================================

  logic [AXI_ID_W-1:0] ar_id;
  logic [7:0]          ar_len;
  logic                ar_legal;
  logic                ar_two_beats;
  logic                ar_error_pop;

  assign {ar_id, ar_line, ar_len, ar_epoch, ar_legal, ar_slice, ar_half, ar_two_beats} = ar_head;

  assign ar_valid     = ar_head_valid && ar_legal && rr_alloc_ready;
  assign ar_tag       = rr_alloc_line;
  assign ar_error_pop = ar_head_valid && !ar_legal && rr_alloc_ready && rr_error_ready;
  assign ar_pop       = ar_grant || ar_error_pop;

  // read-return line, taken in AR order
  assign rr_alloc_valid     = ar_pop;
  assign rr_alloc_id        = ar_id;
  assign rr_alloc_error     = !ar_legal;
  assign rr_alloc_len       = ar_len;
  assign rr_alloc_half      = ar_half;
  assign rr_alloc_two_beats = ar_two_beats;

  // ==========================================================================
  // Write requests
  // ==========================================================================

  logic [AXI_ID_W-1:0] aw_id;
  logic                aw_legal;
  logic                aw_error_pop;
  logic                route_space_q;

  assign {aw_id, aw_line, aw_epoch, aw_legal, aw_slice, aw_half} = aw_head;

  assign aw_valid     = aw_head_valid && aw_legal && seq_alloc_ready && route_space_q;
  assign aw_tag       = seq_alloc_slot;
  assign aw_error_pop = aw_head_valid && !aw_legal && seq_alloc_ready && route_space_q;
  assign aw_pop       = aw_grant || aw_error_pop;

  // write sequence slot, taken in AW order
  assign seq_alloc_valid = aw_pop;
  assign seq_alloc_id    = aw_id;
  assign seq_alloc_error = !aw_legal;

  assign slverr_event = ar_error_pop || aw_error_pop;

  // ==========================================================================
  // Write routing in AW order
  // ==========================================================================

  logic [1:0]         route_head_q;
  logic [1:0]         route_tail_q;
  logic [2:0]         route_count_q;
  logic               route_drain_q    [ROUTES];
  logic               route_accepted_q [ROUTES];
  logic [SLICE_W-1:0] route_slice_q    [ROUTES];
  logic [SEQ_W-1:0]   route_slot_q     [ROUTES];
  logic               route_valid;
  logic [2:0]         route_count_next;
  logic               route_pop;
  logic               head_drain;
  logic               head_forward;
  logic               drain_beat;

  assign route_count_next = route_count_q + {2'b00, aw_pop} - {2'b00, route_pop};
  assign aw_route         = route_tail_q;
  assign route_valid      = (route_count_q != 3'd0);

  // head entry
  assign head_drain   = route_valid && route_drain_q[route_head_q];
  assign head_forward = route_valid && !route_drain_q[route_head_q] && route_accepted_q[route_head_q];

  assign w_valid  = w_head_valid && head_forward;
  assign w_slice  = route_slice_q[route_head_q];
  assign {w_data, w_strb, w_last} = w_head;

  assign drain_beat = w_head_valid && head_drain;
  assign w_pop      = w_grant || drain_beat;
  assign route_pop  = w_pop && w_last;

  assign drain_done_valid = drain_beat && w_last;
  assign drain_done_slot  = route_slot_q[route_head_q];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_head_q  <= '0;
      route_tail_q  <= '0;
      route_count_q <= '0;
      route_space_q <= 1'b1;
    end else begin
      if (aw_pop) begin
        route_tail_q <= route_tail_q + 2'd1;
      end
      if (route_pop) begin
        route_head_q <= route_head_q + 2'd1;
      end
      route_count_q <= route_count_next;
      route_space_q <= (route_count_next != 3'(ROUTES));
    end
  end

  // entries
  always_ff @(posedge clk) begin
    for (int e = 0; e < ROUTES; e++) begin
      if (aw_pop && (route_tail_q == e[1:0])) begin
        route_drain_q[e] <= !aw_legal;
        route_slice_q[e] <= aw_slice;
        route_slot_q[e]  <= seq_alloc_slot;
      end
    end
  end

  // acceptance by the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ROUTES; e++) begin
        route_accepted_q[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < ROUTES; e++) begin
        if (aw_pop && (route_tail_q == e[1:0])) begin
          route_accepted_q[e] <= 1'b0;
        end
        for (int s = 0; s < SLICES; s++) begin
          if (accept_valid[s] && (accept_route[s] == e[1:0])) begin
            route_accepted_q[e] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
