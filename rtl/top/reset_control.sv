// ============================================================================
// reset_control.sv : reset synchronizers and core open state
// ============================================================================

module reset_control
  import pos_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              lite_clk,
  input  logic              lite_rst_n,
  input  logic              pt_clk,
  input  logic              pt_rst_n,
  input  logic              test_mode,

  input  logic [SLICES-1:0] clear_busy,

  output logic              core_rst_sync_n,
  output logic              core_port_rst_n,
  output logic              lite_rst_sync_n,
  output logic              pt_rst_sync_n,
  output logic              core_open,
  output logic              core_open_lite
);

  // the slices start their table clear a few cycles after release
  localparam int SETTLE_CYCLES = 7;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // A second copy drives only the valid and ready forcing at the ports, so
  // the port outputs do not wait behind the buffer tree of the core reset.
  // Both copies release at the same edge, or the port copy one cycle apart,
  // while the port registers still hold their reset values.
  reset_sync u_core_port_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_port_rst_n)
  );

  reset_sync u_lite_reset (
    .clk       (lite_clk),
    .rst_n_in  (lite_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lite_rst_sync_n)
  );

  reset_sync u_pt_reset (
    .clk       (pt_clk),
    .rst_n_in  (pt_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pt_rst_sync_n)
  );

  // ==========================================================================
  // Core open after release and table clear
  // ==========================================================================

  logic [2:0]        settle_q;
  logic [SLICES-1:0] clear_busy_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      settle_q     <= '0;
      clear_busy_q <= '1;
      core_open    <= 1'b0;
    end else begin
      clear_busy_q <= clear_busy;
      if (settle_q != 3'(SETTLE_CYCLES)) begin
        settle_q <= settle_q + 3'd1;
      end
      if ((settle_q == 3'(SETTLE_CYCLES)) && (clear_busy_q == '0)) begin
        core_open <= 1'b1;
      end
    end
  end

  // the Lite side sees the core state two Lite edges late
  sync_bit u_core_open_sync (
    .clk (lite_clk),
    .d   (core_open && core_rst_sync_n),
    .q   (core_open_lite)
  );

endmodule
