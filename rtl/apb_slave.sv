// APB3 slave on pclk, passing each transfer to the core by a four-phase handshake.
module apb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_rst_n,         // the core's synchronized reset
  output logic        request,
  output logic [9:0]  address_held,
  output logic        write_held,
  output logic [30:0] write_data_held,    // no register has a writable bit 31
  input  logic        acknowledge,
  input  logic [31:0] read_data_held,
  input  logic        error_held
);

  logic acknowledge_synced;
  logic core_in_reset;
  logic start;
  logic finish_normal;
  logic finish_error;
  logic finish;
  logic held_clk;
  logic read_clk;

  // SYNCHRONIZERS
  // The acknowledge is taken as high during reset, so that no request is raised
  // before the core has been seen to drop an acknowledge left over from before it.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .level  (acknowledge),
    .synced (acknowledge_synced)
  );

  // The core is taken as in reset until seen otherwise, so that a request raised
  // just after presetn cannot meet a core that is still in reset.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .level  (~core_rst_n),
    .synced (core_in_reset)
  );

  // HANDSHAKE
  // No request is raised while the core reset flag is set, so the core's request
  // synchronizer leaves reset before it can see one. Such an access ends with an
  // error at once. The flag is sampled on the same edge as the acknowledge; a seen
  // acknowledge wins, because the core has then done the access.
  logic refuse;

  assign start = psel & ~request & ~pready & ~acknowledge_synced & ~core_in_reset;
  assign refuse = psel & ~request & ~pready & ~acknowledge_synced & core_in_reset;
  assign finish_normal = request & acknowledge_synced;
  assign finish_error = (request & ~acknowledge_synced & core_in_reset) | refuse;
  assign finish = finish_normal | finish_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      request <= start | (request & ~finish);
      pready <= finish;
      pslverr <= finish_error | (finish_normal & error_held);
    end
  end

  // HELD TRANSFER
  // No reset: the core reads these only while the request is high, and they must
  // not change while an access is in progress.
  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    address_held <= paddr[11:2];
    write_held <= pwrite;
    write_data_held <= pwdata[30:0];
  end

  // READ DATA
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      prdata <= 32'd0;
    end else begin
      prdata <= finish_normal ? read_data_held : 32'd0;
    end
  end

endmodule
