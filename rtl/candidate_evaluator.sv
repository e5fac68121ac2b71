// Candidate evaluator of the quadrant, picking the youngest record in the window for each decay.
module candidate_evaluator
  import dcc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [30:0]             window,
  input  logic [31:0]             now,
  input  logic                    decay_grant,
  input  logic                    decay_late,
  input  logic                    decay_seam,
  input  logic [57:0]             decay_hit,
  input  logic [3:0]              read_decay,
  input  logic [3:0][3:0]         read_index,
  input  logic [3:0][47:0]        read_record,
  input  logic [3:0]              read_live,
  output logic                    result_valid,
  output logic [RESULT_WIDTH-1:0] result,
  output logic                    decay_drop,
  output logic                    stat_no_candidate
);

  // DECAY PHASE
  // Bit k is set in cycle g+1+k of a decay granted in cycle g, and its reads compare in g+3 to g+6.
  logic [6:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 7'd0;
    end else begin
      phase <= {phase[5:0], decay_grant};
    end
  end

  // DECAY REGISTERS
  // Decays may come every four cycles, so the decay moves from the request to the hold
  // register at g+3 and the next one can load the request register at g+4.
  logic [59:0] request;          // late, seam, hit bits 57:0
  logic [59:0] hold;
  logic        request_clk;
  logic        hold_clk;

  clock_gate u_request_gate (
    .clk(clk),
    .enable(decay_grant),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(phase[2]),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  // no reset, qualified by phase
  always_ff @(posedge request_clk) begin
    request <= {decay_late, decay_seam, decay_hit};
  end

  always_ff @(posedge hold_clk) begin
    hold <= request;
  end

  // WINDOW BOUNDS
  // An age (t - ts) mod 2^32 of at most WINDOW means ts lies in [t - WINDOW, t], which
  // may wrap. The bounds are loaded in g+2, so each read needs two compares in parallel
  // rather than a subtract followed by a compare.
  logic [31:0] lower_bound;
  logic [31:0] upper_bound;
  logic [32:0] lower_difference;
  logic        bound_wraps;
  logic        decay_stale;      // age against now of 2^31 or more, so every record in its window is too
  logic        bound_clk;

  assign lower_difference = {1'b0, request[HIT_TS_HI:HIT_TS_LO]} - {2'b0, window};

  clock_gate u_bound_gate (
    .clk(clk),
    .enable(phase[1]),
    .scan_en(scan_en),
    .gated_clk(bound_clk)
  );

  // no reset, qualified by phase
  always_ff @(posedge bound_clk) begin
    lower_bound <= lower_difference[31:0];
    upper_bound <= request[HIT_TS_HI:HIT_TS_LO];
    bound_wraps <= lower_difference[32];
  end

  stale_flag u_decay_age (
    .clk(bound_clk),
    .now(now),
    .timestamp(request[HIT_TS_HI:HIT_TS_LO]),
    .stale(decay_stale)
  );

  // CANDIDATES
  logic [3:0] not_below;
  logic [3:0] not_above;
  logic [3:0] in_window;
  logic [3:0] candidate;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_candidate
    assign not_below[bank] = read_record[bank][REC_TS_HI:REC_TS_LO] >= lower_bound;
    assign not_above[bank] = read_record[bank][REC_TS_HI:REC_TS_LO] <= upper_bound;
    assign in_window[bank] = bound_wraps ? (not_below[bank] | not_above[bank]) : (not_below[bank] & not_above[bank]);
    assign candidate[bank] = read_decay[bank] & read_live[bank] & ~decay_stale & in_window[bank];
  end

  // BEST SO FAR
  logic        best_found;
  logic [3:0]  best_index;
  logic [46:0] best_record;      // pile-up, energy, timestamp
  logic        best_candidate;

  assign best_candidate = best_found & ~phase[2];

  // PAIRWISE ORDER
  // Candidates are ranked by timestamp in serial order. Every age is at most WINDOW, so this is
  // the order of the ages, and the ranking runs beside the window compares. Equal timestamps
  // go to the lower index.
  logic [4:0][31:0] timestamp;
  logic [4:0][3:0]  index;
  logic [4:0]       contender;
  logic [4:0][4:0]  beats;
  logic [4:0]       wins;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_contender
    assign timestamp[bank] = read_record[bank][REC_TS_HI:REC_TS_LO];
    assign index[bank] = read_index[bank];
    assign contender[bank] = candidate[bank];
  end
  assign timestamp[4] = best_record[REC_TS_HI:REC_TS_LO];
  assign index[4] = best_index;
  assign contender[4] = best_candidate;

  for (genvar first = 0; first < 5; first++) begin : gen_order
    assign beats[first][first] = 1'b1;
    for (genvar second = first + 1; second < 5; second++) begin : gen_pair
      logic first_later;          // sign of the timestamp difference, from its borrow
      logic first_younger;
      assign first_later = ~(timestamp[first][31] ^ timestamp[second][31]
                             ^ (timestamp[first][30:0] < timestamp[second][30:0]));
      assign first_younger = (timestamp[first] == timestamp[second]) ? index[first] < index[second]
                                                                     : first_later;
      assign beats[first][second] = ~contender[second] | first_younger;
      assign beats[second][first] = ~contender[first] | ~first_younger;
    end
    assign wins[first] = contender[first] & (&beats[first]);
  end

  // BEST UPDATE
  logic [3:0]  winner_index;
  logic [46:0] winner_record;
  logic        best_load;
  logic        best_clk;

  always_comb begin
    winner_index = 4'd0;
    winner_record = 47'd0;
    for (int bank = 0; bank < 4; bank++) begin
      winner_index |= {4{wins[bank]}} & read_index[bank];
      winner_record |= {47{wins[bank]}} & read_record[bank][REC_PILEUP:0];
    end
  end

  assign best_load = |wins[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_found <= 1'b0;
    end else begin
      best_found <= best_candidate | (|candidate);
    end
  end

  clock_gate u_best_gate (
    .clk(clk),
    .enable(best_load),
    .scan_en(scan_en),
    .gated_clk(best_clk)
  );

  // no reset, qualified by best_found
  always_ff @(posedge best_clk) begin
    best_index <= winner_index;
    best_record <= winner_record;
  end

  // RESULT
  // Formed in g+7 from the final best and the hold register.
  logic [5:0]  decay_row;
  logic [5:0]  decay_column;
  logic [5:0]  winner_row;
  logic [5:0]  winner_column;
  logic        late;
  logic        seam;

  assign late = hold[59];
  assign seam = hold[58];
  assign decay_row = hold[HIT_ROW_HI:HIT_ROW_LO];
  assign decay_column = hold[HIT_COL_HI:HIT_COL_LO];

  always_comb begin
    case (best_index)
      4'd1, 4'd2, 4'd3: winner_row = decay_row - 6'd1;
      4'd6, 4'd7, 4'd8: winner_row = decay_row + 6'd1;
      default: winner_row = decay_row;
    endcase
    case (best_index)
      4'd1, 4'd4, 4'd6: winner_column = decay_column - 6'd1;
      4'd3, 4'd5, 4'd8: winner_column = decay_column + 6'd1;
      default: winner_column = decay_column;
    endcase
  end

  // implant fields, index and pile-up are zero without a winner
  assign result = {best_found,
                   late,
                   seam,
                   {4{best_found}} & best_index,
                   best_found & best_record[46],
                   hold[57:0],
                   {58{best_found}} & {winner_row, winner_column, best_record[45:0]}};

  assign result_valid = phase[6] & (best_found | seam);
  assign decay_drop = phase[6] & ~best_found & ~seam;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_no_candidate <= 1'b0;
    end else begin
      stat_no_candidate <= decay_drop;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) (wins & (wins - 5'd1)) == 5'd0);
  assert property (@(posedge clk) disable iff (!rst_n) (phase[6:2] & (phase[6:2] - 5'd1)) == 5'd0
                                                       || phase[6:2] == 5'b10001);

endmodule
