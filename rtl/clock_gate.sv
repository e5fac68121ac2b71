// Integrated clock gate on the kit's latch-based gating cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GATE(enable),
    .SCE(scan_en),
    .CLK(clk),
    .GCLK(gated_clk)
  );

endmodule
