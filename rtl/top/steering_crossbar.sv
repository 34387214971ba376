// ============================================================================
// steering_crossbar.sv : per-slice arbitration and crossbar registers
// ============================================================================

module steering_crossbar
  import pos_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            oldest_epoch,

  // reads from the ingress ports
  input  logic [1:0]            ar_valid,
  output logic [1:0]            ar_grant,
  input  logic [SLICE_W-1:0]    ar_slice     [2],
  input  logic [LINE_W-1:0]     ar_line      [2],
  input  logic [1:0]            ar_half,
  input  logic [RR_W-1:0]       ar_tag       [2],
  input  logic [1:0]            ar_epoch     [2],

  // writes from the ingress ports
  input  logic [1:0]            aw_valid,
  output logic [1:0]            aw_grant,
  input  logic [SLICE_W-1:0]    aw_slice     [2],
  input  logic [LINE_W-1:0]     aw_line      [2],
  input  logic [1:0]            aw_half,
  input  logic [SEQ_W-1:0]      aw_tag       [2],
  input  logic [1:0]            aw_route     [2],
  input  logic [1:0]            aw_epoch     [2],

  // write beats from the ingress ports
  input  logic [1:0]            w_valid,
  output logic [1:0]            w_grant,
  input  logic [SLICE_W-1:0]    w_slice      [2],
  input  logic [DATA_W-1:0]     w_data       [2],
  input  logic [STRB_W-1:0]     w_strb       [2],
  input  logic [1:0]            w_last,

  // write acceptance back to each port
  output logic [SLICES-1:0]     accept_valid [2],
  output logic [1:0]            accept_route [2][SLICES],

  // requests to the slices
  output logic [SLICES-1:0]     req_valid,
  input  logic [SLICES-1:0]     req_ready,
  output logic [LINE_W-1:0]     req_line     [SLICES],
  output logic [SLICES-1:0]     req_port,
  output logic [SLICES-1:0]     req_write,
  output logic [SLICES-1:0]     req_half,
  output logic [SEQ_W-1:0]      req_tag      [SLICES],

  // write beats to the slices
  output logic [SLICES-1:0]     wdata_valid,
  input  logic [SLICES-1:0]     wdata_ready,
  output logic [SLICES-1:0]     wdata_port,
  output logic [DATA_W-1:0]     wdata_data   [SLICES],
  output logic [STRB_W-1:0]     wdata_strb   [SLICES],
  output logic [SLICES-1:0]     wdata_last
);

  // ==========================================================================
  // Request sources
  // ==========================================================================

  // Source order: port 0 read, port 0 write, port 1 read, port 1 write. A
  // request is held here until its epoch is the oldest one still open.
  localparam int SOURCES = 4;

  logic               src_valid     [SOURCES];
  logic [SLICE_W-1:0] src_slice     [SOURCES];
  logic [LINE_W-1:0]  src_line      [SOURCES];
  logic               src_port      [SOURCES];
  logic               src_write     [SOURCES];
  logic               src_half      [SOURCES];
  logic [SEQ_W-1:0]   src_tag       [SOURCES];
  logic [1:0]         src_route     [SOURCES];
  logic [SOURCES-1:0] src_grant;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      src_valid[2*p]       = ar_valid[p] && (ar_epoch[p] == oldest_epoch);
      src_slice[2*p]       = ar_slice[p];
      src_line[2*p]        = ar_line[p];
      src_port[2*p]        = p[0];
      src_write[2*p]       = 1'b0;
      src_half[2*p]        = ar_half[p];
      src_tag[2*p]         = ar_tag[p];
      src_route[2*p]       = 2'd0;
      src_valid[2*p+1]     = aw_valid[p] && (aw_epoch[p] == oldest_epoch);
      src_slice[2*p+1]     = aw_slice[p];
      src_line[2*p+1]      = aw_line[p];
      src_port[2*p+1]      = p[0];
      src_write[2*p+1]     = 1'b1;
      src_half[2*p+1]      = aw_half[p];
      src_tag[2*p+1]       = aw_tag[p];
      src_route[2*p+1]     = aw_route[p];
    end
  end

  assign ar_grant = {src_grant[2], src_grant[0]};
  assign aw_grant = {src_grant[3], src_grant[1]};

  // ==========================================================================
  // Request arbitration and crossbar registers
  // ==========================================================================

  logic [SOURCES-1:0] request  [SLICES];
  logic [SOURCES-1:0] select   [SLICES];
  logic [1:0]         last_q   [SLICES];
  logic [SLICES-1:0]  load;
  logic [SLICES-1:0]  taken;
  logic [1:0]         route_q  [SLICES];

  // round robin, starting after the last grant
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < SOURCES; i++) begin
        request[s][i] = src_valid[i] && (src_slice[i] == s[SLICE_W-1:0]);
      end
      select[s] = '0;
      for (int offset = SOURCES; offset >= 1; offset--) begin
        if (request[s][2'(32'(last_q[s]) + offset)]) begin
          select[s] = '0;
          select[s][2'(32'(last_q[s]) + offset)] = 1'b1;
        end
      end
      load[s]  = !req_valid[s] || req_ready[s];
      taken[s] = load[s] && (select[s] != '0);
    end
  end

  always_comb begin
    src_grant = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (load[s]) begin
        src_grant = src_grant | select[s];
      end
    end
  end

  // crossbar register state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        req_valid[s] <= 1'b0;
        last_q[s]    <= 2'd3;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (load[s]) begin
          req_valid[s] <= taken[s];
        end
        for (int i = 0; i < SOURCES; i++) begin
          if (load[s] && select[s][i]) begin
            last_q[s] <= i[1:0];
          end
        end
      end
    end
  end

  // crossbar register payload
  for (genvar s = 0; s < SLICES; s++) begin : g_request
    logic load_clk;

    clock_gate u_load_gate (
      .clk         (clk),
      .enable      (taken[s]),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    logic [LINE_W-1:0] line_q;
    logic              port_q;
    logic              write_q;
    logic              half_q;
    logic [SEQ_W-1:0]  tag_q;
    logic [1:0]        route_field_q;

    always_ff @(posedge load_clk) begin
      for (int i = 0; i < SOURCES; i++) begin
        if (select[s][i]) begin
          line_q        <= src_line[i];
          port_q        <= src_port[i];
          write_q       <= src_write[i];
          half_q        <= src_half[i];
          tag_q         <= src_tag[i];
          route_field_q <= src_route[i];
        end
      end
    end

    assign req_line[s]      = line_q;
    assign req_port[s]      = port_q;
    assign req_write[s]     = write_q;
    assign req_half[s]      = half_q;
    assign req_tag[s]       = tag_q;
    assign route_q[s]       = route_field_q;
  end

  // writes accepted by a slice release their beats
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        accept_valid[p][s] = req_valid[s] && req_ready[s] && req_write[s] && (req_port[s] == p[0]);
        accept_route[p][s] = route_q[s];
      end
    end
  end

  // ==========================================================================
  // Write beat steering
  // ==========================================================================

  // Beats go to the slice without a crossbar register. The slice registers
  // them at its pins, and a write is released only after its request was
  // accepted, so a beat never waits here in front of another port's beats.
  logic [1:0]        w_request [SLICES];
  logic [1:0]        w_select  [SLICES];
  logic [SLICES-1:0] w_last_q;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < 2; p++) begin
        w_request[s][p] = w_valid[p] && (w_slice[p] == s[SLICE_W-1:0]);
      end
      if (w_request[s] == 2'b11) begin
        w_select[s] = w_last_q[s] ? 2'b01 : 2'b10;
      end else begin
        w_select[s] = w_request[s];
      end
      wdata_valid[s] = (w_select[s] != 2'b00);
      wdata_port[s]  = w_select[s][1];
      wdata_data[s]  = w_select[s][1] ? w_data[1] : w_data[0];
      wdata_strb[s]  = w_select[s][1] ? w_strb[1] : w_strb[0];
      wdata_last[s]  = w_select[s][1] ? w_last[1] : w_last[0];
    end
  end

  always_comb begin
    w_grant = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (wdata_ready[s]) begin
        w_grant = w_grant | w_select[s];
      end
    end
  end

  // port that sent the last beat to each slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_last_q <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (wdata_valid[s] && wdata_ready[s]) begin
          w_last_q[s] <= w_select[s][1];
        end
      end
    end
  end

endmodule
