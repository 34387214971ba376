// ============================================================================
// lite_slave.sv : AXI4-Lite slave and control register
// ============================================================================

module lite_slave
  import pos_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    core_open,

  // AXI4-Lite
  input  logic [LITE_ADDR_W-1:0]  axil_awaddr,
  input  logic                    axil_awvalid,
  output logic                    axil_awready,
  input  logic [LITE_DATA_W-1:0]  axil_wdata,
  input  logic [3:0]              axil_wstrb,
  input  logic                    axil_wvalid,
  output logic                    axil_wready,
  output logic [1:0]              axil_bresp,
  output logic                    axil_bvalid,
  input  logic                    axil_bready,
  input  logic [LITE_ADDR_W-1:0]  axil_araddr,
  input  logic                    axil_arvalid,
  output logic                    axil_arready,
  output logic [LITE_DATA_W-1:0]  axil_rdata,
  output logic [1:0]              axil_rresp,
  output logic                    axil_rvalid,
  input  logic                    axil_rready,

  // commands to the core domain
  output logic                    cmd_req,
  output logic                    cmd_barrier,
  output logic                    cmd_clear_counters,
  output logic [2:0]              cmd_clear_error,
  input  logic                    cmd_ack,
  output logic                    counters_enable,

  // core-domain values, read directly because the clocks are synchronous
  input  logic                    core_busy,
  input  logic                    barrier_open,
  input  logic [2:0]              open_epochs,
  input  logic [2:0]              error_status,
  input  logic [LINE_W-1:0]       error_line,
  input  logic [15:0]             error_count,
  input  logic [15:0]             read_error_count,
  input  logic [31:0]             reads,
  input  logic [31:0]             writes,
  input  logic [31:0]             hits,
  input  logic [31:0]             parks
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0]  REG_ID            = 10'h000;
  localparam logic [9:0]  REG_CONTROL       = 10'h001;
  localparam logic [9:0]  REG_BARRIER       = 10'h002;
  localparam logic [9:0]  REG_STATUS        = 10'h003;
  localparam logic [9:0]  REG_ERROR         = 10'h004;
  localparam logic [9:0]  REG_ERROR_ADDR_LO = 10'h005;
  localparam logic [9:0]  REG_ERROR_ADDR_HI = 10'h006;
  localparam logic [9:0]  REG_ERROR_COUNT   = 10'h007;
  localparam logic [9:0]  REG_READS         = 10'h008;
  localparam logic [9:0]  REG_WRITES        = 10'h009;
  localparam logic [9:0]  REG_HITS          = 10'h00A;
  localparam logic [9:0]  REG_PARKS         = 10'h00B;
  localparam logic [9:0]  REG_READ_ERRORS   = 10'h00C;
  localparam logic [31:0] ID_VALUE          = 32'h4850_4F53;

  // ==========================================================================
  // Write path
  // ==========================================================================

  logic                   aw_held_q;
  logic [9:0]             aw_word_q;
  logic                   w_held_q;
  logic [2:0]             w_bits_q;
  logic                   w_byte0_q;
  logic                   wait_ack_q;
  logic                   bvalid_q;
  logic [1:0]             bresp_q;
  logic                   write_go;
  logic                   write_known;
  logic                   write_command;
  logic [2:0]             error_mask;
  logic                   clear_request;

  // the port closes at a Lite edge while the core is in reset
  assign axil_awready = !aw_held_q && core_open && rst_n;
  assign axil_wready  = !w_held_q && core_open && rst_n;

  assign write_go = aw_held_q && w_held_q && !bvalid_q && !wait_ack_q && !cmd_ack;

  // write decode, byte 0 holds every writable bit
  assign error_mask    = w_byte0_q ? w_bits_q : 3'b000;
  assign clear_request = w_byte0_q && w_bits_q[1];

  always_comb begin
    write_known   = (aw_word_q <= REG_PARKS);
    write_command = 1'b0;
    case (aw_word_q)
      REG_CONTROL: write_command = clear_request;
      REG_BARRIER: write_command = 1'b1;
      REG_ERROR:   write_command = (error_mask[1:0] != 2'b00);
      default:     write_command = 1'b0;
    endcase

    // Fields added after the base layers are decoded apart from the map
    // above, so that the change could be built from spare cells.
    if (aw_word_q == REG_READ_ERRORS) begin
      write_known = 1'b1;
    end
    if ((aw_word_q == REG_ERROR) && error_mask[2]) begin
      write_command = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held_q <= 1'b0;
      w_held_q  <= 1'b0;
    end else begin
      if (axil_awvalid && axil_awready) begin
        aw_held_q <= 1'b1;
      end else if (write_go) begin
        aw_held_q <= 1'b0;
      end
      if (axil_wvalid && axil_wready) begin
        w_held_q <= 1'b1;
      end else if (write_go) begin
        w_held_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axil_awvalid && axil_awready) begin
      aw_word_q <= axil_awaddr[LITE_ADDR_W-1:2];
    end
    if (axil_wvalid && axil_wready) begin
      w_bits_q  <= axil_wdata[2:0];
      w_byte0_q <= axil_wstrb[0];
    end
  end

  // control register keeps its value through a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counters_enable <= 1'b1;
    end else if (write_go && (aw_word_q == REG_CONTROL) && w_byte0_q) begin
      counters_enable <= w_bits_q[0];
    end
  end

  // command handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_req    <= 1'b0;
      wait_ack_q <= 1'b0;
    end else if (write_go && write_command && core_open) begin
      cmd_req    <= 1'b1;
      wait_ack_q <= 1'b1;
    end else if (wait_ack_q && (cmd_ack || !core_open)) begin
      cmd_req    <= 1'b0;
      wait_ack_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go && write_command) begin
      cmd_barrier        <= (aw_word_q == REG_BARRIER);
      cmd_clear_counters <= (aw_word_q == REG_CONTROL);
      cmd_clear_error    <= (aw_word_q == REG_ERROR) ? error_mask : 3'b000;
    end
  end

  // An access still waiting for the core when the core goes into reset is
  // answered with SLVERR, since its command was lost with the core state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
      bresp_q  <= RESP_OKAY;
    end else if (write_go && !(write_command && core_open)) begin
      bvalid_q <= 1'b1;
      bresp_q  <= (write_known && !write_command) ? RESP_OKAY : RESP_SLVERR;
    end else if (wait_ack_q && cmd_ack) begin
      bvalid_q <= 1'b1;
      bresp_q  <= RESP_OKAY;
    end else if (wait_ack_q && !core_open) begin
      bvalid_q <= 1'b1;
      bresp_q  <= RESP_SLVERR;
    end else if (axil_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  assign axil_bvalid = bvalid_q && rst_n;
  assign axil_bresp  = bresp_q;

  // ==========================================================================
  // Read path
  // ==========================================================================

  logic                   ar_held_q;
  logic [9:0]             ar_word_q;
  logic                   rvalid_q;
  logic [LITE_DATA_W-1:0] rdata_q;
  logic [1:0]             rresp_q;
  logic [LITE_DATA_W-1:0] read_value;
  logic                   read_known;

  assign axil_arready = !ar_held_q && !rvalid_q && core_open && rst_n;

  // read mux
  always_comb begin
    read_known = 1'b1;
    case (ar_word_q)
      REG_ID:            read_value = ID_VALUE;
      REG_CONTROL:       read_value = {31'd0, counters_enable};
      REG_BARRIER:       read_value = '0;
      REG_STATUS:        read_value = {23'd0, core_busy, 4'd0, open_epochs, barrier_open};
      REG_ERROR:         read_value = {30'd0, error_status[1:0]};
      REG_ERROR_ADDR_LO: read_value = {error_line[25:0], 6'd0};
      REG_ERROR_ADDR_HI: read_value = {24'd0, error_line[LINE_W-1:26]};
      REG_ERROR_COUNT:   read_value = {16'd0, error_count};
      REG_READS:         read_value = reads;
      REG_WRITES:        read_value = writes;
      REG_HITS:          read_value = hits;
      REG_PARKS:         read_value = parks;
      default: begin
        read_value = '0;
        read_known = 1'b0;
      end
    endcase

    // Fields added after the base layers are decoded apart from the map
    // above, so that the change could be built from spare cells.
    if (ar_word_q == REG_ERROR) begin
      read_value[2] = error_status[2];
    end
    if (ar_word_q == REG_READ_ERRORS) begin
      read_value = {16'd0, read_error_count};
      read_known = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_held_q <= 1'b0;
      rvalid_q  <= 1'b0;
    end else begin
      if (axil_arvalid && axil_arready) begin
        ar_held_q <= 1'b1;
      end else if (ar_held_q) begin
        ar_held_q <= 1'b0;
      end
      if (ar_held_q) begin
        rvalid_q <= 1'b1;
      end else if (axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axil_arvalid && axil_arready) begin
      ar_word_q <= axil_araddr[LITE_ADDR_W-1:2];
    end
    if (ar_held_q) begin
      rdata_q <= read_value;
      rresp_q <= read_known ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign axil_rvalid = rvalid_q && rst_n;
  assign axil_rdata  = rdata_q;
  assign axil_rresp  = rresp_q;

endmodule
