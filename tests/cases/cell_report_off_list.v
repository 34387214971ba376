// ============================================================================
// cell_report_off_list.v : five instances off the list
// ============================================================================

module cell_report_off_list (core_clk, a, b, c, y);
  input core_clk;
  input a;
  input b;
  input c;
  output y;
  wire clk_root;
  wire n1;
  wire n2;
  wire n3;
  wire q1;
  wire q2;
  wire q3;

  // SLVT buffer in the clock tree
  BUFx4_ASAP7_75t_SL clkbuf_0 (
    .A(core_clk),
    .Y(clk_root)
  );
  DFFHQNx1_ASAP7_75t_R reg_a (
    .CLK(clk_root),
    .D(a),
    .QN(q1)
  );

  // SLVT flop
  DFFHQNx1_ASAP7_75t_SL reg_b (
    .CLK(clk_root),
    .D(b),
    .QN(q2)
  );

  // multi-bit flop without a kit layout
  DFFHQNV2Xx1_ASAP7_75t_R reg_c (
    .CLK(clk_root),
    .D0(c),
    .D1(c),
    .QN0(q3)
  );

  // weakest drive
  NAND2xp33_ASAP7_75t_L gate_0 (
    .A(q1),
    .B(q2),
    .Y(n1)
  );

  // three three-input groups
  AO333x1_ASAP7_75t_R gate_1 (
    .A1(n1),
    .A2(q3),
    .A3(q1),
    .B1(q2),
    .B2(n1),
    .B3(q3),
    .C1(q1),
    .C2(q2),
    .C3(n1),
    .Y(n2)
  );
  INVx2_ASAP7_75t_R gate_2 (
    .A(n2),
    .Y(n3)
  );
  BUFx2_ASAP7_75t_R out_buf (
    .A(n3),
    .Y(y)
  );
endmodule
