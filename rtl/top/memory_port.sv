// ============================================================================
// memory_port.sv : AXI4 master to the memory controller
// ============================================================================

module memory_port
  import pos_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,

  // dispatches from the slices
  input  logic [SLICES-1:0]     disp_valid,
  output logic [SLICES-1:0]     disp_ready,
  input  logic [SLICES-1:0]     disp_write,
  input  logic [LINE_W-1:0]     disp_line    [SLICES],
  input  logic [MEM_ID_W-1:0]   disp_id      [SLICES],

  // write beats from the slices
  input  logic [SLICES-1:0]     mwdata_valid,
  output logic [SLICES-1:0]     mwdata_ready,
  input  logic [DATA_W-1:0]     mwdata_data  [SLICES],
  input  logic [STRB_W-1:0]     mwdata_strb  [SLICES],
  input  logic [SLICES-1:0]     mwdata_last,

  // completions to the slices
  output logic [SLICES-1:0]     cmpl_rd_valid,
  output logic [TRACKER_W-1:0]  cmpl_rd_index,
  output logic [SLICES-1:0]     cmpl_wr_valid,
  output logic [TRACKER_W-1:0]  cmpl_wr_index,
  output logic                  cmpl_wr_error,

  // read data to the read-return buffers
  output logic                  rdata_valid,
  output logic                  rdata_port,
  output logic [RR_W-1:0]       rdata_line,
  output logic                  rdata_beat,
  output logic [DATA_W-1:0]     rdata_data,
  output logic [1:0]            rdata_resp,

  // dispatch events
  output logic                  read_dispatch,
  output logic                  write_dispatch,

  // AXI4 master
  output logic [MEM_ID_W-1:0]   m_axi_awid,
  output logic [ADDR_W-1:0]     m_axi_awaddr,
  output logic [7:0]            m_axi_awlen,
  output logic [2:0]            m_axi_awsize,
  output logic [1:0]            m_axi_awburst,
  output logic                  m_axi_awvalid,
  input  logic                  m_axi_awready,
  output logic [DATA_W-1:0]     m_axi_wdata,
  output logic [STRB_W-1:0]     m_axi_wstrb,
  output logic                  m_axi_wlast,
  output logic                  m_axi_wvalid,
  input  logic                  m_axi_wready,
  input  logic [MEM_ID_W-1:0]   m_axi_bid,
  input  logic [1:0]            m_axi_bresp,
  input  logic                  m_axi_bvalid,
  output logic                  m_axi_bready,
  output logic [MEM_ID_W-1:0]   m_axi_arid,
  output logic [ADDR_W-1:0]     m_axi_araddr,
  output logic [7:0]            m_axi_arlen,
  output logic [2:0]            m_axi_arsize,
  output logic [1:0]            m_axi_arburst,
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  input  logic [MEM_ID_W-1:0]   m_axi_rid,
  input  logic [DATA_W-1:0]     m_axi_rdata,
  input  logic [1:0]            m_axi_rresp,
  input  logic                  m_axi_rlast,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready
);

  // The W channel is full at the target rate, so writes queue here for it.
  // A shallow queue stops AW, and through the slices' arbitration registers
  // their reads too.
  localparam int ORDER_DEPTH = 32;
  localparam int ORDER_W     = 5;

  // ==========================================================================
  // Arbitration registers, one per slice and channel
  // ==========================================================================

  // disp_ready is a flop, set while both registers of the slice will be
  // empty, so no m_axi ready reaches a slice pin. A slice offers at most one
  // dispatch every second cycle, which this rate matches, but a write held
  // in its AW register now also holds the slice's next read.
  logic [SLICES-1:0]   ar_slot_valid_q;
  logic [SLICES-1:0]   aw_slot_valid_q;
  logic [LINE_W-1:0]   ar_slot_line_q [SLICES];
  logic [MEM_ID_W-1:0] ar_slot_id_q   [SLICES];
  logic [LINE_W-1:0]   aw_slot_line_q [SLICES];
  logic [MEM_ID_W-1:0] aw_slot_id_q   [SLICES];
  logic [SLICES-1:0]   ar_slot_free;
  logic [SLICES-1:0]   aw_slot_free;
  logic [SLICES-1:0]   ar_slot_load;
  logic [SLICES-1:0]   aw_slot_load;
  logic [SLICES-1:0]   ar_slot_next;
  logic [SLICES-1:0]   aw_slot_next;
  logic                ar_load;
  logic                aw_load;
  logic [SLICES-1:0]   ar_select;
  logic [SLICES-1:0]   aw_select;

  assign ar_slot_free = ~ar_slot_valid_q | (ar_load ? ar_select : '0);
  assign aw_slot_free = ~aw_slot_valid_q | (aw_load ? aw_select : '0);
  assign ar_slot_load = disp_valid & disp_ready & ~disp_write;
  assign aw_slot_load = disp_valid & disp_ready & disp_write;
  assign ar_slot_next = ar_slot_load | (ar_slot_valid_q & ~ar_slot_free);
  assign aw_slot_next = aw_slot_load | (aw_slot_valid_q & ~aw_slot_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_slot_valid_q <= '0;
      aw_slot_valid_q <= '0;
      disp_ready      <= '0;
    end else begin
      ar_slot_valid_q <= ar_slot_next;
      aw_slot_valid_q <= aw_slot_next;
      disp_ready      <= ~ar_slot_next & ~aw_slot_next;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slot
    logic                ar_slot_clk;
    logic                aw_slot_clk;
    logic [LINE_W-1:0]   ar_line_q;
    logic [MEM_ID_W-1:0] ar_id_q;
    logic [LINE_W-1:0]   aw_line_q;
    logic [MEM_ID_W-1:0] aw_id_q;

    clock_gate u_ar_slot_gate (
      .clk         (clk),
      .enable      (ar_slot_load[s]),
      .test_enable (scan_en),
      .gated_clk   (ar_slot_clk)
    );

    clock_gate u_aw_slot_gate (
      .clk         (clk),
      .enable      (aw_slot_load[s]),
      .test_enable (scan_en),
      .gated_clk   (aw_slot_clk)
    );

    always_ff @(posedge ar_slot_clk) begin
      ar_line_q <= disp_line[s];
      ar_id_q   <= disp_id[s];
    end

    always_ff @(posedge aw_slot_clk) begin
      aw_line_q <= disp_line[s];
      aw_id_q   <= disp_id[s];
    end

    assign ar_slot_line_q[s] = ar_line_q;
    assign ar_slot_id_q[s]   = ar_id_q;
    assign aw_slot_line_q[s] = aw_line_q;
    assign aw_slot_id_q[s]   = aw_id_q;
  end

  // ==========================================================================
  // AR and AW output registers
  // ==========================================================================

  logic                ar_valid_q;
  logic [LINE_W-1:0]   ar_line_q;
  logic [MEM_ID_W-1:0] ar_id_q;
  logic                aw_valid_q;
  logic [LINE_W-1:0]   aw_line_q;
  logic [MEM_ID_W-1:0] aw_id_q;
  logic [1:0]          ar_last_q;
  logic [1:0]          aw_last_q;
  logic [ORDER_W:0]    order_count_q;
  logic                order_space;

  assign order_space = (order_count_q != (ORDER_W+1)'(ORDER_DEPTH));
  assign ar_load     = !ar_valid_q || m_axi_arready;
  assign aw_load     = (!aw_valid_q || m_axi_awready) && order_space;

  // round robin over the slices on each channel
  always_comb begin
    ar_select = '0;
    aw_select = '0;
    for (int offset = SLICES; offset >= 1; offset--) begin
      if (ar_slot_valid_q[2'(32'(ar_last_q) + offset)]) begin
        ar_select = '0;
        ar_select[2'(32'(ar_last_q) + offset)] = 1'b1;
      end
      if (aw_slot_valid_q[2'(32'(aw_last_q) + offset)]) begin
        aw_select = '0;
        aw_select[2'(32'(aw_last_q) + offset)] = 1'b1;
      end
    end
  end

  // output register state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
      aw_valid_q <= 1'b0;
      ar_last_q  <= 2'd3;
      aw_last_q  <= 2'd3;
    end else begin
      if (ar_load) begin
        ar_valid_q <= (ar_select != '0);
      end
      if (aw_load) begin
        aw_valid_q <= (aw_select != '0);
      end else if (m_axi_awready) begin
        aw_valid_q <= 1'b0;
      end
      for (int s = 0; s < SLICES; s++) begin
        if (ar_load && ar_select[s]) begin
          ar_last_q <= 2'(s);
        end
        if (aw_load && aw_select[s]) begin
          aw_last_q <= 2'(s);
        end
      end
    end
  end

  // output register payload
  logic ar_clk;
  logic aw_clk;

  clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_load && (ar_select != '0)),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_load && (aw_select != '0)),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge ar_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (ar_select[s]) begin
        ar_line_q <= ar_slot_line_q[s];
        ar_id_q   <= ar_slot_id_q[s];
      end
    end
  end

  always_ff @(posedge aw_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (aw_select[s]) begin
        aw_line_q <= aw_slot_line_q[s];
        aw_id_q   <= aw_slot_id_q[s];
      end
    end
  end

  // every memory burst is one whole line of two 32-byte beats
  assign m_axi_arid    = ar_id_q;
  assign m_axi_araddr  = {ar_line_q, 6'd0};
  assign m_axi_arlen   = 8'd1;
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = BURST_INCR;
  assign m_axi_arvalid = ar_valid_q && port_rst_n;
  assign m_axi_awid    = aw_id_q;
  assign m_axi_awaddr  = {aw_line_q, 6'd0};
  assign m_axi_awlen   = 8'd1;
  assign m_axi_awsize  = 3'd5;
  assign m_axi_awburst = BURST_INCR;
  assign m_axi_awvalid = aw_valid_q && port_rst_n;

  assign read_dispatch  = ar_valid_q && m_axi_arready;
  assign write_dispatch = aw_valid_q && m_axi_awready;

  // ==========================================================================
  // W beats in AW order
  // ==========================================================================

  logic [SLICE_W-1:0] order_q [ORDER_DEPTH];
  logic [ORDER_W-1:0] order_head_q;
  logic [ORDER_W-1:0] order_tail_q;
  logic               order_push;
  logic               order_pop;
  logic [ORDER_W:0]   order_count_next;
  logic [ORDER_W:0]   order_left;
  logic [ORDER_W-1:0] order_head_next;
  logic [SLICE_W-1:0] order_slice_next;
  logic [SLICES-1:0]  order_select_next;
  logic               w_take;
  logic               w_out_free;
  logic               w_out_load;
  logic               w_spare_load;
  logic               w_spare_next;
  logic               w_valid_q;
  logic               w_spare_valid_q;
  logic [SLICES-1:0]  w_select_q;

  assign order_push = aw_load && (aw_select != '0);

  // beats are taken only from the slice at the head of the AW order
  assign w_take    = (mwdata_valid & mwdata_ready) != '0;
  assign order_pop = w_take && ((mwdata_ready & mwdata_last) != '0);

  // slice order of the AW channel
  assign order_count_next = order_count_q + (ORDER_W+1)'(order_push) - (ORDER_W+1)'(order_pop);
  assign order_left       = order_count_q - (ORDER_W+1)'(order_pop);
  assign order_head_next  = order_head_q + ORDER_W'(order_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head_q  <= '0;
      order_tail_q  <= '0;
      order_count_q <= '0;
    end else begin
      if (order_push) begin
        order_tail_q <= order_tail_q + 1'b1;
      end
      order_head_q  <= order_head_next;
      order_count_q <= order_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (order_push && aw_select[s]) begin
        order_q[order_tail_q] <= SLICE_W'(s);
      end
    end
  end

  // a write pushed into an empty order is the next head at once
  always_comb begin
    order_slice_next = order_q[order_head_next];
    for (int s = 0; s < SLICES; s++) begin
      if ((order_left == '0) && aw_select[s]) begin
        order_slice_next = SLICE_W'(s);
      end
    end
  end

  // W output register and its skid register
  assign w_out_free   = !w_valid_q || m_axi_wready;
  assign w_out_load   = w_out_free && (w_spare_valid_q || w_take);
  assign w_spare_load = w_take && !w_out_free;
  assign w_spare_next = w_spare_load || (w_spare_valid_q && !w_out_free);

  // mwdata_ready is a flop, set for the head slice while the skid is empty.
  // A copy of it selects the beat, so the control path does not carry the
  // load of the wide data select.
  always_comb begin
    order_select_next = '0;
    if ((order_count_next != '0) && !w_spare_next) begin
      order_select_next[order_slice_next] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q       <= 1'b0;
      w_spare_valid_q <= 1'b0;
      mwdata_ready    <= '0;
      w_select_q      <= '0;
    end else begin
      if (w_out_free) begin
        w_valid_q <= w_spare_valid_q || w_take;
      end
      w_spare_valid_q <= w_spare_next;
      mwdata_ready    <= order_select_next;
      w_select_q      <= order_select_next;
    end
  end

  logic [DATA_W-1:0] w_in_data;
  logic [STRB_W-1:0] w_in_strb;
  logic              w_in_last;
  logic [DATA_W-1:0] w_spare_data_q;
  logic [STRB_W-1:0] w_spare_strb_q;
  logic              w_spare_last_q;
  logic              w_clk;
  logic              w_spare_clk;

  // beat of the head slice
  always_comb begin
    w_in_data = '0;
    w_in_strb = '0;
    w_in_last = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      if (w_select_q[s]) begin
        w_in_data = mwdata_data[s];
        w_in_strb = mwdata_strb[s];
        w_in_last = mwdata_last[s];
      end
    end
  end

  clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_out_load),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  clock_gate u_w_spare_gate (
    .clk         (clk),
    .enable      (w_spare_load),
    .test_enable (scan_en),
    .gated_clk   (w_spare_clk)
  );

  always_ff @(posedge w_clk) begin
    m_axi_wdata <= w_spare_valid_q ? w_spare_data_q : w_in_data;
    m_axi_wstrb <= w_spare_valid_q ? w_spare_strb_q : w_in_strb;
    m_axi_wlast <= w_spare_valid_q ? w_spare_last_q : w_in_last;
  end

  always_ff @(posedge w_spare_clk) begin
    w_spare_data_q <= w_in_data;
    w_spare_strb_q <= w_in_strb;
    w_spare_last_q <= w_in_last;
  end

  assign m_axi_wvalid = w_valid_q && port_rst_n;

  // ==========================================================================
  // R and B input registers
  // ==========================================================================

  logic                open_q;
  logic                r_valid_q;
  logic [MEM_ID_W-1:0] r_id_q;
  logic [DATA_W-1:0]   r_data_q;
  logic [1:0]          r_resp_q;
  logic                r_last_q;
  logic                b_valid_q;
  logic [MEM_ID_W-1:7] b_id_q;
  logic [1:0]          b_resp_q;

  // completions are stored as pending bits in the slices, so R and B never stall
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else begin
      open_q <= 1'b1;
    end
  end

  assign m_axi_rready = open_q && port_rst_n;
  assign m_axi_bready = open_q && port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      r_valid_q <= m_axi_rvalid && open_q;
      b_valid_q <= m_axi_bvalid && open_q;
    end
  end

  // payload is taken every cycle and qualified by the valid registers
  always_ff @(posedge clk) begin
    r_id_q   <= m_axi_rid;
    r_data_q <= m_axi_rdata;
    r_resp_q <= m_axi_rresp;
    r_last_q <= m_axi_rlast;
    b_id_q   <= m_axi_bid[MEM_ID_W-1:7];
    b_resp_q <= m_axi_bresp;
  end

  // memory ID: slice, tracker index, read-return port and line
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      cmpl_rd_valid[s] = r_valid_q && r_last_q && (r_id_q[15:14] == 2'(s));
      cmpl_wr_valid[s] = b_valid_q && (b_id_q[15:14] == 2'(s));
    end
  end

  assign cmpl_rd_index = r_id_q[13:7];
  assign cmpl_wr_index = b_id_q[13:7];
  assign cmpl_wr_error = (b_resp_q != RESP_OKAY);

  // the second beat of a line is the last
  assign rdata_valid = r_valid_q;
  assign rdata_port  = r_id_q[6];
  assign rdata_line  = r_id_q[5:0];
  assign rdata_beat  = r_last_q;
  assign rdata_data  = r_data_q;
  assign rdata_resp  = r_resp_q;

endmodule
