// Estimates the residual phase and delay of a fragment against the running sum.
module rfc_drift_est (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic              start,
  input  logic [3:0]        scale_shift,
  input  logic              x_valid,
  input  logic [31:0]       x_tap,
  input  logic              s_valid,
  input  logic [31:0]       s_i,
  input  logic [31:0]       s_q,
  output logic              done,
  output logic [15:0]       angle,
  output logic [31:0]       magnitude,
  output logic signed [9:0] delta,
  output logic              fit_limit
);

  // STREAM CONTROL
  logic armed;           // waiting for the first s tap
  logic scaled_valid;
  logic scaled_first;
  logic product_valid;
  logic product_first;
  logic sums_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      scaled_valid  <= 1'b0;
      scaled_first  <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      sums_final    <= 1'b0;
    end else begin
      armed         <= start | (armed & ~s_valid);
      scaled_valid  <= s_valid;
      scaled_first  <= s_valid & armed;
      product_valid <= scaled_valid;
      product_first <= scaled_first;
      sums_final    <= product_valid & ~scaled_valid;
    end
  end

  // RUNNING-SUM SCALING
  function automatic logic [15:0] scale(input logic [31:0] value, input logic [3:0] amount);
    logic signed [31:0] shifted;
    shifted = signed'(value) >>> amount;
    if (shifted > 32'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -32'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // The shift is taken with start, so the scaling path from the s ports carries data alone.
  logic [3:0]  shift;
  logic        gclk_shift;

  rfc_clock_gate u_cg_shift (
    .clk     (clk),
    .en      (start | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_shift)
  );

  always_ff @(posedge gclk_shift) begin
    shift <= scale_shift;
  end

  logic [31:0] s_scaled;
  logic        gclk_s;

  rfc_clock_gate u_cg_s (
    .clk     (clk),
    .en      (s_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_s)
  );

  always_ff @(posedge gclk_s) begin
    s_scaled <= {scale(s_q, shift), scale(s_i, shift)};
  end

  // X HISTORY
  // x tap j+2 arrives with s tap j, so the three registers line up lags +1, 0 and -1 with s'.
  logic [31:0] x_late;
  logic [31:0] x_prompt;
  logic [31:0] x_early;
  logic        gclk_x_near;
  logic        gclk_x_far;

  rfc_clock_gate u_cg_x_near (
    .clk     (clk),
    .en      (x_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_x_near)
  );

  rfc_clock_gate u_cg_x_far (
    .clk     (clk),
    .en      (x_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_x_far)
  );

  always_ff @(posedge gclk_x_near) begin
    x_late   <= x_tap;
    x_prompt <= x_late;
  end

  always_ff @(posedge gclk_x_far) begin
    x_early <= x_prompt;
  end

  // CORRELATORS
  logic [2:0][31:0] corr_re;
  logic [2:0][31:0] corr_im;
  logic [2:0][31:0] lag_tap;

  assign lag_tap = {x_late, x_prompt, x_early};

  for (genvar lag = 0; lag < 3; lag++) begin : g_corr
    rfc_est_correlator u_corr (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_en    (test_en),
      .product_en (scaled_valid),
      .acc_en     (product_valid),
      .acc_clear  (product_first),
      .x_tap      (lag_tap[lag]),
      .s_tap      (s_scaled),
      .corr_re    (corr_re[lag]),
      .corr_im    (corr_im[lag])
    );
  end

  // VECTORING
  // angle and magnitude come straight from the vectoring registers, which hold them until the
  // next run's sums are final, long after the next start.
  logic             magnitudes_final;
  logic [2:0][31:0] lag_magnitude;

  rfc_cordic_vec u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .start     (sums_final),
    .corr_re   (corr_re),
    .corr_im   (corr_im),
    .done      (magnitudes_final),
    .magnitude (lag_magnitude),
    .angle     (angle)
  );

  assign magnitude = lag_magnitude[1];

  // THREE-POINT FIT
  rfc_fit_divider u_fit (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .start     (magnitudes_final),
    .m_early   (lag_magnitude[0]),
    .m_prompt  (lag_magnitude[1]),
    .m_late    (lag_magnitude[2]),
    .done      (done),
    .delta     (delta),
    .fit_limit (fit_limit)
  );

endmodule
