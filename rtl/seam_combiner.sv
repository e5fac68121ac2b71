// Seam combiner joining the results of one decay from several quadrants.
module seam_combiner
  import dcc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   head_valid,
  input  logic [123:0] head_data [4],   // found, late, result bits 121:0
  output logic [3:0]   head_ready,
  input  logic [3:0]   room,            // merger queue not full
  output logic [3:0]   write_valid,
  output logic [117:0] write_data [4],  // late, result bits 116:0
  output logic         no_candidate
);

  localparam int FOUND = 123;
  localparam int LATE = 122;
  localparam int DECAY_ROW_HI = EV_DECAY_HI;
  localparam int DECAY_COLUMN_HI = EV_DECAY_HI - 6;

  logic [3:0]   found;
  logic [3:0]   seam_head;
  logic [3:0]   plain_head;
  logic [3:0]   move;
  logic [11:0]  pixel [4];
  logic [1:0]   owner [4];
  logic [3:0]   targets [4];
  logic [3:0]   joinable;
  logic [3:0]   selected;
  logic [3:0]   members;
  logic [3:0]   candidates;
  logic [3:0]   beats [4];
  logic [3:0]   winner;
  logic [117:0] queue_word [4];
  logic [117:0] combined;
  logic         join_consistent;

  // HEADS
  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      logic [5:0] row;
      logic [5:0] column;
      logic [1:0] row_halves;
      logic [1:0] column_halves;
      row = head_data[stream][DECAY_ROW_HI -: 6];
      column = head_data[stream][DECAY_COLUMN_HI -: 6];
      row_halves[0] = ~row[5] | (row == 6'd32);
      row_halves[1] = row[5] | (row == 6'd31);
      column_halves[0] = ~column[5] | (column == 6'd32);
      column_halves[1] = column[5] | (column == 6'd31);
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        targets[stream][quadrant] = row_halves[quadrant / 2] & column_halves[quadrant % 2];
      end
      pixel[stream] = {row, column};
      owner[stream] = {row[5], column[5]};
      found[stream] = head_data[stream][FOUND];
      seam_head[stream] = head_valid[stream] & head_data[stream][EV_SEAM];
      plain_head[stream] = head_valid[stream] & ~head_data[stream][EV_SEAM];
      queue_word[stream] = {head_data[stream][LATE], head_data[stream][EV_PILEUP:0]};
    end
  end

  // JOIN
  // A join waits until every target stream holds a seam result for the same pixel at
  // its head. Port order alone would not do, because a younger seam decay can reach the
  // head of a shared stream while an older one still waits elsewhere.
  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      logic [3:0] ready_targets;
      for (int member = 0; member < 4; member++) begin
        ready_targets[member] = seam_head[member] & (pixel[member] == pixel[stream]);
      end
      joinable[stream] = seam_head[stream] & (owner[stream] == 2'(stream)) & room[stream]
                         & ((targets[stream] & ~ready_targets) == 4'b0000);
    end
  end

  assign selected = joinable & (~joinable + 4'd1);

  always_comb begin
    members = 4'b0000;
    for (int stream = 0; stream < 4; stream++) begin
      members = members | (selected[stream] ? targets[stream] : 4'b0000);
    end
  end

  assign candidates = members & found;

  // YOUNGEST IMPLANT
  always_comb begin
    for (int first = 0; first < 4; first++) begin
      beats[first][first] = 1'b1;
    end
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        logic [31:0] first_time;
        logic [31:0] second_time;
        logic        equal;
        first_time = head_data[first][EV_IMPLANT_LO +: 32];
        second_time = head_data[second][EV_IMPLANT_LO +: 32];
        equal = first_time == second_time;
        beats[first][second] = (serial_not_before(first_time, second_time) & ~equal)
                               | (equal & (head_data[first][EV_INDEX_HI:EV_INDEX_LO]
                                           < head_data[second][EV_INDEX_HI:EV_INDEX_LO]));
        beats[second][first] = ~beats[first][second];
      end
    end
  end

  always_comb begin
    for (int first = 0; first < 4; first++) begin
      winner[first] = candidates[first] & ((~candidates | beats[first]) == 4'b1111);
    end
  end

  always_comb begin
    combined = '0;
    for (int stream = 0; stream < 4; stream++) begin
      combined = combined | (winner[stream] ? queue_word[stream] : '0);
    end
  end

  // QUEUE WRITES
  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      move[stream] = plain_head[stream] & room[stream];
      head_ready[stream] = move[stream] | (seam_head[stream] & members[stream]);
      write_valid[stream] = move[stream] | (selected[stream] & (candidates != 4'b0000));
      write_data[stream] = selected[stream] ? combined : queue_word[stream];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      no_candidate <= 1'b0;
    end else begin
      no_candidate <= (selected != 4'b0000) & (candidates == 4'b0000);
    end
  end

  // ASSERTIONS
  always_comb begin
    join_consistent = 1'b1;
    for (int stream = 0; stream < 4; stream++) begin
      for (int member = 0; member < 4; member++) begin
        if (selected[stream] && targets[stream][member]
            && {head_data[member][LATE], head_data[member][EV_DECAY_HI:EV_DECAY_LO]}
               != {head_data[stream][LATE], head_data[stream][EV_DECAY_HI:EV_DECAY_LO]}) begin
          join_consistent = 1'b0;
        end
      end
    end
  end

  // verilator lint_off SYNCASYNCNET
  joined_heads_same_decay: assert property (@(posedge clk) disable iff (!rst_n) join_consistent);

  plain_result_found: assert property (@(posedge clk) disable iff (!rst_n) (plain_head & ~found) == 4'b0000);
  // verilator lint_on SYNCASYNCNET

endmodule
