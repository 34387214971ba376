// ============================================================================
// response_merge.sv : early write responses of one port in AW order
// ============================================================================

module response_merge
  import pos_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,

  // sequence slot allocation in AW order
  input  logic                  alloc_valid,
  output logic                  alloc_ready,
  output logic [SEQ_W-1:0]      alloc_slot,
  input  logic [AXI_ID_W-1:0]   alloc_id,
  input  logic                  alloc_error,

  // early responses from the slices
  input  logic [SLICES-1:0]     wresp_valid,
  input  logic [SEQ_W-1:0]      wresp_seq   [SLICES],

  // error writes whose beats were drained
  input  logic                  drain_valid,
  input  logic [SEQ_W-1:0]      drain_slot,

  // AXI4 B channel
  output logic [AXI_ID_W-1:0]   axi_bid,
  output logic [1:0]            axi_bresp,
  output logic                  axi_bvalid,
  input  logic                  axi_bready
);

  logic [SEQ_W-1:0]     head_q;
  logic [SEQ_W-1:0]     tail_q;
  logic [SEQ_W:0]       count_q;
  logic [AXI_ID_W-1:0]  slot_id_q    [SEQ_SLOTS];
  logic                 slot_error_q [SEQ_SLOTS];
  logic [SEQ_SLOTS-1:0] slot_done_q;
  logic [SEQ_SLOTS-1:0] done_next;
  logic                 send;
  logic                 bvalid_q;
  logic                 head_done_q;
  logic [AXI_ID_W-1:0]  head_id_q;
  logic                 head_error_q;
  logic [SEQ_W:0]       count_next;
  logic                 alloc_ready_q;

  // the ready flag is registered from the next count
  assign count_next  = count_q + (SEQ_W+1)'(alloc_valid) - (SEQ_W+1)'(send);
  assign alloc_ready = alloc_ready_q;
  assign alloc_slot  = tail_q;

  // B leaves in slot order once its slot is done
  assign send = (count_q != '0) && head_done_q && (!bvalid_q || axi_bready);

  // ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q        <= '0;
      tail_q        <= '0;
      count_q       <= '0;
      alloc_ready_q <= 1'b1;
    end else begin
      if (alloc_valid) begin
        tail_q <= tail_q + 1'b1;
      end
      if (send) begin
        head_q <= head_q + 1'b1;
      end
      count_q       <= count_next;
      alloc_ready_q <= (count_next != (SEQ_W+1)'(SEQ_SLOTS));
    end
  end

  // request fields of each slot
  for (genvar k = 0; k < SEQ_SLOTS; k++) begin : g_slot
    logic                alloc_clk;
    logic [AXI_ID_W-1:0] id_q;
    logic                error_q;

    clock_gate u_alloc_gate (
      .clk         (clk),
      .enable      (alloc_valid && (tail_q == SEQ_W'(k))),
      .test_enable (scan_en),
      .gated_clk   (alloc_clk)
    );

    always_ff @(posedge alloc_clk) begin
      id_q    <= alloc_id;
      error_q <= alloc_error;
    end

    assign slot_id_q[k]    = id_q;
    assign slot_error_q[k] = error_q;
  end

  // completion marks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_done_q <= '0;
    end else begin
      for (int k = 0; k < SEQ_SLOTS; k++) begin
        slot_done_q[k] <= !(alloc_valid && (tail_q == SEQ_W'(k))) && done_next[k];
      end
    end
  end

  // The fields of the head slot are kept in registers, loaded every cycle
  // from the current or the following slot, so B does not wait on the slot
  // selects. Right after a slot is allocated as the head its fields are one
  // cycle stale, which is safe because its done flag is still clear then.
  logic [SEQ_W-1:0]     following;
  logic                 alloc_next;

  // both candidates are selected ahead of bready, which picks one late
  assign following  = head_q + 1'b1;
  assign alloc_next = alloc_valid && (send ? (tail_q == following) : (tail_q == head_q));

  always_comb begin
    for (int k = 0; k < SEQ_SLOTS; k++) begin
      done_next[k] = slot_done_q[k] || (drain_valid && (drain_slot == SEQ_W'(k)));
      for (int s = 0; s < SLICES; s++) begin
        if (wresp_valid[s] && (wresp_seq[s] == SEQ_W'(k))) begin
          done_next[k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_done_q <= 1'b0;
    end else if (alloc_next) begin
      head_done_q <= 1'b0;
    end else begin
      head_done_q <= send ? done_next[following] : done_next[head_q];
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      head_id_q    <= slot_id_q[following];
      head_error_q <= slot_error_q[following];
    end else begin
      head_id_q    <= slot_id_q[head_q];
      head_error_q <= slot_error_q[head_q];
    end
  end

  // B output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
    end else if (!bvalid_q || axi_bready) begin
      bvalid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      axi_bid   <= head_id_q;
      axi_bresp <= head_error_q ? RESP_SLVERR : RESP_OKAY;
    end
  end

  assign axi_bvalid = bvalid_q && port_rst_n;

endmodule
