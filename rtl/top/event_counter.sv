// ============================================================================
// event_counter.sv : 32-bit event counter with a split carry
// ============================================================================

module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        enable,
  input  logic [2:0]  add,
  output logic [31:0] value
);

  logic [7:0]  low_q;
  logic        carry_q;
  logic [23:0] high_q;
  logic [8:0]  low_sum;

  // The carry out of the low byte reaches the upper bits one cycle later.
  // The value read adds the pending carry back, so it never steps back.
  assign low_sum = {1'b0, low_q} + {6'd0, add};
  assign value   = {high_q + {23'd0, carry_q}, low_q};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      low_q   <= '0;
      carry_q <= 1'b0;
      high_q  <= '0;
    end else begin
      high_q  <= high_q + {23'd0, carry_q};
      carry_q <= enable && low_sum[8];
      if (enable) begin
        low_q <= low_sum[7:0];
      end
    end
  end

endmodule
