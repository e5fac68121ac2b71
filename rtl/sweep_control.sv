// Power-up clear, expiry sweep pointers and the sweep reference time of the quadrant.
module sweep_control
  import dcc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [31:0]     now,
  input  logic            queue_empty,
  input  logic            request_valid,
  input  logic            request_oldest,
  input  logic [31:0]     request_timestamp,
  output logic [31:0]     reference,
  output logic            clear_active,
  output logic [7:0]      clear_address,
  output logic            clear_done,
  input  logic [3:0]      issue_sweep,
  input  logic [3:0]      issue_forced,
  input  logic [3:0]      sweep_done,
  input  logic [3:0]      sweep_advance,
  input  logic [3:0]      sweep_cleared,
  output logic [3:0]      sweep_want,
  output logic [3:0]      sweep_busy,
  output logic [3:0][7:0] sweep_pointer,
  output logic [3:0]      forced_due,
  output logic            forced_pending,
  output logic            forced_second,
  output logic            stat_expired
);

  // POWER-UP CLEAR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= 8'd0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_address <= clear_address + 8'd1;
      clear_done <= clear_address == 8'd255;
    end
  end

  assign clear_active = ~clear_done;

  // FORCED SWEEPS
  // Every 1,024 cycles each bank falls due. A due bank sweeps whenever the hit queue is empty,
  // with a write that yields to hits, and stops being due once its pointer moves. A bank
  // still due 64 cycles later gets a reserved sweep, for which the hits stop.
  logic [9:0] forced_timer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forced_timer <= 10'd0;
    end else if (clear_done) begin
      forced_timer <= forced_timer + 10'd1;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : gen_due
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        forced_due[bank] <= 1'b0;
      end else if (clear_done && forced_timer == 10'd1023) begin
        forced_due[bank] <= 1'b1;
      end else if (issue_forced[bank] || sweep_advance[bank]) begin
        forced_due[bank] <= 1'b0;
      end
    end
  end

  assign forced_pending = (|forced_due) & (forced_timer[9:6] != 4'd0);
  assign forced_second = forced_pending & (forced_timer == 10'd65);

  // BANK SWEEPS
  // An opportunistic sweep waits 16 cycles after the last sweep of its bank. None starts in the
  // four cycles before a reserved forced sweep, so that it finds every bank free.
  logic            opportunistic_open;
  logic [3:0][3:0] sweep_timer;

  assign opportunistic_open = clear_done & ~forced_pending & ~((|forced_due) & (forced_timer[9:2] == 8'd15));

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sweep_pointer[bank] <= 8'd0;
        sweep_timer[bank] <= 4'd0;
        sweep_busy[bank] <= 1'b0;
      end else begin
        if (sweep_advance[bank]) begin
          sweep_pointer[bank] <= sweep_pointer[bank] + 8'd1;
        end
        if (issue_sweep[bank]) begin
          sweep_timer[bank] <= 4'd0;
        end else if (sweep_timer[bank] != 4'd15) begin
          sweep_timer[bank] <= sweep_timer[bank] + 4'd1;
        end
        if (issue_sweep[bank]) begin
          sweep_busy[bank] <= 1'b1;
        end else if (sweep_done[bank]) begin
          sweep_busy[bank] <= 1'b0;
        end
      end
    end

    assign sweep_want[bank] = opportunistic_open & ~sweep_busy[bank]
                              & ((sweep_timer[bank] == 4'd15) | (forced_due[bank] & queue_empty));
  end

  // REFERENCE TIME
  // Follows now while no hit waits, else the latest timestamp in serial order of a hit granted
  // from the head of the queue. A hit that passes an older one leaves the reference alone, since
  // the older hit may still need a record that the newer time would expire.
  // now is taken straight from the port. It moves in step with the word on hit_data, so the
  // first hit after reset loads the reference before the input stage fills.
  logic reference_load;
  logic reference_clk;

  assign reference_load = queue_empty | (request_valid & request_oldest & serial_not_before(request_timestamp, reference));

  clock_gate u_reference_gate (
    .clk(clk),
    .enable(reference_load),
    .scan_en(scan_en),
    .gated_clk(reference_clk)
  );

  // no reset, loaded from now while the queue is empty in reset
  always_ff @(posedge reference_clk) begin
    reference <= queue_empty ? now : request_timestamp;
  end

  // EXPIRED PULSES
  // Up to four records clear in one cycle, so the pulses are spread out from a small count.
  logic [2:0] expired_pending;
  logic [2:0] expired_total;

  assign expired_total = expired_pending + 3'(sweep_cleared[0]) + 3'(sweep_cleared[1])
                         + 3'(sweep_cleared[2]) + 3'(sweep_cleared[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expired_pending <= 3'd0;
      stat_expired <= 1'b0;
    end else begin
      expired_pending <= expired_total - 3'(expired_total != 3'd0);
      stat_expired <= expired_total != 3'd0;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) (issue_sweep & sweep_busy) == 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n) issue_forced == '0 || forced_pending);
  assert property (@(posedge clk) disable iff (!rst_n) !(clear_done && forced_timer == 10'd1023 && forced_due != 4'd0));
  assert property (@(posedge clk) disable iff (!rst_n)
    {1'b0, expired_pending} + 4'(sweep_cleared[0]) + 4'(sweep_cleared[1]) + 4'(sweep_cleared[2])
    + 4'(sweep_cleared[3]) <= 4'd7);

endmodule
