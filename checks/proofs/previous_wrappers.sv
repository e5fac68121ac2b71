// Wrappers for the proofs against the RTL before the registers beside the ports
// (checks/proofs/proofs.mk, proofs-previous): each pair has the same ports, and names its
// instances alike, so that the registers of the two match by name.

// The sweep control with the time hold inside, as it was.
module sweep_previous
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
  output logic            now_hold,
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

  sweep_control_previous u_sweep (.*);

endmodule

// The sweep control and the time hold of their own, as the quadrant joins them.
module sweep_revised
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
  output logic            now_hold,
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

  sweep_control u_sweep (
    .clk(clk),
    .rst_n(rst_n),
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

  time_hold u_time_hold (
    .clk(clk),
    .rst_n(rst_n),
    .now(now),
    .reference(reference),
    .queue_empty(queue_empty),
    .now_hold(now_hold)
  );

endmodule

// The RMW pipeline as it was, with the quadrant's request age subtract in front.
module rmw_previous
  import dcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [30:0] window,
  input  logic [30:0] expiry,
  input  logic        clear_active,
  input  logic [7:0]  clear_address,
  input  logic        issue_read,
  input  logic        issue_implant,
  input  logic        issue_decay,
  input  logic        issue_sweep,
  input  logic        issue_forced,
  input  logic [7:0]  issue_address,
  input  logic [3:0]  issue_index,
  input  logic [13:0] request_energy,
  input  logic [31:0] request_timestamp,
  input  logic [31:0] reference,
  input  logic [31:0] now,
  output logic        inflight_implant,
  output logic        inflight_locked,
  output logic [7:0]  inflight_address,
  output logic        sram_mem_enable,
  output logic        sram_write_enable,
  output logic        sram_read_enable,
  output logic [7:0]  sram_address,
  output logic [47:0] sram_write_data,
  input  logic [47:0] sram_read_data,
  output logic        read_decay,
  output logic [3:0]  read_index,
  output logic [47:0] read_record,
  output logic        read_live,
  output logic        pileup,
  output logic        sweep_done,
  output logic        sweep_advance,
  output logic        sweep_cleared
);

  logic [31:0] request_age;
  logic        request_stale;

  assign request_age = now - request_timestamp;
  assign request_stale = request_age[31];

  rmw_pipeline_previous u_rmw (.*);

endmodule

// The RMW pipeline with the request age registered in front, as the quadrant joins them.
module rmw_revised
  import dcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [30:0] window,
  input  logic [30:0] expiry,
  input  logic        clear_active,
  input  logic [7:0]  clear_address,
  input  logic        issue_read,
  input  logic        issue_implant,
  input  logic        issue_decay,
  input  logic        issue_sweep,
  input  logic        issue_forced,
  input  logic [7:0]  issue_address,
  input  logic [3:0]  issue_index,
  input  logic [13:0] request_energy,
  input  logic [31:0] request_timestamp,
  input  logic [31:0] reference,
  input  logic [31:0] now,
  output logic        inflight_implant,
  output logic        inflight_locked,
  output logic [7:0]  inflight_address,
  output logic        sram_mem_enable,
  output logic        sram_write_enable,
  output logic        sram_read_enable,
  output logic [7:0]  sram_address,
  output logic [47:0] sram_write_data,
  input  logic [47:0] sram_read_data,
  output logic        read_decay,
  output logic [3:0]  read_index,
  output logic [47:0] read_record,
  output logic        read_live,
  output logic        pileup,
  output logic        sweep_done,
  output logic        sweep_advance,
  output logic        sweep_cleared
);

  logic access_stale;

  stale_flag u_request_age (
    .clk(clk),
    .now(now),
    .timestamp(request_timestamp),
    .stale(access_stale)
  );

  rmw_pipeline u_rmw (.*);

endmodule
