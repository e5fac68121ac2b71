// Reads of ID at the release of rst_core_n, with the core synchronizer's copy of the reset arriving late.
`timescale 1ns/1ps

module apb_reset_skew_tb;

  localparam real CORE_NS = 7.299;
  localparam real CORE_HIGH_NS = 3.649;
  localparam real PCLK_NS = 25.0;
  localparam real RESET_LOW_NS = 100.0;    // above the interface minimum of 3 pclk periods
  localparam real SETUP_AFTER_EDGE_NS = 1.0;
  localparam real PHASE_STEP_NS = 0.1;
  localparam int PHASES = 73;              // 7.3 ns, one clk_core period
  localparam int SKEWS = 5;
  localparam logic [31:0] ID_VALUE = 32'h4443_4301;

  // rst_core_n rises this long before a pclk edge, so the read's setup phase starts 1.5 ns after it
  real release_lead_ns = 0.5;
  int limit_cycles = 400;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic [11:0] apb_paddr = 12'h000;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [9:0] scan_out;
  logic hit_ready;
  logic event_valid;
  logic [127:0] event_data;

  // the real top, with its quadrants stood in (end of file)
  dcc_top dut (
    .clk_core    (clk_core),
    .pclk        (pclk),
    .scan_clk    (1'b0),
    .rst_core_n  (rst_core_n),
    .presetn     (presetn),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (10'd0),
    .scan_out    (scan_out),
    .hit_valid   (1'b0),
    .hit_data    (64'd0),
    .hit_ready   (hit_ready),
    .event_valid (event_valid),
    .event_data  (event_data),
    .event_ready (1'b1),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (1'b0),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // LATE CORE RESET
  // A transport delay, so that a skew longer than a pulse would still pass it. Icarus makes one
  // net of a port and the net outside it, so a force on the synchronizer's rst_n would move the
  // pin too. The force goes on its gated reset instead, which is rst_n while test_mode is 0.
  real skews_ns [SKEWS];
  real skew_ns = 0.0;
  logic core_sync_rst_n = 1'b0;

  always @(rst_core_n) core_sync_rst_n <= #(skew_ns) rst_core_n;

  initial force dut.u_reset_sync_core.gated_rst_n = core_sync_rst_n;

  // CLOCKS
  initial begin
    #(PCLK_NS / 3.0);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // clk_core starts again for each read, with its first rising edge at first_rise_time
  realtime first_rise_time = CORE_NS;
  event restart;

  initial forever begin
    fork : core_clock
      begin
        clk_core = 1'b0;
        #(first_rise_time - $realtime);
        forever begin
          clk_core = 1'b1;
          #(CORE_HIGH_NS);
          clk_core = 1'b0;
          #(CORE_NS - CORE_HIGH_NS);
        end
      end
      @(restart);
    join_any
    disable core_clock;
  end

  // READS
  int errors = 0;
  int reads = 0;

  // A read of ID whose setup phase starts 1 ns after the current pclk edge. It ends after
  // limit_cycles pclk cycles without apb_pready.
  task automatic read(output int cycles, output bit done, output logic slave_error, output logic [31:0] data);
    cycles = 0;
    done = 1'b0;
    slave_error = 1'bx;
    data = 'x;
    #(SETUP_AFTER_EDGE_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = 12'h000;
    @(posedge pclk);
    cycles = 1;
    #(SETUP_AFTER_EDGE_NS);
    apb_penable = 1'b1;
    while (!done && cycles < limit_cycles) begin
      @(posedge pclk);
      cycles++;
      done = apb_pready === 1'b1;
      slave_error = apb_pslverr;
      data = apb_prdata;
    end
    #(SETUP_AFTER_EDGE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    int completed;
    int refused;
    int hung;
    int longest;
    realtime release_time;
    int cycles;
    bit done;
    logic slave_error;
    logic [31:0] data;

    skews_ns[0] = 0.0;
    skews_ns[1] = 3.6;
    skews_ns[2] = 4.0;
    skews_ns[3] = 5.0;
    skews_ns[4] = 7.0;
    void'($value$plusargs("limit=%d", limit_cycles));
    void'($value$plusargs("lead_ns=%f", release_lead_ns));
    #(3.0 * PCLK_NS);
    presetn = 1'b1;

    for (int skew = 0; skew < SKEWS; skew++) begin
      completed = 0;
      refused = 0;
      hung = 0;
      longest = 0;
      for (int phase = 0; phase < PHASES; phase++) begin
        cycles = 0;
        done = 1'b0;

        // reset, and the next release placed against both clocks
        rst_core_n = 1'b0;
        #(RESET_LOW_NS);
        skew_ns = skews_ns[skew];
        #(RESET_LOW_NS);
        @(posedge pclk);
        release_time = $realtime + 2.0 * PCLK_NS - release_lead_ns;
        @(negedge clk_core);
        first_rise_time = release_time + phase * PHASE_STEP_NS;
        while (first_rise_time - CORE_NS >= $realtime + CORE_NS - CORE_HIGH_NS) first_rise_time -= CORE_NS;
        while (first_rise_time < $realtime + CORE_NS - CORE_HIGH_NS) first_rise_time += CORE_NS;
        -> restart;
        #(release_time - $realtime);
        rst_core_n = 1'b1;

        // the delay reaches the core synchronizer alone
        if (skews_ns[skew] > 0.0)
          fork
            begin
              #(skews_ns[skew] / 2.0);
              if (dut.u_reset_sync_core.gated_rst_n !== 1'b0 || dut.u_reset_sync_core.rst_n !== 1'b1) begin
                errors++;
                $display("ERROR skew %0.1f ns: the core synchronizer's reset is %b while the pin is %b",
                         skews_ns[skew], dut.u_reset_sync_core.gated_rst_n, dut.u_reset_sync_core.rst_n);
              end
            end
          join_none

        // setup phase 1 ns after the first pclk edge after the release
        @(posedge pclk);
        read(cycles, done, slave_error, data);
        reads++;

        // outcome
        if (!done) begin
          hung++;
          errors++;
          $display("ERROR skew %0.1f ns, phase %0.1f ns: no apb_pready within %0d pclk cycles", skews_ns[skew],
                   phase * PHASE_STEP_NS, limit_cycles);
        end else begin
          completed++;
          if (cycles > longest) longest = cycles;
          if (slave_error === 1'b1 && data === 32'd0) refused++;
          else if (!(slave_error === 1'b0 && data === ID_VALUE)) begin
            errors++;
            $display("ERROR skew %0.1f ns, phase %0.1f ns: pslverr %b, prdata %08h", skews_ns[skew],
                     phase * PHASE_STEP_NS, slave_error, data);
          end
        end

        // a read well after the release is done normally
        repeat (4) @(posedge pclk);
        read(cycles, done, slave_error, data);
        reads++;
        if (!done || slave_error !== 1'b0 || data !== ID_VALUE) begin
          errors++;
          $display("ERROR skew %0.1f ns, phase %0.1f ns: the next read gave pready %b, pslverr %b, prdata %08h",
                   skews_ns[skew], phase * PHASE_STEP_NS, done, slave_error, data);
        end
        repeat (4) @(posedge pclk);
      end
      $display("skew %0.1f ns: %0d phases, %0d completed (%0d with pslverr), %0d hung, longest %0d pclk cycles",
               skews_ns[skew], PHASES, completed, refused, hung, longest);
    end

    $display("%0d reads, %0d errors, limit %0d pclk cycles, release %0.1f ns before a pclk edge", reads, errors,
             limit_cycles, release_lead_ns);
    if (errors == 0) $display("APB RESET SKEW PASS");
    else $display("APB RESET SKEW FAIL");
    $finish;
  end

endmodule

// Stand-in for the quadrant partition, which Icarus cannot elaborate. The APB path does not
// pass through the quadrants, and a cleared quadrant that takes no hit is all it needs.
module dcc_quadrant #(
  parameter int EVENT_QUEUE_DEPTH = 10
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         hit_valid,
  input  logic [63:0]  hit_data,
  output logic         hit_ready,
  output logic         event_valid,
  output logic [127:0] event_data,
  input  logic         event_ready,
  input  logic [1:0]   cfg_quadrant,
  input  logic [30:0]  cfg_window,
  input  logic [30:0]  cfg_expiry,
  input  logic [31:0]  now,
  output logic         now_hold,
  output logic         stat_clear_done,
  output logic         stat_pileup,
  output logic         stat_no_candidate,
  output logic         stat_expired
);

  assign scan_out = 2'b00;
  assign hit_ready = 1'b0;
  assign event_valid = 1'b0;
  assign event_data = '0;
  assign now_hold = 1'b0;
  assign stat_clear_done = 1'b1;
  assign stat_pileup = 1'b0;
  assign stat_no_candidate = 1'b0;
  assign stat_expired = 1'b0;

endmodule
