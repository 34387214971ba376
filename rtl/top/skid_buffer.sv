// ============================================================================
// skid_buffer.sv : two-entry register slice with registered ready
// ============================================================================

module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] main_q;
  logic [WIDTH-1:0] spare_q;
  logic             accept;
  logic             advance;
  logic             main_load;
  logic             spare_load;
  logic             main_clk;
  logic             spare_clk;

  assign in_ready  = !spare_valid_q;
  assign out_valid = main_valid_q;
  assign out_data  = main_q;

  assign accept     = in_valid && !spare_valid_q;
  assign advance    = !main_valid_q || out_ready;
  assign main_load  = advance && (spare_valid_q || accept);
  assign spare_load = accept && !advance;

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (advance) begin
      main_valid_q  <= spare_valid_q || accept;
      spare_valid_q <= 1'b0;
    end else if (accept) begin
      spare_valid_q <= 1'b1;
    end
  end

  // payload
  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    main_q <= spare_valid_q ? spare_q : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_q <= in_data;
  end

endmodule
