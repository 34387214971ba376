// ============================================================================
// hawkshead_pos.sv : point of serialization, top level
// ============================================================================

module hawkshead_pos
  import pos_pkg::*;
(
  // clocks and resets
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    lite_clk,
  input  logic                    lite_rst_n,
  input  logic                    pt_clk,
  input  logic                    pt_rst_n,

  // scan
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // ingress port 0
  input  logic [AXI_ID_W-1:0]     s0_axi_awid,
  input  logic [ADDR_W-1:0]       s0_axi_awaddr,
  input  logic [7:0]              s0_axi_awlen,
  input  logic [2:0]              s0_axi_awsize,
  input  logic [1:0]              s0_axi_awburst,
  input  logic                    s0_axi_awvalid,
  output logic                    s0_axi_awready,
  input  logic [DATA_W-1:0]       s0_axi_wdata,
  input  logic [STRB_W-1:0]       s0_axi_wstrb,
  input  logic                    s0_axi_wlast,
  input  logic                    s0_axi_wvalid,
  output logic                    s0_axi_wready,
  output logic [AXI_ID_W-1:0]     s0_axi_bid,
  output logic [1:0]              s0_axi_bresp,
  output logic                    s0_axi_bvalid,
  input  logic                    s0_axi_bready,
  input  logic [AXI_ID_W-1:0]     s0_axi_arid,
  input  logic [ADDR_W-1:0]       s0_axi_araddr,
  input  logic [7:0]              s0_axi_arlen,
  input  logic [2:0]              s0_axi_arsize,
  input  logic [1:0]              s0_axi_arburst,
  input  logic                    s0_axi_arvalid,
  output logic                    s0_axi_arready,
  output logic [AXI_ID_W-1:0]     s0_axi_rid,
  output logic [DATA_W-1:0]       s0_axi_rdata,
  output logic [1:0]              s0_axi_rresp,
  output logic                    s0_axi_rlast,
  output logic                    s0_axi_rvalid,
  input  logic                    s0_axi_rready,

  // ingress port 1
  input  logic [AXI_ID_W-1:0]     s1_axi_awid,
  input  logic [ADDR_W-1:0]       s1_axi_awaddr,
  input  logic [7:0]              s1_axi_awlen,
  input  logic [2:0]              s1_axi_awsize,
  input  logic [1:0]              s1_axi_awburst,
  input  logic                    s1_axi_awvalid,
  output logic                    s1_axi_awready,
  input  logic [DATA_W-1:0]       s1_axi_wdata,
  input  logic [STRB_W-1:0]       s1_axi_wstrb,
  input  logic                    s1_axi_wlast,
  input  logic                    s1_axi_wvalid,
  output logic                    s1_axi_wready,
  output logic [AXI_ID_W-1:0]     s1_axi_bid,
  output logic [1:0]              s1_axi_bresp,
  output logic                    s1_axi_bvalid,
  input  logic                    s1_axi_bready,
  input  logic [AXI_ID_W-1:0]     s1_axi_arid,
  input  logic [ADDR_W-1:0]       s1_axi_araddr,
  input  logic [7:0]              s1_axi_arlen,
  input  logic [2:0]              s1_axi_arsize,
  input  logic [1:0]              s1_axi_arburst,
  input  logic                    s1_axi_arvalid,
  output logic                    s1_axi_arready,
  output logic [AXI_ID_W-1:0]     s1_axi_rid,
  output logic [DATA_W-1:0]       s1_axi_rdata,
  output logic [1:0]              s1_axi_rresp,
  output logic                    s1_axi_rlast,
  output logic                    s1_axi_rvalid,
  input  logic                    s1_axi_rready,

  // memory-controller port
  output logic [MEM_ID_W-1:0]     m_axi_awid,
  output logic [ADDR_W-1:0]       m_axi_awaddr,
  output logic [7:0]              m_axi_awlen,
  output logic [2:0]              m_axi_awsize,
  output logic [1:0]              m_axi_awburst,
  output logic                    m_axi_awvalid,
  input  logic                    m_axi_awready,
  output logic [DATA_W-1:0]       m_axi_wdata,
  output logic [STRB_W-1:0]       m_axi_wstrb,
  output logic                    m_axi_wlast,
  output logic                    m_axi_wvalid,
  input  logic                    m_axi_wready,
  input  logic [MEM_ID_W-1:0]     m_axi_bid,
  input  logic [1:0]              m_axi_bresp,
  input  logic                    m_axi_bvalid,
  output logic                    m_axi_bready,
  output logic [MEM_ID_W-1:0]     m_axi_arid,
  output logic [ADDR_W-1:0]       m_axi_araddr,
  output logic [7:0]              m_axi_arlen,
  output logic [2:0]              m_axi_arsize,
  output logic [1:0]              m_axi_arburst,
  output logic                    m_axi_arvalid,
  input  logic                    m_axi_arready,
  input  logic [MEM_ID_W-1:0]     m_axi_rid,
  input  logic [DATA_W-1:0]       m_axi_rdata,
  input  logic [1:0]              m_axi_rresp,
  input  logic                    m_axi_rlast,
  input  logic                    m_axi_rvalid,
  output logic                    m_axi_rready,

  // AXI4-Lite port
  input  logic [LITE_ADDR_W-1:0]  s_axil_awaddr,
  input  logic                    s_axil_awvalid,
  output logic                    s_axil_awready,
  input  logic [LITE_DATA_W-1:0]  s_axil_wdata,
  input  logic [3:0]              s_axil_wstrb,
  input  logic                    s_axil_wvalid,
  output logic                    s_axil_wready,
  output logic [1:0]              s_axil_bresp,
  output logic                    s_axil_bvalid,
  input  logic                    s_axil_bready,
  input  logic [LITE_ADDR_W-1:0]  s_axil_araddr,
  input  logic                    s_axil_arvalid,
  output logic                    s_axil_arready,
  output logic [LITE_DATA_W-1:0]  s_axil_rdata,
  output logic [1:0]              s_axil_rresp,
  output logic                    s_axil_rvalid,
  input  logic                    s_axil_rready,

  // pass-through
  input  logic [PT_W-1:0]         pt_din,
  output logic [PT_W-1:0]         pt_dout
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic              core_rst_sync_n;
  logic              core_port_rst_n;
  logic              lite_rst_sync_n;
  logic              pt_rst_sync_n;
  logic              core_open;
  logic              core_open_lite;
  logic [SLICES-1:0] stat_clear_busy;

  reset_control u_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lite_clk        (lite_clk),
    .lite_rst_n      (lite_rst_n),
    .pt_clk          (pt_clk),
    .pt_rst_n        (pt_rst_n),
    .test_mode       (test_mode),
    .clear_busy      (stat_clear_busy),
    .core_rst_sync_n (core_rst_sync_n),
    .core_port_rst_n (core_port_rst_n),
    .lite_rst_sync_n (lite_rst_sync_n),
    .pt_rst_sync_n   (pt_rst_sync_n),
    .core_open       (core_open),
    .core_open_lite  (core_open_lite)
  );

  // scan chains of the top are stitched in layout
  assign scan_out[2:0] = '0;

  // ==========================================================================
  // Ingress ports, read-return buffers and response merge
  // ==========================================================================

  logic [1:0]          ar_valid;
  logic [1:0]          ar_grant;
  logic [SLICE_W-1:0]  ar_slice           [2];
  logic [LINE_W-1:0]   ar_line            [2];
  logic [1:0]          ar_half;
  logic [RR_W-1:0]     ar_tag             [2];
  logic [1:0]          ar_epoch           [2];
  logic [1:0]          ar_accept;
  logic [1:0]          aw_valid;
  logic [1:0]          aw_grant;
  logic [SLICE_W-1:0]  aw_slice           [2];
  logic [LINE_W-1:0]   aw_line            [2];
  logic [1:0]          aw_half;
  logic [SEQ_W-1:0]    aw_tag             [2];
  logic [1:0]          aw_route           [2];
  logic [1:0]          aw_epoch           [2];
  logic [1:0]          aw_accept;
  logic [1:0]          current_epoch;
  logic [1:0]          oldest_epoch;
  logic [1:0]          w_valid;
  logic [1:0]          w_grant;
  logic [SLICE_W-1:0]  w_slice            [2];
  logic [DATA_W-1:0]   w_data             [2];
  logic [STRB_W-1:0]   w_strb             [2];
  logic [1:0]          w_last;
  logic [SLICES-1:0]   accept_valid       [2];
  logic [1:0]          accept_route       [2][SLICES];
  logic [1:0]          rr_alloc_valid;
  logic [1:0]          rr_alloc_ready;
  logic [1:0]          rr_error_ready;
  logic [RR_W-1:0]     rr_alloc_line      [2];
  logic [AXI_ID_W-1:0] rr_alloc_id        [2];
  logic [1:0]          rr_alloc_error;
  logic [7:0]          rr_alloc_len       [2];
  logic [1:0]          rr_alloc_half;
  logic [1:0]          rr_alloc_two_beats;
  logic [1:0]          seq_alloc_valid;
  logic [1:0]          seq_alloc_ready;
  logic [SEQ_W-1:0]    seq_alloc_slot     [2];
  logic [AXI_ID_W-1:0] seq_alloc_id       [2];
  logic [1:0]          seq_alloc_error;
  logic [1:0]          drain_done_valid;
  logic [SEQ_W-1:0]    drain_done_slot    [2];
  logic [1:0]          slverr_event;
  logic [SLICES-1:0]   port_wresp_valid   [2];
  logic                rdata_valid;
  logic                rdata_port;
  logic [RR_W-1:0]     rdata_line;
  logic                rdata_beat;
  logic [DATA_W-1:0]   rdata_data;
  logic [1:0]          rdata_resp;
  logic [SLICES-1:0]   wresp_valid;
  logic [SLICES-1:0]   wresp_port;
  logic [SEQ_W-1:0]    wresp_seq          [SLICES];

  ingress_port u_ingress0 (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .port_rst_n         (core_port_rst_n),
    .scan_en            (scan_en),
    .open               (core_open),
    .epoch              (current_epoch),
    .axi_awid           (s0_axi_awid),
    .axi_awaddr         (s0_axi_awaddr),
    .axi_awlen          (s0_axi_awlen),
    .axi_awsize         (s0_axi_awsize),
    .axi_awburst        (s0_axi_awburst),
    .axi_awvalid        (s0_axi_awvalid),
    .axi_awready        (s0_axi_awready),
    .axi_wdata          (s0_axi_wdata),
    .axi_wstrb          (s0_axi_wstrb),
    .axi_wlast          (s0_axi_wlast),
    .axi_wvalid         (s0_axi_wvalid),
    .axi_wready         (s0_axi_wready),
    .axi_arid           (s0_axi_arid),
    .axi_araddr         (s0_axi_araddr),
    .axi_arlen          (s0_axi_arlen),
    .axi_arsize         (s0_axi_arsize),
    .axi_arburst        (s0_axi_arburst),
    .axi_arvalid        (s0_axi_arvalid),
    .axi_arready        (s0_axi_arready),
    .ar_valid           (ar_valid[0]),
    .ar_grant           (ar_grant[0]),
    .ar_slice           (ar_slice[0]),
    .ar_line            (ar_line[0]),
    .ar_half            (ar_half[0]),
    .ar_tag             (ar_tag[0]),
    .ar_epoch           (ar_epoch[0]),
    .aw_valid           (aw_valid[0]),
    .aw_grant           (aw_grant[0]),
    .aw_slice           (aw_slice[0]),
    .aw_line            (aw_line[0]),
    .aw_half            (aw_half[0]),
    .aw_tag             (aw_tag[0]),
    .aw_route           (aw_route[0]),
    .aw_epoch           (aw_epoch[0]),
    .w_valid            (w_valid[0]),
    .w_grant            (w_grant[0]),
    .w_slice            (w_slice[0]),
    .w_data             (w_data[0]),
    .w_strb             (w_strb[0]),
    .w_last             (w_last[0]),
    .accept_valid       (accept_valid[0]),
    .accept_route       (accept_route[0]),
    .rr_alloc_valid     (rr_alloc_valid[0]),
    .rr_alloc_ready     (rr_alloc_ready[0]),
    .rr_error_ready     (rr_error_ready[0]),
    .rr_alloc_line      (rr_alloc_line[0]),
    .rr_alloc_id        (rr_alloc_id[0]),
    .rr_alloc_error     (rr_alloc_error[0]),
    .rr_alloc_len       (rr_alloc_len[0]),
    .rr_alloc_half      (rr_alloc_half[0]),
    .rr_alloc_two_beats (rr_alloc_two_beats[0]),
    .seq_alloc_valid    (seq_alloc_valid[0]),
    .seq_alloc_ready    (seq_alloc_ready[0]),
    .seq_alloc_slot     (seq_alloc_slot[0]),
    .seq_alloc_id       (seq_alloc_id[0]),
    .seq_alloc_error    (seq_alloc_error[0]),
    .drain_done_valid   (drain_done_valid[0]),
    .drain_done_slot    (drain_done_slot[0]),
    .ar_accept          (ar_accept[0]),
    .aw_accept          (aw_accept[0]),
    .slverr_event       (slverr_event[0])
  );

  read_return_buffer u_read_return0 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .port_rst_n      (core_port_rst_n),
    .scan_en         (scan_en),
    .alloc_valid     (rr_alloc_valid[0]),
    .alloc_ready     (rr_alloc_ready[0]),
    .error_ready     (rr_error_ready[0]),
    .alloc_line      (rr_alloc_line[0]),
    .alloc_id        (rr_alloc_id[0]),
    .alloc_error     (rr_alloc_error[0]),
    .alloc_len       (rr_alloc_len[0]),
    .alloc_half      (rr_alloc_half[0]),
    .alloc_two_beats (rr_alloc_two_beats[0]),
    .mem_valid       (rdata_valid && (rdata_port == 1'b0)),
    .mem_line        (rdata_line),
    .mem_beat        (rdata_beat),
    .mem_data        (rdata_data),
    .mem_resp        (rdata_resp),
    .axi_rid         (s0_axi_rid),
    .axi_rdata       (s0_axi_rdata),
    .axi_rresp       (s0_axi_rresp),
    .axi_rlast       (s0_axi_rlast),
    .axi_rvalid      (s0_axi_rvalid),
    .axi_rready      (s0_axi_rready)
  );

  response_merge u_response0 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .port_rst_n  (core_port_rst_n),
    .scan_en     (scan_en),
    .alloc_valid (seq_alloc_valid[0]),
    .alloc_ready (seq_alloc_ready[0]),
    .alloc_slot  (seq_alloc_slot[0]),
    .alloc_id    (seq_alloc_id[0]),
    .alloc_error (seq_alloc_error[0]),
    .wresp_valid (port_wresp_valid[0]),
    .wresp_seq   (wresp_seq),
    .drain_valid (drain_done_valid[0]),
    .drain_slot  (drain_done_slot[0]),
    .axi_bid     (s0_axi_bid),
    .axi_bresp   (s0_axi_bresp),
    .axi_bvalid  (s0_axi_bvalid),
    .axi_bready  (s0_axi_bready)
  );

  ingress_port u_ingress1 (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .port_rst_n         (core_port_rst_n),
    .scan_en            (scan_en),
    .open               (core_open),
    .epoch              (current_epoch),
    .axi_awid           (s1_axi_awid),
    .axi_awaddr         (s1_axi_awaddr),
    .axi_awlen          (s1_axi_awlen),
    .axi_awsize         (s1_axi_awsize),
    .axi_awburst        (s1_axi_awburst),
    .axi_awvalid        (s1_axi_awvalid),
    .axi_awready        (s1_axi_awready),
    .axi_wdata          (s1_axi_wdata),
    .axi_wstrb          (s1_axi_wstrb),
    .axi_wlast          (s1_axi_wlast),
    .axi_wvalid         (s1_axi_wvalid),
    .axi_wready         (s1_axi_wready),
    .axi_arid           (s1_axi_arid),
    .axi_araddr         (s1_axi_araddr),
    .axi_arlen          (s1_axi_arlen),
    .axi_arsize         (s1_axi_arsize),
    .axi_arburst        (s1_axi_arburst),
    .axi_arvalid        (s1_axi_arvalid),
    .axi_arready        (s1_axi_arready),
    .ar_valid           (ar_valid[1]),
    .ar_grant           (ar_grant[1]),
    .ar_slice           (ar_slice[1]),
    .ar_line            (ar_line[1]),
    .ar_half            (ar_half[1]),
    .ar_tag             (ar_tag[1]),
    .ar_epoch           (ar_epoch[1]),
    .aw_valid           (aw_valid[1]),
    .aw_grant           (aw_grant[1]),
    .aw_slice           (aw_slice[1]),
    .aw_line            (aw_line[1]),
    .aw_half            (aw_half[1]),
    .aw_tag             (aw_tag[1]),
    .aw_route           (aw_route[1]),
    .aw_epoch           (aw_epoch[1]),
    .w_valid            (w_valid[1]),
    .w_grant            (w_grant[1]),
    .w_slice            (w_slice[1]),
    .w_data             (w_data[1]),
    .w_strb             (w_strb[1]),
    .w_last             (w_last[1]),
    .accept_valid       (accept_valid[1]),
    .accept_route       (accept_route[1]),
    .rr_alloc_valid     (rr_alloc_valid[1]),
    .rr_alloc_ready     (rr_alloc_ready[1]),
    .rr_error_ready     (rr_error_ready[1]),
    .rr_alloc_line      (rr_alloc_line[1]),
    .rr_alloc_id        (rr_alloc_id[1]),
    .rr_alloc_error     (rr_alloc_error[1]),
    .rr_alloc_len       (rr_alloc_len[1]),
    .rr_alloc_half      (rr_alloc_half[1]),
    .rr_alloc_two_beats (rr_alloc_two_beats[1]),
    .seq_alloc_valid    (seq_alloc_valid[1]),
    .seq_alloc_ready    (seq_alloc_ready[1]),
    .seq_alloc_slot     (seq_alloc_slot[1]),
    .seq_alloc_id       (seq_alloc_id[1]),
    .seq_alloc_error    (seq_alloc_error[1]),
    .drain_done_valid   (drain_done_valid[1]),
    .drain_done_slot    (drain_done_slot[1]),
    .ar_accept          (ar_accept[1]),
    .aw_accept          (aw_accept[1]),
    .slverr_event       (slverr_event[1])
  );

  read_return_buffer u_read_return1 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .port_rst_n      (core_port_rst_n),
    .scan_en         (scan_en),
    .alloc_valid     (rr_alloc_valid[1]),
    .alloc_ready     (rr_alloc_ready[1]),
    .error_ready     (rr_error_ready[1]),
    .alloc_line      (rr_alloc_line[1]),
    .alloc_id        (rr_alloc_id[1]),
    .alloc_error     (rr_alloc_error[1]),
    .alloc_len       (rr_alloc_len[1]),
    .alloc_half      (rr_alloc_half[1]),
    .alloc_two_beats (rr_alloc_two_beats[1]),
    .mem_valid       (rdata_valid && (rdata_port == 1'b1)),
    .mem_line        (rdata_line),
    .mem_beat        (rdata_beat),
    .mem_data        (rdata_data),
    .mem_resp        (rdata_resp),
    .axi_rid         (s1_axi_rid),
    .axi_rdata       (s1_axi_rdata),
    .axi_rresp       (s1_axi_rresp),
    .axi_rlast       (s1_axi_rlast),
    .axi_rvalid      (s1_axi_rvalid),
    .axi_rready      (s1_axi_rready)
  );

  response_merge u_response1 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .port_rst_n  (core_port_rst_n),
    .scan_en     (scan_en),
    .alloc_valid (seq_alloc_valid[1]),
    .alloc_ready (seq_alloc_ready[1]),
    .alloc_slot  (seq_alloc_slot[1]),
    .alloc_id    (seq_alloc_id[1]),
    .alloc_error (seq_alloc_error[1]),
    .wresp_valid (port_wresp_valid[1]),
    .wresp_seq   (wresp_seq),
    .drain_valid (drain_done_valid[1]),
    .drain_slot  (drain_done_slot[1]),
    .axi_bid     (s1_axi_bid),
    .axi_bresp   (s1_axi_bresp),
    .axi_bvalid  (s1_axi_bvalid),
    .axi_bready  (s1_axi_bready)
  );

  // early responses by port
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_wresp_valid[p] = wresp_valid & ~(wresp_port ^ {SLICES{p[0]}});
    end
  end

  // ==========================================================================
  // Steering crossbar and barrier epoch
  // ==========================================================================

  logic [SLICES-1:0]   req_valid;
  logic [SLICES-1:0]   req_ready;
  logic [LINE_W-1:0]   req_line           [SLICES];
  logic [SLICES-1:0]   req_port;
  logic [SLICES-1:0]   req_write;
  logic [SLICES-1:0]   req_half;
  logic [SEQ_W-1:0]    req_tag            [SLICES];
  logic [SLICES-1:0]   wdata_valid;
  logic [SLICES-1:0]   wdata_ready;
  logic [SLICES-1:0]   wdata_port;
  logic [DATA_W-1:0]   wdata_data         [SLICES];
  logic [STRB_W-1:0]   wdata_strb         [SLICES];
  logic [SLICES-1:0]   wdata_last;
  logic                barrier;
  logic                barrier_room;
  logic                barrier_open;
  logic [2:0]          open_epochs;
  logic                read_dispatch;
  logic                write_dispatch;

  steering_crossbar u_crossbar (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .oldest_epoch   (oldest_epoch),
    .ar_valid       (ar_valid),
    .ar_grant       (ar_grant),
    .ar_slice       (ar_slice),
    .ar_line        (ar_line),
    .ar_half        (ar_half),
    .ar_tag         (ar_tag),
    .ar_epoch       (ar_epoch),
    .aw_valid       (aw_valid),
    .aw_grant       (aw_grant),
    .aw_slice       (aw_slice),
    .aw_line        (aw_line),
    .aw_half        (aw_half),
    .aw_tag         (aw_tag),
    .aw_route       (aw_route),
    .aw_epoch       (aw_epoch),
    .w_valid        (w_valid),
    .w_grant        (w_grant),
    .w_slice        (w_slice),
    .w_data         (w_data),
    .w_strb         (w_strb),
    .w_last         (w_last),
    .accept_valid   (accept_valid),
    .accept_route   (accept_route),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_line       (req_line),
    .req_port       (req_port),
    .req_write      (req_write),
    .req_half       (req_half),
    .req_tag        (req_tag),
    .wdata_valid    (wdata_valid),
    .wdata_ready    (wdata_ready),
    .wdata_port     (wdata_port),
    .wdata_data     (wdata_data),
    .wdata_strb     (wdata_strb),
    .wdata_last     (wdata_last)
  );

  barrier_epoch u_barrier (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .barrier        (barrier),
    .barrier_room   (barrier_room),
    .accept_event   ({aw_accept[1], ar_accept[1], aw_accept[0], ar_accept[0]}),
    .read_dispatch  (read_dispatch),
    .write_dispatch (write_dispatch),
    .current_epoch  (current_epoch),
    .oldest_epoch   (oldest_epoch),
    .barrier_open   (barrier_open),
    .open_epochs    (open_epochs)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic [SLICES-1:0]    disp_valid;
  logic [SLICES-1:0]    disp_ready;
  logic [SLICES-1:0]    disp_write;
  logic [LINE_W-1:0]    disp_line          [SLICES];
  logic [MEM_ID_W-1:0]  disp_id            [SLICES];
  logic [SLICES-1:0]    mwdata_valid;
  logic [SLICES-1:0]    mwdata_ready;
  logic [DATA_W-1:0]    mwdata_data        [SLICES];
  logic [STRB_W-1:0]    mwdata_strb        [SLICES];
  logic [SLICES-1:0]    mwdata_last;
  logic [SLICES-1:0]    cmpl_rd_valid;
  logic [TRACKER_W-1:0] cmpl_rd_index;
  logic [SLICES-1:0]    cmpl_wr_valid;
  logic [TRACKER_W-1:0] cmpl_wr_index;
  logic                 cmpl_wr_error;
  logic [SLICES-1:0]    stat_lookup;
  logic [SLICES-1:0]    stat_hit;
  logic [SLICES-1:0]    stat_park;
  logic [SLICES-1:0]    stat_wr_error;
  logic [LINE_W-1:0]    stat_wr_error_line [SLICES];

  pos_slice u_slice0 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3]),
    .scan_out           (scan_out[3]),
    .cfg_slice_id       (2'd0),
    .req_valid          (req_valid[0]),
    .req_ready          (req_ready[0]),
    .req_line           (req_line[0]),
    .req_port           (req_port[0]),
    .req_write          (req_write[0]),
    .req_half           (req_half[0]),
    .req_tag            (req_tag[0]),
    .wdata_valid        (wdata_valid[0]),
    .wdata_ready        (wdata_ready[0]),
    .wdata_port         (wdata_port[0]),
    .wdata_data         (wdata_data[0]),
    .wdata_strb         (wdata_strb[0]),
    .wdata_last         (wdata_last[0]),
    .wresp_valid        (wresp_valid[0]),
    .wresp_ready        (1'b1),
    .wresp_port         (wresp_port[0]),
    .wresp_seq          (wresp_seq[0]),
    .disp_valid         (disp_valid[0]),
    .disp_ready         (disp_ready[0]),
    .disp_write         (disp_write[0]),
    .disp_line          (disp_line[0]),
    .disp_id            (disp_id[0]),
    .mwdata_valid       (mwdata_valid[0]),
    .mwdata_ready       (mwdata_ready[0]),
    .mwdata_data        (mwdata_data[0]),
    .mwdata_strb        (mwdata_strb[0]),
    .mwdata_last        (mwdata_last[0]),
    .cmpl_rd_valid      (cmpl_rd_valid[0]),
    .cmpl_rd_index      (cmpl_rd_index),
    .cmpl_wr_valid      (cmpl_wr_valid[0]),
    .cmpl_wr_index      (cmpl_wr_index),
    .cmpl_wr_error      (cmpl_wr_error),
    .stat_clear_busy    (stat_clear_busy[0]),
    .stat_lookup        (stat_lookup[0]),
    .stat_hit           (stat_hit[0]),
    .stat_park          (stat_park[0]),
    .stat_wr_error      (stat_wr_error[0]),
    .stat_wr_error_line (stat_wr_error_line[0])
  );

  pos_slice u_slice1 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[4]),
    .scan_out           (scan_out[4]),
    .cfg_slice_id       (2'd1),
    .req_valid          (req_valid[1]),
    .req_ready          (req_ready[1]),
    .req_line           (req_line[1]),
    .req_port           (req_port[1]),
    .req_write          (req_write[1]),
    .req_half           (req_half[1]),
    .req_tag            (req_tag[1]),
    .wdata_valid        (wdata_valid[1]),
    .wdata_ready        (wdata_ready[1]),
    .wdata_port         (wdata_port[1]),
    .wdata_data         (wdata_data[1]),
    .wdata_strb         (wdata_strb[1]),
    .wdata_last         (wdata_last[1]),
    .wresp_valid        (wresp_valid[1]),
    .wresp_ready        (1'b1),
    .wresp_port         (wresp_port[1]),
    .wresp_seq          (wresp_seq[1]),
    .disp_valid         (disp_valid[1]),
    .disp_ready         (disp_ready[1]),
    .disp_write         (disp_write[1]),
    .disp_line          (disp_line[1]),
    .disp_id            (disp_id[1]),
    .mwdata_valid       (mwdata_valid[1]),
    .mwdata_ready       (mwdata_ready[1]),
    .mwdata_data        (mwdata_data[1]),
    .mwdata_strb        (mwdata_strb[1]),
    .mwdata_last        (mwdata_last[1]),
    .cmpl_rd_valid      (cmpl_rd_valid[1]),
    .cmpl_rd_index      (cmpl_rd_index),
    .cmpl_wr_valid      (cmpl_wr_valid[1]),
    .cmpl_wr_index      (cmpl_wr_index),
    .cmpl_wr_error      (cmpl_wr_error),
    .stat_clear_busy    (stat_clear_busy[1]),
    .stat_lookup        (stat_lookup[1]),
    .stat_hit           (stat_hit[1]),
    .stat_park          (stat_park[1]),
    .stat_wr_error      (stat_wr_error[1]),
    .stat_wr_error_line (stat_wr_error_line[1])
  );

  pos_slice u_slice2 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[5]),
    .scan_out           (scan_out[5]),
    .cfg_slice_id       (2'd2),
    .req_valid          (req_valid[2]),
    .req_ready          (req_ready[2]),
    .req_line           (req_line[2]),
    .req_port           (req_port[2]),
    .req_write          (req_write[2]),
    .req_half           (req_half[2]),
    .req_tag            (req_tag[2]),
    .wdata_valid        (wdata_valid[2]),
    .wdata_ready        (wdata_ready[2]),
    .wdata_port         (wdata_port[2]),
    .wdata_data         (wdata_data[2]),
    .wdata_strb         (wdata_strb[2]),
    .wdata_last         (wdata_last[2]),
    .wresp_valid        (wresp_valid[2]),
    .wresp_ready        (1'b1),
    .wresp_port         (wresp_port[2]),
    .wresp_seq          (wresp_seq[2]),
    .disp_valid         (disp_valid[2]),
    .disp_ready         (disp_ready[2]),
    .disp_write         (disp_write[2]),
    .disp_line          (disp_line[2]),
    .disp_id            (disp_id[2]),
    .mwdata_valid       (mwdata_valid[2]),
    .mwdata_ready       (mwdata_ready[2]),
    .mwdata_data        (mwdata_data[2]),
    .mwdata_strb        (mwdata_strb[2]),
    .mwdata_last        (mwdata_last[2]),
    .cmpl_rd_valid      (cmpl_rd_valid[2]),
    .cmpl_rd_index      (cmpl_rd_index),
    .cmpl_wr_valid      (cmpl_wr_valid[2]),
    .cmpl_wr_index      (cmpl_wr_index),
    .cmpl_wr_error      (cmpl_wr_error),
    .stat_clear_busy    (stat_clear_busy[2]),
    .stat_lookup        (stat_lookup[2]),
    .stat_hit           (stat_hit[2]),
    .stat_park          (stat_park[2]),
    .stat_wr_error      (stat_wr_error[2]),
    .stat_wr_error_line (stat_wr_error_line[2])
  );

  pos_slice u_slice3 (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[6]),
    .scan_out           (scan_out[6]),
    .cfg_slice_id       (2'd3),
    .req_valid          (req_valid[3]),
    .req_ready          (req_ready[3]),
    .req_line           (req_line[3]),
    .req_port           (req_port[3]),
    .req_write          (req_write[3]),
    .req_half           (req_half[3]),
    .req_tag            (req_tag[3]),
    .wdata_valid        (wdata_valid[3]),
    .wdata_ready        (wdata_ready[3]),
    .wdata_port         (wdata_port[3]),
    .wdata_data         (wdata_data[3]),
    .wdata_strb         (wdata_strb[3]),
    .wdata_last         (wdata_last[3]),
    .wresp_valid        (wresp_valid[3]),
    .wresp_ready        (1'b1),
    .wresp_port         (wresp_port[3]),
    .wresp_seq          (wresp_seq[3]),
    .disp_valid         (disp_valid[3]),
    .disp_ready         (disp_ready[3]),
    .disp_write         (disp_write[3]),
    .disp_line          (disp_line[3]),
    .disp_id            (disp_id[3]),
    .mwdata_valid       (mwdata_valid[3]),
    .mwdata_ready       (mwdata_ready[3]),
    .mwdata_data        (mwdata_data[3]),
    .mwdata_strb        (mwdata_strb[3]),
    .mwdata_last        (mwdata_last[3]),
    .cmpl_rd_valid      (cmpl_rd_valid[3]),
    .cmpl_rd_index      (cmpl_rd_index),
    .cmpl_wr_valid      (cmpl_wr_valid[3]),
    .cmpl_wr_index      (cmpl_wr_index),
    .cmpl_wr_error      (cmpl_wr_error),
    .stat_clear_busy    (stat_clear_busy[3]),
    .stat_lookup        (stat_lookup[3]),
    .stat_hit           (stat_hit[3]),
    .stat_park          (stat_park[3]),
    .stat_wr_error      (stat_wr_error[3]),
    .stat_wr_error_line (stat_wr_error_line[3])
  );

  // ==========================================================================
  // Memory port
  // ==========================================================================

  memory_port u_memory (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .port_rst_n     (core_port_rst_n),
    .scan_en        (scan_en),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready),
    .disp_write     (disp_write),
    .disp_line      (disp_line),
    .disp_id        (disp_id),
    .mwdata_valid   (mwdata_valid),
    .mwdata_ready   (mwdata_ready),
    .mwdata_data    (mwdata_data),
    .mwdata_strb    (mwdata_strb),
    .mwdata_last    (mwdata_last),
    .cmpl_rd_valid  (cmpl_rd_valid),
    .cmpl_rd_index  (cmpl_rd_index),
    .cmpl_wr_valid  (cmpl_wr_valid),
    .cmpl_wr_index  (cmpl_wr_index),
    .cmpl_wr_error  (cmpl_wr_error),
    .rdata_valid    (rdata_valid),
    .rdata_port     (rdata_port),
    .rdata_line     (rdata_line),
    .rdata_beat     (rdata_beat),
    .rdata_data     (rdata_data),
    .rdata_resp     (rdata_resp),
    .read_dispatch  (read_dispatch),
    .write_dispatch (write_dispatch),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready)
  );

  // ==========================================================================
  // Lite registers
  // ==========================================================================

  logic              cmd_req;
  logic              cmd_barrier;
  logic              cmd_clear_counters;
  logic [2:0]        cmd_clear_error;
  logic              cmd_ack;
  logic              counters_enable;
  logic [31:0]       count_reads;
  logic [31:0]       count_writes;
  logic [31:0]       count_hits;
  logic [31:0]       count_parks;
  logic [2:0]        error_status;
  logic [LINE_W-1:0] error_line;
  logic [15:0]       error_count;
  logic [15:0]       read_error_count;
  logic [SLICES-1:0] read_event;
  logic [SLICES-1:0] write_event;
  logic              read_error_event;

  // requests forwarded to the slices
  assign read_event  = req_valid & req_ready & ~req_write;
  assign write_event = req_valid & req_ready & req_write;

  // R beats from the memory controller with SLVERR or DECERR
  assign read_error_event = rdata_valid && rdata_resp[1];

  lite_regs u_lite_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .cmd_req            (cmd_req),
    .cmd_barrier        (cmd_barrier),
    .cmd_clear_counters (cmd_clear_counters),
    .cmd_clear_error    (cmd_clear_error),
    .cmd_ack            (cmd_ack),
    .counters_enable    (counters_enable),
    .barrier            (barrier),
    .barrier_room       (barrier_room),
    .read_event         (read_event),
    .write_event        (write_event),
    .hit_event          (stat_hit),
    .park_event         (stat_park),
    .wr_error_event     (stat_wr_error),
    .wr_error_line      (stat_wr_error_line),
    .slverr_event       (slverr_event),
    .read_error_event   (read_error_event),
    .reads              (count_reads),
    .writes             (count_writes),
    .hits               (count_hits),
    .parks              (count_parks),
    .error_status       (error_status),
    .error_line         (error_line),
    .error_count        (error_count),
    .read_error_count   (read_error_count)
  );

  lite_slave u_lite_slave (
    .clk                (lite_clk),
    .rst_n              (lite_rst_sync_n),
    .core_open          (core_open_lite),
    .axil_awaddr        (s_axil_awaddr),
    .axil_awvalid       (s_axil_awvalid),
    .axil_awready       (s_axil_awready),
    .axil_wdata         (s_axil_wdata),
    .axil_wstrb         (s_axil_wstrb),
    .axil_wvalid        (s_axil_wvalid),
    .axil_wready        (s_axil_wready),
    .axil_bresp         (s_axil_bresp),
    .axil_bvalid        (s_axil_bvalid),
    .axil_bready        (s_axil_bready),
    .axil_araddr        (s_axil_araddr),
    .axil_arvalid       (s_axil_arvalid),
    .axil_arready       (s_axil_arready),
    .axil_rdata         (s_axil_rdata),
    .axil_rresp         (s_axil_rresp),
    .axil_rvalid        (s_axil_rvalid),
    .axil_rready        (s_axil_rready),
    .cmd_req            (cmd_req),
    .cmd_barrier        (cmd_barrier),
    .cmd_clear_counters (cmd_clear_counters),
    .cmd_clear_error    (cmd_clear_error),
    .cmd_ack            (cmd_ack),
    .counters_enable    (counters_enable),
    .core_busy          (!core_open),
    .barrier_open       (barrier_open),
    .open_epochs        (open_epochs),
    .error_status       (error_status),
    .error_line         (error_line),
    .error_count        (error_count),
    .read_error_count   (read_error_count),
    .reads              (count_reads),
    .writes             (count_writes),
    .hits               (count_hits),
    .parks              (count_parks)
  );

  // ==========================================================================
  // Pass-through
  // ==========================================================================

  pass_through u_pass (
    .clk   (pt_clk),
    .rst_n (pt_rst_sync_n),
    .din   (pt_din),
    .dout  (pt_dout)
  );

endmodule
