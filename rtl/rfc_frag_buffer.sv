// Fragment buffer: two banks of two SRAMs, the ingest write port and the tap stream to the lanes and estimator.
module rfc_frag_buffer #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic [3:0]         mask,

  // INGEST WRITES
  input  logic               write_req,
  input  logic               write_upper,       // FB1 or FB3 too
  input  logic               write_bank,
  input  logic [7:0]         write_addr,
  input  logic [255:0]       write_data,        // upper SRAM in [255:128]

  // TAP STREAM
  input  logic               stream_start,
  input  logic               stream_bank,
  input  logic               stream_estimate,   // antenna 0 only
  input  logic               stream_upper,      // two lanes: antennas 2 and 3 from the upper SRAM
  input  logic signed [10:0] stream_first_tap,
  input  logic [9:0]         stream_count,
  output logic               tap_valid,         // pass taps to the lanes
  output logic               tap_first,
  output logic               x_valid,           // estimator taps, antenna 0
  output logic [127:0]       tap_data
);

  // STREAM SCHEDULE
  logic       read_req;
  logic [7:0] read_addr;
  logic       select_valid;
  logic       select_first;
  logic       select_high;
  logic       select_zero;

  rfc_tap_stream u_stream (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (stream_start),
    .first_tap    (stream_first_tap),
    .count        (stream_count),
    .read_req     (read_req),
    .read_addr    (read_addr),
    .select_valid (select_valid),
    .select_first (select_first),
    .select_high  (select_high),
    .select_zero  (select_zero)
  );

  // STREAM MODE
  logic bank;
  logic estimate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank     <= 1'b0;
      estimate <= 1'b0;
    end else if (stream_start) begin
      bank     <= stream_bank;
      estimate <= stream_estimate;
    end
  end

  // The upper SRAM of a bank is left idle while the estimator streams or antennas 2 and 3 are masked.
  // With two lanes each SRAM of the bank is read only in its own pass.
  logic upper_active;
  logic lower_active;
  logic upper;

  if (LANES == 2) begin : g_two_lane_reads
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upper <= 1'b0;
      end else if (stream_start) begin
        upper <= stream_upper;
      end
    end

    assign upper_active = ~estimate & upper;
    assign lower_active = ~upper;
  end else begin : g_four_lane_reads
    assign upper        = 1'b0;
    assign upper_active = ~estimate & (mask[2] | mask[3]);
    assign lower_active = 1'b1;
  end

  // SRAM PORTS
  logic [3:0]   ram_req;
  logic [3:0]   ram_write;
  logic [127:0] ram_rdata [4];

  always_comb begin
    for (int fb = 0; fb < 4; fb++) begin
      logic write_here;
      logic read_here;
      write_here    = write_req & (write_bank == fb[1]) & (~fb[0] | write_upper);
      read_here     = read_req & (bank == fb[1]) & (fb[0] ? upper_active : lower_active);
      ram_req[fb]   = write_here | read_here;
      ram_write[fb] = write_here;
    end
  end

  rfc_sram u_fb0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .req     (ram_req[0]),
    .write   (ram_write[0]),
    .addr    (ram_write[0] ? write_addr : read_addr),
    .wdata   (write_data[127:0]),
    .rvalid  (),
    .rdata   (ram_rdata[0])
  );

  rfc_sram u_fb1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .req     (ram_req[1]),
    .write   (ram_write[1]),
    .addr    (ram_write[1] ? write_addr : read_addr),
    .wdata   (write_data[255:128]),
    .rvalid  (),
    .rdata   (ram_rdata[1])
  );

  rfc_sram u_fb2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .req     (ram_req[2]),
    .write   (ram_write[2]),
    .addr    (ram_write[2] ? write_addr : read_addr),
    .wdata   (write_data[127:0]),
    .rvalid  (),
    .rdata   (ram_rdata[2])
  );

  rfc_sram u_fb3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .req     (ram_req[3]),
    .write   (ram_write[3]),
    .addr    (ram_write[3] ? write_addr : read_addr),
    .wdata   (write_data[255:128]),
    .rvalid  (),
    .rdata   (ram_rdata[3])
  );

  // REALIGNMENT
  // Antenna a sits in word half a[0] of the lower or upper SRAM: tap 2w in the low 32 bits, 2w+1 above.
  logic [127:0] lower_word;
  logic [127:0] upper_word;
  logic [63:0]  antenna_word [4];

  assign lower_word      = bank ? ram_rdata[2] : ram_rdata[0];
  assign upper_word      = bank ? ram_rdata[3] : ram_rdata[1];
  assign antenna_word[0] = lower_word[63:0];
  assign antenna_word[1] = lower_word[127:64];
  assign antenna_word[2] = upper_word[63:0];
  assign antenna_word[3] = upper_word[127:64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_first <= 1'b0;
      x_valid   <= 1'b0;
    end else begin
      tap_valid <= select_valid & ~estimate;
      tap_first <= select_first & ~estimate;
      x_valid   <= select_valid & estimate;
    end
  end

  logic [31:0] tap_slice [4];

  for (genvar a = 0; a < (LANES == 4 ? 4 : 0); a++) begin : g_antenna
    logic [31:0] tap;
    logic [31:0] slice;
    logic        slice_enable;
    logic        gclk_tap;

    assign slice_enable = select_valid & mask[a] & (~estimate | (a == 0));
    assign tap          = select_high ? antenna_word[a][63:32] : antenna_word[a][31:0];

    rfc_clock_gate u_cg_tap (
      .clk     (clk),
      .en      (slice_enable | ~rst_n),
      .test_en (test_en),
      .gclk    (gclk_tap)
    );

    always_ff @(posedge gclk_tap) begin
      slice <= select_zero ? 32'd0 : tap;
    end

    assign tap_slice[a] = slice;
  end

  // Lane L carries antenna L in the lower pass and antenna L+2 in the upper pass.
  for (genvar lane = 0; lane < (LANES == 2 ? 2 : 0); lane++) begin : g_lane
    logic [63:0] word;
    logic [31:0] tap;
    logic [31:0] slice;
    logic        slice_enable;
    logic        gclk_tap;

    assign word         = upper ? antenna_word[lane + 2] : antenna_word[lane];
    assign slice_enable = select_valid & (upper ? mask[lane + 2] : mask[lane]) & (~estimate | (lane == 0));
    assign tap          = select_high ? word[63:32] : word[31:0];

    rfc_clock_gate u_cg_tap (
      .clk     (clk),
      .en      (slice_enable | ~rst_n),
      .test_en (test_en),
      .gclk    (gclk_tap)
    );

    always_ff @(posedge gclk_tap) begin
      slice <= select_zero ? 32'd0 : tap;
    end

    assign tap_slice[lane]     = slice;
    assign tap_slice[lane + 2] = 32'd0;
  end

  assign tap_data = {tap_slice[3], tap_slice[2], tap_slice[1], tap_slice[0]};

endmodule
