// Accumulator of one antenna: read-modify-write of the running sum, two taps a word.
module rfc_accum #(
  parameter bit ESTIMATE = 1'b0   // serves the estimator's running-sum stream
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         enable,

  // PASS
  input  logic         pass_start,
  input  logic         first_frag,
  input  logic         in_valid,
  input  logic [17:0]  in_i,
  input  logic [17:0]  in_q,

  // WRITE-BACK STREAM
  output logic         wb_valid,
  output logic         wb_last,
  output logic [31:0]  wb_i,
  output logic [31:0]  wb_q,

  // RUNNING-SUM STREAM
  input  logic         s_start,
  input  logic [8:0]   s_first_tap,
  output logic         s_valid,
  output logic [31:0]  s_i,
  output logic [31:0]  s_q,

  // OUTPUT READS
  input  logic         out_req,
  input  logic [7:0]   out_addr,
  output logic         out_rvalid,
  output logic [127:0] out_rdata
);

  // TAP COUNT
  logic [8:0] tap_count;
  logic       take_even;
  logic       take_odd;

  assign take_even = in_valid & enable & ~tap_count[0];
  assign take_odd  = in_valid & enable & tap_count[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_count <= '0;
    end else if (pass_start) begin
      tap_count <= '0;
    end else if (in_valid & enable) begin
      tap_count <= tap_count + 9'd1;
    end
  end

  // TAP PAIRING
  // The even tap waits one cycle for its partner, then the pair waits for the word's read data.
  logic [17:0] even_i;
  logic [17:0] even_q;
  logic [17:0] low_i;
  logic [17:0] low_q;
  logic [17:0] high_i;
  logic [17:0] high_q;
  logic [7:0]  pair_addr;
  logic        gclk_even;
  logic        gclk_pair_low;
  logic        gclk_pair_high;

  rfc_clock_gate u_cg_even (
    .clk     (clk),
    .en      (take_even | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_even)
  );

  rfc_clock_gate u_cg_pair_low (
    .clk     (clk),
    .en      (take_odd | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_pair_low)
  );

  rfc_clock_gate u_cg_pair_high (
    .clk     (clk),
    .en      (take_odd | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_pair_high)
  );

  always_ff @(posedge gclk_even) begin
    even_i <= in_i;
    even_q <= in_q;
  end

  always_ff @(posedge gclk_pair_low) begin
    low_i     <= even_i;
    low_q     <= even_q;
    pair_addr <= tap_count[8:1];
  end

  always_ff @(posedge gclk_pair_high) begin
    high_i <= in_i;
    high_q <= in_q;
  end

  // WRITE SLOT
  // Reads go out with even taps and writes two cycles after the odd tap, so the port alternates.
  logic pair_valid;
  logic write_valid;
  logic merge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      write_valid <= 1'b0;
      merge       <= 1'b0;
    end else begin
      pair_valid  <= take_odd;
      write_valid <= pair_valid;
      if (pass_start) begin
        merge <= ~first_frag;
      end
    end
  end

  // SATURATING ADD
  logic [127:0] ram_rdata;
  logic [127:0] write_word;

  function automatic logic [31:0] widen(input logic [17:0] tap);
    return {{14{tap[17]}}, tap};
  endfunction

  function automatic logic [31:0] add_sat(input logic [31:0] sum, input logic [17:0] tap);
    logic [32:0] total;
    total = {sum[31], sum} + {{15{tap[17]}}, tap};
    if (total[32] != total[31]) begin
      return {total[32], {31{~total[32]}}};
    end
    return total[31:0];
  endfunction

  always_comb begin
    if (merge) begin
      write_word = {add_sat(ram_rdata[127:96], high_q), add_sat(ram_rdata[95:64], high_i),
                    add_sat(ram_rdata[63:32], low_q), add_sat(ram_rdata[31:0], low_i)};
    end else begin
      write_word = {widen(high_q), widen(high_i), widen(low_q), widen(low_i)};
    end
  end

  // WRITE-BACK STREAM
  logic [63:0] written_low;
  logic [63:0] written_high;
  logic        written_last;
  logic        wb_low;
  logic        wb_high;
  logic        gclk_written_low;
  logic        gclk_written_high;

  rfc_clock_gate u_cg_written_low (
    .clk     (clk),
    .en      (write_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_written_low)
  );

  rfc_clock_gate u_cg_written_high (
    .clk     (clk),
    .en      (write_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_written_high)
  );

  always_ff @(posedge gclk_written_low) begin
    written_low <= write_word[63:0];
  end

  always_ff @(posedge gclk_written_high) begin
    written_high <= write_word[127:64];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_low       <= 1'b0;
      wb_high      <= 1'b0;
      written_last <= 1'b0;
      wb_last      <= 1'b0;
    end else begin
      wb_low       <= write_valid;
      wb_high      <= wb_low;
      written_last <= write_valid & (pair_addr == 8'd255);
      wb_last      <= written_last;
    end
  end

  assign wb_valid = wb_low | wb_high;
  assign wb_i     = wb_high ? written_high[31:0] : written_low[31:0];
  assign wb_q     = wb_high ? written_high[63:32] : written_low[63:32];

  // RUNNING-SUM STREAM
  logic       s_read_req;
  logic [7:0] s_read_addr;

  if (ESTIMATE) begin : g_running_sum
    logic select_valid;
    logic select_high;
    logic gclk_s;

    rfc_tap_stream u_stream (
      .clk          (clk),
      .rst_n        (rst_n),
      .start        (s_start),
      .first_tap    ({2'b00, s_first_tap}),
      .count        (10'd64),
      .read_req     (s_read_req),
      .read_addr    (s_read_addr),
      .select_valid (select_valid),
      .select_first (),
      .select_high  (select_high),
      .select_zero  ()
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s_valid <= 1'b0;
      end else begin
        s_valid <= select_valid;
      end
    end

    rfc_clock_gate u_cg_s (
      .clk     (clk),
      .en      (select_valid | ~rst_n),
      .test_en (test_en),
      .gclk    (gclk_s)
    );

    always_ff @(posedge gclk_s) begin
      s_i <= select_high ? ram_rdata[95:64] : ram_rdata[31:0];
      s_q <= select_high ? ram_rdata[127:96] : ram_rdata[63:32];
    end
  end else begin : g_no_running_sum
    assign s_read_req  = 1'b0;
    assign s_read_addr = '0;
    assign s_valid     = 1'b0;
    assign s_i         = '0;
    assign s_q         = '0;
  end

  // SRAM PORT
  // Pass, estimator and output never overlap, so the port needs no arbitration.
  logic       pass_read;
  logic       ram_req;
  logic [7:0] ram_addr;

  assign pass_read = take_even & merge;

  always_comb begin
    if (write_valid) begin
      ram_addr = pair_addr;
    end else if (pass_read) begin
      ram_addr = tap_count[8:1];
    end else if (s_read_req) begin
      ram_addr = s_read_addr;
    end else begin
      ram_addr = out_addr;
    end
  end

  assign ram_req = write_valid | pass_read | s_read_req | (out_req & enable);

  rfc_sram u_sram (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .req     (ram_req),
    .write   (write_valid),
    .addr    (ram_addr),
    .wdata   (write_word),
    .rvalid  (out_rvalid),
    .rdata   (ram_rdata)
  );

  assign out_rdata = ram_rdata;

endmodule
