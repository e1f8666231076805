// Clock gate with test enable. The gate is also open during reset, so the
// registers behind it see clock edges while their reset is applied.
module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open;

  assign open = enable | ~rst_n;

  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(open),
    .SCE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
