// Hit distribution to the owner quadrants, with the chip time now.
module hit_distributor
  import dcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [59:0] in_data,          // kind, marker, hit bits 57:0
  output logic        in_ready,
  output logic [3:0]  quadrant_valid,
  output logic [63:0] quadrant_data,
  input  logic [3:0]  quadrant_ready,
  input  logic [3:0]  now_hold,
  output logic [31:0] now,
  output logic        time_valid,
  output logic        hit_taken,        // pulses for the counters
  output logic        marker_taken,
  output logic        late_taken
);

  logic        kind;
  logic        marker;
  logic [5:0]  row;
  logic [5:0]  column;
  logic [31:0] timestamp;
  logic [1:0]  row_halves;
  logic [1:0]  column_halves;
  logic [3:0]  decay_targets;
  logic [3:0]  implant_targets;
  logic [3:0]  targets;
  logic        seam;
  logic [31:0] step;
  logic        late;
  logic        long_step;
  logic        moved;
  logic        take;
  logic        word_load;
  logic        now_load;
  logic        word_clk;
  logic        now_clk;
  logic        word_kind;
  logic        word_late;
  logic        word_seam;
  logic [57:0] word_hit;

  assign kind = in_data[59];
  assign marker = in_data[58];
  assign row = in_data[HIT_ROW_HI:HIT_ROW_LO];
  assign column = in_data[HIT_COL_HI:HIT_COL_LO];
  assign timestamp = in_data[HIT_TS_HI:HIT_TS_LO];

  // TARGET QUADRANTS
  // Rows 31 and 32 see across the horizontal seam, columns 31 and 32 across the vertical one.
  assign row_halves[0] = ~row[5] | (row == 6'd32);
  assign row_halves[1] = row[5] | (row == 6'd31);
  assign column_halves[0] = ~column[5] | (column == 6'd32);
  assign column_halves[1] = column[5] | (column == 6'd31);

  always_comb begin
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      decay_targets[quadrant] = row_halves[quadrant / 2] & column_halves[quadrant % 2];
      implant_targets[quadrant] = ({row[5], column[5]} == 2'(quadrant));
    end
  end

  assign targets = marker ? 4'b0000 : (kind ? decay_targets : implant_targets);
  assign seam = kind & (row_halves == 2'b11 | column_halves == 2'b11);

  // TIME
  // A word is late when its timestamp lies before `now` in serial order. A long step is one of
  // 2^24 us or more that is not late.
  assign step = timestamp - now;
  assign late = time_valid & step[31];
  assign long_step = ~step[31] & (|step[30:24]);

  // HANDSHAKE
  // Every target takes the word as soon as its own hit_ready allows, and the next word
  // waits until all of them have. The quadrants' hit_ready is used here without a flop
  // of its own, because a registered copy would be one cycle late against their port.
  // No word is taken while a quadrant holds now. A quadrant raises now_hold from a flop, one
  // cycle after `now` moves, so a word that would move `now` by a long step waits while `now`
  // moved at the last edge. Between two looks of the time hold, `now` then moves by at most one
  // step of up to 2^30 and one of less than 2^24 (the plan, Time hold).
  assign in_ready = &(~quadrant_valid | quadrant_ready) & ~|now_hold & ~(moved & long_step);
  assign take = in_valid & in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant_valid <= 4'b0000;
      time_valid <= 1'b0;
      hit_taken <= 1'b0;
      marker_taken <= 1'b0;
      late_taken <= 1'b0;
      moved <= 1'b0;
    end else begin
      quadrant_valid <= take ? targets : quadrant_valid & ~quadrant_ready;
      time_valid <= time_valid | take;
      hit_taken <= take & ~marker;
      marker_taken <= take & marker;
      late_taken <= take & late;
      moved <= now_load;
    end
  end

  // WORD REGISTER
  assign word_load = take & ~marker;

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_load),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_kind <= kind;
    word_late <= late;
    word_seam <= seam;
    word_hit <= in_data[57:0];
  end

  assign quadrant_data = {word_kind, 1'b0, word_late, word_seam, 2'b00, word_hit};

  // NOW REGISTER
  assign now_load = take & ~late;

  clock_gate u_now_gate (
    .clk       (clk),
    .enable    (now_load),
    .scan_en   (scan_en),
    .gated_clk (now_clk)
  );

  always_ff @(posedge now_clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= 32'd0;
    end else begin
      now <= timestamp;
    end
  end

endmodule
