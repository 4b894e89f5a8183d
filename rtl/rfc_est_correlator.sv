// Complex correlation of the x stream against the scaled running sum at one lag.
module rfc_est_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               product_en,  // x and s' registers hold a tap pair
  input  logic               acc_en,      // product registers hold a tap pair
  input  logic               acc_clear,   // first tap of the window
  input  logic [31:0]        x_tap,
  input  logic [31:0]        s_tap,
  output logic signed [31:0] corr_re,     // Re C >>> 8
  output logic signed [31:0] corr_im      // Im C >>> 8
);

  // OPERANDS
  // The s' components are split into bytes so that each product stage is a 16 x 8 multiply.
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [8:0]  s_i_low;
  logic signed [7:0]  s_i_high;
  logic signed [8:0]  s_q_low;
  logic signed [7:0]  s_q_high;

  assign x_i      = signed'(x_tap[15:0]);
  assign x_q      = signed'(x_tap[31:16]);
  assign s_i_low  = signed'({1'b0, s_tap[7:0]});
  assign s_i_high = signed'(s_tap[15:8]);
  assign s_q_low  = signed'({1'b0, s_tap[23:16]});
  assign s_q_high = signed'(s_tap[31:24]);

  // PRODUCT STAGE
  logic signed [23:0] ii_low;
  logic signed [23:0] ii_high;
  logic signed [23:0] qq_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] qi_low;
  logic signed [23:0] qi_high;
  logic signed [23:0] iq_low;
  logic signed [23:0] iq_high;

  logic gclk_ii;
  logic gclk_qq;
  logic gclk_qi;
  logic gclk_iq;

  rfc_clock_gate u_cg_ii (
    .clk     (clk),
    .en      (product_en | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_ii)
  );

  rfc_clock_gate u_cg_qq (
    .clk     (clk),
    .en      (product_en | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_qq)
  );

  rfc_clock_gate u_cg_qi (
    .clk     (clk),
    .en      (product_en | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_qi)
  );

  rfc_clock_gate u_cg_iq (
    .clk     (clk),
    .en      (product_en | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_iq)
  );

  always_ff @(posedge gclk_ii) begin
    ii_low  <= 24'(x_i) * 24'(s_i_low);
    ii_high <= 24'(x_i) * 24'(s_i_high);
  end

  always_ff @(posedge gclk_qq) begin
    qq_low  <= 24'(x_q) * 24'(s_q_low);
    qq_high <= 24'(x_q) * 24'(s_q_high);
  end

  always_ff @(posedge gclk_qi) begin
    qi_low  <= 24'(x_q) * 24'(s_i_low);
    qi_high <= 24'(x_q) * 24'(s_i_high);
  end

  always_ff @(posedge gclk_iq) begin
    iq_low  <= 24'(x_i) * 24'(s_q_low);
    iq_high <= 24'(x_i) * 24'(s_q_high);
  end

  // ACCUMULATE STAGE
  logic signed [39:0] re_term;
  logic signed [39:0] im_term;
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;

  assign re_term = ((40'(ii_high) + 40'(qq_high)) <<< 8) + 40'(ii_low) + 40'(qq_low);
  assign im_term = ((40'(qi_high) - 40'(iq_high)) <<< 8) + 40'(qi_low) - 40'(iq_low);

  logic gclk_acc_re;
  logic gclk_acc_im;

  rfc_clock_gate u_cg_acc_re (
    .clk     (clk),
    .en      (acc_en | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_acc_re)
  );

  rfc_clock_gate u_cg_acc_im (
    .clk     (clk),
    .en      (acc_en | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_acc_im)
  );

  always_ff @(posedge gclk_acc_re) begin
    acc_re <= (acc_clear ? 40'sd0 : acc_re) + re_term;
  end

  always_ff @(posedge gclk_acc_im) begin
    acc_im <= (acc_clear ? 40'sd0 : acc_im) + im_term;
  end

  assign corr_re = acc_re[39:8];
  assign corr_im = acc_im[39:8];

endmodule
