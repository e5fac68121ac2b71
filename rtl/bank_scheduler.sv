// Bank scheduler of the quadrant, granting hits and sweeps to the four RMW pipelines.
module bank_scheduler
  import dcc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [ISSUE_WINDOW-1:0]       window_valid,
  input  hit_entry_t [ISSUE_WINDOW-1:0] window,
  output logic [ISSUE_WINDOW-1:0]       grant,
  output logic                          decay_grant,
  input  logic                          credit_available,
  input  logic [3:0]                    inflight_implant,
  input  logic [3:0]                    inflight_locked,
  input  logic [3:0][7:0]               inflight_address,
  input  logic [3:0]                    sweep_want,
  input  logic [3:0]                    sweep_busy,
  input  logic [3:0][7:0]               sweep_pointer,
  input  logic [3:0]                    forced_due,
  input  logic                          forced_pending,
  input  logic                          forced_second,
  output logic [3:0]                    issue_read,
  output logic [3:0]                    issue_implant,
  output logic [3:0]                    issue_decay,
  output logic [3:0]                    issue_sweep,
  output logic [3:0]                    issue_forced,
  output logic [3:0][7:0]               issue_address,
  output logic [3:0][3:0]               issue_index,
  output logic                          request_valid,
  output logic                          request_oldest,
  output logic [13:0]                   request_energy,
  output logic [31:0]                   request_timestamp
);

  // NEIGHBORHOOD READS
  // Index 0 is the center, 1 to 3 the row above, 4 and 5 the same row, 6 to 8 the row below.
  typedef struct packed {
    logic       valid;
    logic [3:0] index;
    logic [7:0] address;
  } bank_read_t;

  function automatic logic [8:0] neighbors_inside(input logic [2:0] row_inside, input logic [2:0] column_inside);
    neighbors_inside[0] = row_inside[1] & column_inside[1];
    neighbors_inside[1] = row_inside[0] & column_inside[0];
    neighbors_inside[2] = row_inside[0] & column_inside[1];
    neighbors_inside[3] = row_inside[0] & column_inside[2];
    neighbors_inside[4] = row_inside[1] & column_inside[0];
    neighbors_inside[5] = row_inside[1] & column_inside[2];
    neighbors_inside[6] = row_inside[2] & column_inside[0];
    neighbors_inside[7] = row_inside[2] & column_inside[1];
    neighbors_inside[8] = row_inside[2] & column_inside[2];
  endfunction

  // lowest pending neighbor that lies in the bank
  function automatic bank_read_t next_read(
    input logic [8:0] pending,
    input logic [4:0] row,
    input logic [4:0] column,
    input logic [1:0] bank
  );
    logic       row_shift;
    logic       column_shift;
    logic       above;
    logic       left;
    logic [3:0] row_above;       // address halves of the neighboring lines
    logic [3:0] row_below;
    logic [3:0] column_left;
    logic [3:0] column_right;
    bank_read_t read;
    row_shift = bank[1] ^ row[0];
    column_shift = bank[0] ^ column[0];
    row_above = 4'((row - 5'd1) >> 1);
    row_below = 4'((row + 5'd1) >> 1);
    column_left = 4'((column - 5'd1) >> 1);
    column_right = 4'((column + 5'd1) >> 1);
    case ({row_shift, column_shift})
      2'b00: begin
        read.valid = pending[0];
        read.index = 4'd0;
      end
      2'b01: begin
        read.valid = pending[4] | pending[5];
        read.index = pending[4] ? 4'd4 : 4'd5;
      end
      2'b10: begin
        read.valid = pending[2] | pending[7];
        read.index = pending[2] ? 4'd2 : 4'd7;
      end
      default: begin
        read.valid = pending[1] | pending[3] | pending[6] | pending[8];
        read.index = pending[1] ? 4'd1 : pending[3] ? 4'd3 : pending[6] ? 4'd6 : 4'd8;
      end
    endcase
    above = read.index < 4'd4;
    left = (read.index == 4'd1) | (read.index == 4'd4) | (read.index == 4'd6);
    read.address[7:4] = !row_shift ? row[4:1] : above ? row_above : row_below;
    read.address[3:0] = !column_shift ? column[4:1] : left ? column_left : column_right;
    return read;
  endfunction

  function automatic logic [8:0] read_mask(input logic valid, input logic [3:0] index);
    read_mask = 9'd0;
    read_mask[index] = valid;
  endfunction

  // WINDOW FIELDS
  logic [ISSUE_WINDOW-1:0][7:0] address;
  logic [ISSUE_WINDOW-1:0][9:0] pixel;

  for (genvar index = 0; index < ISSUE_WINDOW; index++) begin : gen_fields
    assign address[index] = {window[index].hit[56:53], window[index].hit[50:47]};
    assign pixel[index] = {window[index].hit[56:52], window[index].hit[50:46]};
  end

  // ELIGIBILITY
  // An implant waits for an implant or reserved sweep in flight at its address. A decay waits
  // for any implant in flight in a bank it reads. Yielding sweeps hold neither.
  logic [3:0][2:0]          reserved;   // per bank, SRAM cycles c+3, c+2 and c+1 taken
  logic [1:0]               decay_spacing;
  logic                     decay_allowed;
  logic [ISSUE_WINDOW-1:0]  slot_free;
  logic [ISSUE_WINDOW-1:0]  inflight_hold;
  logic [ISSUE_WINDOW-1:0]  ahead_blocks;
  logic [ISSUE_WINDOW-1:0]  eligible;
  logic                     forced_go;
  logic                     implants_stopped;

  assign decay_allowed = credit_available & (decay_spacing == 2'd0) & ~forced_pending;

  always_comb begin
    for (int index = 0; index < ISSUE_WINDOW; index++) begin
      slot_free[index] = (window[index].slots & reserved) == 12'd0;
      inflight_hold[index] = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        inflight_hold[index] |= window[index].slots[bank][0]
                                & (window[index].decay ? inflight_implant[bank]
                                   : inflight_locked[bank] & (inflight_address[bank] == address[index]));
      end
      ahead_blocks[index] = 1'b0;
      for (int older = 0; older < index; older++) begin
        ahead_blocks[index] |= window[older].decay | (pixel[older] == pixel[index]);
      end
    end
  end

  // A reserved forced sweep stops the hits. In its second cycle an implant can still go, because
  // its slots g+1 and g+3 miss the sweep's read and write when the sweep follows one cycle later.
  assign implants_stopped = forced_pending & ~(forced_second & ~forced_go);

  // decays only from the head, implants past older implants to other pixels
  assign eligible[0] = window_valid[0] & slot_free[0] & ~inflight_hold[0]
                       & (window[0].decay ? decay_allowed : ~implants_stopped);
  for (genvar index = 1; index < ISSUE_WINDOW; index++) begin : gen_eligible
    assign eligible[index] = window_valid[index] & ~window[index].decay & ~ahead_blocks[index]
                             & slot_free[index] & ~inflight_hold[index] & ~implants_stopped;
  end

  // GRANT
  logic            taken;
  logic [7:0]      granted_address;
  logic [3:0][2:0] granted_slots;
  logic [13:0]     granted_energy;
  logic [31:0]     granted_timestamp;

  assign grant[0] = eligible[0];
  for (genvar index = 1; index < ISSUE_WINDOW; index++) begin : gen_grant
    assign grant[index] = eligible[index] & ~|eligible[index-1:0];
  end
  assign taken = |eligible;
  assign decay_grant = grant[0] & window[0].decay;

  always_comb begin
    granted_address = 8'd0;
    granted_slots = 12'd0;
    granted_energy = 14'd0;
    granted_timestamp = 32'd0;
    issue_implant = 4'd0;
    for (int index = 0; index < ISSUE_WINDOW; index++) begin
      granted_address |= {8{grant[index]}} & address[index];
      granted_slots |= {12{grant[index]}} & window[index].slots;
      granted_energy |= {14{grant[index]}} & window[index].hit[HIT_ENERGY_HI:HIT_ENERGY_LO];
      granted_timestamp |= {32{grant[index]}} & window[index].hit[HIT_TS_HI:HIT_TS_LO];
      for (int bank = 0; bank < 4; bank++) begin
        issue_implant[bank] |= grant[index] & ~window[index].decay & window[index].slots[bank][0];
      end
    end
  end

  // DECAY READ SEQUENCE
  // Every bank reads its neighbors in index order, one per cycle from g+1.
  logic [8:0]       first_pending;
  logic [8:0]       later_pending;
  logic [8:1]       sequence_pending;
  logic [4:0]       sequence_row;
  logic [4:0]       sequence_column;
  logic             sequence_clk;
  bank_read_t [3:0] first_read;
  bank_read_t [3:0] later_read;
  logic [8:0]       first_taken;
  logic [8:0]       later_taken;

  assign first_pending = neighbors_inside(window[0].row_inside, window[0].column_inside);
  assign later_pending = {sequence_pending, 1'b0};

  always_comb begin
    first_taken = 9'd0;
    later_taken = 9'd0;
    for (int bank = 0; bank < 4; bank++) begin
      first_read[bank] = next_read(first_pending, pixel[0][9:5], pixel[0][4:0], 2'(bank));
      later_read[bank] = next_read(later_pending, sequence_row, sequence_column, 2'(bank));
      first_taken |= read_mask(first_read[bank].valid, first_read[bank].index);
      later_taken |= read_mask(later_read[bank].valid, later_read[bank].index);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_pending <= 8'd0;
    end else if (decay_grant) begin
      sequence_pending <= first_pending[8:1] & ~first_taken[8:1];
    end else begin
      sequence_pending <= sequence_pending & ~later_taken[8:1];
    end
  end

  clock_gate u_sequence_gate (
    .clk(clk),
    .enable(decay_grant),
    .scan_en(scan_en),
    .gated_clk(sequence_clk)
  );

  // no reset, qualified by sequence_pending
  always_ff @(posedge sequence_clk) begin
    sequence_row <= pixel[0][9:5];
    sequence_column <= pixel[0][4:0];
  end

  // SWEEPS
  // Yielding sweeps only go to banks that no window entry needs. A reserved forced sweep waits
  // until every bank has its read and write cycles free.
  logic [3:0] bank_needed;
  logic [3:0] pointer_hold;
  logic [3:0] forced_ready;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_needed[bank] = 1'b0;
      for (int index = 0; index < ISSUE_WINDOW; index++) begin
        bank_needed[bank] |= window_valid[index] & window[index].slots[bank][0];
      end
      pointer_hold[bank] = inflight_implant[bank] & (inflight_address[bank] == sweep_pointer[bank]);
      forced_ready[bank] = ~reserved[bank][0] & ~reserved[bank][2] & ~sweep_busy[bank] & ~pointer_hold[bank];
    end
  end

  assign forced_go = &forced_ready;
  assign issue_forced = {4{forced_pending & forced_go}} & forced_due;
  assign issue_sweep = (sweep_want & ~bank_needed & ~pointer_hold & ~{reserved[3][0], reserved[2][0],
                        reserved[1][0], reserved[0][0]}) | issue_forced;

  // ISSUE
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      issue_decay[bank] = (decay_grant & first_read[bank].valid) | later_read[bank].valid;
      issue_read[bank] = issue_implant[bank] | issue_decay[bank] | issue_sweep[bank];
      issue_index[bank] = decay_grant ? first_read[bank].index : later_read[bank].index;
      issue_address[bank] = ({8{issue_implant[bank]}} & granted_address)
                            | ({8{issue_decay[bank]}} & (decay_grant ? first_read[bank].address
                                                                      : later_read[bank].address))
                            | ({8{issue_sweep[bank]}} & sweep_pointer[bank]);
    end
  end

  // RESERVATION UPDATE
  // Slot c+1 is never kept, because the grant that used it is the only access in that SRAM cycle.
  logic [3:0][2:0] reserved_next;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      reserved_next[bank][0] = reserved[bank][1] | granted_slots[bank][1];
      reserved_next[bank][1] = reserved[bank][2] | granted_slots[bank][2] | issue_forced[bank];
      reserved_next[bank][2] = decay_grant & window[0].slots[bank][2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 12'd0;
      decay_spacing <= 2'd0;
      request_valid <= 1'b0;
      request_oldest <= 1'b0;
    end else begin
      reserved <= reserved_next;
      if (decay_grant) begin
        decay_spacing <= 2'd3;
      end else if (decay_spacing != 2'd0) begin
        decay_spacing <= decay_spacing - 2'd1;
      end
      request_valid <= taken;
      request_oldest <= grant[0];
    end
  end

  // REQUEST REGISTER
  logic request_clk;

  clock_gate u_request_gate (
    .clk(clk),
    .enable(taken),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  // no reset, qualified by request_valid and the pipeline stage flags
  always_ff @(posedge request_clk) begin
    request_energy <= granted_energy;
    request_timestamp <= granted_timestamp;
  end

  // CHECKS
  for (genvar bank = 0; bank < 4; bank++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n)
      {1'b0, issue_implant[bank]} + {1'b0, issue_decay[bank]} + {1'b0, issue_sweep[bank]} <= 2'd1);
  end
  assert property (@(posedge clk) disable iff (!rst_n) !decay_grant || sequence_pending == 8'd0);

endmodule
