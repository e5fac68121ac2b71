// Time hold of the quadrant. A module of its own, so that the floorplan can hold it beside
// the ports, since `now` arrives late in the cycle.
module time_hold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] now,
  input  logic [31:0] reference,
  input  logic        queue_empty,
  output logic        now_hold
);

  // The top takes no word while a waiting hit has let the reference fall 2^29 - 2^24 us or more
  // behind now. A hit that waits for the event port can hold the reference for any time. The
  // flop acts one cycle after `now` moves, and the distributor lets no long step (2^24 us or
  // more) follow a move of `now` at once, so now - reference stays below 2^29 + 2^30 - 1 while
  // a hit waits (the plan, Time hold). With no hit waiting the reference catches up in the next
  // cycle, so a jump of now alone raises no hold.
  // The test lag >= 2^29 - 2^24 reads lag[31:24] >= 31. The low 24 bits of the subtract give
  // only their borrow, beside the subtract of the top 8 bits, and a mux on the borrow then
  // takes one of the two compares of those.
  logic       lag_borrow;        // now[23:0] < reference[23:0]
  logic [7:0] lag_high;          // (now - reference)[31:24] before that borrow
  logic       lag_far;

  assign lag_borrow = now[23:0] < reference[23:0];
  assign lag_high = now[31:24] - reference[31:24];
  assign lag_far = lag_borrow ? (lag_high >= 8'd32) | (lag_high == 8'd0) : lag_high >= 8'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_hold <= 1'b0;
    end else begin
      now_hold <= ~queue_empty & lag_far;
    end
  end

endmodule
