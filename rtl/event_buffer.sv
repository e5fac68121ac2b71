// Event buffer of 256 words in four SRAM slices, with a bypass when empty.
module event_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [121:0] in_word,
  output logic         in_ready,
  output logic         stage_valid,
  output logic [121:0] stage_word,
  input  logic         stage_ready
);

  logic [8:0]   write_pointer;      // words accepted into the SRAM path
  logic [8:0]   written_pointer;    // words written into the SRAM
  logic [8:0]   read_pointer;       // words read out of the SRAM
  logic         write_valid;
  logic [121:0] write_word;
  logic         output_held;        // a read word waits on the DOUT pins
  logic         read_valid;
  logic [121:0] read_word;
  logic [127:0] write_slices;
  logic [127:0] read_slices;
  logic         path_empty;
  logic         full;
  logic         bypass;
  logic         to_sram;
  logic         available;
  logic         capture;
  logic         issue;
  logic         write_clk;
  logic         read_clk;

  // WRITE SIDE
  // A write register drives port A, so that the SRAM inputs come from flops.
  assign path_empty = (write_pointer == read_pointer) & ~output_held & ~read_valid;
  assign full = (write_pointer[8] != read_pointer[8]) & (write_pointer[7:0] == read_pointer[7:0]);
  assign in_ready = ~full;
  assign bypass = path_empty & stage_ready;
  assign to_sram = in_valid & ~full & ~bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      written_pointer <= 9'd0;
      write_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 9'(to_sram);
      written_pointer <= written_pointer + 9'(write_valid);
      write_valid <= to_sram;
    end
  end

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (to_sram),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= in_word;
  end

  assign write_slices = {6'd0, write_word};

  // READ SIDE
  // The SRAM keeps B_DOUT until its next read, so a read word may wait on the pins
  // while the read register is full; the next read is issued only once it is captured.
  assign available = written_pointer != read_pointer;
  assign capture = output_held & ~(read_valid & ~stage_ready);
  assign issue = available & (~output_held | capture);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 9'd0;
      output_held <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 9'(issue);
      output_held <= issue | (output_held & ~capture);
      read_valid <= capture | (read_valid & ~stage_ready);
    end
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= read_slices[121:0];
  end

  // SLICES
  sram_slice u_slice_0 (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (written_pointer[7:0]),
    .write_data    (write_slices[31:0]),
    .read_enable   (issue),
    .read_address  (read_pointer[7:0]),
    .read_data     (read_slices[31:0])
  );

  sram_slice u_slice_1 (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (written_pointer[7:0]),
    .write_data    (write_slices[63:32]),
    .read_enable   (issue),
    .read_address  (read_pointer[7:0]),
    .read_data     (read_slices[63:32])
  );

  sram_slice u_slice_2 (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (written_pointer[7:0]),
    .write_data    (write_slices[95:64]),
    .read_enable   (issue),
    .read_address  (read_pointer[7:0]),
    .read_data     (read_slices[95:64])
  );

  sram_slice u_slice_3 (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (written_pointer[7:0]),
    .write_data    (write_slices[127:96]),
    .read_enable   (issue),
    .read_address  (read_pointer[7:0]),
    .read_data     (read_slices[127:96])
  );

  // TOWARDS THE OUTPUT STAGE
  assign stage_valid = read_valid | (path_empty & in_valid);
  assign stage_word = read_valid ? read_word : in_word;

endmodule
