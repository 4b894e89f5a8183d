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

  // Eight taps of FIFO cover the round trip from a read decision to the beat leaving, so the
  // stream runs at one tap per cycle.
  localparam int FIFO_TAPS = 8;

  // SESSION STATE
  logic       pending_q;
  logic       stream_end;
  logic       issue;
  logic       pop;
  logic       capture;
  logic       first_tap;     // the captured word's first tap is in the shifters
  logic       second_tap;    // its second tap is
  logic       push;
  logic [1:0] pair_on;

  assign pair_on    = {cfg_mask[3] | cfg_mask[2], cfg_mask[1] | cfg_mask[0]};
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
  logic [2:0] write_slot;
  logic [9:0] read_tap;      // taps moved to the output register
  logic       gclk_count;

  // A read every other cycle at most, since each word takes two cycles through the shifters.
  assign issue   = pending_q & ~acc_req & ~issue_count[8] & (credit <= 4'(FIFO_TAPS - 2));
  assign pop     = (fifo_taps != 4'd0) & (~cir_valid | cir_ready);
  assign capture = acc_rvalid & pending_q;
  assign push    = first_tap | second_tap;

  rfc_clock_gate u_cg_count (
    .clk     (clk),
    .en      (start | pending_q | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_count)
  );

  // cir_ready arrives late, so both outcomes of a pop are formed ahead and pop only selects.
  logic [3:0] credit_kept;
  logic [3:0] credit_popped;
  logic [3:0] fifo_kept;
  logic [3:0] fifo_popped;
  logic [9:0] read_next;

  assign credit_kept   = credit + {2'd0, issue, 1'b0};
  assign credit_popped = credit_kept - 4'd1;
  assign fifo_kept     = fifo_taps + {3'd0, push};
  assign fifo_popped   = fifo_kept - 4'd1;
  assign read_next     = read_tap + 10'd1;

  always_ff @(posedge gclk_count) begin
    if (!rst_n || start) begin
      issue_count <= 9'd0;
      credit      <= 4'd0;
      fifo_taps   <= 4'd0;
      write_slot  <= 3'd0;
      read_tap    <= 10'd0;
    end else begin
      issue_count <= issue_count + {8'd0, issue};
      credit      <= pop ? credit_popped : credit_kept;
      fifo_taps   <= pop ? fifo_popped : fifo_kept;
      write_slot  <= write_slot + {2'd0, push};
      read_tap    <= pop ? read_next : read_tap;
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
  // A word holds taps 2w and 2w+1 of the antenna, each as I then Q. The second tap moves down
  // into the first tap's place after one cycle, so one pair of shifters serves both.
  logic [127:0] shifted;    // {Q, I} per antenna

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    logic [63:0] tap_low;
    logic [63:0] tap_high;
    logic [4:0]  shift_q;
    logic        gclk_low;
    logic        gclk_high;
    logic        gclk_shift;

    rfc_clock_gate u_cg_low (
      .clk     (clk),
      .en      (((capture | first_tap) & cfg_mask[a]) | ~rst_n),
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
      tap_low <= capture ? acc_rdata[128*a +: 64] : tap_high;
    end

    always_ff @(posedge gclk_high) begin
      tap_high <= acc_rdata[128*a + 64 +: 64];
    end

    // Each antenna keeps its own copy of the session shift, loaded at start. A single copy
    // would fan out to every shifter across the block, too slow for one cycle.
    rfc_clock_gate u_cg_shift (
      .clk     (clk),
      .en      (start | ~rst_n),
      .test_en (test_en),
      .gclk    (gclk_shift)
    );

    always_ff @(posedge gclk_shift) begin
      shift_q <= cfg_shift;
    end

    rfc_out_shift u_shift_i (
      .value  (tap_low[31:0]),
      .shift  (shift_q),
      .result (shifted[32*a +: 16])
    );

    rfc_out_shift u_shift_q (
      .value  (tap_low[63:32]),
      .shift  (shift_q),
      .result (shifted[32*a + 16 +: 16])
    );
  end

  // FIFO
  // An antenna pair whose lanes are both masked is never written.
  logic [7:0][127:0] fifo_data;
  logic [127:0]      head;

  for (genvar e = 0; e < FIFO_TAPS; e++) begin : g_slot
    for (genvar p = 0; p < 2; p++) begin : g_pair
      logic        gclk_slot;
      logic [63:0] slot_q;

      rfc_clock_gate u_cg_slot (
        .clk     (clk),
        .en      ((push & (write_slot == 3'(e)) & pair_on[p]) | ~rst_n),
        .test_en (test_en),
        .gclk    (gclk_slot)
      );

      always_ff @(posedge gclk_slot) begin
        slot_q <= shifted[64*p +: 64];
      end

      assign fifo_data[e][64*p +: 64] = slot_q;
    end
  end

  assign head = fifo_data[read_tap[2:0]];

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
      acc_req    <= 1'b0;
      first_tap  <= 1'b0;
      second_tap <= 1'b0;
      cir_valid  <= 1'b0;
      cir_last   <= 1'b0;
    end else begin
      acc_req    <= issue;
      first_tap  <= capture;
      second_tap <= first_tap;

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
