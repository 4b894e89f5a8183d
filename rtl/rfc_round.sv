// Divides an interpolator sum by 64, rounding half away from zero, and saturates to 16 bits.
module rfc_round (
  input  logic signed [25:0] in_value,
  output logic signed [15:0] out_value
);

  // ROUND
  // Adding 31 plus one for non-negative values rounds ties away from zero in both directions.
  logic signed [25:0] biased;
  logic signed [19:0] quotient;

  assign biased   = in_value + 26'sd31 + 26'(!in_value[25]);
  assign quotient = 20'(biased >>> 6);

  // SATURATE
  logic in_range;

  assign in_range = (quotient[19:15] == 5'b00000) | (quotient[19:15] == 5'b11111);

  always_comb begin
    if (in_range) begin
      out_value = quotient[15:0];
    end else if (quotient[19]) begin
      out_value = 16'sh8000;
    end else begin
      out_value = 16'sh7fff;
    end
  end

endmodule
