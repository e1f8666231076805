// Behavioral clock gate for RTL simulation: latch open while CLK is low
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latched;

  always @(*) begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
