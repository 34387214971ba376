// ============================================================================
// write_buffer.sv : write data banks, strobes and memory beats
// ============================================================================

module write_buffer
  import pos_pkg::*;
  import fields_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // W beats from the crossbar
  input  logic                 wdata_valid,
  output logic                 wdata_ready,
  input  logic                 wdata_port,
  input  logic [DATA_W-1:0]    wdata_data,
  input  logic [STRB_W-1:0]    wdata_strb,
  input  logic                 wdata_last,
  input  logic                 beat_room,

  // writes accepted by the slice, in order per port
  input  logic                 target_valid,
  input  logic                 target_port,
  input  beat_target_t         target,

  // last beat of a write is in
  output logic                 complete_valid,
  output logic                 complete_port,
  output logic [TRACKER_W-1:0] complete_entry,
  output logic [SEQ_W-1:0]     complete_seq,

  // writes in the dispatch register, in order, and their handshakes
  input  logic                 order_valid,
  input  logic [WBUF_W-1:0]    order_line,
  output logic                 order_room,
  input  logic                 issue_valid,

  // line read out and released
  output logic                 free_valid,
  output logic [WBUF_W-1:0]    free_line,

  // beats to the memory port
  output logic                 mwdata_valid,
  input  logic                 mwdata_ready,
  output logic [DATA_W-1:0]    mwdata_data,
  output logic [STRB_W-1:0]    mwdata_strb,
  output logic                 mwdata_last
);

  localparam int WAIT_PTR  = $clog2(WAIT_DEPTH);
  localparam int ORDER_PTR = $clog2(ORDER_DEPTH) + 1;

  // ---------------------------------------------------------------------------
  // Beat input registers
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic              port;
    logic              last;
    logic [STRB_W-1:0] strb;
    logic [DATA_W-1:0] data;
  } beat_t;

  logic       ready_q;
  logic       head_valid_q;
  beat_t      head_q;
  logic       spare_valid_q;
  beat_t      spare_q;
  beat_t      incoming;
  logic       arrive;
  logic       beat_write;
  logic       take_head;
  logic       spare_next;
  logic [1:0] bank_read;

  // A beat waits in the head register while its bank is read for the memory
  // port, and the one behind it in the spare. Reads go first because a beat
  // lost on the memory port is lost for good.
  assign incoming.port = wdata_port;
  assign incoming.last = wdata_last;
  assign incoming.strb = wdata_strb;
  assign incoming.data = wdata_data;

  assign arrive     = wdata_valid && ready_q;
  assign take_head  = !head_valid_q || beat_write;
  assign spare_next = take_head ? spare_valid_q && arrive : spare_valid_q || arrive;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q       <= 1'b0;
      head_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      ready_q       <= beat_room && !spare_next;
      spare_valid_q <= spare_next;
      if (take_head)
        head_valid_q <= spare_valid_q || arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (take_head)
      head_q <= spare_valid_q ? spare_q : incoming;
    if (take_head == spare_valid_q)
      spare_q <= incoming;
  end

  assign wdata_ready = ready_q;

  // ---------------------------------------------------------------------------
  // Writes waiting for beats, one queue per port
  // ---------------------------------------------------------------------------

  beat_target_t        wait_q [2][WAIT_DEPTH];
  logic [WAIT_PTR-1:0] wait_write_q [2];
  logic [WAIT_PTR-1:0] wait_read_q [2];
  logic [1:0]          second_q;
  logic [STRB_W-1:0]   first_strb_q [2];
  beat_target_t        head;
  logic                bank;
  logic                line_done;

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic push;
    logic pop;

    assign push = target_valid && target_port == 1'(port);
    assign pop  = line_done && head_q.port == 1'(port);

    always_ff @(posedge clk) begin
      if (rst) begin
        wait_write_q[port] <= '0;
        wait_read_q[port]  <= '0;
        second_q[port]     <= 1'b0;
      end else begin
        if (push)
          wait_write_q[port] <= wait_write_q[port] + 1'b1;
        if (pop)
          wait_read_q[port] <= wait_read_q[port] + 1'b1;
        if (beat_write && head_q.port == 1'(port))
          second_q[port] <= !head_q.last;
      end
    end

    always_ff @(posedge clk) begin
      if (push)
        wait_q[port][wait_write_q[port]] <= target;
      if (beat_write && head_q.port == 1'(port) && !head_q.last)
        first_strb_q[port] <= head_q.strb;
    end
  end

  // the second beat of a burst goes to the other half
  assign head       = wait_q[head_q.port][wait_read_q[head_q.port]];
  assign bank       = head.half ^ second_q[head_q.port];
  assign beat_write = head_valid_q && !bank_read[bank];
  assign line_done  = beat_write && head_q.last;

  assign complete_valid = line_done;
  assign complete_port  = head_q.port;
  assign complete_entry = head.entry;
  assign complete_seq   = head.seq;

  // ---------------------------------------------------------------------------
  // Strobes, written for the whole line with its last beat
  // ---------------------------------------------------------------------------

  logic [STRB_W-1:0]   other_strb;
  logic [2*STRB_W-1:0] line_strb;
  logic [2*STRB_W-1:0] strobe [WBUF_LINES];

  // a half that the burst did not write keeps its strobes clear
  assign other_strb = second_q[head_q.port] ? first_strb_q[head_q.port] : '0;
  assign line_strb  = bank ? {head_q.strb, other_strb} : {other_strb, head_q.strb};

  for (genvar line = 0; line < WBUF_LINES; line++) begin : g_strobe
    logic                line_write;
    logic                line_clk;
    logic [2*STRB_W-1:0] strobe_q;

    assign line_write = line_done && head.buffer_line == WBUF_W'(line);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (line_write),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      strobe_q <= line_strb;
    end

    assign strobe[line] = strobe_q;
  end

  // ---------------------------------------------------------------------------
  // Order of dispatched writes
  // ---------------------------------------------------------------------------

  logic [WBUF_W-1:0]    order_q [ORDER_DEPTH];
  logic [ORDER_PTR-1:0] order_write_q;
  logic [ORDER_PTR-1:0] order_low_q;
  logic [ORDER_PTR-1:0] order_high_q;
  logic [ORDER_PTR-1:0] order_count;
  logic [ORDER_PTR-1:0] low_count;
  logic [ORDER_PTR-1:0] high_count;
  logic [WBUF_W-1:0]    low_line;
  logic [WBUF_W-1:0]    high_line;

  // each bank reads the lines in order, an entry stays until both have read it
  assign low_count   = order_write_q - order_low_q;
  assign high_count  = order_write_q - order_high_q;
  assign order_count = low_count > high_count ? low_count : high_count;
  assign order_room  = order_count < ORDER_PTR'(ORDER_DEPTH);
  assign low_line    = order_q[order_low_q[ORDER_PTR-2:0]];
  assign high_line   = order_q[order_high_q[ORDER_PTR-2:0]];

  always_ff @(posedge clk) begin
    if (order_valid)
      order_q[order_write_q[ORDER_PTR-2:0]] <= order_line;
  end

  // ---------------------------------------------------------------------------
  // Banks and read-ahead
  // ---------------------------------------------------------------------------

  logic [1:0]        bank_write;
  logic [1:0]        bank_drain;
  logic [1:0]        read_pending;
  logic [1:0]        slot_valid_q;
  logic [WBUF_W-1:0] slot_line_q [2];
  logic [DATA_W-1:0] bank_data [2];
  logic              out_valid_q;
  logic              out_phase_q;
  logic              out_load;

  assign bank_write[0] = beat_write && !bank;
  assign bank_write[1] = beat_write && bank;

  assign read_pending[0] = order_write_q != order_low_q;
  assign read_pending[1] = order_write_q != order_high_q;

  // The first beat of a write waits for its dispatch handshake and for the
  // upper half to be read at the latest in the same cycle, so that the
  // second beat follows it without a gap.
  logic [ORDER_PTR-1:0] issued_q;
  logic                 first_beat;
  logic                 upper_ready;

  assign first_beat    = !out_phase_q;
  assign upper_ready   = slot_valid_q[1] || bank_read[1];
  assign out_load      = (!out_valid_q || mwdata_ready)
                      && (first_beat ? slot_valid_q[0] && upper_ready && issued_q != '0
                                     : slot_valid_q[1]);
  assign bank_drain[0] = out_load && !out_phase_q;
  assign bank_drain[1] = out_load && out_phase_q;

  // an empty slot is refilled from registered state alone
  for (genvar half = 0; half < 2; half++) begin : g_bank
    logic [WBUF_W-1:0] read_line;
    logic [WBUF_W-1:0] address;

    assign read_line       = half == 0 ? low_line : high_line;
    assign bank_read[half] = read_pending[half] && !slot_valid_q[half];
    assign address         = bank_write[half] ? head.buffer_line : read_line;

    sram_64x256 u_bank (
      .clk   (clk),
      .ce    (bank_write[half] || bank_read[half]),
      .we    (bank_write[half]),
      .addr  (address),
      .wdata (head_q.data),
      .rdata (bank_data[half])
    );

    always_ff @(posedge clk) begin
      if (rst)
        slot_valid_q[half] <= 1'b0;
      else if (bank_read[half])
        slot_valid_q[half] <= 1'b1;
      else if (bank_drain[half])
        slot_valid_q[half] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (bank_read[half])
        slot_line_q[half] <= read_line;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      issued_q <= '0;
    else if (issue_valid && !(out_load && first_beat))
      issued_q <= issued_q + 1'b1;
    else if (out_load && first_beat && !issue_valid)
      issued_q <= issued_q - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write_q <= '0;
      order_low_q   <= '0;
      order_high_q  <= '0;
    end else begin
      if (order_valid)
        order_write_q <= order_write_q + 1'b1;
      if (bank_read[0])
        order_low_q <= order_low_q + 1'b1;
      if (bank_read[1])
        order_high_q <= order_high_q + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat output register
  // ---------------------------------------------------------------------------

  logic [DATA_W-1:0] out_data_q;
  logic [STRB_W-1:0] out_strb_q;
  logic              out_last_q;
  logic              free_valid_q;
  logic [WBUF_W-1:0] free_line_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_phase_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= 1'b1;
      out_phase_q <= !out_phase_q;
    end else if (mwdata_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  // strobes of both slots are selected first, the phase picks one late
  logic [STRB_W-1:0] low_strobe;
  logic [STRB_W-1:0] high_strobe;

  assign low_strobe  = strobe[slot_line_q[0]][STRB_W-1:0];
  assign high_strobe = strobe[slot_line_q[1]][2*STRB_W-1:STRB_W];

  // Data and strobes load whenever the register is free, valid or not, so
  // that mwdata_ready meets their wide enable through one gate.
  logic out_free;

  assign out_free = !out_valid_q || mwdata_ready;

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data_q <= bank_data[out_phase_q];
      out_last_q <= out_phase_q;
      out_strb_q <= out_phase_q ? high_strobe : low_strobe;
    end
  end

  // the line is free once its upper half is in the output register
  always_ff @(posedge clk) begin
    if (rst)
      free_valid_q <= 1'b0;
    else
      free_valid_q <= out_load && out_phase_q;
  end

  always_ff @(posedge clk) begin
    free_line_q <= slot_line_q[1];
  end

  assign free_valid = free_valid_q;
  assign free_line  = free_line_q;

  assign mwdata_valid = out_valid_q;
  assign mwdata_data  = out_data_q;
  assign mwdata_strb  = out_strb_q;
  assign mwdata_last  = out_last_q;

endmodule
