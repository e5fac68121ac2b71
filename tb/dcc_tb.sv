// Self-checking testbench of dcc_top, driven by the case files of the reference model.
`timescale 1ns/1ps

module dcc_tb;

  // PROGRAM OPERATIONS (written by model/gen_cases.py)
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_HITS = 8'h01;
  localparam logic [7:0] OP_DRAIN = 8'h02;
  localparam logic [7:0] OP_WAIT = 8'h03;
  localparam logic [7:0] OP_WRITE = 8'h04;
  localparam logic [7:0] OP_READ = 8'h05;
  localparam logic [7:0] OP_READ_RANGE = 8'h06;
  localparam logic [7:0] OP_MODE = 8'h07;
  localparam logic [7:0] OP_RESET = 8'h08;
  localparam logic [7:0] OP_SWEEP = 8'h09;
  localparam logic [7:0] OP_LATENCY = 8'h0A;
  localparam logic [7:0] OP_STALL = 8'h0B;
  localparam logic [7:0] OP_HOLD = 8'h0C;
  localparam logic [7:0] OP_BACKGROUND = 8'h0D;
  localparam logic [7:0] OP_FIGURES = 8'h0E;
  localparam logic [7:0] OP_WAIT_READY = 8'h0F;
  localparam logic [7:0] OP_IMPLANTS = 8'h10;
  localparam logic [7:0] OP_FILL = 8'h11;
  localparam logic [7:0] OP_LOAD = 8'h12;
  localparam logic [7:0] OP_SEED = 8'h13;
  localparam logic [7:0] OP_TEST_MODE = 8'h14;
  localparam logic [7:0] OP_TIMED = 8'h15;
  localparam logic [7:0] OP_TIMED_WRITE = 8'h16;

  localparam int PROGRAM_SIZE = 4096;
  localparam int HIT_SIZE = 16384;
  localparam int PORT_SIZE = 16384;
  localparam int WORD_SIZE = 8192;
  localparam int QUEUE_SIZE = 8192;
  localparam int SAMPLE_SIZE = 8192;

  // REGISTERS AND LIMITS (interface note)
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_WINDOW = 12'h008;
  localparam logic [11:0] REG_EXPIRY = 12'h00C;
  localparam logic [11:0] REG_HITS = 12'h020;
  localparam logic [11:0] REG_EVENTS = 12'h030;
  localparam logic [11:0] REG_EXPIRED = 12'h038;
  localparam logic [31:0] ID_VALUE = 32'h4443_4301;
  localparam real PCLK_NS = 25.0;
  localparam real SCAN_CLK_NS = 40.0;
  localparam real INSERT_RATE_MIN = 0.99;
  localparam real DECAY_INTERVAL_MAX = 4.04;
  localparam int LATENCY_MAX = 16;
  localparam int PORT_TO_GRANT = 4;         // from the edge that takes a hit to its grant in an idle quadrant
  localparam int LATENCY_CYCLES = PORT_TO_GRANT + 12;   // uncontended decay
  localparam int ROUND_WORDS_MAX = 16;
  localparam int BUFFER_WORDS = 256;
  localparam int ERRORS_SHOWN = 20;
  localparam logic [31:0] LOAD_LATE = 32'd16384;   // us, the late implants of a load

  // CLOCKS
  real period_ns = 7.299;
  real drive_ns;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire core_clock = test_mode ? scan_clk : clk_core;
  wire apb_clock = test_mode ? scan_clk : pclk;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 4.0;
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    #(PCLK_NS / 3.0);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  initial forever #(SCAN_CLK_NS / 2.0) scan_clk = ~scan_clk;

  // DESIGN
  logic rst_core_n = 1'b1;
  logic presetn = 1'b1;
  logic hit_valid = 1'b0;
  logic [63:0] hit_data = '0;
  logic hit_ready;
  logic event_valid;
  logic [127:0] event_data;
  logic event_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [9:0] scan_out;

  dcc_top dut (
    .clk_core(clk_core), .pclk(pclk), .scan_clk(scan_clk),
    .rst_core_n(rst_core_n), .presetn(presetn),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(10'b0), .scan_out(scan_out),
    .hit_valid(hit_valid), .hit_data(hit_data), .hit_ready(hit_ready),
    .event_valid(event_valid), .event_data(event_data), .event_ready(event_ready),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr)
  );

  // CASE FILES
  string test_name = "";
  string case_folder = "tests/cases";
  logic [127:0] program_memory [PROGRAM_SIZE];
  logic [67:0] hit_memory [HIT_SIZE];
  logic [67:0] port_hits [PORT_SIZE];   // hits in port order, from the case file or made here; bit 65 asks for an idle cycle before
  logic [63:0] result_memory [WORD_SIZE];   // late, pile-up and winner of each decay that gives a word
  logic [127:0] word_memory [WORD_SIZE];    // expected data words, in port order of their decays

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // BENCH STATE
  int unsigned cycle = 0;
  int unsigned progress_cycle = 0;
  int errors = 0;
  bit checking = 1'b0;
  int step = 0;
  string step_name = "start";

  int file_next = 0;                    // next hit of the case file
  int hit_next = 0;                     // next hit to offer
  int hits_released = 0;                // hits that may be offered
  int result_next = 0;                  // next line of the words file
  int word_next = 0;                    // next free place in word_memory
  int words_due = 0;                    // data words due from the hits taken
  int data_received = 0;
  int events_received = 0;
  int hits_taken_total = 0;

  int gap_percent = 0;
  int idle_for = -1;                    // hit that has had its idle cycle
  int hits_skipped = 0;                 // hits of a fill left out since the last core reset, and their words
  int words_skipped = 0;
  int ready_mode = 0;                   // 0 always, 1 random, 2 held low
  int ready_percent = 100;

  int queue_word [4][QUEUE_SIZE];       // indices into word_memory
  int queue_head [4] = '{0, 0, 0, 0};
  int queue_tail [4] = '{0, 0, 0, 0};

  bit in_round = 1'b0;
  int round_count = 0;
  int round_quadrant = 0;
  logic [31:0] round_number = '0;
  int rounds_seen = 0;

  bit last_valid = 1'b0;
  bit last_ready = 1'b0;
  logic [127:0] last_data = '0;
  int core_resets = 0;
  int last_core_resets = 0;
  bit awaiting_clear = 1'b0;

  realtime core_fall_time = -1.0;
  realtime core_rise_time = -1.0;
  realtime apb_fall_time = -1.0;
  realtime apb_rise_time = -1.0;
  bit resetting = 1'b0;

  bit trace = 1'b0;

  int unsigned ready_cycle = 0;         // first cycle of hit_ready after the last power-up clear
  int timed_hit = -1;                   // hit to be taken in that cycle
  int unsigned timed_cycle = 0;
  realtime core_edge_time = 0.0;        // time of the clk_core edge that `cycle` counts last

  function automatic void error(string message);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("ERROR at %0.3f us, cycle %0d, step %0d (%s): %s", $realtime / 1000.0, cycle, step, step_name, message);
  endfunction

  task automatic fail(string message);
    $display("ERROR at %0.3f us, cycle %0d, step %0d (%s): %s", $realtime / 1000.0, cycle, step, step_name, message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endtask

  // MEASUREMENTS
  bit measure_insert = 1'b0;
  bit measure_decay = 1'b0;
  bit measure_events = 1'b0;
  int unsigned insert_cycles [SAMPLE_SIZE];
  int unsigned decay_cycles [SAMPLE_SIZE];
  int unsigned event_cycles [SAMPLE_SIZE];
  int insert_count = 0;
  int decay_count = 0;
  int event_count = 0;
  real insert_rate_of [4];
  real decay_interval_of [4];
  bit insert_measured [4] = '{0, 0, 0, 0};
  bit decay_measured [4] = '{0, 0, 0, 0};
  bit latency_armed = 1'b0;
  bit latency_taken = 1'b0;
  int unsigned latency_start = 0;
  logic [127:0] latency_word = '0;
  int latency_measured = -1;
  int latency_max = -1;
  int latency_runs = 0;

  bit stall_counting = 1'b0;
  int stall_taken = 0;                  // hits taken by the last stall before hit_ready stayed low
  int stall_target = 0;
  int stall_words = 0;

  function automatic real steady_rate(int count, input int unsigned cycles [SAMPLE_SIZE]);
    int first = count / 10;
    int last = count - 1 - count / 10;
    if (last <= first || cycles[last] == cycles[first]) return -1.0;
    return real'(last - first) / real'(cycles[last] - cycles[first]);
  endfunction

  // SCOREBOARD
  // The data word of a decay: its own fields from the hit, the rest from the words file.
  function automatic void queue_word_of(logic [63:0] decay);
    if (result_next >= WORD_SIZE) begin
      error("the case has more words than the bench holds");
      return;
    end
    queue_result(decay, result_memory[result_next++]);
  endfunction

  // result holds late in bit 63, pile-up in bit 62 and the winner's fields in bits 57:0.
  function automatic void queue_result(logic [63:0] decay, logic [63:0] result);
    int quadrant = int'({decay[57], decay[51]});
    if (word_next >= WORD_SIZE) begin
      error("the case has more words than the bench holds");
      return;
    end
    word_memory[word_next] = {2'b10, 1'b1, result[63], 2'(quadrant), 5'b0, result[62], decay[57:0], result[57:0]};
    queue_word[quadrant][queue_tail[quadrant] % QUEUE_SIZE] = word_next;
    queue_tail[quadrant]++;
    word_next++;
  endfunction

  function automatic bit queues_empty();
    for (int quadrant = 0; quadrant < 4; quadrant++)
      if (queue_head[quadrant] != queue_tail[quadrant]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_zero_fields(logic [127:0] word, string kind);
    if (word[124:32] != '0)
      error($sformatf("%s word %032h has bits 124:32 set", kind, word));
  endfunction

  // The seam combiner tells seam results by their seam bit and joins one decay per cycle, the
  // lowest stream first. If stream 3 took every result as a seam result, no word and no cycle
  // would change: a plain result of quadrant 3 joins alone and wins alone, since a quadrant sends
  // a plain result only when it has a winner, and as the last stream it takes a join from no
  // other. So no check here can see the seam bit of a plain result in stream 3.
  function automatic void check_data(logic [127:0] word);
    int quadrant = int'(word[123:122]);
    int index;
    data_received++;
    if (queue_head[quadrant] == queue_tail[quadrant]) begin
      error($sformatf("data word %032h in quadrant %0d was not expected (no word of that quadrant is due)", word, quadrant));
      return;
    end
    index = queue_word[quadrant][queue_head[quadrant] % QUEUE_SIZE];
    queue_head[quadrant]++;
    if (word !== word_memory[index])
      error($sformatf("data word %0d of quadrant %0d: expected %032h (case word %0d), got %032h",
                      queue_head[quadrant] - 1, quadrant, word_memory[index], index, word));
  endfunction

  function automatic void check_event(logic [127:0] word);
    events_received++;
    if (!word[125]) error($sformatf("event word %032h has the valid bit 125 clear", word));
    case (word[127:126])
      2'b01: begin
        if (in_round) error($sformatf("header %032h inside a round of %0d words", word, round_count));
        check_zero_fields(word, "header");
        if (word[31:0] !== round_number)
          error($sformatf("header %032h: round number %0d, expected %0d", word, word[31:0], round_number));
        round_number = word[31:0] + 32'd1;
        in_round = 1'b1;
        round_count = 0;
        round_quadrant = 0;
      end
      2'b10: begin
        if (!in_round) error($sformatf("data word %032h outside a round", word));
        round_count++;
        if (round_count > ROUND_WORDS_MAX) error($sformatf("round with more than %0d data words", ROUND_WORDS_MAX));
        if (int'(word[123:122]) < round_quadrant)
          error($sformatf("data word of quadrant %0d after one of quadrant %0d in one round", word[123:122], round_quadrant));
        round_quadrant = int'(word[123:122]);
        check_data(word);
      end
      2'b11: begin
        if (!in_round) error($sformatf("footer %032h outside a round", word));
        check_zero_fields(word, "footer");
        if (round_count == 0) error("round without data words");
        if (word[31:0] !== 32'(round_count))
          error($sformatf("footer %032h counts %0d data words, the round held %0d", word, word[31:0], round_count));
        in_round = 1'b0;
        rounds_seen++;
      end
      default: error($sformatf("event word %032h of type 00", word));
    endcase
  endfunction

  function automatic void core_reset_asserted();
    hit_valid = 1'b0;
    hits_skipped = 0;
    words_skipped = 0;
    hit_next = hits_released;
    for (int quadrant = 0; quadrant < 4; quadrant++) queue_head[quadrant] = queue_tail[quadrant];
    words_due = data_received;
    in_round = 1'b0;
    round_number = '0;
    awaiting_clear = 1'b1;
    core_resets++;
    latency_armed = 1'b0;
  endfunction

  // CORE CYCLE: sample at the edge, drive a quarter period later
  always @(posedge core_clock) begin
    bit taken;
    bit accepted;
    logic [63:0] word;
    cycle++;
    core_edge_time = $realtime;
    taken = hit_valid && hit_ready === 1'b1;
    accepted = event_valid === 1'b1 && event_ready;

    if (checking) begin
      if ($isunknown(hit_ready) || $isunknown(event_valid))
        error($sformatf("hit_ready = %b, event_valid = %b", hit_ready, event_valid));
      if (!rst_core_n && !test_mode && (hit_ready !== 1'b0 || event_valid !== 1'b0))
        error("hit_ready or event_valid is 1 while rst_core_n is low");
      if (awaiting_clear && event_valid !== 1'b0)
        error("event_valid is 1 before the power-up clear has finished");
      if (last_valid && !last_ready && core_resets == last_core_resets
          && (event_valid !== 1'b1 || event_data !== last_data))
        error($sformatf("event word %032h withdrawn or changed before it was taken", last_data));
      if (event_valid === 1'b1 && $isunknown(event_data))
        error($sformatf("event_data %032h has unknown bits", event_data));
    end
    if (hit_ready === 1'b1 && rst_core_n && awaiting_clear) begin
      awaiting_clear = 1'b0;
      ready_cycle = cycle;
      if (core_resets <= 1)
        $display("power-up clear: hit_ready rose %0d cycles after rst_core_n", $rtoi(($realtime - core_rise_time) / period_ns));
    end

    if (taken) begin
      word = port_hits[hit_next % PORT_SIZE][63:0];
      if (!rst_core_n && !test_mode) error("a hit was taken while rst_core_n is low");
      if (trace) $display("cycle %0d: hit %0d taken, %016h", cycle, hit_next, word);
      if (hit_next == timed_hit) timed_cycle = cycle;
      if (port_hits[hit_next % PORT_SIZE][64]) words_due++;
      if (measure_insert && !word[62] && !word[63] && insert_count < SAMPLE_SIZE) insert_cycles[insert_count++] = cycle;
      if (measure_decay && !word[62] && word[63] && decay_count < SAMPLE_SIZE) decay_cycles[decay_count++] = cycle;
      if (latency_armed && !latency_taken) begin
        latency_taken = 1'b1;
        latency_start = cycle;
      end
      hit_next++;
      hits_taken_total++;
      progress_cycle = cycle;
    end

    if (latency_armed && latency_taken && event_valid === 1'b1 && event_data === latency_word) begin
      latency_measured = int'(cycle - latency_start);
      latency_armed = 1'b0;
    end
    if (accepted && checking) begin
      if (trace) $display("cycle %0d: event %032h", cycle, event_data);
      check_event(event_data);
      progress_cycle = cycle;
      if (event_data[127:126] == 2'b10 && measure_events && event_count < SAMPLE_SIZE) event_cycles[event_count++] = cycle;
      if (stall_counting) begin
        stall_words++;
        if (data_received >= stall_target) stall_counting = 1'b0;
      end
    end
    last_valid = event_valid === 1'b1;
    last_ready = event_ready;
    last_data = event_data;
    last_core_resets = core_resets;

    #(drive_ns);
    if ((taken || !hit_valid) && (rst_core_n || test_mode)) begin
      bit idle;
      idle = hit_next < hits_released && port_hits[hit_next % PORT_SIZE][65] && idle_for != hit_next;
      if (idle) idle_for = hit_next;
      if (!idle && hit_next < hits_released && !chance(gap_percent)) begin
        hit_valid = 1'b1;
        hit_data = port_hits[hit_next % PORT_SIZE][63:0];
      end else begin
        hit_valid = 1'b0;
        hit_data = {next_random(), next_random()};
      end
    end
    case (ready_mode)
      0: event_ready = 1'b1;
      1: event_ready = chance(ready_percent);
      default: event_ready = 1'b0;
    endcase
  end

  // WATCHDOG
  int unsigned patience = 0;            // cycles without progress before a step fails

  always @(posedge core_clock)
    if (patience != 0 && cycle - progress_cycle > patience) begin
      for (int quadrant = 0; quadrant < 4; quadrant++)
        if (queue_head[quadrant] != queue_tail[quadrant])
          $display("missing: %0d data words of quadrant %0d, the first %032h (case word %0d)", queue_tail[quadrant] - queue_head[quadrant],
                   quadrant, word_memory[queue_word[quadrant][queue_head[quadrant] % QUEUE_SIZE]],
                   queue_word[quadrant][queue_head[quadrant] % QUEUE_SIZE]);
      fail($sformatf("no progress for %0d cycles: %0d of %0d hits taken, %0d data words received, %0d due",
                     patience, hit_next, hits_released, data_received, words_due));
    end

  initial begin
    #50ms;
    fail("the run did not finish within 50 ms");
  end

  // APB MASTER
  bit apb_busy = 1'b0;
  int apb_transfers = 0;
  real apb_drive_ns = PCLK_NS / 5.0;

  always @(posedge apb_clock)
    if (checking && !presetn && !test_mode && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      error("apb_pready or apb_pslverr is 1 while presetn is low");

  task automatic apb_claim();
    while (apb_busy) @(posedge apb_clock);
    apb_busy = 1'b1;
  endtask

  // One transfer. abandoned tells that presetn met it; the times are those of the access phase.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit slave_error, output bit abandoned,
                              output realtime access_time, output realtime done_time);
    realtime setup_time;
    int waited = 0;
    read_data = '0;
    slave_error = 1'b0;
    abandoned = 1'b0;
    done_time = 1.0e12;
    @(posedge apb_clock);
    while (!presetn && !test_mode) @(posedge apb_clock);
    #(apb_drive_ns);
    setup_time = $realtime;
    access_time = setup_time + PCLK_NS;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clock);
    if (apb_fall_time >= setup_time) begin
      abandoned = 1'b1;
    end else begin
      #(apb_drive_ns);
      access_time = $realtime;
      apb_penable = 1'b1;
      forever begin
        @(posedge apb_clock);
        if (apb_fall_time >= setup_time) begin
          abandoned = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          read_data = apb_prdata;
          slave_error = apb_pslverr;
          done_time = $realtime;
          break;
        end
        if (++waited > 200) fail($sformatf("APB transfer to %03h got no apb_pready in 200 cycles", address));
      end
    end
    if (!abandoned) begin
      if ($isunknown(slave_error) || (!write && $isunknown(read_data)))
        error($sformatf("APB transfer to %03h: pslverr %b, prdata %08h", address, slave_error, read_data));
      if (!write && slave_error === 1'b1 && read_data !== '0)
        error($sformatf("erroring read of %03h returned %08h, not 0", address, read_data));
    end
    #(apb_drive_ns);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = next_random() % 2 == 1;
    apb_paddr = 12'(next_random());
    apb_pwdata = next_random();
    apb_transfers++;
    progress_cycle = cycle;
  endtask

  // How a transfer stands against the last core reset: 0 clear of it, 1 met by it, 2 just after it.
  function automatic int core_reset_class(realtime access_time, realtime done_time);
    bit still_low;
    if (core_fall_time < 0.0) return 0;
    still_low = core_rise_time < core_fall_time;
    if (core_fall_time < access_time && (still_low || core_rise_time > access_time)) return 1;
    if (core_fall_time >= access_time && core_fall_time < done_time) return 1;
    if (!still_low && core_rise_time <= access_time && access_time - core_rise_time <= 3.0 * PCLK_NS + apb_drive_ns)
      return 2;
    return 0;
  endfunction

  // A read that expects `value`, or `other` where either is allowed; pre is the value before a core reset that met it.
  task automatic apb_read_check(logic [11:0] address, logic [31:0] value, bit expect_error, bit either,
                                logic [31:0] other, logic [31:0] pre);
    logic [31:0] read_data;
    bit slave_error, abandoned;
    realtime access_time, done_time;
    int standing;
    apb_claim();
    apb_transfer(1'b0, address, 32'h0, read_data, slave_error, abandoned, access_time, done_time);
    apb_busy = 1'b0;
    if (abandoned) begin
      error($sformatf("read of %03h abandoned by presetn", address));
      return;
    end
    standing = core_reset_class(access_time, done_time);
    if (standing != 0 && slave_error === 1'b1 && read_data === '0) return;
    if (standing == 1 && slave_error === 1'b0 && read_data === pre) return;
    if (standing == 1) begin
      error($sformatf("read of %03h met a core reset: pslverr %b, prdata %08h (allowed: 1 with 0, or 0 with %08h)",
                      address, slave_error, read_data, pre));
      return;
    end
    if (either && slave_error === 1'b0)
      $display("read of %03h: %0d (allowed %0d or %0d)", address, read_data, value, other);
    if (slave_error !== expect_error || (read_data !== value && !(either && read_data === other)))
      error($sformatf("read of %03h: pslverr %b, prdata %08h; expected pslverr %b, prdata %08h%s", address,
                      slave_error, read_data, expect_error, value, either ? $sformatf(" or %08h", other) : ""));
  endtask

  task automatic apb_write_check(logic [11:0] address, logic [31:0] value, bit expect_error);
    logic [31:0] read_data;
    bit slave_error, abandoned;
    realtime access_time, done_time;
    apb_claim();
    apb_transfer(1'b1, address, value, read_data, slave_error, abandoned, access_time, done_time);
    apb_busy = 1'b0;
    if (abandoned) error($sformatf("write of %03h abandoned by presetn", address));
    else if (core_reset_class(access_time, done_time) == 0 && slave_error !== expect_error)
      error($sformatf("write of %08h to %03h: pslverr %b, expected %b", value, address, slave_error, expect_error));
  endtask

  // Reads of ID between the steps of the program; resets may meet them.
  bit background_on = 1'b0;
  bit background_running = 1'b0;
  int background_reads = 0;

  task automatic background_reader();
    logic [31:0] read_data;
    bit slave_error, abandoned;
    realtime access_time, done_time;
    int standing;
    background_running = 1'b1;
    while (background_on) begin
      apb_claim();
      apb_transfer(1'b0, REG_ID, 32'h0, read_data, slave_error, abandoned, access_time, done_time);
      apb_busy = 1'b0;
      background_reads++;
      if (!abandoned) begin
        standing = core_reset_class(access_time, done_time);
        if (!(slave_error === 1'b0 && read_data === ID_VALUE) && !(standing != 0 && slave_error === 1'b1))
          error($sformatf("read of ID: pslverr %b, prdata %08h (core reset class %0d)", slave_error, read_data, standing));
      end
      if (!abandoned) repeat (next_random() % 6) @(posedge apb_clock);
    end
    background_running = 1'b0;
  endtask

  // RESETS
  bit reset_armed = 1'b0;
  bit reset_pending = 1'b0;
  int reset_trigger = 0;
  int reset_base = 0;
  logic [23:0] reset_which = '0;
  int reset_core_ps = 0;
  int reset_apb_ps = 0;

  // In test mode the resets are held released, so the bench expects nothing of them to act.
  // The test_mode term that keeps a reset synchronizer's own stages out of reset cannot be
  // checked here. With test_mode = 1 its output is held released whatever the stages hold, and
  // they clear two scan_clk edges after the reset rises. Without the term, only a test_mode that
  // falls within those two edges would see one or two cycles of APB reset, and test_mode is
  // static. Its purpose is the shift of the stitched chains, which the RTL does not have.
  task automatic apply_reset(logic [23:0] which, int core_ps, int apb_ps);
    bit held = test_mode;
    resetting = 1'b1;
    if (which[0]) begin
      rst_core_n = 1'b0;
      if (!held) begin
        core_fall_time = $realtime;
        core_reset_asserted();
      end
    end
    if (which[1]) begin
      presetn = 1'b0;
      if (!held) apb_fall_time = $realtime;
    end
    if (held) $display("resets pulsed in test mode: rst_core_n %0d ns, presetn %0d ns", core_ps / 1000, apb_ps / 1000);
    fork
      begin
        #0.2;
        if (which[0] && !held && (hit_ready !== 1'b0 || event_valid !== 1'b0))
          error("hit_ready or event_valid stays 1 after rst_core_n falls");
        if (which[1] && !held && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
          error("apb_pready or apb_pslverr stays 1 after presetn falls");
      end
      if (which[3]) begin
        logic [31:0] read_data;
        bit slave_error, abandoned;
        realtime access_time, done_time;
        apb_claim();
        apb_transfer(1'b0, REG_ID, 32'h0, read_data, slave_error, abandoned, access_time, done_time);
        apb_busy = 1'b0;
        if (abandoned || slave_error !== 1'b0 || read_data !== ID_VALUE)
          error($sformatf("read of ID started while the resets were low in test mode: pslverr %b, prdata %08h",
                          slave_error, read_data));
        else if ((which[0] && rst_core_n) || (which[1] && presetn))
          error("the read of ID during the reset pulses ended after them; make the pulses longer");
      end
      if (which[0]) begin
        #(core_ps * 1.0e-3);
        rst_core_n = 1'b1;
        if (!held) core_rise_time = $realtime;
      end
      if (which[1]) begin
        #(apb_ps * 1.0e-3);
        presetn = 1'b1;
        if (!held) apb_rise_time = $realtime;
        if (which[2] && !background_on) begin
          logic [31:0] read_data;
          bit slave_error, abandoned;
          realtime access_time, done_time;
          apb_claim();
          apb_transfer(1'b0, REG_ID, 32'h0, read_data, slave_error, abandoned, access_time, done_time);
          apb_busy = 1'b0;
          if (!(slave_error === 1'b0 && read_data === ID_VALUE)
              && !(core_reset_class(access_time, done_time) != 0 && slave_error === 1'b1))
            error($sformatf("first read after presetn: pslverr %b, prdata %08h", slave_error, read_data));
        end
      end
    join
    resetting = 1'b0;
  endtask

  // Fires an armed reset a few cycles after the trigger, at a point inside a clk_core period.
  initial forever begin
    @(posedge core_clock);
    if (reset_armed && hit_next - reset_base >= reset_trigger) begin
      reset_armed = 1'b0;
      reset_pending = 1'b1;
      repeat (next_random() % 16) @(posedge core_clock);
      #(period_ns * (0.2 + 0.6 * real'(next_random() % 1000) / 1000.0));
      apply_reset(reset_which, reset_core_ps, reset_apb_ps);
      reset_pending = 1'b0;
    end
  end

  // APB transfers against a reset at every offset across the transfer
  task automatic reset_sweep(logic [11:0] address, logic [31:0] value, logic [31:0] flags, int step_ps);
    bit write = flags[0];
    bit core = flags[1];
    bit apb = flags[2];
    logic [31:0] default_value = address == REG_CONTROL ? 32'd1 : address == REG_WINDOW ? 32'd1000
                               : address == REG_EXPIRY ? 32'd100000 : ID_VALUE;
    logic [31:0] previous = default_value;
    int points = 0;
    for (int point_ps = -5 * 25_000; point_ps < 10 * 25_000; point_ps += step_ps) begin
      real offset = point_ps * 1.0e-3;
      logic [31:0] read_data;
      bit slave_error, abandoned;
      realtime access_time, done_time, start_time;
      int standing;
      if (address != REG_ID) apb_write_check(address, write ? default_value : value, 1'b0);
      previous = write ? default_value : value;
      apb_claim();
      @(posedge apb_clock);
      start_time = $realtime + 6.0 * PCLK_NS + apb_drive_ns;
      fork
        begin
          #(start_time + offset + 1.3 - $realtime);
          apply_reset({22'b0, apb, core}, core ? 75_000 : 0, apb ? 50_000 : 0);
        end
        begin
          repeat (5) @(posedge apb_clock);
          apb_transfer(write, address, value, read_data, slave_error, abandoned, access_time, done_time);
        end
      join
      apb_busy = 1'b0;
      points++;
      standing = core ? core_reset_class(access_time, done_time) : 0;

      // outcome of the transfer
      if (abandoned && !apb) error("transfer abandoned without presetn");
      if (!abandoned && !write) begin
        logic [31:0] normal = core && done_time > core_fall_time ? default_value : previous;
        bit allowed = standing == 0 ? slave_error === 1'b0 && read_data === normal
                    : standing == 1 ? (slave_error === 1'b1 && read_data === '0) || (slave_error === 1'b0 && read_data === previous)
                    : (slave_error === 1'b1 && read_data === '0) || (slave_error === 1'b0 && read_data === default_value);
        if (!allowed)
          error($sformatf("reset at %0.1f ns into a read of %03h (class %0d): pslverr %b, prdata %08h",
                          offset, address, standing, slave_error, read_data));
      end
      if (!abandoned && write && standing == 0 && slave_error !== 1'b0)
        error($sformatf("reset at %0.1f ns into a write of %03h, clear of it: pslverr 1", offset, address));

      // the register afterwards
      repeat (6) @(posedge apb_clock);
      if (write) begin
        logic [31:0] after;
        bit after_error, after_abandoned;
        realtime after_access, after_done;
        bit effective;
        apb_claim();
        apb_transfer(1'b0, address, 32'h0, after, after_error, after_abandoned, after_access, after_done);
        apb_busy = 1'b0;
        if (core) begin
          effective = !abandoned && !slave_error && (standing == 2 || (standing == 0 && done_time > core_fall_time));
          if (after_error || after !== (effective ? (value & (address == REG_CONTROL ? 32'h1 : 32'h7FFF_FFFF)) : default_value))
            error($sformatf("reset at %0.1f ns into a write of %08h to %03h (class %0d, pslverr %b): reads %08h after",
                            offset, value, address, standing, slave_error, after));
        end else if (after_error || !(after === value || (abandoned && after === previous)))
          error($sformatf("presetn at %0.1f ns into a write of %08h to %03h: reads %08h after (before %08h)",
                          offset, value, address, after, previous));
      end
      if (core) begin
        progress_cycle = cycle;
        while (awaiting_clear) @(posedge core_clock);
      end
    end
    if (address != REG_ID) apb_write_check(address, default_value, 1'b0);
    $display("sweep of %03h (%s, %s): %0d reset offsets", address, write ? "write" : "read",
             core && apb ? "both resets" : core ? "rst_core_n" : "presetn", points);
  endtask

  // PROGRAM STEPS
  // test_mode changes with the chip idle and while all three clocks are low, so that neither
  // clock mux gives a short pulse.
  task automatic set_test_mode(bit value);
    drain(32);
    apb_claim();
    while (clk_core || pclk || scan_clk) #0.1;
    test_mode = value;
    drive_ns = (value ? SCAN_CLK_NS : period_ns) / 4.0;
    apb_drive_ns = (value ? SCAN_CLK_NS : PCLK_NS) / 5.0;
    apb_busy = 1'b0;
    $display("test_mode = %0d, scan_en = %0d", test_mode, scan_en);
    repeat (4) @(posedge core_clock);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clock);
  endtask

  task automatic release_hits(int count, int words);
    if (file_next + count > HIT_SIZE || hits_released + count - hit_next > PORT_SIZE)
      fail("the case has more hits than the bench holds");
    for (int index = 0; index < count; index++) begin
      logic [67:0] hit = hit_memory[file_next++];
      port_hits[(hits_released + index) % PORT_SIZE] = hit;
      if (hit[64]) begin
        queue_word_of(hit[63:0]);
        words--;
      end
    end
    if (words != 0) fail("the words file is out of step with the hits file");
    hits_released += count;
  endtask

  // Implants to random pixels of one quadrant, made with the generator's own sequence, timestamp base + index >> shift.
  task automatic release_implants(int count, logic [31:0] seed, int quadrant, logic [31:0] base, int shift);
    logic [31:0] state = seed;
    if (hits_released + count - hit_next > PORT_SIZE) fail("the case has more hits than the bench holds");
    for (int index = 0; index < count; index++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      port_hits[(hits_released + index) % PORT_SIZE] = {4'b0, 1'b0, 1'b0, 4'b0,
        1'(quadrant >> 1), state[4:0], 1'(quadrant), state[9:5], state[23:10], base + (index >> shift)};
    end
    hits_released += count;
  endtask

  // The first (hits the last stall took - margin) of the next count decays; the rest are left out.
  task automatic fill(int count, int words, int margin);
    int sent = stall_taken - margin;
    int sent_words = 0;
    int left_words = 0;
    if (sent < 1 || sent > count)
      fail($sformatf("a fill of %0d of %0d hits: the last stall took %0d hits", sent, count, stall_taken));
    for (int index = 0; index < count; index++)
      if (hit_memory[file_next + index][64]) begin
        if (index < sent) sent_words++;
        else left_words++;
      end
    if (sent_words + left_words != words) fail("the words file is out of step with the hits file");
    release_hits(sent, sent_words);
    file_next += count - sent;
    result_next += left_words;
    hits_skipped += count - sent;
    words_skipped += left_words;
    $display("fill: %0d of %0d decays sent, %0d fewer than the stall took", sent, count, margin);
    wait_taken();
  endtask

  // Made here from the generator's sequence: hit i goes to quadrant i % 4. A quadrant in the mask
  // decaying gets decays at bank-0 pixels inside it, the others implants to pixels with row[4:1] =
  // column[4:1]. One implant in 32 goes instead, late, to the decaying quadrant (i / 32) % 4.
  task automatic release_load(int count, logic [31:0] seed, logic [3:0] decaying, logic [31:0] base, int shift);
    logic [31:0] state = seed;
    int index = 0;
    progress_cycle = cycle;
    while (index < count) begin
      while (index < count && hits_released - hit_next < PORT_SIZE / 2) begin
        logic [4:0] row, column;
        logic [13:0] value;
        logic [31:0] timestamp;
        logic [1:0] quadrant;
        bit decay, late;
        quadrant = 2'(index % 4);
        late = !decaying[quadrant] && index / 4 % 8 == 1 && decaying[index / 32 % 4];
        if (late) quadrant = 2'(index / 32 % 4);
        decay = decaying[quadrant] && !late;
        timestamp = late ? base - LOAD_LATE : base + 32'(index >> shift);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (decay) begin
          row = 5'(2 + 2 * (int'(state[3:0]) % 15));
          column = 5'(2 + 2 * (int'(state[7:4]) % 15));
          value = state[21:8];
        end else begin
          row = state[4:0];
          column = {state[4:1], state[5]};
          value = state[19:6];
        end
        port_hits[hits_released % PORT_SIZE] = {4'b0, decay, 1'b0, 4'b0, quadrant[1], row, quadrant[0], column,
                                                value, timestamp};
        hits_released++;
        index++;
      end
      @(posedge core_clock);
    end
    wait_taken();
  endtask

  task automatic wait_taken();
    progress_cycle = cycle;
    while (hit_next < hits_released) @(posedge core_clock);
    while (reset_pending || resetting) @(posedge core_clock);
  endtask

  task automatic drain(int idle);
    int quiet = 0;
    progress_cycle = cycle;
    while (quiet < idle) begin
      @(posedge core_clock);
      if (hit_next < hits_released || !queues_empty() || in_round || event_valid === 1'b1) quiet = 0;
      else quiet++;
    end
  endtask

  task automatic stall(int count, int words);
    int saved_mode = ready_mode;
    int stuck = 0;
    int pending;
    ready_mode = 2;
    release_hits(count, words);
    progress_cycle = cycle;
    while (stuck < 512 && hit_next < hits_released) begin
      @(posedge core_clock);
      progress_cycle = cycle;
      if (hit_valid && hit_ready === 1'b0) stuck++;
      else stuck = 0;
    end
    pending = words_due - data_received;
    stall_taken = hit_next - (hits_released - count);
    if (hit_next >= hits_released)
      error($sformatf("hit_ready never fell with the event port stalled: all %0d hits taken, %0d words pending", count, pending));
    $display("stall: hit_ready low after %0d of %0d hits, %0d data words pending", hit_next - (hits_released - count), count, pending);
    stall_words = 0;
    stall_target = words_due;
    stall_counting = 1'b1;
    ready_mode = saved_mode;
    wait_taken();
    drain(32);
    $display("stall: %0d event words left the chip after the release, before the last pending data word", stall_words);
    if (stall_words <= BUFFER_WORDS)
      error($sformatf("only %0d event words were held when hit_ready fell; the buffer alone holds %0d", stall_words, BUFFER_WORDS));
  endtask

  task automatic latency_step();
    drain(32);
    latency_taken = 1'b0;
    latency_measured = -1;
    release_hits(1, 1);
    latency_word = word_memory[word_next - 1];
    latency_armed = 1'b1;
    wait_taken();
    drain(32);
    if (latency_measured < 0) error($sformatf("latency of the decay with word %032h was not measured", latency_word));
    else begin
      $display("latency: decay at (%0d, %0d), winner at (%0d, %0d): %0d cycles", latency_word[115:110], latency_word[109:104],
               latency_word[57:52], latency_word[51:46], latency_measured);
      if (latency_measured != LATENCY_CYCLES)
        error($sformatf("uncontended decay at (%0d, %0d), timestamp %0d: %0d cycles from hit to event, expected %0d",
                        latency_word[115:110], latency_word[109:104], latency_word[89:58], latency_measured, LATENCY_CYCLES));
      latency_runs++;
      if (latency_measured > latency_max) latency_max = latency_measured;
    end
    latency_armed = 1'b0;
  endtask

  // Hits sent back to back to an idle chip. The data word of the last decay must reach the event
  // port exactly `cycles` after the first hit was taken, as the generator derives it from the
  // slot rules of the plan.
  task automatic timed_step(int count, int words, int cycles);
    if (gap_percent != 0 || ready_mode != 0) fail("a timed group needs a port without gaps and event_ready held at 1");
    drain(32);
    latency_taken = 1'b0;
    latency_measured = -1;
    release_hits(count, words);
    latency_word = word_memory[word_next - 1];
    latency_armed = 1'b1;
    wait_taken();
    drain(32);
    if (latency_measured < 0)
      error($sformatf("timed group of %0d hits: the word %032h of its last decay was not seen", count, latency_word));
    else begin
      $display("timed group of %0d hits, last decay at (%0d, %0d): its word %0d cycles after the first hit", count,
               latency_word[115:110], latency_word[109:104], latency_measured);
      if (latency_measured != cycles)
        error($sformatf("timed group of %0d hits, last decay at (%0d, %0d), timestamp %0d: its word %0d cycles after the first hit, expected %0d",
                        count, latency_word[115:110], latency_word[109:104], latency_word[89:58], latency_measured, cycles));
    end
    latency_armed = 1'b0;
  endtask

  task automatic hold(int count);
    int previous = hit_next;
    release_hits(1, 0);
    repeat (count) begin
      @(posedge core_clock);
      progress_cycle = cycle;
    end
    if (hit_next != previous) error("a hit was taken while CONTROL.ACCEPT = 0");
  endtask

  task automatic figures(logic [23:0] which);
    if (which[0]) begin
      real lowest = 1.0e9;
      for (int quadrant = 0; quadrant < 4; quadrant++)
        if (!insert_measured[quadrant]) error($sformatf("insert_rate of quadrant %0d was not measured", quadrant));
        else begin
          if (insert_rate_of[quadrant] < lowest) lowest = insert_rate_of[quadrant];
          if (insert_rate_of[quadrant] < INSERT_RATE_MIN)
            error($sformatf("insert_rate of quadrant %0d is %0.4f, below the limit of %0.2f", quadrant,
                            insert_rate_of[quadrant], INSERT_RATE_MIN));
        end
      if (lowest < 1.0e9) $display("FIGURE insert_rate %0.4f", lowest);
      $display("insert rate: the lowest of the quadrants, limit %0.2f", INSERT_RATE_MIN);
    end
    if (which[1]) begin
      real highest = -1.0;
      for (int quadrant = 0; quadrant < 4; quadrant++)
        if (!decay_measured[quadrant]) error($sformatf("decay_interval of quadrant %0d was not measured", quadrant));
        else begin
          if (decay_interval_of[quadrant] > highest) highest = decay_interval_of[quadrant];
          if (decay_interval_of[quadrant] > DECAY_INTERVAL_MAX)
            error($sformatf("decay_interval of quadrant %0d is %0.4f, above the limit of %0.2f", quadrant,
                            decay_interval_of[quadrant], DECAY_INTERVAL_MAX));
        end
      if (highest >= 0.0) $display("FIGURE decay_interval %0.4f", highest);
      $display("decay interval: the highest of the quadrants, limit %0.2f", DECAY_INTERVAL_MAX);
    end
    if (which[2]) begin
      $display("FIGURE hit_to_event_cycles %0d", latency_max);
      $display("hit to event: the largest of %0d decays, limit %0d", latency_runs, LATENCY_MAX);
      if (latency_max < 0 || latency_max > LATENCY_MAX)
        error($sformatf("hit_to_event_cycles %0d is above the limit of %0d", latency_max, LATENCY_MAX));
    end
    if (which[3]) begin
      real rate = steady_rate(event_count, event_cycles);
      $display("FIGURE event_rate %0.4f", rate);
      $display("event rate: %0d data words measured", event_count);
      if (rate <= 0.0) error("the event rate was not measured");
    end
  endtask

  // TIMED REGISTER WRITES
  // A write to a configuration register is done in the core at the clk_core edge at which the
  // register takes its new value. The request that the APB side raises at the pclk edge that ends
  // the setup phase passes the core's two-flop synchronizer, and the core does the access at the
  // next edge (the plan, Top, Registers and APB). So the bench takes the write as done at the
  // third clk_core edge after that pclk edge. It reaches no signal inside the design for this: a
  // write of CONTROL shows that edge at the port, since hit_ready comes from a flip-flop that
  // follows ACCEPT, and is sampled with the new value first ACCEPT_TO_READY edges after the write.
  localparam int REQUEST_TO_WRITE = 3;      // clk_core edges from the request's pclk edge to the write
  localparam int ACCEPT_TO_READY = 2;       // edges from the write of CONTROL to hit_ready sampled with the new ACCEPT
  localparam real EDGE_MARGIN_NS = 0.5;     // least distance of the request's pclk edge from a clk_core edge
  localparam int LINK_BEATS = 4;            // cycles of the band link's frame (the plan, RMW pipeline)

  // The cycle number of the nth clk_core edge after time `at`, or -1 when a clk_core edge lies
  // within EDGE_MARGIN_NS of `at`. It holds for times after the last edge counted, in the
  // functional mode.
  function automatic int core_edge_after(realtime at, int nth);
    real span = (at - core_edge_time) / period_ns;
    int whole = int'($floor(span));
    real left = (span - real'(whole)) * period_ns;
    if (left < EDGE_MARGIN_NS || period_ns - left < EDGE_MARGIN_NS) return -1;
    return int'(cycle) + whole + nth;
  endfunction

  // Writes `value` to `address` with the chip idle, so that the write is done in the core in a
  // cycle w with (w - ready_cycle) mod LINK_BEATS = phase, and releases the next `count` hits of
  // the case file so that the first of them is taken at the port exactly `offset` cycles after w.
  // With check_accept, the write is one of CONTROL and hit_ready must follow it at its edge.
  task automatic timed_write(logic [11:0] address, logic [31:0] value, int count, int words, int offset,
                             int phase, bit check_accept);
    logic [31:0] read_data;
    bit slave_error, abandoned;
    realtime access_time, done_time;
    realtime request_time = 0.0;
    int predicted = -1;
    int written = -1;
    int ready_seen = -1;
    int tries = 0;
    if (test_mode || gap_percent != 0) fail("a timed write needs the functional mode and a port without gaps");
    if (count > 0 && offset < 1) fail("a timed write releases its hits at least one cycle after the write");
    if (count > 0 && check_accept) fail("a timed write of CONTROL releases no hits");
    drain(32);
    timed_hit = -1;
    apb_claim();
    // The transfer below raises the request at the second pclk edge from here.
    while (predicted < 0 || (predicted - int'(ready_cycle)) % LINK_BEATS != phase) begin
      @(posedge apb_clock);
      #0.01;
      if (++tries > 64) fail($sformatf("timed write of %03h: no pclk edge gives link phase %0d", address, phase));
      predicted = core_edge_after($realtime - 0.01 + 2.0 * PCLK_NS, REQUEST_TO_WRITE);
    end
    fork
      apb_transfer(1'b1, address, value, read_data, slave_error, abandoned, access_time, done_time);
      begin
        @(posedge apb_psel);
        @(posedge apb_clock);
        request_time = $realtime;
        #0.01;
        written = core_edge_after(request_time, REQUEST_TO_WRITE);
        if (written != predicted)
          error($sformatf("timed write of %03h: the request rose at %0.3f ns, which gives the write in cycle %0d, not %0d",
                          address, request_time, written, predicted));
        else begin
          if (check_accept)
            for (int edges = 0; edges < 64 && ready_seen < 0; edges++) begin
              @(posedge core_clock);
              if (hit_ready === value[0]) begin
                #0.01;
                ready_seen = int'(cycle);
              end
            end
          if (count > 0) begin
            while (int'(cycle) < written + offset - 1) begin
              @(posedge core_clock);
              #0.01;
            end
            if (int'(cycle) != written + offset - 1 || hit_next != hits_released)
              error($sformatf("timed write of %03h: its hits could not be released in cycle %0d", address,
                              written + offset - 1));
            timed_hit = hits_released;
            release_hits(count, words);
          end
        end
      end
    join
    apb_busy = 1'b0;
    if (abandoned || slave_error !== 1'b0)
      error($sformatf("timed write of %08h to %03h: pslverr %b, abandoned %b", value, address, slave_error, abandoned));
    if (check_accept) begin
      $display("timed write of %03h = %0d: done in the core in cycle %0d (link phase %0d), hit_ready reads %0d from cycle %0d, %0d after it",
               address, value, written, phase, value[0], ready_seen, ready_seen - written);
      if (ready_seen < 0 || ready_seen - written != ACCEPT_TO_READY)
        error($sformatf("timed write of CONTROL = %0d: hit_ready reads %0d %0d cycles after the write, expected %0d",
                        value, value[0], ready_seen - written, ACCEPT_TO_READY));
    end
    if (count > 0) begin
      wait_taken();
      $display("timed write of %03h = %0d: done in the core in cycle %0d (link phase %0d), first of %0d hits taken in cycle %0d, %0d after it",
               address, value, written, phase, count, timed_cycle, int'(timed_cycle) - written);
      if (int'(timed_cycle) - written != offset)
        error($sformatf("timed write of %03h = %0d: its first hit was taken %0d cycles after the write, expected %0d",
                        address, value, int'(timed_cycle) - written, offset));
      timed_hit = -1;
    end
  endtask

  // BENCH-MADE GROUPS
  // Timed groups that the case files do not hold, made here after the program of the directed and
  // sweep runs. Their words are simple enough to form here, and their timing follows from the
  // plan's issue window, bank slots and expiry sweep and from the interface note's forced sweeps.
  localparam int CORE_LOW_PS = 75_000;
  localparam int DECAY_SPACING = 4;         // cycles between two decay grants in one quadrant
  localparam int SWEEP_PERIOD = 16;         // cycles between two sweeps of a bank that no window entry needs
  localparam int CLEAR_TO_READY = 2;        // the banks' first sweep comes this many cycles before hit_ready rises
  localparam int FORCED_PENDING = 1086;     // cycles from the rise of hit_ready to the first reserved sweep
  localparam int FORCED_DUE = 1022;         // cycles from the rise of hit_ready until every bank falls due

  function automatic logic [63:0] pixel_hit(bit decay, int row, int column, int energy, logic [31:0] timestamp);
    return {decay, 1'b0, 4'b0, 6'(row), 6'(column), 14'(energy), timestamp};
  endfunction

  function automatic logic [63:0] marker_hit(logic [31:0] timestamp);
    return {2'b01, 30'b0, timestamp};
  endfunction

  // A hit made here. A decay with a winner queues its word, from the winner's implant.
  function automatic void make_hit(logic [63:0] hit, bit gives = 1'b0, logic [63:0] winner = '0,
                                   bit pileup = 1'b0, bit late = 1'b0);
    if (hits_released + 1 - hit_next > PORT_SIZE) begin
      error("a bench-made group has more hits than the bench holds");
      return;
    end
    port_hits[hits_released % PORT_SIZE] = {3'b0, gives, hit};
    if (gives) queue_result(hit, {late, pileup, 4'b0, winner[57:0]});
    hits_released++;
  endfunction

  // A pixel of one quadrant and bank, at row pair `line` and column pair `place` of the quadrant.
  function automatic logic [11:0] bank_pixel(int quadrant, int bank, int line, int place);
    return {6'(32 * (quadrant >> 1) + 2 * line + (bank >> 1)), 6'(32 * (quadrant & 1) + 2 * place + (bank & 1))};
  endfunction

  task automatic arm_timing();
    latency_taken = 1'b0;
    latency_measured = -1;
  endtask

  // Times the word of the last decay made from the first hit taken after arm_timing.
  task automatic check_timing(string group, int cycles);
    latency_word = word_memory[word_next - 1];
    latency_armed = 1'b1;
    wait_taken();
    drain(32);
    if (latency_measured < 0)
      error($sformatf("%s: the word %032h of its last decay was not seen", group, latency_word));
    else begin
      $display("%s: the word of its last decay %0d cycles after the first hit", group, latency_measured);
      if (latency_measured != cycles)
        error($sformatf("%s: the word of its last decay %0d cycles after the first hit, expected %0d", group,
                        latency_measured, cycles));
    end
    latency_armed = 1'b0;
  endtask

  // A core reset, after which the next hit made is taken in the cycle in which hit_ready rises.
  task automatic reset_for_timing();
    drain(32);
    #(period_ns / 2.0);
    apply_reset(24'h1, CORE_LOW_PS, 0);
    timed_hit = hit_next;
  endtask

  task automatic check_taken_at_rise(string group);
    if (timed_cycle != ready_cycle)
      error($sformatf("%s: its first hit was taken %0d cycles after hit_ready rose, not in that cycle", group,
                      timed_cycle - ready_cycle));
    timed_hit = -1;
  endtask

  // Decays H1 to H3 hold the queue of one quadrant, DECAY_SPACING cycles apart, while `ahead`
  // implants B, implants J and J2 to pixel P and decay D at P gather behind them. H3's center
  // lies in P's bank and the B go to the two banks that H3 reads twice, so in the cycle after H3's
  // grant only J is free, at window position `ahead`, and goes ahead of every B (the plan, Hit
  // queue and issue window). The B follow one per cycle, J2 waits for J's write slot and for the
  // B, and D waits for J2 in flight and for its write slot. So D is granted
  // 2 * DECAY_SPACING + max(4, ahead + 2) + 3 cycles after H1. Where J cannot go from its window
  // position it goes after the B, and D comes 2 or 3 cycles later.
  task automatic window_group(int quadrant, int bank, int ahead, logic [31:0] t);
    logic [11:0] holder = bank_pixel(quadrant, bank, 2, 2);
    logic [11:0] target = bank_pixel(quadrant, bank, 10, 10);
    logic [63:0] second;
    int blocked [5] = '{bank ^ 1, bank ^ 1, bank ^ 2, bank ^ 2, bank ^ 1};
    drain(32);
    arm_timing();
    repeat (3) make_hit(pixel_hit(1'b1, holder[11:6], holder[5:0], next_random(), t));
    for (int index = 0; index < ahead; index++) begin
      logic [11:0] pixel = bank_pixel(quadrant, blocked[index], 6, 2 + 2 * index);
      make_hit(pixel_hit(1'b0, pixel[11:6], pixel[5:0], next_random(), t));
    end
    second = pixel_hit(1'b0, target[11:6], target[5:0], next_random(), t);
    make_hit(pixel_hit(1'b0, target[11:6], target[5:0], next_random(), t));
    make_hit(second);
    make_hit(pixel_hit(1'b1, target[11:6], target[5:0], next_random(), t), 1'b1, second, 1'b1);
    check_timing($sformatf("window group of quadrant %0d, bank %0d, J at position %0d", quadrant, bank, ahead),
                 LATENCY_CYCLES + 2 * DECAY_SPACING + (ahead + 2 > 4 ? ahead + 2 : 4) + 3);
  endtask

  // Sweep races in bank `bank` of every quadrant, timed from the rise of hit_ready (the interface
  // note, Forced sweeps). Every bank sweeps CLEAR_TO_READY cycles before the rise and then every
  // SWEEP_PERIOD cycles while no window entry needs it, so address a is swept in cycle
  // SWEEP_PERIOD * a - CLEAR_TO_READY. Records P and Q have expired by the time their addresses
  // are swept, and an implant is granted one cycle after each of those sweeps. Only an implant to
  // the address being swept makes the sweep give its write up. So implant Y to Q keeps Q, while
  // implant H to another address lets the sweep clear P, and late decay L at P, granted three
  // cycles after H and before the next sweep of the bank, finds no candidate and gives no word.
  // EXPIRED then counts the four records P alone, which also shows that every race met its sweep.
  task automatic yield_races(int bank);
    logic [31:0] t = 32'd1_000;
    logic [31:0] expired = t + 32'd100_000 + 32'd50;   // EXPIRY after reset, and a margin
    logic [63:0] schedule [int];
    int last = 0;
    int received;
    reset_for_timing();
    received = data_received;
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      int address = 20 + 8 * quadrant;
      int grant = SWEEP_PERIOD * address - CLEAR_TO_READY + 1;
      logic [11:0] record = bank_pixel(quadrant, bank, address >> 4, address & 15);
      logic [11:0] other = bank_pixel(quadrant, bank, (address >> 4) + 4, address & 15);
      logic [11:0] kept = bank_pixel(quadrant, bank, (address + 4) >> 4, (address + 4) & 15);
      schedule[quadrant] = pixel_hit(1'b0, record[11:6], record[5:0], next_random(), t);
      schedule[4 + quadrant] = pixel_hit(1'b0, kept[11:6], kept[5:0], next_random(), t);
      schedule[grant - PORT_TO_GRANT] = pixel_hit(1'b0, other[11:6], other[5:0], next_random(), expired + 1);
      schedule[grant + 3 - PORT_TO_GRANT] = pixel_hit(1'b1, record[11:6], record[5:0], next_random(), t + 1);
      schedule[grant + 4 * SWEEP_PERIOD - PORT_TO_GRANT] = pixel_hit(1'b0, kept[11:6], kept[5:0], next_random(),
                                                                     expired + 1);
      last = grant + 4 * SWEEP_PERIOD - PORT_TO_GRANT;
    end
    for (int index = 0; index <= last; index++)
      make_hit(schedule.exists(index) ? schedule[index] : marker_hit(expired));
    wait_taken();
    check_taken_at_rise($sformatf("sweep races in bank %0d", bank));
    drain(32);
    apb_read_check(REG_EXPIRED, 32'd4, 1'b0, 1'b0, 32'd0, 32'd4);
    $display("sweep races in bank %0d: %0d hits, %0d data words left the chip", bank, last + 1, data_received - received);
  endtask

  // A reserved sweep meets a held implant in one quadrant, timed from the rise of hit_ready.
  // Decays at bank-0 pixels need every bank, so no bank sweeps while they wait, and the forced
  // sweep is still due in cycle FORCED_PENDING (the interface note, Forced sweeps). The last of
  // them, granted 2 cycles before, keeps its four-read bank 3 busy over the first two pending
  // cycles. Implant I to bank 1, which that decay reads twice, is free from the second pending
  // cycle, where the note lets one implant go while the sweep waits. The sweep starts in the
  // third, and decay D at I's pixel is granted once its reads miss the sweep's write, in cycle
  // FORCED_PENDING + 5. An implant held over the second cycle goes after the sweep, and D waits
  // for it one cycle longer.
  task automatic forced_second(int quadrant);
    logic [31:0] t = 32'd5_000;
    int first = FORCED_PENDING - 2 - PORT_TO_GRANT;
    logic [11:0] target = bank_pixel(quadrant, 1, 5, 5);
    logic [63:0] held;
    reset_for_timing();
    arm_timing();
    repeat (first % DECAY_SPACING) make_hit(marker_hit(t));
    for (int index = 0; index <= first / DECAY_SPACING; index++) begin
      logic [11:0] pixel = bank_pixel(quadrant, 0, 2 + index % 11, 2 + index / 11 % 11);
      make_hit(pixel_hit(1'b1, pixel[11:6], pixel[5:0], next_random(), t));
    end
    held = pixel_hit(1'b0, target[11:6], target[5:0], next_random(), t);
    make_hit(held);
    make_hit(pixel_hit(1'b1, target[11:6], target[5:0], next_random(), t), 1'b1, held);
    check_timing($sformatf("forced sweep with a held implant in quadrant %0d", quadrant),
                 FORCED_PENDING + 5 + LATENCY_CYCLES - PORT_TO_GRANT);
    check_taken_at_rise($sformatf("forced sweep with a held implant in quadrant %0d", quadrant));
  endtask

  // A due bank whose sweep of an expired record R meets a hit one cycle later, timed from the rise
  // of hit_ready (the interface note, Forced sweeps). An idle bank sweeps address a in cycle
  // SWEEP_PERIOD * a - CLEAR_TO_READY. After the sweep before R, implant pairs to other addresses
  // of the bank, granted in cycles 4m and 4m + 1, leave it no free SRAM cycle, so its pointer waits
  // at R. Only the pair of cycle FORCED_DUE + 2 lacks its first implant, and the bank, due by then,
  // sweeps R there. The second implant of that pair, or with decay_after a decay at R that reads
  // this bank in the next SRAM cycle alone and finds no candidate, does not make the sweep give
  // its write up. R is written cleared in SRAM cycle FORCED_DUE + 5 and the bank stops being due.
  // The pairs go on up to cycle FORCED_PENDING - 5, so a bank that had given the write up would
  // still be due in cycle FORCED_PENDING, and its reserved sweep would stop the grants there.
  // Decay D at the pixel of the last implant is granted in that cycle. EXPIRED is read after the
  // clear, with 20 cycles for the count to arrive, and before FORCED_PENDING.
  task automatic due_sweep(int quadrant, int bank, bit decay_after);
    string group = $sformatf("due sweep of quadrant %0d, bank %0d, implant after it", quadrant, bank);
    logic [31:0] t = 32'd9_000;
    logic [31:0] expired = t + 32'd100_000 + 32'd50;
    int address = (FORCED_DUE + CLEAR_TO_READY) / SWEEP_PERIOD - 2;   // R, clear of the quadrant edges
    int first = SWEEP_PERIOD * (address - 1) - CLEAR_TO_READY + 4;     // after the write of the sweep before R
    int gap = FORCED_DUE + 2;
    int clear = gap + 3;
    int last = FORCED_PENDING - PORT_TO_GRANT;
    logic [11:0] record = bank_pixel(quadrant, bank, address >> 4, address & 15);
    logic [63:0] schedule [int];
    logic [63:0] implant;
    int count = 0;
    if (decay_after) group = $sformatf("due sweep of quadrant %0d, bank %0d, decay after it", quadrant, bank);
    reset_for_timing();
    arm_timing();
    schedule[0] = pixel_hit(1'b0, record[11:6], record[5:0], next_random(), t);
    for (int grant = first; grant <= FORCED_PENDING - 5; grant++)
      if (grant == gap + 1 && decay_after) begin
        schedule[grant - PORT_TO_GRANT] = pixel_hit(1'b1, record[11:6], record[5:0], next_random(), expired);
      end else if (((grant - gap) & 3) < 2 && grant != gap) begin
        logic [11:0] pixel = bank_pixel(quadrant, bank, 8 + count / 16, count % 16);
        implant = pixel_hit(1'b0, pixel[11:6], pixel[5:0], next_random(), expired);
        schedule[grant - PORT_TO_GRANT] = implant;
        count++;
      end
    for (int index = 0; index < last; index++)
      make_hit(schedule.exists(index) ? schedule[index] : marker_hit(expired));
    make_hit(pixel_hit(1'b1, implant[57:52], implant[51:46], next_random(), expired), 1'b1, implant);
    fork
      check_timing(group, last + LATENCY_CYCLES);
      begin
        logic [31:0] read_data;
        bit slave_error, abandoned;
        realtime access_time, done_time;
        int unsigned start;
        while (awaiting_clear || cycle - ready_cycle < clear + 20) @(posedge core_clock);
        start = cycle - ready_cycle;
        apb_claim();
        apb_transfer(1'b0, REG_EXPIRED, 32'h0, read_data, slave_error, abandoned, access_time, done_time);
        apb_busy = 1'b0;
        $display("%s: EXPIRED reads %0d in cycles %0d to %0d", group, read_data, start, cycle - ready_cycle);
        if (cycle - ready_cycle >= FORCED_PENDING)
          error($sformatf("%s: the read of EXPIRED ended in cycle %0d, not before %0d", group, cycle - ready_cycle,
                          FORCED_PENDING));
        else if (abandoned || slave_error !== 1'b0 || read_data !== 32'd1)
          error($sformatf("%s: EXPIRED read pslverr %b, prdata %0d before the forced sweep was pending, expected 1",
                          group, slave_error, read_data));
      end
    join
    check_taken_at_rise(group);
  endtask

  task automatic bench_groups();
    gap_percent = 0;
    ready_mode = 0;
    patience = 50_000;
    if (test_name == "directed") begin
      step_name = "window groups";
      reset_for_timing();
      for (int quadrant = 0; quadrant < 4; quadrant++)
        for (int bank = 0; bank < 4; bank++)
          for (int ahead = 1; ahead <= 5; ahead++)
            window_group(quadrant, bank, ahead, 32'd10_000 + 32'd5_000 * (20 * quadrant + 5 * bank + ahead));
    end
    if (test_name == "sweep") begin
      step_name = "sweep races";
      for (int bank = 0; bank < 4; bank++) yield_races(bank);
      step_name = "due sweeps";
      for (int bank = 0; bank < 4; bank++)
        for (int quadrant = 0; quadrant < 4; quadrant++) begin
          due_sweep(quadrant, bank, 1'b0);
          due_sweep(quadrant, bank, 1'b1);
        end
      step_name = "forced sweeps";
      for (int quadrant = 0; quadrant < 4; quadrant++) forced_second(quadrant);
    end
  endtask

  // MAIN
  initial begin
    logic [127:0] line;
    logic [7:0] code;
    logic [23:0] a;
    logic [31:0] b, c, d;
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) random_state = 32'h1;
    if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME given");
    void'($value$plusargs("cases=%s", case_folder));
    program_memory[0] = {8'hFF, 120'h0};
    $readmemh({case_folder, "/", test_name, ".prog.hex"}, program_memory);
    $readmemh({case_folder, "/", test_name, ".hits.hex"}, hit_memory);
    $readmemh({case_folder, "/", test_name, ".words.hex"}, result_memory);
    if (program_memory[0][127:120] == 8'hFF) fail({"no case file ", case_folder, "/", test_name, ".prog.hex"});
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);

    // power-on reset of both domains
    #1;
    rst_core_n = 1'b0;
    presetn = 1'b0;
    #100;
    presetn = 1'b1;
    #50;
    rst_core_n = 1'b1;
    core_rise_time = $realtime;
    core_fall_time = 1.0;
    awaiting_clear = 1'b1;
    @(posedge core_clock);
    checking = 1'b1;

    for (step = 0; step < PROGRAM_SIZE; step++) begin
      line = program_memory[step];
      {code, a, b, c, d} = line;
      patience = 50_000;
      progress_cycle = cycle;
      case (code)
        OP_END: break;
        OP_HITS: begin
          step_name = "hits";
          if (c[1]) begin decay_count = 0; measure_decay = 1'b1; end
          if (c[2]) begin event_count = 0; measure_events = 1'b1; end
          if (c[3]) timed_hit = hit_next;
          release_hits(int'(a), int'(b));
          wait_taken();
          if (c[3]) begin
            $display("hits timed from the power-up clear: the first taken %0d cycles after hit_ready rose", timed_cycle - ready_cycle);
            if (timed_cycle != ready_cycle)
              error("the first hit timed from the power-up clear was not taken in the cycle in which hit_ready rose");
            timed_hit = -1;
          end
          if (c[2]) drain(16);
          if (c[1]) begin
            real rate;
            rate = steady_rate(decay_count, decay_cycles);
            decay_interval_of[c[9:8]] = rate > 0.0 ? 1.0 / rate : 1.0e9;
            decay_measured[c[9:8]] = 1'b1;
            $display("decay interval of quadrant %0d: %0.4f cycles over %0d decays", c[9:8], decay_interval_of[c[9:8]], decay_count);
          end
          measure_decay = 1'b0;
          measure_events = 1'b0;
        end
        OP_IMPLANTS: begin
          step_name = "implants";
          if (c[16]) begin insert_count = 0; measure_insert = 1'b1; end
          release_implants(int'(a), b, int'(c[1:0]), d, int'(c[15:8]));
          wait_taken();
          if (c[16]) begin
            insert_rate_of[c[1:0]] = steady_rate(insert_count, insert_cycles);
            insert_measured[c[1:0]] = 1'b1;
            $display("insert rate of quadrant %0d: %0.4f over %0d implants", c[1:0], insert_rate_of[c[1:0]], insert_count);
          end
          measure_insert = 1'b0;
        end
        OP_FILL: begin
          step_name = "fill";
          fill(int'(a), int'(b), int'(c));
        end
        OP_LOAD: begin
          step_name = "load";
          release_load(int'(a), b, c[3:0], d, int'(c[15:8]));
        end
        OP_SEED: begin
          random_state = 32'h9E37_79B9 ^ (a * 32'h0101_0101);
          if (random_state == 0) random_state = 32'h1;
          $display("bench seed %0d", a);
        end
        OP_TEST_MODE: begin
          step_name = "test mode";
          set_test_mode(a[0]);
        end
        OP_DRAIN: begin
          step_name = "drain";
          drain(int'(a));
        end
        OP_WAIT: begin
          step_name = "wait";
          patience = 0;
          wait_cycles(int'(a));
        end
        OP_WRITE: begin
          step_name = $sformatf("write %03h", a[11:0]);
          apb_write_check(a[11:0], b, c[0]);
        end
        OP_READ: begin
          logic [31:0] value;
          value = b;
          step_name = $sformatf("read %03h", a[11:0]);
          if (a[11:0] == REG_HITS) value -= hits_skipped;
          if (a[11:0] == REG_EVENTS) value -= words_skipped;
          apb_read_check(a[11:0], value, c[0], c[1], d, value);
        end
        OP_READ_RANGE: begin
          logic [31:0] read_data;
          bit slave_error, abandoned;
          realtime access_time, done_time;
          step_name = $sformatf("read %03h", a[11:0]);
          apb_claim();
          apb_transfer(1'b0, a[11:0], 32'h0, read_data, slave_error, abandoned, access_time, done_time);
          apb_busy = 1'b0;
          $display("read of %03h: %0d (allowed %0d to %0d)", a[11:0], read_data, b, c);
          if (abandoned || slave_error !== 1'b0 || read_data < b || read_data > c)
            error($sformatf("read of %03h: pslverr %b, prdata %0d; expected %0d to %0d", a[11:0], slave_error, read_data, b, c));
        end
        OP_MODE: begin
          gap_percent = int'(a);
          ready_mode = int'(b);
          ready_percent = int'(c);
        end
        OP_RESET: begin
          step_name = "reset";
          reset_which = a;
          reset_core_ps = int'(b);
          reset_apb_ps = int'(c);
          if (d == 0) begin
            @(posedge core_clock);
            #(period_ns * (0.2 + 0.6 * real'(next_random() % 1000) / 1000.0));
            apply_reset(a, int'(b), int'(c));
          end else begin
            reset_trigger = int'(d);
            reset_base = hit_next;
            reset_armed = 1'b1;
          end
        end
        OP_SWEEP: begin
          step_name = "reset sweep";
          patience = 200_000;
          reset_sweep(a[11:0], b, c, int'(d));
        end
        OP_LATENCY: begin
          step_name = "latency";
          latency_step();
        end
        OP_TIMED: begin
          step_name = "timed group";
          timed_step(int'(a), int'(b), int'(c));
        end
        OP_TIMED_WRITE: begin
          step_name = $sformatf("timed write %03h", a[11:0]);
          timed_write(a[11:0], b, int'(a[23:16]), int'(d), int'(c[7:0]), int'(c[9:8]), c[16]);
        end
        OP_STALL: begin
          step_name = "stall";
          stall(int'(a), int'(b));
        end
        OP_HOLD: begin
          step_name = "hold";
          hold(int'(a));
        end
        OP_BACKGROUND: begin
          if (a[0]) begin
            background_on = 1'b1;
            fork background_reader(); join_none
          end else begin
            background_on = 1'b0;
            while (background_running) @(posedge apb_clock);
            $display("background: %0d reads of ID", background_reads);
          end
        end
        OP_FIGURES: figures(a);
        OP_WAIT_READY: begin
          step_name = "power-up clear";
          patience = 5_000;
          while (awaiting_clear || hit_ready !== 1'b1) @(posedge core_clock);
        end
        default: fail($sformatf("unknown step %02h in the case file", code));
      endcase
      if (reset_armed && code == OP_HITS) error("an armed reset did not fire during its hits");
    end

    bench_groups();

    step_name = "end";
    patience = 50_000;
    drain(500);
    if (hit_next != hits_released) error("hits left over at the end");
    $display("%0d hits taken, %0d data words in %0d rounds, %0d event words, %0d APB transfers, %0d core resets",
             hits_taken_total, data_received, rounds_seen, events_received, apb_transfers, core_resets);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
