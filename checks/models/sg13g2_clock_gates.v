// Latch-based clock gates of the kit, from their Liberty statetables.

module sg13g2_lgcp_1 (
  input  wire CLK,
  input  wire GATE,
  output wire GCLK
);

  reg enabled;

  // Transparent while CLK is low, held while it is high
  always @*
    if (!CLK)
      enabled = GATE;

  assign GCLK = CLK & enabled;

endmodule

module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enabled;

  always @*
    if (!CLK)
      enabled = GATE | SCE;

  assign GCLK = CLK & enabled;

endmodule
