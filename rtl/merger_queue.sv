// Four-word merger input queue.
module merger_queue #(
  parameter int WIDTH = 118
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  output logic [WIDTH-1:0] head_data,
  output logic [2:0]       count
);

  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [WIDTH-1:0] entries [4];

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 2'(write);
      read_pointer <= read_pointer + 2'(read);
      count <= count + 3'(write) - 3'(read);
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write & (write_pointer == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign entries[entry] = entry_data;
  end

  assign head_data = entries[read_pointer];

  // ASSERTIONS
  // verilator lint_off SYNCASYNCNET
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(write && count == 3'd4));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(read && count == 3'd0));
  // verilator lint_on SYNCASYNCNET

endmodule
