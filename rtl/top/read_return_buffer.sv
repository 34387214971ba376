// ============================================================================
// read_return_buffer.sv : read data lines and R channel of one port
// ============================================================================

module read_return_buffer
  import pos_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,

  // line allocation in AR order
  input  logic                  alloc_valid,
  output logic                  alloc_ready,
  output logic                  error_ready,
  output logic [RR_W-1:0]       alloc_line,
  input  logic [AXI_ID_W-1:0]   alloc_id,
  input  logic                  alloc_error,
  input  logic [7:0]            alloc_len,
  input  logic                  alloc_half,
  input  logic                  alloc_two_beats,

  // beats from the memory port
  input  logic                  mem_valid,
  input  logic [RR_W-1:0]       mem_line,
  input  logic                  mem_beat,
  input  logic [DATA_W-1:0]     mem_data,
  input  logic [1:0]            mem_resp,

  // AXI4 R channel
  output logic [AXI_ID_W-1:0]   axi_rid,
  output logic [DATA_W-1:0]     axi_rdata,
  output logic [1:0]            axi_rresp,
  output logic                  axi_rlast,
  output logic                  axi_rvalid,
  input  logic                  axi_rready
);

  localparam int ERROR_DEPTH = 2;
  localparam int INFO_W      = AXI_ID_W + 2 + 1;
  localparam int BEAT_W      = INFO_W + DATA_W;

  // ==========================================================================
  // Line state
  // ==========================================================================

  logic [RR_W-1:0]     head_q;
  logic [RR_W-1:0]     tail_q;
  logic [RR_W:0]       count_q;
  logic [AXI_ID_W-1:0] line_id_q     [RR_LINES];
  logic                line_error_q  [RR_LINES];
  logic                line_half_q   [RR_LINES];
  logic                line_two_q    [RR_LINES];
  logic [1:0]          line_resp0_q  [RR_LINES];
  logic [1:0]          line_resp1_q  [RR_LINES];
  logic [RR_LINES-1:0] line_done_q;
  logic                release_line;
  logic [RR_W:0]       count_next;
  logic                alloc_ready_q;
  logic                head_valid_q;

  // occupancy flags are registered from the next count
  assign count_next  = count_q + (RR_W+1)'(alloc_valid) - (RR_W+1)'(release_line);
  assign alloc_ready = alloc_ready_q;
  assign alloc_line  = tail_q;

  // ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q        <= '0;
      tail_q        <= '0;
      count_q       <= '0;
      alloc_ready_q <= 1'b1;
      head_valid_q  <= 1'b0;
    end else begin
      if (alloc_valid) begin
        tail_q <= tail_q + 1'b1;
      end
      if (release_line) begin
        head_q <= head_q + 1'b1;
      end
      count_q       <= count_next;
      alloc_ready_q <= (count_next != (RR_W+1)'(RR_LINES));
      head_valid_q  <= (count_next != '0);
    end
  end

  // request fields of each line
  for (genvar l = 0; l < RR_LINES; l++) begin : g_line
    logic                alloc_clk;
    logic [AXI_ID_W-1:0] id_q;
    logic                error_q;
    logic                half_q;
    logic                two_q;

    clock_gate u_alloc_gate (
      .clk         (clk),
      .enable      (alloc_valid && (tail_q == RR_W'(l))),
      .test_enable (scan_en),
      .gated_clk   (alloc_clk)
    );

    always_ff @(posedge alloc_clk) begin
      id_q    <= alloc_id;
      error_q <= alloc_error;
      half_q  <= alloc_half;
      two_q   <= alloc_two_beats;
    end

    assign line_id_q[l]    = id_q;
    assign line_error_q[l] = error_q;
    assign line_half_q[l]  = half_q;
    assign line_two_q[l]   = two_q;
  end

  // response of each memory beat
  always_ff @(posedge clk) begin
    for (int l = 0; l < RR_LINES; l++) begin
      if (mem_valid && !mem_beat && (mem_line == RR_W'(l))) begin
        line_resp0_q[l] <= mem_resp;
      end
      if (mem_valid && mem_beat && (mem_line == RR_W'(l))) begin
        line_resp1_q[l] <= mem_resp;
      end
    end
  end

  // the second beat completes a line, an error read needs no data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_done_q <= '0;
    end else begin
      for (int l = 0; l < RR_LINES; l++) begin
        if (alloc_valid && (tail_q == RR_W'(l))) begin
          line_done_q[l] <= alloc_error;
        end else if (mem_valid && mem_beat && (mem_line == RR_W'(l))) begin
          line_done_q[l] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Beat counts of error reads
  // ==========================================================================

  logic [7:0] error_len_q [ERROR_DEPTH];
  logic       error_head_q;
  logic       error_tail_q;
  logic [1:0] error_count_q;
  logic       error_push;
  logic       error_pop;
  logic [1:0] error_count_next;
  logic       error_ready_q;

  assign error_count_next = error_count_q + 2'(error_push) - 2'(error_pop);
  assign error_ready      = error_ready_q;
  assign error_push  = alloc_valid && alloc_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_head_q  <= 1'b0;
      error_tail_q  <= 1'b0;
      error_count_q <= '0;
      error_ready_q <= 1'b1;
    end else begin
      if (error_push) begin
        error_tail_q <= !error_tail_q;
      end
      if (error_pop) begin
        error_head_q <= !error_head_q;
      end
      error_count_q <= error_count_next;
      error_ready_q <= (error_count_next != 2'(ERROR_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (error_push) begin
      error_len_q[error_tail_q] <= alloc_len;
    end
  end

  // ==========================================================================
  // Beat issue from the head line
  // ==========================================================================

  logic              head_error_q;
  logic              head_half_q;
  logic              head_two_q;
  logic              head_done_q;
  logic [7:0]        beat_q;
  logic              issue_bank;
  logic              bank_busy;
  logic              credit;
  logic              issue;
  logic              issue_last;
  logic [1:0]        issue_resp;
  logic              pending_valid_q;
  logic              pending_bank_q;
  logic              pending_error_q;
  logic [INFO_W-1:0] pending_info_q;
  logic              spare_valid_q;
  logic              pending_move;

  assign issue_bank = head_half_q ^ beat_q[0];

  // memory writes take the bank first
  assign bank_busy = mem_valid && (mem_beat == issue_bank);

  // A read leaves its beat on the bank output until it is moved, and the
  // bank output holds through later writes. A new beat is issued only when
  // the older one is sure to move this cycle, so rready never reaches the
  // SRAM pins.
  assign credit = !(spare_valid_q && pending_valid_q);

  assign issue = head_valid_q && credit && head_done_q && (head_error_q || !bank_busy);

  // The fields of the head line are kept in registers, loaded every cycle
  // from the current or the following line, so the SRAM enables do not wait
  // on the line selects. Right after a line is allocated as the head its
  // fields are one cycle stale, which is safe because its done flag is still
  // clear then. An error read counts as done from its allocation.
  logic [RR_W-1:0] following;
  logic            alloc_next;
  logic            done_here;
  logic            done_following;

  // both candidates are selected ahead of the issue, which picks one late
  assign following      = head_q + 1'b1;
  assign alloc_next     = alloc_valid && (release_line ? (tail_q == following) : (tail_q == head_q));
  assign done_here      = line_done_q[head_q] || (mem_valid && mem_beat && (mem_line == head_q));
  assign done_following = line_done_q[following] || (mem_valid && mem_beat && (mem_line == following));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_done_q <= 1'b0;
    end else if (alloc_next) begin
      head_done_q <= 1'b0;
    end else begin
      head_done_q <= release_line ? done_following : done_here;
    end
  end

  always_ff @(posedge clk) begin
    if (release_line) begin
      head_error_q <= line_error_q[following];
      head_half_q  <= line_half_q[following];
      head_two_q   <= line_two_q[following];
    end else begin
      head_error_q <= line_error_q[head_q];
      head_half_q  <= line_half_q[head_q];
      head_two_q   <= line_two_q[head_q];
    end
  end

  always_comb begin
    if (head_error_q) begin
      issue_last = (beat_q == error_len_q[error_head_q]);
      issue_resp = RESP_SLVERR;
    end else begin
      issue_last = !head_two_q || beat_q[0];
      issue_resp = issue_bank ? line_resp1_q[head_q] : line_resp0_q[head_q];
    end
  end

  assign release_line = issue && issue_last;
  assign error_pop    = release_line && head_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q          <= '0;
      pending_valid_q <= 1'b0;
    end else begin
      if (release_line) begin
        beat_q <= '0;
      end else if (issue) begin
        beat_q <= beat_q + 8'd1;
      end
      pending_valid_q <= issue || (pending_valid_q && !pending_move);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pending_bank_q  <= issue_bank;
      pending_error_q <= head_error_q;
      pending_info_q  <= {line_id_q[head_q], issue_resp, issue_last};
    end
  end

  // ==========================================================================
  // Beat banks
  // ==========================================================================

  logic [1:0]        bank_write;
  logic [1:0]        bank_read;
  logic [DATA_W-1:0] bank_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = mem_valid && (mem_beat == b[0]);
    assign bank_read[b]  = issue && !head_error_q && (issue_bank == b[0]);

    sram_64x256 u_sram (
      .clk   (clk),
      .ce    (bank_write[b] || bank_read[b]),
      .we    (bank_write[b]),
      .addr  (bank_write[b] ? mem_line : head_q),
      .wdata (mem_data),
      .rdata (bank_rdata[b])
    );
  end

  // ==========================================================================
  // Spare and R output registers
  // ==========================================================================

  logic [DATA_W-1:0] pending_data;
  logic [BEAT_W-1:0] pending_beat;
  logic [BEAT_W-1:0] spare_q;
  logic [BEAT_W-1:0] out_q;
  logic              out_valid_q;
  logic              take;
  logic              out_load;
  logic              spare_load;
  logic              out_clk;
  logic              spare_clk;

  // error beats read no bank and carry zero data
  assign pending_data = pending_error_q ? '0 : bank_rdata[pending_bank_q];
  assign pending_beat = {pending_info_q[INFO_W-1:3], pending_data, pending_info_q[2:0]};

  assign take         = !out_valid_q || axi_rready;
  assign pending_move = pending_valid_q && (!spare_valid_q || take);
  assign out_load     = take && (spare_valid_q || pending_valid_q);
  assign spare_load   = pending_move && !(take && !spare_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid_q <= 1'b0;
      out_valid_q   <= 1'b0;
    end else begin
      if (take) begin
        out_valid_q <= spare_valid_q || pending_valid_q;
      end
      if (spare_load) begin
        spare_valid_q <= 1'b1;
      end else if (take) begin
        spare_valid_q <= 1'b0;
      end
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= spare_valid_q ? spare_q : pending_beat;
  end

  always_ff @(posedge spare_clk) begin
    spare_q <= pending_beat;
  end

  assign {axi_rid, axi_rdata, axi_rresp, axi_rlast} = out_q;
  assign axi_rvalid = out_valid_q && port_rst_n;

endmodule
