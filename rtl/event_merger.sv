// Event merger framing the merger queue contents into rounds.
module event_merger
  import dcc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   write_valid,
  input  logic [117:0] write_data [4],  // late, result bits 116:0
  output logic [3:0]   room,
  output logic         out_valid,
  output logic [121:0] out_word,        // type, error, quadrant, event bits 116:0
  input  logic         out_ready
);

  typedef enum logic [1:0] {
    HEADER = 2'd0,
    DATA   = 2'd1,
    FOOTER = 2'd2
  } merger_state_t;

  merger_state_t state;
  logic [2:0]    count [4];
  logic [117:0]  head_data [4];
  logic [3:0]    read;
  logic [3:0]    waiting;
  logic [2:0]    remaining [4];
  logic [3:0]    pending;
  logic [3:0]    current;
  logic [1:0]    current_index;
  logic [4:0]    snapshot_total;
  logic [4:0]    total;
  logic [31:0]   round;
  logic          take;
  logic          last;
  logic          round_clk;

  // QUEUES
  for (genvar queue = 0; queue < 4; queue++) begin : g_queue
    merger_queue #(
      .WIDTH (118)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (write_valid[queue]),
      .write_data (write_data[queue]),
      .read       (read[queue]),
      .head_data  (head_data[queue]),
      .count      (count[queue])
    );

    assign room[queue] = count[queue] != 3'd4;
    assign waiting[queue] = count[queue] != 3'd0;
    assign pending[queue] = remaining[queue] != 3'd0;
  end

  // ROUND SEQUENCE
  assign current = pending & (~pending + 4'd1);

  always_comb begin
    current_index = 2'd0;
    for (int queue = 3; queue >= 0; queue--) begin
      if (current[queue]) begin
        current_index = 2'(queue);
      end
    end
  end

  assign snapshot_total = 5'(count[0]) + 5'(count[1]) + 5'(count[2]) + 5'(count[3]);
  assign last = (pending == current) & (remaining[current_index] == 3'd1);

  assign out_valid = (state != HEADER) | (waiting != 4'b0000);
  assign take = out_valid & out_ready;
  assign read = (state == DATA && take) ? current : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      total <= 5'd0;
      for (int queue = 0; queue < 4; queue++) begin
        remaining[queue] <= 3'd0;
      end
    end else if (take) begin
      case (state)
        HEADER: begin
          state <= DATA;
          total <= snapshot_total;
          for (int queue = 0; queue < 4; queue++) begin
            remaining[queue] <= count[queue];
          end
        end
        DATA: begin
          if (last) begin
            state <= FOOTER;
          end
          remaining[current_index] <= remaining[current_index] - 3'd1;
        end
        default: begin
          state <= HEADER;
        end
      endcase
    end
  end

  // ROUND NUMBER
  clock_gate u_round_gate (
    .clk       (clk),
    .enable    (take & (state == HEADER)),
    .scan_en   (scan_en),
    .gated_clk (round_clk)
  );

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      round <= 32'd0;
    end else begin
      round <= round + 32'd1;
    end
  end

  // OUTPUT WORD
  always_comb begin
    case (state)
      HEADER: out_word = {WORD_HEADER, 3'b000, 85'd0, round};
      DATA: out_word = {WORD_DATA, head_data[current_index][117], current_index,
                        head_data[current_index][116:0]};
      default: out_word = {WORD_FOOTER, 3'b000, 112'd0, total};
    endcase
  end

endmodule
