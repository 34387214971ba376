// ============================================================================
// pass_through.sv : two-stage 576-bit pass-through bus
// ============================================================================

module pass_through
  import pos_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [PT_W-1:0] din,
  output logic [PT_W-1:0] dout
);

  logic [PT_W-1:0] west_q;
  logic [PT_W-1:0] east_q;
  logic            east_release_q;

  // The west stage has no reset. The east stage is held in reset for one
  // more edge after release, so the output stays 0 until both stages have
  // refilled, as if both were reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_release_q <= 1'b0;
    end else begin
      east_release_q <= 1'b1;
    end
  end

  // west strip
  always_ff @(posedge clk) begin
    west_q <= din;
  end

  // east strip
  always_ff @(posedge clk) begin
    if (!rst_n || !east_release_q) begin
      east_q <= '0;
    end else begin
      east_q <= west_q;
    end
  end

  assign dout = east_q;

endmodule
