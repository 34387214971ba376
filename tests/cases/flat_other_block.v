// ============================================================================
// flat_other_block.v : a netlist without the slice module
// ============================================================================

module other_block (a, y);
  input a;
  output y;
  BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y(y));
endmodule
