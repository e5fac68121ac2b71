  // The bench declares OUTPUTS and a task look that calls note once for each
  // output it watches.
  reg watching = 1'b0;
  integer unknown [0:OUTPUTS - 1];
  real first_unknown [0:OUTPUTS - 1];
  real hit_ready_rise = -1.0;
  integer events = 0;
  integer slot;

  initial begin
    for (slot = 0; slot < OUTPUTS; slot = slot + 1) begin
      unknown[slot] = 0;
      first_unknown[slot] = -1.0;
    end
  end

  task note;
    input integer index;
    input is_unknown;
    begin
      if (watching && is_unknown) begin
        if (unknown[index] == 0)
          first_unknown[index] = $realtime;
        unknown[index] = unknown[index] + 1;
      end
    end
  endtask

  always #1.0 look;

  always @(posedge hit_ready)
    if (hit_ready_rise < 0.0)
      hit_ready_rise = $realtime;

  always @(posedge clk_core)
    if (event_valid === 1'b1 && event_ready)
      events = events + 1;

  // STIMULUS
  task core_cycles;
    input integer count;
    begin
      repeat (count) @(posedge clk_core);
    end
  endtask

  task send_hit;
    input [63:0] word;
    integer waited;
    begin
      @(negedge clk_core);
      hit_valid = 1'b1;
      hit_data = word;
`ifdef RESET_XPROP_NOW
      now = word[31:0];
`endif
      waited = 0;
      @(posedge clk_core);
      while (hit_ready !== 1'b1 && waited < 2000) begin
        waited = waited + 1;
        @(posedge clk_core);
      end
      if (hit_ready !== 1'b1)
        $display("hit %h not taken in 2000 cycles", word);
      @(negedge clk_core);
      hit_valid = 1'b0;
    end
  endtask
