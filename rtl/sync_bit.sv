// Two-flop synchronizer of a level.
module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic level,
  output logic synced
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= {2{RESET_VALUE}};
    end else begin
      stages <= {stages[0], level};
    end
  end

  assign synced = stages[1];

endmodule
