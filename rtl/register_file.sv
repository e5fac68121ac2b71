// Core-side registers and counters, reached through the APB handshake.
module register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,                 // from the pclk side, not synchronized
  input  logic [9:0]  address_held,
  input  logic        write_held,
  input  logic [30:0] write_data_held,
  output logic        acknowledge,
  output logic [31:0] read_data_held,
  output logic        error_held,
  output logic        accept,
  output logic [30:0] window,
  output logic [30:0] expiry,
  output logic        clear_done,
  input  logic [3:0]  quadrant_clear_done,
  input  logic        time_valid,
  input  logic [31:0] now,
  input  logic        hit_taken,
  input  logic        marker_taken,
  input  logic        late_taken,
  input  logic        data_sent,
  input  logic        combined_no_candidate,
  input  logic [3:0]  quadrant_pileup,
  input  logic [3:0]  quadrant_expired,
  input  logic [3:0]  quadrant_no_candidate
);

  localparam logic [31:0] IDENTIFIER = 32'h4443_4301;
  localparam logic [30:0] WINDOW_RESET = 31'd1000;
  localparam logic [30:0] EXPIRY_RESET = 31'd100000;

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_WINDOW = 10'h002;
  localparam logic [9:0] ADDRESS_EXPIRY = 10'h003;
  localparam logic [9:0] ADDRESS_STATUS = 10'h004;
  localparam logic [9:0] ADDRESS_NOW = 10'h005;
  localparam logic [9:0] ADDRESS_HITS = 10'h008;
  localparam logic [9:0] ADDRESS_MARKERS = 10'h009;
  localparam logic [9:0] ADDRESS_LATE = 10'h00A;
  localparam logic [9:0] ADDRESS_PILEUPS = 10'h00B;
  localparam logic [9:0] ADDRESS_EVENTS = 10'h00C;
  localparam logic [9:0] ADDRESS_NO_CANDIDATE = 10'h00D;
  localparam logic [9:0] ADDRESS_EXPIRED = 10'h00E;

  // counter order
  localparam int HITS = 0;
  localparam int MARKERS = 1;
  localparam int LATE = 2;
  localparam int PILEUPS = 3;
  localparam int EVENTS = 4;
  localparam int NO_CANDIDATE = 5;
  localparam int EXPIRED = 6;

  logic        request_synced;
  logic        armed;
  logic        access;
  logic        mapped;
  logic        writable;
  logic        error;
  logic [31:0] read_value;
  logic        window_clk;
  logic        expiry_clk;
  logic        held_clk;
  logic [3:0]  clear_done_seen;
  logic [3:0]  pileup_seen;
  logic [3:0]  expired_seen;
  logic [3:0]  no_candidate_seen;
  logic [2:0]  increments [7];
  logic [31:0] counters [7];

  // HANDSHAKE
  // The request is taken as high during reset, and a new one is accepted only after
  // it has been seen low, so that a request answered with an error is never done.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .level  (request),
    .synced (request_synced)
  );

  assign access = armed & request_synced & ~acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed <= armed | ~request_synced;
      acknowledge <= access | (acknowledge & request_synced);
    end
  end

  // DECODE
  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    read_value = 32'd0;
    case (address_held)
      ADDRESS_ID: read_value = IDENTIFIER;
      ADDRESS_CONTROL: begin
        read_value = {31'd0, accept};
        writable = 1'b1;
      end
      ADDRESS_WINDOW: begin
        read_value = {1'b0, window};
        writable = 1'b1;
      end
      ADDRESS_EXPIRY: begin
        read_value = {1'b0, expiry};
        writable = 1'b1;
      end
      ADDRESS_STATUS: read_value = {30'd0, time_valid, clear_done};
      ADDRESS_NOW: read_value = now;
      ADDRESS_HITS: read_value = counters[HITS];
      ADDRESS_MARKERS: read_value = counters[MARKERS];
      ADDRESS_LATE: read_value = counters[LATE];
      ADDRESS_PILEUPS: read_value = counters[PILEUPS];
      ADDRESS_EVENTS: read_value = counters[EVENTS];
      ADDRESS_NO_CANDIDATE: read_value = counters[NO_CANDIDATE];
      ADDRESS_EXPIRED: read_value = counters[EXPIRED];
      default: mapped = 1'b0;
    endcase
  end

  assign error = ~mapped | (write_held & ~writable);

  // HELD READ DATA
  // No reset: the pclk side reads these only after the acknowledge.
  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    read_data_held <= error ? 32'd0 : read_value;
    error_held <= error;
  end

  // CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept <= 1'b1;
    end else if (access && write_held && address_held == ADDRESS_CONTROL) begin
      accept <= write_data_held[0];
    end
  end

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (access & write_held & (address_held == ADDRESS_WINDOW)),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= WINDOW_RESET;
    end else begin
      window <= write_data_held[30:0];
    end
  end

  clock_gate u_expiry_gate (
    .clk       (clk),
    .enable    (access & write_held & (address_held == ADDRESS_EXPIRY)),
    .scan_en   (scan_en),
    .gated_clk (expiry_clk)
  );

  always_ff @(posedge expiry_clk or negedge rst_n) begin
    if (!rst_n) begin
      expiry <= EXPIRY_RESET;
    end else begin
      expiry <= write_data_held[30:0];
    end
  end

  // QUADRANT STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_done_seen <= 4'b0000;
      pileup_seen <= 4'b0000;
      expired_seen <= 4'b0000;
      no_candidate_seen <= 4'b0000;
    end else begin
      clear_done_seen <= quadrant_clear_done;
      pileup_seen <= quadrant_pileup;
      expired_seen <= quadrant_expired;
      no_candidate_seen <= quadrant_no_candidate;
    end
  end

  assign clear_done = &clear_done_seen;

  // COUNTERS
  function automatic logic [2:0] pulses(input logic [3:0] seen);
    return 3'(seen[0]) + 3'(seen[1]) + 3'(seen[2]) + 3'(seen[3]);
  endfunction

  assign increments[HITS] = 3'(hit_taken);
  assign increments[MARKERS] = 3'(marker_taken);
  assign increments[LATE] = 3'(late_taken);
  assign increments[PILEUPS] = pulses(pileup_seen);
  assign increments[EVENTS] = 3'(data_sent);
  assign increments[NO_CANDIDATE] = pulses(no_candidate_seen) + 3'(combined_no_candidate);
  assign increments[EXPIRED] = pulses(expired_seen);

  for (genvar counter = 0; counter < 7; counter++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (increments[counter] != 3'd0),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'(increments[counter]);
      end
    end

    assign counters[counter] = count;
  end

endmodule
