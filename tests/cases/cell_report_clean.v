// ============================================================================
// cell_report_clean.v : netlist on the list, SLVT within share
// ============================================================================

module cell_report_clean (core_clk, a, b, y);
  input core_clk;
  input a;
  input b;
  output y;
  wire clk_root;
  wire n1;
  wire n2;
  wire q1;
  wire q2;

  BUFx4_ASAP7_75t_R clkbuf_0 (
    .A(core_clk),
    .Y(clk_root)
  );
  DFFHQNx1_ASAP7_75t_R reg_a (
    .CLK(clk_root),
    .D(a),
    .QN(q1)
  );
  DFFHQNx1_ASAP7_75t_L reg_b (
    .CLK(clk_root),
    .D(b),
    .QN(q2)
  );
  NAND2xp5_ASAP7_75t_SL gate_0 (
    .A(q1),
    .B(q2),
    .Y(n1)
  );
  INVx1_ASAP7_75t_R gate_1 (
    .A(n1),
    .Y(n2)
  );
  BUFx2_ASAP7_75t_R out_buf (
    .A(n2),
    .Y(y)
  );
  TAPCELL_ASAP7_75t_R tap_0 ();
  FILLER_ASAP7_75t_SL fill_0 ();
endmodule
