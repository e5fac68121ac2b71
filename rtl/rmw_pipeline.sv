// Read-modify-write pipeline of one record bank.
module rmw_pipeline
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
  input  logic        access_stale,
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

  // REQUEST STAGE (R)
  logic       request_read;
  logic       request_implant;
  logic       request_decay;
  logic       request_sweep;
  logic       request_forced;
  logic [7:0] request_address;
  logic [3:0] request_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_read <= 1'b0;
      request_implant <= 1'b0;
      request_decay <= 1'b0;
      request_sweep <= 1'b0;
      request_forced <= 1'b0;
    end else begin
      request_read <= issue_read;
      request_implant <= issue_implant;
      request_decay <= issue_decay;
      request_sweep <= issue_sweep;
      request_forced <= issue_forced;
    end
  end

  // no reset, qualified by the stage flags
  always_ff @(posedge clk) begin
    request_address <= issue_address;
    request_index <= issue_index;
  end

  assign inflight_implant = request_implant;
  assign inflight_locked = request_implant | (request_sweep & request_forced);
  assign inflight_address = request_address;

  // ACCESS STAGE (A)
  logic        access_read;
  logic        access_implant;
  logic        access_decay;
  logic        access_sweep;
  logic        access_forced;
  logic        access_yield;
  logic [7:0]  access_address;
  logic [3:0]  access_index;
  logic [13:0] access_energy;
  logic [31:0] access_timestamp;
  logic        access_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      access_implant <= 1'b0;
      access_decay <= 1'b0;
      access_sweep <= 1'b0;
      access_forced <= 1'b0;
    end else begin
      access_read <= request_read;
      access_implant <= request_implant;
      access_decay <= request_decay;
      access_sweep <= request_sweep;
      access_forced <= request_forced;
    end
  end

  always_ff @(posedge clk) begin
    access_address <= request_address;
    access_index <= request_index;
  end

  clock_gate u_access_gate (
    .clk(clk),
    .enable(request_implant | request_sweep),
    .scan_en(scan_en),
    .gated_clk(access_clk)
  );

  // a sweep compares against the reference time in place of a new timestamp
  always_ff @(posedge access_clk) begin
    access_energy <= request_energy;
    access_timestamp <= request_sweep ? reference : request_timestamp;
  end

  // An implant one stage behind a yielding sweep, at the same address, reads before the
  // sweep writes, so the sweep gives its write up. The test uses stage registers only.
  assign access_yield = access_sweep & ~access_forced & request_implant & (request_address == access_address);

  // WRITE STAGE (W)
  // A yielding sweep also gives its write cycle up to a hit read in the same cycle.
  logic        write_next;
  logic        write_enable;
  logic        mem_enable;
  logic        write_implant;
  logic        write_sweep;
  logic        write_keep;       // write back the stored record, sweep or power-up clear
  logic        write_decay;
  logic [7:0]  write_address;
  logic [3:0]  write_index;
  logic [13:0] write_energy;
  logic [31:0] write_timestamp;
  logic        write_stale;
  logic        write_clk;
  logic        read_clk;

  assign write_next = clear_active | access_implant
                      | (access_sweep & (access_forced | (~access_yield & ~issue_read)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      mem_enable <= 1'b0;
      write_implant <= 1'b0;
      write_sweep <= 1'b0;
      write_keep <= 1'b0;
      write_decay <= 1'b0;
    end else begin
      write_enable <= write_next;
      mem_enable <= write_next | issue_read;
      write_implant <= access_implant;
      write_sweep <= access_sweep;
      write_keep <= access_sweep | clear_active;
      write_decay <= access_decay;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= clear_active ? clear_address : access_address;
    write_index <= access_index;
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(access_implant | access_sweep),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_energy <= access_energy;
    write_timestamp <= access_timestamp;
    write_stale <= access_stale;
  end

  // read register at the DOUT pins
  clock_gate u_read_gate (
    .clk(clk),
    .enable(access_read),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  // Reset to zero because the power-up clear writes this register's contents back.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_record <= 48'd0;
    end else begin
      read_record <= sram_read_data;
    end
  end

  // SRAM PINS
  assign sram_mem_enable = mem_enable;
  assign sram_write_enable = write_enable;
  assign sram_read_enable = request_read;
  assign sram_address = write_enable ? write_address : request_address;

  // TIME
  // A copy of now beside the bank for the age limit, because the port arrives late in the
  // cycle and the RMW pipelines stand far apart.
  logic [31:0] now_copy;

  always_ff @(posedge clk) begin
    now_copy <= now;
  end

  // RECORD UPDATE
  // With d = new - old, the test -d <= WINDOW is made as d - 1 >= ~WINDOW on the same operands.
  logic        old_valid;
  logic        old_pileup;
  logic [31:0] old_timestamp;
  logic [31:0] difference;
  logic [31:0] difference_less_one;
  logic [30:0] threshold;
  logic        below_threshold;
  logic        behind_close;
  logic [31:0] record_age;
  logic        record_stale;
  logic        hit_stale;
  logic        live;
  logic        close;
  logic        keep;
  logic        expired;

  assign old_valid = read_record[REC_VALID];
  assign old_pileup = read_record[REC_PILEUP];
  assign old_timestamp = read_record[REC_TS_HI:REC_TS_LO];

  assign difference = write_timestamp - old_timestamp;
  assign difference_less_one = write_timestamp + ~old_timestamp;
  assign threshold = write_sweep ? expiry : window;
  assign below_threshold = difference <= {1'b0, threshold};
  assign behind_close = difference_less_one >= {1'b1, ~window};

  // Nothing is stored later than now, so an age against now of 2^31 or more has passed
  // the point where the serial compares would read it as a later time. Such a record
  // counts as expired and is cleared by the sweep, and such an implant leaves the record
  // as it is. The implant's own age against now was taken at its request stage
  // (access_stale, registered beside the ports, which holds it in the access stage).
  assign record_age = now_copy - old_timestamp;
  assign record_stale = record_age[31];
  assign hit_stale = write_implant & write_stale;
  assign live = old_valid & ~record_stale;

  assign close = live & ~hit_stale & (below_threshold | behind_close);
  assign keep = write_keep | hit_stale | (live & difference[31]);

  // A record later than the reference was written by a hit that passed an older one.
  assign expired = old_valid & (record_stale | (~below_threshold & ~difference[31]));

  assign sram_write_data[REC_VALID] = write_keep ? old_valid & ~expired : ~keep | old_valid;
  assign sram_write_data[REC_PILEUP] = keep ? old_pileup | (close & ~write_keep) : close;
  assign sram_write_data[REC_ENERGY_HI:0] = keep ? read_record[REC_ENERGY_HI:0] : {write_energy, write_timestamp};

  assign read_live = live;

  // RESULTS
  // The sweep control and the pile-up count stand south of the banks, so their results leave
  // through registers and arrive one cycle after the write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pileup <= 1'b0;
      sweep_done <= 1'b0;
      sweep_advance <= 1'b0;
      sweep_cleared <= 1'b0;
    end else begin
      pileup <= write_implant & close;
      sweep_done <= write_sweep;
      sweep_advance <= write_sweep & (write_enable | ~expired);
      sweep_cleared <= write_sweep & write_enable & expired;
    end
  end

  assign read_decay = write_decay;
  assign read_index = write_index;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(write_enable && request_read));
  assert property (@(posedge clk) disable iff (!rst_n)
    {1'b0, access_implant} + {1'b0, access_sweep} + {1'b0, access_decay} <= 2'd1);

endmodule
