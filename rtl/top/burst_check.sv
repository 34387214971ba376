// ============================================================================
// burst_check.sv : burst legality, line split and slice hash
// ============================================================================

module burst_check
  import pos_pkg::*;
(
  input  logic [ADDR_W-1:5]  addr,
  input  logic [7:0]         len,
  input  logic [2:0]         size,
  input  logic [1:0]         burst,

  output logic               legal,
  output logic [LINE_W-1:0]  line,
  output logic               half,
  output logic               two_beats,
  output logic [SLICE_W-1:0] slice
);

  logic len_zero;
  logic len_one;
  logic full_legal;
  logic narrow_legal;

  // legality
  assign len_zero     = (len == 8'd0);
  assign len_one      = (len == 8'd1);
  assign full_legal   = (size == 3'd5)
                     && (((burst == BURST_INCR) && (len_zero || (len_one && !addr[5])))
                      || ((burst == BURST_WRAP) && len_one));
  assign narrow_legal = (size < 3'd5) && len_zero && (burst == BURST_INCR);
  assign legal        = full_legal || narrow_legal;

  // line and beats
  assign line      = addr[ADDR_W-1:6];
  assign half      = addr[5];
  assign two_beats = len_one;

  // slice hash
  always_comb begin
    slice = '0;
    for (int i = 0; i < LINE_W / 2; i++) begin
      slice = slice ^ line[2*i +: 2];
    end
  end

endmodule
