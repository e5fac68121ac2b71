// Four-state reset bench of dcc_quadrant that counts unknown control outputs from an all-X start.
`timescale 1ns/1ps

module reset_xprop_quadrant_tb;

  localparam real CORE_NS = 7.299;
  localparam real CORE_RESET_NS = 75.0;   // 3 pclk periods, the interface minimum

  reg clk_core = 1'b0;
  reg rst_core_n = 1'bx;
  reg scan_en = 1'b0;
  reg [1:0] scan_in = 2'd0;
  reg hit_valid = 1'b0;
  reg [63:0] hit_data = 64'd0;
  reg event_ready = 1'b1;
  reg [31:0] now = 32'd900;

  wire [1:0] scan_out;
  wire hit_ready;
  wire event_valid;
  wire [127:0] event_data;
  wire stat_clear_done;
  wire stat_pileup;
  wire stat_no_candidate;
  wire stat_expired;
  wire now_hold;

  dcc_quadrant dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .hit_valid         (hit_valid),
    .hit_data          (hit_data),
    .hit_ready         (hit_ready),
    .event_valid       (event_valid),
    .event_data        (event_data),
    .event_ready       (event_ready),
    .cfg_quadrant      (2'd0),
    .cfg_window        (31'd1000),
    .cfg_expiry        (31'd100000),
    .now               (now),
    .now_hold          (now_hold),
    .stat_clear_done   (stat_clear_done),
    .stat_pileup       (stat_pileup),
    .stat_no_candidate (stat_no_candidate),
    .stat_expired      (stat_expired)
  );

  // CLOCK
  always #(CORE_NS / 2.0) clk_core = ~clk_core;

  // UNKNOWN OUTPUTS
  // Counting starts once the reset has been asserted, and every change of an
  // output is looked at, besides a sample every nanosecond.
  localparam integer OUTPUTS = 7;

  task look;
    begin
      note(0, ^hit_ready === 1'bx);
      note(1, ^event_valid === 1'bx);
      note(2, ^stat_clear_done === 1'bx);
      note(3, ^stat_pileup === 1'bx);
      note(4, ^stat_no_candidate === 1'bx);
      note(5, ^stat_expired === 1'bx);
      note(6, ^now_hold === 1'bx);
    end
  endtask

  always @(hit_ready or event_valid or stat_clear_done or stat_pileup or stat_no_candidate or stat_expired or now_hold)
    #0.001 look;

  // The time input follows the timestamp of the hit on offer.
  `define RESET_XPROP_NOW
  `include "reset_xprop_tb.vh"

  // implant, decay with a winner, decay without one, at pixel (row, column) = (5, 9)
  localparam [63:0] IMPLANT = {1'b0, 1'b0, 4'd0, 6'd5, 6'd9, 14'd300, 32'd1000};
  localparam [63:0] DECAY = {1'b1, 1'b0, 4'd0, 6'd5, 6'd9, 14'd40, 32'd1200};
  localparam [63:0] LONELY = {1'b1, 1'b0, 4'd0, 6'd20, 6'd20, 14'd40, 32'd1300};

  initial begin
    #10.0;
    rst_core_n = 1'b0;
    $display("core reset asserted at %0.3f ns", $realtime);
    #0.5 watching = 1'b1;
    #(CORE_RESET_NS - 0.5);
    rst_core_n = 1'b1;
    $display("core reset released at %0.3f ns", $realtime);

    core_cycles(400);
    send_hit(IMPLANT);
    send_hit(DECAY);
    send_hit(LONELY);
    core_cycles(60);

    // reset in mid-run
    @(negedge clk_core);
    #1.3 rst_core_n = 1'b0;
    $display("core reset alone at %0.3f ns", $realtime);
    #(CORE_RESET_NS) rst_core_n = 1'b1;
    core_cycles(400);
    send_hit(IMPLANT);
    send_hit(DECAY);
    core_cycles(60);

    $display("hit_ready rose at %0.3f ns, %0d event words", hit_ready_rise, events);
    $display("xprop hit_ready unknown %0d first %0.3f", unknown[0], first_unknown[0]);
    $display("xprop event_valid unknown %0d first %0.3f", unknown[1], first_unknown[1]);
    $display("xprop stat_clear_done unknown %0d first %0.3f", unknown[2], first_unknown[2]);
    $display("xprop stat_pileup unknown %0d first %0.3f", unknown[3], first_unknown[3]);
    $display("xprop stat_no_candidate unknown %0d first %0.3f", unknown[4], first_unknown[4]);
    $display("xprop stat_expired unknown %0d first %0.3f", unknown[5], first_unknown[5]);
    $display("xprop now_hold unknown %0d first %0.3f", unknown[6], first_unknown[6]);
    $display("end at %0.3f ns", $realtime);
    $finish;
  end

endmodule
