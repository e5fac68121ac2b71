// The kit's two-input multiplexer that selects the scan clock, from its
// Liberty function X = (A0 & !S) | (A1 & S).

module sg13g2_mux2_2 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  assign X = S ? A1 : A0;

endmodule
