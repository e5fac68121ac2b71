// Registered flag that a timestamp lies 2^31 us or more before `now`, the sign of
// now - timestamp. A module of its own, so that the floorplan can hold it beside the ports,
// since `now` arrives late in the cycle.
module stale_flag (
  input  logic        clk,
  input  logic [31:0] now,
  input  logic [31:0] timestamp,
  output logic        stale
);

  logic [31:0] age;

  assign age = now - timestamp;

  // no reset, qualified by the user
  always_ff @(posedge clk) begin
    stale <= age[31];
  end

endmodule
