// First-path detector on the final fragment's accumulator write-back.
module rfc_fp_detect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // SESSION CONFIGURATION
  input  logic [3:0]   cfg_mask,
  input  logic [4:0]   cfg_shift,
  input  logic [8:0]   cfg_noise_start,
  input  logic [3:0]   cfg_noise_log2,
  input  logic [8:0]   cfg_search_start,
  input  logic [8:0]   cfg_search_end,
  input  logic [11:0]  cfg_factor,

  // WRITE-BACK STREAM
  input  logic         start,
  input  logic         wb_valid,
  input  logic [255:0] wb_tap,

  // REPORT
  output logic         fp_valid,
  output logic         fp_found,
  output logic [8:0]   fp_index,
  output logic [7:0]   fp_frac,
  input  logic         fp_ready,
  output logic         pending
);

  // SESSION STATE
  logic active;            // still searching
  logic pending_q;
  logic decide_found;
  logic decide_none;
  logic decide;
  logic report_accept;

  assign report_accept = fp_valid & fp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (decide) begin
        active <= 1'b0;
      end

      if (start) begin
        pending_q <= 1'b1;
      end else if (report_accept) begin
        pending_q <= 1'b0;
      end
    end
  end

  assign pending = pending_q;

  // WINDOW LIMITS
  logic [9:0] noise_end;
  logic [9:0] noise_last_index;

  assign noise_end        = {1'b0, cfg_noise_start} + (10'd1 << cfg_noise_log2);
  assign noise_last_index = noise_end - 10'd1;

  // STAGE 0: CAPTURE
  logic       capture;
  logic       s0_valid;
  logic [8:0] s0_index;
  logic       gclk_s0_index;

  assign capture = wb_valid & active;

  rfc_clock_gate u_cg_s0_index (
    .clk     (clk),
    .en      (start | capture | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_s0_index)
  );

  // The index is preset to 511 so that the first captured tap is 0.
  always_ff @(posedge gclk_s0_index) begin
    if (start) begin
      s0_index <= 9'h1ff;
    end else begin
      s0_index <= s0_index + 9'd1;
    end
  end

  // STAGES 1 AND 2 PER ANTENNA: SHIFT, MAGNITUDE
  logic        s1_valid;
  logic [3:0][16:0] magnitude;

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    logic        gclk_tap;
    logic        gclk_out;
    logic        gclk_shift;
    logic [4:0]  shift_q;
    logic [63:0] tap_q;
    logic [15:0] out_i;
    logic [15:0] out_q;
    logic [31:0] out_reg;
    logic [16:0] abs_i;
    logic [16:0] abs_q;

    rfc_clock_gate u_cg_tap (
      .clk     (clk),
      .en      ((capture & cfg_mask[a]) | ~rst_n),
      .test_en (test_en),
      .gclk    (gclk_tap)
    );

    always_ff @(posedge gclk_tap) begin
      tap_q <= wb_tap[64*a +: 64];
    end

    // Each antenna keeps its own copy of the session shift, to keep its fan-out local.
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
      .value  (tap_q[31:0]),
      .shift  (shift_q),
      .result (out_i)
    );

    rfc_out_shift u_shift_q (
      .value  (tap_q[63:32]),
      .shift  (shift_q),
      .result (out_q)
    );

    rfc_clock_gate u_cg_out (
      .clk     (clk),
      .en      ((s0_valid & cfg_mask[a]) | ~rst_n),
      .test_en (test_en),
      .gclk    (gclk_out)
    );

    always_ff @(posedge gclk_out) begin
      out_reg <= {out_q, out_i};
    end

    // |-32768| is 32768, so the absolute values take 17 bits.
    assign abs_i = out_reg[15] ? 17'd0 - {1'b1, out_reg[15:0]} : {1'b0, out_reg[15:0]};
    assign abs_q = out_reg[31] ? 17'd0 - {1'b1, out_reg[31:16]} : {1'b0, out_reg[31:16]};

    assign magnitude[a] = cfg_mask[a] ? abs_i + abs_q : 17'd0;
  end

  // STAGE 1: WINDOW FLAGS
  logic s1_in_noise;
  logic s1_noise_last;
  logic s1_tested;
  logic s1_at_end;
  logic gclk_s1_flags;

  rfc_clock_gate u_cg_s1_flags (
    .clk     (clk),
    .en      (s0_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_s1_flags)
  );

  always_ff @(posedge gclk_s1_flags) begin
    s1_in_noise   <= (s0_index >= cfg_noise_start) & ({1'b0, s0_index} < noise_end);
    s1_noise_last <= {1'b0, s0_index} == noise_last_index;
    s1_tested     <= (s0_index >= cfg_search_start) & (s0_index <= cfg_search_end)
                   & ({1'b0, s0_index} >= noise_end);
    s1_at_end     <= s0_index == cfg_search_end;
  end

  // STAGE 2: ANTENNA MAGNITUDES
  logic        s2_valid;
  logic [16:0] s2_magnitude_0;
  logic [16:0] s2_magnitude_1;
  logic [16:0] s2_magnitude_2;
  logic [16:0] s2_magnitude_3;
  logic        s2_in_noise;
  logic        s2_noise_last;
  logic        s2_tested;
  logic        s2_at_end;
  logic        gclk_s2_low;
  logic        gclk_s2_high;

  rfc_clock_gate u_cg_s2_low (
    .clk     (clk),
    .en      (s1_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_s2_low)
  );

  always_ff @(posedge gclk_s2_low) begin
    s2_magnitude_0 <= magnitude[0];
    s2_magnitude_1 <= magnitude[1];
    s2_in_noise    <= s1_in_noise;
    s2_noise_last  <= s1_noise_last;
    s2_tested      <= s1_tested;
    s2_at_end      <= s1_at_end;
  end

  // Antennas 2 and 3 also load at start, which clears them when both are masked.
  rfc_clock_gate u_cg_s2_high (
    .clk     (clk),
    .en      ((s1_valid & (cfg_mask[2] | cfg_mask[3])) | start | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_s2_high)
  );

  always_ff @(posedge gclk_s2_high) begin
    s2_magnitude_2 <= magnitude[2];
    s2_magnitude_3 <= magnitude[3];
  end

  // STAGE 3: TAP MAGNITUDE m
  logic        s3_valid;
  logic [18:0] s3_m;
  logic        s3_in_noise;
  logic        s3_noise_last;
  logic        s3_tested;
  logic        s3_at_end;
  logic        gclk_s3;

  rfc_clock_gate u_cg_s3 (
    .clk     (clk),
    .en      (s2_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_s3)
  );

  always_ff @(posedge gclk_s3) begin
    s3_m          <= ({2'd0, s2_magnitude_0} + {2'd0, s2_magnitude_1})
                   + ({2'd0, s2_magnitude_2} + {2'd0, s2_magnitude_3});
    s3_in_noise   <= s2_in_noise;
    s3_noise_last <= s2_noise_last;
    s3_tested     <= s2_tested;
    s3_at_end     <= s2_at_end;
  end

  // NOISE SUM AND THRESHOLD
  // At most 256 taps of 2^18, so SUM takes 27 bits and T16 = (SUM x F) >> L stays below 2^30.
  logic [26:0] noise_sum;
  logic        sum_done;
  logic        product_done;
  logic [31:0] product_low;
  logic [31:0] product_high;
  logic [37:0] product;
  logic [29:0] threshold;
  logic        gclk_sum;
  logic        gclk_product_low;
  logic        gclk_product_high;
  logic        gclk_threshold;

  rfc_clock_gate u_cg_sum (
    .clk     (clk),
    .en      (start | (s3_valid & s3_in_noise) | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_sum)
  );

  always_ff @(posedge gclk_sum) begin
    if (start) begin
      noise_sum <= 27'd0;
    end else begin
      noise_sum <= noise_sum + {8'd0, s3_m};
    end
  end

  // The product is split over two stages: two 27 x 6 partial products, then their sum and the shift.
  rfc_clock_gate u_cg_product_low (
    .clk     (clk),
    .en      (sum_done | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_product_low)
  );

  rfc_clock_gate u_cg_product_high (
    .clk     (clk),
    .en      (sum_done | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_product_high)
  );

  always_ff @(posedge gclk_product_low) begin
    product_low <= {5'd0, noise_sum} * {26'd0, cfg_factor[5:0]};
  end

  always_ff @(posedge gclk_product_high) begin
    product_high <= {5'd0, noise_sum} * {26'd0, cfg_factor[11:6]};
  end

  assign product = {6'd0, product_low} + {product_high, 6'd0};

  rfc_clock_gate u_cg_threshold (
    .clk     (clk),
    .en      (product_done | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_threshold)
  );

  always_ff @(posedge gclk_threshold) begin
    threshold <= 30'(product >> cfg_noise_log2);
  end

  // DELAY LINE
  // Three stages hold m back until the threshold of the last noise tap is ready.
  logic        d1_valid;
  logic [18:0] d1_m;
  logic        d1_tested;
  logic        d1_at_end;
  logic        d2_valid;
  logic [18:0] d2_m;
  logic        d2_tested;
  logic        d2_at_end;
  logic        d3_valid;
  logic [18:0] d3_m;
  logic        d3_tested;
  logic        d3_at_end;
  logic        gclk_d1;
  logic        gclk_d2;
  logic        gclk_d3;

  rfc_clock_gate u_cg_d1 (
    .clk     (clk),
    .en      (s3_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_d1)
  );

  always_ff @(posedge gclk_d1) begin
    d1_m      <= s3_m;
    d1_tested <= s3_tested;
    d1_at_end <= s3_at_end;
  end

  rfc_clock_gate u_cg_d2 (
    .clk     (clk),
    .en      (d1_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_d2)
  );

  always_ff @(posedge gclk_d2) begin
    d2_m      <= d1_m;
    d2_tested <= d1_tested;
    d2_at_end <= d1_at_end;
  end

  rfc_clock_gate u_cg_d3 (
    .clk     (clk),
    .en      (d2_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_d3)
  );

  always_ff @(posedge gclk_d3) begin
    d3_m      <= d2_m;
    d3_tested <= d2_tested;
    d3_at_end <= d2_at_end;
  end

  // COMPARE
  logic        c_valid;
  logic [8:0]  c_index;
  logic [18:0] c_m;
  logic [18:0] c_m_prev;
  logic        c_above;
  logic        c_above_prev;
  logic        c_tested;
  logic        c_at_end;
  logic        gclk_compare;

  rfc_clock_gate u_cg_compare (
    .clk     (clk),
    .en      (start | d3_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_compare)
  );

  always_ff @(posedge gclk_compare) begin
    if (start) begin
      c_index <= 9'h1ff;
    end else begin
      c_index <= c_index + 9'd1;
    end
    c_m          <= d3_m;
    c_m_prev     <= c_m;
    c_above      <= {7'd0, d3_m, 4'd0} > threshold;
    c_above_prev <= c_above;
    c_tested     <= d3_tested;
    c_at_end     <= d3_at_end;
  end

  // DECIDE
  logic [22:0] excess;
  logic [18:0] rise;

  assign decide_found = c_valid & active & c_tested & c_above;
  assign decide_none  = c_valid & active & c_at_end & ~(c_tested & c_above);
  assign decide       = decide_found | decide_none;

  // At a crossing 16 m - T16 lies in 1 to 2^22, so 23 bits hold it exactly.
  assign excess = {c_m, 4'd0} - threshold[22:0];
  assign rise   = c_m - c_m_prev;

  // FRACTION
  // Restoring division, nine quotient bits behind a marker bit. The quotient is at most 256,
  // which only an exact tie reaches, and is clamped to 255.
  logic        divide_start;
  logic        divide_busy;
  logic        divide_done;
  logic [23:0] remainder;
  logic [22:0] divisor;
  logic [9:0]  quotient;
  logic [24:0] difference;
  logic        quotient_bit;
  logic [7:0]  fraction;
  logic        gclk_divide;

  assign divide_start = decide_found & ~c_above_prev;
  assign divide_done  = divide_busy & quotient[9];
  assign difference   = {1'b0, remainder} - {2'd0, divisor};
  assign quotient_bit = ~difference[24];
  assign fraction     = quotient[8] ? 8'hff : quotient[7:0];

  rfc_clock_gate u_cg_divide (
    .clk     (clk),
    .en      (divide_start | divide_busy | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_divide)
  );

  always_ff @(posedge gclk_divide) begin
    if (divide_start) begin
      remainder <= {1'b0, excess};
      divisor   <= {rise, 4'd0};
      quotient  <= 10'd1;
    end else begin
      remainder <= quotient_bit ? difference[23:0] << 1 : remainder << 1;
      quotient  <= {quotient[8:0], quotient_bit};
    end
  end

  // REPORT REGISTERS
  logic gclk_index;
  logic gclk_fraction;

  rfc_clock_gate u_cg_index (
    .clk     (clk),
    .en      (decide | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_index)
  );

  always_ff @(posedge gclk_index) begin
    fp_index <= decide_found ? c_index : 9'd0;
  end

  rfc_clock_gate u_cg_fraction (
    .clk     (clk),
    .en      (decide | divide_done | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_fraction)
  );

  always_ff @(posedge gclk_fraction) begin
    fp_frac <= divide_busy ? fraction : 8'd0;
  end

  // VALID AND CONTROL FLOPS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid     <= 1'b0;
      s1_valid     <= 1'b0;
      s2_valid     <= 1'b0;
      s3_valid     <= 1'b0;
      d1_valid     <= 1'b0;
      d2_valid     <= 1'b0;
      d3_valid     <= 1'b0;
      c_valid      <= 1'b0;
      sum_done     <= 1'b0;
      product_done <= 1'b0;
      divide_busy  <= 1'b0;
      fp_valid     <= 1'b0;
      fp_found     <= 1'b0;
    end else begin
      s0_valid     <= capture;
      s1_valid     <= s0_valid;
      s2_valid     <= s1_valid;
      s3_valid     <= s2_valid;
      d1_valid     <= s3_valid;
      d2_valid     <= d1_valid;
      d3_valid     <= d2_valid;
      c_valid      <= d3_valid;
      sum_done     <= s3_valid & s3_noise_last;
      product_done <= sum_done;

      if (start | divide_done) begin
        divide_busy <= 1'b0;
      end else if (divide_start) begin
        divide_busy <= 1'b1;
      end

      if (start | report_accept) begin
        fp_valid <= 1'b0;
      end else if (decide_none | (decide_found & c_above_prev) | divide_done) begin
        fp_valid <= 1'b1;
      end

      if (start) begin
        fp_found <= 1'b0;
      end else if (decide_found) begin
        fp_found <= 1'b1;
      end
    end
  end

endmodule
