// ============================================================================
// cell_report_slvt.v : on the list, SLVT share 3 in 8
// ============================================================================

module cell_report_slvt (core_clk, a, b, y);
  input core_clk;
  input a;
  input b;
  output y;
  wire clk_root;
  wire n1;
  wire n2;
  wire n3;
  wire q1;
  wire q2;

  BUFx4_ASAP7_75t_L clkbuf_0 (
    .A(core_clk),
    .Y(clk_root)
  );
  DFFHQNx1_ASAP7_75t_R reg_a (
    .CLK(clk_root),
    .D(a),
    .QN(q1)
  );
  DFFHQNx1_ASAP7_75t_R reg_b (
    .CLK(clk_root),
    .D(b),
    .QN(q2)
  );
  NAND2xp5_ASAP7_75t_SL gate_0 (
    .A(q1),
    .B(q2),
    .Y(n1)
  );
  INVx1_ASAP7_75t_SL gate_1 (
    .A(n1),
    .Y(n2)
  );
  INVx1_ASAP7_75t_SL gate_2 (
    .A(n2),
    .Y(n3)
  );
  TIELOx1_ASAP7_75t_R tie_0 (
    .L()
  );
  BUFx2_ASAP7_75t_R out_buf (
    .A(n3),
    .Y(y)
  );
  DECAPx2_ASAP7_75t_R decap_0 ();
endmodule
