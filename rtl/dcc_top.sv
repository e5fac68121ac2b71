// Top level of the delayed-coincidence correlator.
module dcc_top (
  input  logic         clk_core,
  input  logic         pclk,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,
  input  logic         hit_valid,
  input  logic [63:0]  hit_data,
  output logic         hit_ready,
  output logic         event_valid,
  output logic [127:0] event_data,
  input  logic         event_ready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  logic         core_clk;
  logic         apb_clk;
  logic         core_rst_n;
  logic         apb_rst_n;

  logic         skid_valid;
  logic [59:0]  skid_data;
  logic         skid_ready;
  logic [3:0]   quadrant_hit_valid;
  logic [63:0]  quadrant_hit_data;
  logic [3:0]   quadrant_hit_ready;
  logic [31:0]  now;
  logic [3:0]   now_hold;
  logic         time_valid;
  logic         hit_taken;
  logic         marker_taken;
  logic         late_taken;

  logic [3:0]   quadrant_event_valid;
  logic [127:0] quadrant_event_data [4];
  logic [3:0]   quadrant_event_ready;
  logic [3:0]   stat_clear_done;
  logic [3:0]   stat_pileup;
  logic [3:0]   stat_no_candidate;
  logic [3:0]   stat_expired;

  logic [3:0]   head_valid;
  logic [123:0] head_data [4];
  logic [3:0]   head_ready;
  logic [3:0]   queue_write;
  logic [117:0] queue_data [4];
  logic [3:0]   queue_room;
  logic         combined_no_candidate;

  logic         merged_valid;
  logic [121:0] merged_word;
  logic         merged_ready;
  logic         stage_valid;
  logic [121:0] stage_word;
  logic         stage_ready;
  logic         data_sent;

  logic         request;
  logic [9:0]   address_held;
  logic         write_held;
  logic [30:0]  write_data_held;
  logic         acknowledge;
  logic [31:0]  read_data_held;
  logic         error_held;
  logic         accept;
  logic         clear_done;
  logic [30:0]  window;
  logic [30:0]  expiry;

  // CLOCKS AND RESETS
  clock_mux u_clock_mux_core (
    .functional_clk (clk_core),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (core_clk)
  );

  clock_mux u_clock_mux_apb (
    .functional_clk (pclk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (apb_clk)
  );

  reset_sync u_reset_sync_core (
    .clk          (core_clk),
    .rst_n        (rst_core_n),
    .test_mode    (test_mode),
    .synced_rst_n (core_rst_n)
  );

  reset_sync u_reset_sync_apb (
    .clk          (apb_clk),
    .rst_n        (presetn),
    .test_mode    (test_mode),
    .synced_rst_n (apb_rst_n)
  );

  // HIT PATH
  // Reserved hit bits 61:58 are dropped at the port.
  stream_skid #(
    .WIDTH (60)
  ) u_hit_skid (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .accept    (accept & clear_done),
    .in_valid  (hit_valid),
    .in_data   ({hit_data[63:62], hit_data[57:0]}),
    .in_ready  (hit_ready),
    .out_valid (skid_valid),
    .out_data  (skid_data),
    .out_ready (skid_ready)
  );

  hit_distributor u_hit_distributor (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (skid_valid),
    .in_data        (skid_data),
    .in_ready       (skid_ready),
    .quadrant_valid (quadrant_hit_valid),
    .quadrant_data  (quadrant_hit_data),
    .quadrant_ready (quadrant_hit_ready),
    .now_hold       (now_hold),
    .now            (now),
    .time_valid     (time_valid),
    .hit_taken      (hit_taken),
    .marker_taken   (marker_taken),
    .late_taken     (late_taken)
  );

  // QUADRANTS
  dcc_quadrant u_quadrant_0 (
    .clk_core          (core_clk),
    .rst_core_n        (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0]),
    .hit_valid         (quadrant_hit_valid[0]),
    .hit_data          (quadrant_hit_data),
    .hit_ready         (quadrant_hit_ready[0]),
    .event_valid       (quadrant_event_valid[0]),
    .event_data        (quadrant_event_data[0]),
    .event_ready       (quadrant_event_ready[0]),
    .cfg_quadrant      (2'd0),
    .cfg_window        (window),
    .cfg_expiry        (expiry),
    .now               (now),
    .now_hold          (now_hold[0]),
    .stat_clear_done   (stat_clear_done[0]),
    .stat_pileup       (stat_pileup[0]),
    .stat_no_candidate (stat_no_candidate[0]),
    .stat_expired      (stat_expired[0])
  );

  dcc_quadrant u_quadrant_1 (
    .clk_core          (core_clk),
    .rst_core_n        (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2]),
    .hit_valid         (quadrant_hit_valid[1]),
    .hit_data          (quadrant_hit_data),
    .hit_ready         (quadrant_hit_ready[1]),
    .event_valid       (quadrant_event_valid[1]),
    .event_data        (quadrant_event_data[1]),
    .event_ready       (quadrant_event_ready[1]),
    .cfg_quadrant      (2'd1),
    .cfg_window        (window),
    .cfg_expiry        (expiry),
    .now               (now),
    .now_hold          (now_hold[1]),
    .stat_clear_done   (stat_clear_done[1]),
    .stat_pileup       (stat_pileup[1]),
    .stat_no_candidate (stat_no_candidate[1]),
    .stat_expired      (stat_expired[1])
  );

  dcc_quadrant u_quadrant_2 (
    .clk_core          (core_clk),
    .rst_core_n        (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .hit_valid         (quadrant_hit_valid[2]),
    .hit_data          (quadrant_hit_data),
    .hit_ready         (quadrant_hit_ready[2]),
    .event_valid       (quadrant_event_valid[2]),
    .event_data        (quadrant_event_data[2]),
    .event_ready       (quadrant_event_ready[2]),
    .cfg_quadrant      (2'd2),
    .cfg_window        (window),
    .cfg_expiry        (expiry),
    .now               (now),
    .now_hold          (now_hold[2]),
    .stat_clear_done   (stat_clear_done[2]),
    .stat_pileup       (stat_pileup[2]),
    .stat_no_candidate (stat_no_candidate[2]),
    .stat_expired      (stat_expired[2])
  );

  dcc_quadrant u_quadrant_3 (
    .clk_core          (core_clk),
    .rst_core_n        (core_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6]),
    .hit_valid         (quadrant_hit_valid[3]),
    .hit_data          (quadrant_hit_data),
    .hit_ready         (quadrant_hit_ready[3]),
    .event_valid       (quadrant_event_valid[3]),
    .event_data        (quadrant_event_data[3]),
    .event_ready       (quadrant_event_ready[3]),
    .cfg_quadrant      (2'd3),
    .cfg_window        (window),
    .cfg_expiry        (expiry),
    .now               (now),
    .now_hold          (now_hold[3]),
    .stat_clear_done   (stat_clear_done[3]),
    .stat_pileup       (stat_pileup[3]),
    .stat_no_candidate (stat_no_candidate[3]),
    .stat_expired      (stat_expired[3])
  );

  // Chains 8 and 9 are stitched by the flow.
  assign scan_out[9:8] = 2'b00;

  // RESULT STREAMS
  // Type and quadrant bits of a result are known from the stream and are not kept.
  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_stream
    stream_skid #(
      .WIDTH (124)
    ) u_stream_skid (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .accept    (1'b1),
      .in_valid  (quadrant_event_valid[quadrant]),
      .in_data   ({quadrant_event_data[quadrant][125:124], quadrant_event_data[quadrant][121:0]}),
      .in_ready  (quadrant_event_ready[quadrant]),
      .out_valid (head_valid[quadrant]),
      .out_data  (head_data[quadrant]),
      .out_ready (head_ready[quadrant])
    );
  end

  seam_combiner u_seam_combiner (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_ready   (head_ready),
    .room         (queue_room),
    .write_valid  (queue_write),
    .write_data   (queue_data),
    .no_candidate (combined_no_candidate)
  );

  // EVENT PATH
  event_merger u_event_merger (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .write_valid (queue_write),
    .write_data  (queue_data),
    .room        (queue_room),
    .out_valid   (merged_valid),
    .out_word    (merged_word),
    .out_ready   (merged_ready)
  );

  event_buffer u_event_buffer (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (merged_valid),
    .in_word     (merged_word),
    .in_ready    (merged_ready),
    .stage_valid (stage_valid),
    .stage_word  (stage_word),
    .stage_ready (stage_ready)
  );

  event_output u_event_output (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .stage_word  (stage_word),
    .stage_ready (stage_ready),
    .event_valid (event_valid),
    .event_data  (event_data),
    .event_ready (event_ready),
    .data_sent   (data_sent)
  );

  // REGISTERS
  apb_slave u_apb_slave (
    .clk             (apb_clk),
    .rst_n           (apb_rst_n),
    .scan_en         (scan_en),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .core_rst_n      (core_rst_n),
    .request         (request),
    .address_held    (address_held),
    .write_held      (write_held),
    .write_data_held (write_data_held),
    .acknowledge     (acknowledge),
    .read_data_held  (read_data_held),
    .error_held      (error_held)
  );

  register_file u_register_file (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .request               (request),
    .address_held          (address_held),
    .write_held            (write_held),
    .write_data_held       (write_data_held),
    .acknowledge           (acknowledge),
    .read_data_held        (read_data_held),
    .error_held            (error_held),
    .accept                (accept),
    .window                (window),
    .expiry                (expiry),
    .clear_done            (clear_done),
    .quadrant_clear_done   (stat_clear_done),
    .time_valid            (time_valid),
    .now                   (now),
    .hit_taken             (hit_taken),
    .marker_taken          (marker_taken),
    .late_taken            (late_taken),
    .data_sent             (data_sent),
    .combined_no_candidate (combined_no_candidate),
    .quadrant_pileup       (stat_pileup),
    .quadrant_expired      (stat_expired),
    .quadrant_no_candidate (stat_no_candidate)
  );

endmodule
