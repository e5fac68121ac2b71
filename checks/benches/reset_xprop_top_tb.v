// Four-state reset bench of dcc_top that counts unknown control outputs from an all-X start.
`timescale 1ns/1ps

module reset_xprop_top_tb;

  localparam real CORE_NS = 7.299;
  localparam real PCLK_NS = 25.0;
  localparam real CORE_RESET_NS = 75.0;   // 3 pclk periods, the interface minimum
  localparam real APB_RESET_NS = 50.0;    // 2 pclk periods

  reg clk_core = 1'b0;
  reg pclk = 1'b0;
  reg scan_clk = 1'b0;
  reg rst_core_n = 1'bx;
  reg presetn = 1'bx;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [9:0] scan_in = 10'd0;
  reg hit_valid = 1'b0;
  reg [63:0] hit_data = 64'd0;
  reg event_ready = 1'b1;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'd0;
  reg [31:0] apb_pwdata = 32'd0;

  wire [9:0] scan_out;
  wire hit_ready;
  wire event_valid;
  wire [127:0] event_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  dcc_top dut (
    .clk_core    (clk_core),
    .pclk        (pclk),
    .scan_clk    (scan_clk),
    .rst_core_n  (rst_core_n),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .hit_valid   (hit_valid),
    .hit_data    (hit_data),
    .hit_ready   (hit_ready),
    .event_valid (event_valid),
    .event_data  (event_data),
    .event_ready (event_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // CLOCKS
  always #(CORE_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(PCLK_NS / 3.0);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // UNKNOWN OUTPUTS
  // Counting starts once both resets have been asserted, and every change of
  // an output is looked at, besides a sample every nanosecond.
  localparam integer OUTPUTS = 4;

  task look;
    begin
      note(0, ^hit_ready === 1'bx);
      note(1, ^event_valid === 1'bx);
      note(2, ^apb_pready === 1'bx);
      note(3, ^apb_pslverr === 1'bx);
    end
  endtask

  always @(hit_ready or event_valid or apb_pready or apb_pslverr)
    #0.001 look;

  `include "reset_xprop_tb.vh"

  // APB
  task apb_read;
    input [11:0] address;
    integer waited;
    begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_paddr = address;
      apb_pwrite = 1'b0;
      @(negedge pclk);
      apb_penable = 1'b1;
      waited = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && waited < 50) begin
        waited = waited + 1;
        @(posedge pclk);
      end
      $display("apb read %h: data %h error %b after %0d cycles", address, apb_prdata, apb_pslverr, waited);
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // implant, then decay, at pixel (row, column) = (5, 9)
  localparam [63:0] IMPLANT = {1'b0, 1'b0, 4'd0, 6'd5, 6'd9, 14'd300, 32'd1000};
  localparam [63:0] DECAY = {1'b1, 1'b0, 4'd0, 6'd5, 6'd9, 14'd40, 32'd1200};

  initial begin
    #10.0;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    $display("both resets asserted at %0.3f ns", $realtime);
    #0.5 watching = 1'b1;
    #(APB_RESET_NS - 0.5);
    presetn = 1'b1;
    #(CORE_RESET_NS - APB_RESET_NS);
    rst_core_n = 1'b1;
    $display("both resets released at %0.3f ns", $realtime);

    core_cycles(400);
    apb_read(12'h000);
    send_hit(IMPLANT);
    send_hit(DECAY);
    core_cycles(60);

    // each reset alone, in mid-run
    @(negedge clk_core);
    #1.3 rst_core_n = 1'b0;
    $display("core reset alone at %0.3f ns", $realtime);
    #(CORE_RESET_NS) rst_core_n = 1'b1;
    core_cycles(400);
    #2.1 presetn = 1'b0;
    $display("apb reset alone at %0.3f ns", $realtime);
    #(APB_RESET_NS) presetn = 1'b1;
    apb_read(12'h010);
    send_hit(IMPLANT);
    send_hit(DECAY);
    core_cycles(60);

    $display("hit_ready rose at %0.3f ns, %0d event words", hit_ready_rise, events);
    $display("xprop hit_ready unknown %0d first %0.3f", unknown[0], first_unknown[0]);
    $display("xprop event_valid unknown %0d first %0.3f", unknown[1], first_unknown[1]);
    $display("xprop apb_pready unknown %0d first %0.3f", unknown[2], first_unknown[2]);
    $display("xprop apb_pslverr unknown %0d first %0.3f", unknown[3], first_unknown[3]);
    $display("end at %0.3f ns", $realtime);
    $finish;
  end

endmodule
