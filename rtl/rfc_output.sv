// CIR output: reads the four accumulators after the final pass and streams the shifted taps east.
module rfc_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // SESSION CONFIGURATION
  input  logic [3:0]   cfg_mask,
  input  logic [4:0]   cfg_shift,
  input  logic         start,

  // ACCUMULATOR READ PORT
  output logic         acc_req,
  output logic [7:0]   acc_addr,
  input  logic         acc_rvalid,
  input  logic [511:0] acc_rdata,

  // EAST PORT
  output logic         cir_valid,
  input  logic         cir_ready,
  output logic [127:0] cir_data,
  output logic         cir_last,
  output logic         pending
);

  // A FIFO of four words (eight taps) covers the round trip from a read decision to the
  // beat leaving, so the stream runs at one tap per cycle.
  localparam int FIFO_TAPS = 8;

  // SESSION STATE
  logic       pending_q;
  logic       stream_end;
  logic       issue;
  logic       pop;
  logic       capture;
  logic       cap_valid;
  logic [1:0] pair_on;

  assign pair_on = {cfg_mask[3] | cfg_mask[2], cfg_mask[1] | cfg_mask[0]};
  assign stream_end = cir_valid & cir_ready & cir_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (start) begin
      pending_q <= 1'b1;
    end else if (stream_end) begin
      pending_q <= 1'b0;
    end
  end

  assign pending = pending_q;

  // COUNTERS
  logic [8:0] issue_count;   // reads decided
  logic [3:0] credit;        // taps in flight or in the FIFO
  logic [3:0] fifo_taps;
  logic [1:0] write_entry;
  logic [9:0] read_tap;      // taps moved to the output register
  logic       gclk_count;

  assign issue   = pending_q & ~issue_count[8] & (credit <= 4'(FIFO_TAPS - 2));
  assign pop     = (fifo_taps != 4'd0) & (~cir_valid | cir_ready);
  assign capture = acc_rvalid & pending_q;

  rfc_clock_gate u_cg_count (
    .clk     (clk),
    .en      (start | pending_q | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_count)
  );

  always_ff @(posedge gclk_count) begin
    if (!rst_n || start) begin
      issue_count <= 9'd0;
      credit      <= 4'd0;
      fifo_taps   <= 4'd0;
      write_entry <= 2'd0;
      read_tap    <= 10'd0;
    end else begin
      issue_count <= issue_count + {8'd0, issue};
      credit      <= credit + {2'd0, issue, 1'b0} - {3'd0, pop};
      fifo_taps   <= fifo_taps + {2'd0, cap_valid, 1'b0} - {3'd0, pop};
      write_entry <= write_entry + {1'b0, cap_valid};
      read_tap    <= read_tap + {9'd0, pop};
    end
  end

  // READ REQUEST
  logic gclk_addr;

  rfc_clock_gate u_cg_addr (
    .clk     (clk),
    .en      (issue | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_addr)
  );

  always_ff @(posedge gclk_addr) begin
    acc_addr <= issue_count[7:0];
  end

  // CAPTURE AND SHIFT
  // Antenna a, tap t of the word: I at [64t+31:64t], Q at [64t+63:64t+32] of its 128 bits.
  logic [1:0][127:0] shifted;    // {Q, I} per antenna for tap 2w, then tap 2w+1

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    logic [63:0]  word_low;
    logic [63:0]  word_high;
    logic [127:0] word_q;
    logic         gclk_low;
    logic         gclk_high;

    rfc_clock_gate u_cg_low (
      .clk     (clk),
      .en      ((capture & cfg_mask[a]) | ~rst_n),
      .test_en (test_en),
      .gclk    (gclk_low)
    );

    rfc_clock_gate u_cg_high (
      .clk     (clk),
      .en      ((capture & cfg_mask[a]) | ~rst_n),
      .test_en (test_en),
      .gclk    (gclk_high)
    );

    always_ff @(posedge gclk_low) begin
      word_low <= acc_rdata[128*a +: 64];
    end

    always_ff @(posedge gclk_high) begin
      word_high <= acc_rdata[128*a + 64 +: 64];
    end

    assign word_q = {word_high, word_low};

    for (genvar t = 0; t < 2; t++) begin : g_tap
      rfc_out_shift u_shift_i (
        .value  (word_q[64*t +: 32]),
        .shift  (cfg_shift),
        .result (shifted[t][32*a +: 16])
      );

      rfc_out_shift u_shift_q (
        .value  (word_q[64*t + 32 +: 32]),
        .shift  (cfg_shift),
        .result (shifted[t][32*a + 16 +: 16])
      );
    end
  end

  // FIFO
  // Each entry holds both taps of a word. An antenna pair whose lanes are both masked is never written.
  logic [3:0][1:0][127:0] fifo_data;
  logic [127:0]           head;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    for (genvar t = 0; t < 2; t++) begin : g_tap
      for (genvar p = 0; p < 2; p++) begin : g_pair
        logic        gclk_slot;
        logic [63:0] slot_q;

        rfc_clock_gate u_cg_slot (
          .clk     (clk),
          .en      ((cap_valid & (write_entry == 2'(e)) & pair_on[p]) | ~rst_n),
          .test_en (test_en),
          .gclk    (gclk_slot)
        );

        always_ff @(posedge gclk_slot) begin
          slot_q <= shifted[t][64*p +: 64];
        end

        assign fifo_data[e][t][64*p +: 64] = slot_q;
      end
    end
  end

  assign head = fifo_data[read_tap[2:1]][read_tap[0]];

  // OUTPUT REGISTER
  // Masked antennas load zeros. Start opens both halves once, so a pair that stays masked holds zeros.
  logic [127:0] mask_bits;

  for (genvar a = 0; a < 4; a++) begin : g_mask
    assign mask_bits[32*a +: 32] = {32{cfg_mask[a]}};
  end

  for (genvar p = 0; p < 2; p++) begin : g_out
    logic        gclk_out;
    logic [63:0] data_q;

    rfc_clock_gate u_cg_out (
      .clk     (clk),
      .en      ((pop & pair_on[p]) | start | ~rst_n),
      .test_en (test_en),
      .gclk    (gclk_out)
    );

    always_ff @(posedge gclk_out) begin
      data_q <= head[64*p +: 64] & mask_bits[64*p +: 64];
    end

    assign cir_data[64*p +: 64] = data_q;
  end

  // VALID AND CONTROL FLOPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_req   <= 1'b0;
      cap_valid <= 1'b0;
      cir_valid <= 1'b0;
      cir_last  <= 1'b0;
    end else begin
      acc_req   <= issue;
      cap_valid <= capture;

      if (pop) begin
        cir_valid <= 1'b1;
        cir_last  <= read_tap == 10'd511;
      end else if (cir_ready) begin
        cir_valid <= 1'b0;
        cir_last  <= 1'b0;
      end
    end
  end

endmodule
