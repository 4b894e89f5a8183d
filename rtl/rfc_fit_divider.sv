// Three-point fit of the lag magnitudes, with a radix-4 restoring divider for the fraction.
module rfc_fit_divider (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic              start,      // magnitudes final
  input  logic [31:0]       m_early,    // M(-1)
  input  logic [31:0]       m_prompt,   // M(0)
  input  logic [31:0]       m_late,     // M(+1)
  output logic              done,
  output logic signed [9:0] delta,
  output logic              fit_limit
);

  // CONTROL
  logic       fitted;       // numerator and denominator held
  logic       dividing;
  logic [1:0] digit_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fitted      <= 1'b0;
      dividing    <= 1'b0;
      digit_count <= 2'd0;
      done        <= 1'b0;
    end else begin
      fitted      <= start;
      dividing    <= fitted | (dividing & (digit_count != 2'd3));
      digit_count <= dividing ? digit_count + 2'd1 : 2'd0;
      done        <= dividing & (digit_count == 2'd3);
    end
  end

  // NUMERATOR AND DENOMINATOR
  logic signed [32:0] rise;         // M(+1) - M(-1)
  logic [31:0]        fall;
  logic signed [34:0] den_next;

  assign rise     = signed'(33'(m_late)) - signed'(33'(m_early));
  assign fall     = m_early - m_late;
  assign den_next = (signed'(35'(m_prompt)) <<< 2) - (signed'(35'(m_early)) <<< 1) - (signed'(35'(m_late)) <<< 1);

  logic               negative;
  logic               zero;
  logic [31:0]        num_abs;
  logic signed [34:0] den;

  logic gclk_num;
  logic gclk_den;

  rfc_clock_gate u_cg_num (
    .clk     (clk),
    .en      (start | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_num)
  );

  rfc_clock_gate u_cg_den (
    .clk     (clk),
    .en      (start | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_den)
  );

  always_ff @(posedge gclk_num) begin
    negative <= rise[32];
    zero     <= m_late == m_early;
    num_abs  <= rise[32] ? fall : rise[31:0];
  end

  always_ff @(posedge gclk_den) begin
    den <= den_next;
  end

  // LIMIT RULE
  logic beyond;

  assign beyond = (den <= 35'sd0) || (signed'({3'b000, num_abs}) >= den);

  logic [35:0] den_triple;
  logic        gclk_triple;

  rfc_clock_gate u_cg_triple (
    .clk     (clk),
    .en      (fitted | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_triple)
  );

  always_ff @(posedge gclk_triple) begin
    den_triple <= 36'(den) + (36'(den) <<< 1);
  end

  // DIVIDER
  // The remainder stays below den, which is under 2^34 whenever the divider runs, so a
  // candidate is taken when its top three bits are clear.
  logic [33:0]        remainder;
  logic               hold;
  logic [35:0]        scaled;
  logic signed [36:0] less_one;
  logic signed [36:0] less_two;
  logic signed [36:0] less_three;
  logic [1:0]         digit;
  logic [33:0]        remainder_next;

  assign scaled     = {remainder, 2'b00};
  assign less_one   = signed'(37'(scaled)) - 37'(den);
  assign less_two   = signed'(37'(scaled)) - (37'(den) <<< 1);
  assign less_three = signed'(37'(scaled)) - signed'(37'(den_triple));

  always_comb begin
    if (less_three[36:34] == 3'b000) begin
      digit          = 2'd3;
      remainder_next = less_three[33:0];
    end else if (less_two[36:34] == 3'b000) begin
      digit          = 2'd2;
      remainder_next = less_two[33:0];
    end else if (less_one[36:34] == 3'b000) begin
      digit          = 2'd1;
      remainder_next = less_one[33:0];
    end else begin
      digit          = 2'd0;
      remainder_next = scaled[33:0];
    end
  end

  logic gclk_quotient;

  rfc_clock_gate u_cg_quotient (
    .clk     (clk),
    .en      (fitted | dividing | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_quotient)
  );

  // The quotient is built with the sign of the numerator, so no negation follows the last digit.
  always_ff @(posedge gclk_quotient) begin
    if (fitted) begin
      remainder <= 34'(num_abs);
      hold      <= zero | beyond;
      fit_limit <= ~zero & beyond;
      if (zero || !beyond) begin
        delta <= 10'sd0;
      end else begin
        delta <= negative ? -10'sd256 : 10'sd256;
      end
    end else if (!hold) begin
      remainder <= remainder_next;
      delta     <= negative ? (delta <<< 2) - 10'(digit) : (delta <<< 2) + 10'(digit);
    end
  end

endmodule
