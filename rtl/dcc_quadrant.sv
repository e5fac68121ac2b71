// Quadrant partition of the correlator, holding the records of 32x32 pixels in four bank SRAMs.
module dcc_quadrant
  import dcc_pkg::*;
#(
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

  // SCAN
  // Chains are stitched by the flow.
  assign scan_out = 2'b00;

  // CONFIGURATION
  // The copies load once a frame of the band's link, so that each frame carries one value.
  logic [30:0] window;
  logic [30:0] expiry;
  logic [1:0]  link_beat;
  logic        config_clk;

  clock_gate u_config_gate (
    .clk(clk_core),
    .enable(link_beat == 2'd0),
    .scan_en(scan_en),
    .gated_clk(config_clk)
  );

  // no reset, loaded every cycle while the link is in reset
  always_ff @(posedge config_clk) begin
    window <= cfg_window;
    expiry <= cfg_expiry;
  end

  // BAND LINK
  // The band's two RMW pipelines take WINDOW and EXPIRY over 16 wires in four beats, since
  // every net to the band runs through the west channel. A frame is taken from the copies
  // above, its last beat goes with link_last, and the band loads its own copy from the whole
  // frame at once. A new value reaches the band at most 9 cycles after the port, and a hit
  // reaches a write stage at least 7 cycles after the distributor takes it.
  logic [61:0] link_frame;
  logic [15:0] link_data;
  logic        link_last;

  assign link_frame = {expiry, window};

  always_ff @(posedge clk_core) begin
    case (link_beat)
      2'd1: link_data <= link_frame[15:0];
      2'd2: link_data <= link_frame[31:16];
      2'd3: link_data <= link_frame[47:32];
      default: link_data <= {2'b00, link_frame[61:48]};
    endcase
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      link_beat <= 2'd0;
      link_last <= 1'b0;
    end else begin
      link_beat <= link_beat + 2'd1;
      link_last <= link_beat == 2'd0;
    end
  end

  // HIT QUEUE
  logic             clear_done;
  logic [ISSUE_WINDOW-1:0]       grant;
  logic [ISSUE_WINDOW-1:0]       window_valid;
  hit_entry_t [ISSUE_WINDOW-1:0] window_entry;
  logic             queue_empty;

  hit_queue u_hit_queue (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .quadrant(cfg_quadrant),
    .clear_done(clear_done),
    .hit_valid(hit_valid),
    .hit_data(hit_data),
    .hit_ready(hit_ready),
    .grant(grant),
    .window_valid(window_valid),
    .window(window_entry),
    .empty(queue_empty)
  );

  // SCHEDULER
  logic            decay_grant;
  logic            credit_available;
  logic [3:0]      inflight_implant;
  logic [3:0]      inflight_locked;
  logic [3:0][7:0] inflight_address;
  logic [3:0]      sweep_want;
  logic [3:0]      sweep_busy;
  logic [3:0][7:0] sweep_pointer;
  logic [3:0]      forced_due;
  logic            forced_pending;
  logic            forced_second;
  logic [3:0]      issue_read;
  logic [3:0]      issue_implant;
  logic [3:0]      issue_decay;
  logic [3:0]      issue_sweep;
  logic [3:0]      issue_forced;
  logic [3:0][7:0] issue_address;
  logic [3:0][3:0] issue_index;
  logic            request_valid;
  logic            request_oldest;
  logic [13:0]     request_energy;
  logic [31:0]     request_timestamp;

  bank_scheduler u_scheduler (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .window_valid(window_valid),
    .window(window_entry),
    .grant(grant),
    .decay_grant(decay_grant),
    .credit_available(credit_available),
    .inflight_implant(inflight_implant),
    .inflight_locked(inflight_locked),
    .inflight_address(inflight_address),
    .sweep_want(sweep_want),
    .sweep_busy(sweep_busy),
    .sweep_pointer(sweep_pointer),
    .forced_due(forced_due),
    .forced_pending(forced_pending),
    .forced_second(forced_second),
    .issue_read(issue_read),
    .issue_implant(issue_implant),
    .issue_decay(issue_decay),
    .issue_sweep(issue_sweep),
    .issue_forced(issue_forced),
    .issue_address(issue_address),
    .issue_index(issue_index),
    .request_valid(request_valid),
    .request_oldest(request_oldest),
    .request_energy(request_energy),
    .request_timestamp(request_timestamp)
  );

  // SWEEPS AND POWER-UP CLEAR
  logic [31:0] reference;
  logic        clear_active;
  logic [7:0]  clear_address;
  logic [3:0]  sweep_done;
  logic [3:0]  sweep_advance;
  logic [3:0]  sweep_cleared;

  sweep_control u_sweep (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .now(now),
    .queue_empty(queue_empty),
    .request_valid(request_valid),
    .request_oldest(request_oldest),
    .request_timestamp(request_timestamp),
    .reference(reference),
    .clear_active(clear_active),
    .clear_address(clear_address),
    .clear_done(clear_done),
    .issue_sweep(issue_sweep),
    .issue_forced(issue_forced),
    .sweep_done(sweep_done),
    .sweep_advance(sweep_advance),
    .sweep_cleared(sweep_cleared),
    .sweep_want(sweep_want),
    .sweep_busy(sweep_busy),
    .sweep_pointer(sweep_pointer),
    .forced_due(forced_due),
    .forced_pending(forced_pending),
    .forced_second(forced_second),
    .stat_expired(stat_expired)
  );

  assign stat_clear_done = clear_done;

  // TIME HOLD
  time_hold u_time_hold (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .now(now),
    .reference(reference),
    .queue_empty(queue_empty),
    .now_hold(now_hold)
  );

  // RMW PIPELINES
  // A late implant's age against now, taken at its request stage beside the ports for the four
  // pipelines, which take the flag in their access stage.
  logic access_stale;

  stale_flag u_request_age (
    .clk(clk_core),
    .now(now),
    .timestamp(request_timestamp),
    .stale(access_stale)
  );

  logic [3:0]       sram_mem_enable;
  logic [3:0]       sram_write_enable;
  logic [3:0]       sram_read_enable;
  logic [3:0][7:0]  sram_address;
  logic [3:0][47:0] sram_write_data;
  logic [3:0][47:0] sram_read_data;
  logic [3:0]       read_decay;
  logic [3:0][3:0]  read_index;
  logic [3:0][47:0] read_record;
  logic [3:0]       read_live;
  logic [3:0]       pileup;

  logic [30:0] band_window;
  logic [30:0] band_expiry;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_rmw
    // The band's copy stands with the pipeline of b0, inside the band.
    if (bank == 0) begin : gen_link
      logic [47:0] shadow;
      logic [61:0] copy;
      logic        copy_clk;

      always_ff @(posedge clk_core) begin
        shadow <= {link_data, shadow[47:16]};
      end

      clock_gate u_copy_gate (
        .clk(clk_core),
        .enable(link_last),
        .scan_en(scan_en),
        .gated_clk(copy_clk)
      );

      always_ff @(posedge copy_clk) begin
        copy <= {link_data[13:0], shadow};
      end

      assign band_window = copy[30:0];
      assign band_expiry = copy[61:31];
    end

    rmw_pipeline u_rmw (
      .clk(clk_core),
      .rst_n(rst_core_n),
      .scan_en(scan_en),
      .window(bank < 2 ? band_window : window),
      .expiry(bank < 2 ? band_expiry : expiry),
      .clear_active(clear_active),
      .clear_address(clear_address),
      .issue_read(issue_read[bank]),
      .issue_implant(issue_implant[bank]),
      .issue_decay(issue_decay[bank]),
      .issue_sweep(issue_sweep[bank]),
      .issue_forced(issue_forced[bank]),
      .issue_address(issue_address[bank]),
      .issue_index(issue_index[bank]),
      .request_energy(request_energy),
      .request_timestamp(request_timestamp),
      .access_stale(access_stale),
      .reference(reference),
      .now(now),
      .inflight_implant(inflight_implant[bank]),
      .inflight_locked(inflight_locked[bank]),
      .inflight_address(inflight_address[bank]),
      .sram_mem_enable(sram_mem_enable[bank]),
      .sram_write_enable(sram_write_enable[bank]),
      .sram_read_enable(sram_read_enable[bank]),
      .sram_address(sram_address[bank]),
      .sram_write_data(sram_write_data[bank]),
      .sram_read_data(sram_read_data[bank]),
      .read_decay(read_decay[bank]),
      .read_index(read_index[bank]),
      .read_record(read_record[bank]),
      .read_live(read_live[bank]),
      .pileup(pileup[bank]),
      .sweep_done(sweep_done[bank]),
      .sweep_advance(sweep_advance[bank]),
      .sweep_cleared(sweep_cleared[bank])
    );
  end

  // BANK SRAMS
  // Bank {row[0], column[0]} holds address {row[4:1], column[4:1]}.
  sram_bank u_bank_0 (
    .clk(clk_core),
    .mem_enable(sram_mem_enable[0]),
    .write_enable(sram_write_enable[0]),
    .read_enable(sram_read_enable[0]),
    .address(sram_address[0]),
    .write_data(sram_write_data[0]),
    .read_data(sram_read_data[0])
  );

  sram_bank u_bank_1 (
    .clk(clk_core),
    .mem_enable(sram_mem_enable[1]),
    .write_enable(sram_write_enable[1]),
    .read_enable(sram_read_enable[1]),
    .address(sram_address[1]),
    .write_data(sram_write_data[1]),
    .read_data(sram_read_data[1])
  );

  sram_bank u_bank_2 (
    .clk(clk_core),
    .mem_enable(sram_mem_enable[2]),
    .write_enable(sram_write_enable[2]),
    .read_enable(sram_read_enable[2]),
    .address(sram_address[2]),
    .write_data(sram_write_data[2]),
    .read_data(sram_read_data[2])
  );

  sram_bank u_bank_3 (
    .clk(clk_core),
    .mem_enable(sram_mem_enable[3]),
    .write_enable(sram_write_enable[3]),
    .read_enable(sram_read_enable[3]),
    .address(sram_address[3]),
    .write_data(sram_write_data[3]),
    .read_data(sram_read_data[3])
  );

  // CANDIDATE EVALUATOR
  logic                    result_valid;
  logic [RESULT_WIDTH-1:0] result;
  logic                    decay_drop;

  candidate_evaluator u_evaluator (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .window(window),
    .now(now),
    .decay_grant(decay_grant),
    .decay_late(window_entry[0].late),
    .decay_seam(window_entry[0].seam),
    .decay_hit(window_entry[0].hit),
    .read_decay(read_decay),
    .read_index(read_index),
    .read_record(read_record),
    .read_live(read_live),
    .result_valid(result_valid),
    .result(result),
    .decay_drop(decay_drop),
    .stat_no_candidate(stat_no_candidate)
  );

  // EVENT QUEUE
  event_queue #(
    .DEPTH(EVENT_QUEUE_DEPTH)
  ) u_event_queue (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .quadrant(cfg_quadrant),
    .decay_grant(decay_grant),
    .decay_drop(decay_drop),
    .credit_available(credit_available),
    .push(result_valid),
    .push_result(result),
    .event_valid(event_valid),
    .event_data(event_data),
    .event_ready(event_ready)
  );

  // PILE-UP PULSE
  // At most one implant reaches the write stage per cycle.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stat_pileup <= 1'b0;
    end else begin
      stat_pileup <= |pileup;
    end
  end

endmodule
