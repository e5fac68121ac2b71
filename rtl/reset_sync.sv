// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic synced_rst_n
);

  logic gated_rst_n;
  logic [1:0] asserted;

  // Keep the synchronizer out of reset in the shift mode so that it shifts.
  assign gated_rst_n = rst_n | test_mode;

  // The stages hold 1 while in reset, so that a first reset always gives a falling
  // edge on the output, also where the flops start at 0.
  always_ff @(posedge clk or negedge gated_rst_n) begin
    if (!gated_rst_n) begin
      asserted <= 2'b11;
    end else begin
      asserted <= {asserted[0], 1'b0};
    end
  end

  // Scan data on the stages must never reach the reset tree.
  assign synced_rst_n = ~asserted[1] | test_mode;

endmodule
