// Event port output stage with a prefetch register behind the output register.
module event_output
  import dcc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stage_valid,
  input  logic [121:0] stage_word,
  output logic         stage_ready,
  output logic         event_valid,
  output logic [127:0] event_data,
  input  logic         event_ready,
  output logic         data_sent          // pulse for the EVENTS counter
);

  logic         output_valid;
  logic [121:0] output_word;
  logic         prefetch_valid;
  logic [121:0] prefetch_word;
  logic         push;
  logic         output_load;
  logic         output_clk;
  logic         prefetch_clk;

  // CONTROL
  // event_ready only reaches the load terms below; the data mux select is a flop.
  assign stage_ready = ~prefetch_valid;
  assign push = stage_valid & ~prefetch_valid;
  assign output_load = ~output_valid | event_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      prefetch_valid <= 1'b0;
      data_sent <= 1'b0;
    end else begin
      output_valid <= ~output_load | prefetch_valid | push;
      prefetch_valid <= ~output_load & (prefetch_valid | push);
      data_sent <= output_valid & event_ready & (output_word[121:120] == WORD_DATA);
    end
  end

  // OUTPUT REGISTER
  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load & (prefetch_valid | stage_valid)),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_word <= prefetch_valid ? prefetch_word : stage_word;
  end

  // PREFETCH REGISTER
  clock_gate u_prefetch_gate (
    .clk       (clk),
    .enable    (push & ~output_load),
    .scan_en   (scan_en),
    .gated_clk (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch_word <= stage_word;
  end

  // EVENT PORT
  // Bits 125 and 121:117 are constant in every word type and need no flop.
  assign event_valid = output_valid;
  assign event_data = {output_word[121:120], 1'b1, output_word[119:117], 5'd0, output_word[116:0]};

endmodule
