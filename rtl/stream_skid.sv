// Two-entry skid buffer with a registered ready towards the sender.
module stream_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             accept,      // 0 holds in_ready low
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;
  logic             main_load;
  logic             spare_load;
  logic             main_valid_next;
  logic             spare_valid_next;
  logic             main_clk;
  logic             spare_clk;

  // CONTROL
  assign push = in_valid & in_ready;
  assign pop = main_valid & out_ready;
  assign main_load = (push | spare_valid) & (~main_valid | pop);
  assign spare_load = push & main_valid & ~pop;
  assign main_valid_next = (main_valid & ~pop) | push | spare_valid;
  assign spare_valid_next = main_valid & ~pop & (spare_valid | push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= accept & ~spare_valid_next;
    end
  end

  // DATA
  clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= spare_valid ? spare_data : in_data;
  end

  clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
