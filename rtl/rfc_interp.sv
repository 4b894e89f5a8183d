// Four-tap interpolator with the fragment's coefficient set, I and Q in parallel.
module rfc_interp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               enable,
  input  logic [31:0]        coef,
  input  logic               in_valid,
  input  logic [3:0][31:0]   in_window,
  output logic               out_valid,
  output logic signed [25:0] out_i,
  output logic signed [25:0] out_q
);

  // VALID CHAIN
  logic product_valid;
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      product_valid <= in_valid & enable;
      sum_valid     <= product_valid & enable;
    end
  end

  // PRODUCTS
  logic signed [23:0] product_i [4];
  logic signed [23:0] product_q [4];

  for (genvar tap = 0; tap < 4; tap++) begin : g_tap
    logic signed [7:0]  weight;
    logic signed [15:0] tap_i;
    logic signed [15:0] tap_q;
    logic signed [23:0] held_i;
    logic signed [23:0] held_q;
    logic               gclk_product;

    assign weight = coef[8*tap +: 8];
    assign tap_i  = in_window[tap][15:0];
    assign tap_q  = in_window[tap][31:16];

    rfc_clock_gate u_cg_product (
      .clk     (clk),
      .en      ((in_valid & enable) | ~rst_n),
      .test_en (test_en),
      .gclk    (gclk_product)
    );

    always_ff @(posedge gclk_product) begin
      held_i <= 24'(tap_i * weight);
      held_q <= 24'(tap_q * weight);
    end

    assign product_i[tap] = held_i;
    assign product_q[tap] = held_q;
  end

  // SUM
  logic gclk_sum;

  rfc_clock_gate u_cg_sum (
    .clk     (clk),
    .en      ((product_valid & enable) | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_sum)
  );

  always_ff @(posedge gclk_sum) begin
    out_i <= 26'(product_i[0]) + 26'(product_i[1]) + 26'(product_i[2]) + 26'(product_i[3]);
    out_q <= 26'(product_q[0]) + 26'(product_q[1]) + 26'(product_q[2]) + 26'(product_q[3]);
  end

  assign out_valid = sum_valid;

endmodule
