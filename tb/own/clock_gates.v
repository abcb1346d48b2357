// Yosys reads no function from the clock-gating cells' Liberty groups, so both are modelled
// here. The enable latch is transparent while CLK is low.

module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);
  reg enable;
  always @(CLK or GATE) if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  reg enable;
  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
