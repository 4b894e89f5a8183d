// Output shift of one accumulator value: round to nearest, ties up, then saturate to 16 bits.
module rfc_out_shift (
  input  logic signed [31:0] value,
  input  logic        [4:0]  shift,
  output logic signed [15:0] result
);

  logic signed [31:0] shifted;
  logic        [4:0]  round_index;
  logic               round_bit;
  logic signed [32:0] rounded;
  logic               over_high;
  logic               over_low;

  // ROUND
  // Adding the bit just below the cut to the floored value equals (v + 2^(S-1)) >>> S and cannot overflow.
  assign shifted     = value >>> shift;
  assign round_index = shift - 5'd1;
  assign round_bit   = (shift != 5'd0) & value[round_index];
  assign rounded     = {shifted[31], shifted} + {32'd0, round_bit};

  // SATURATE
  assign over_high = ~rounded[32] & (|rounded[31:15]);
  assign over_low  = rounded[32] & ~(&rounded[31:15]);

  always_comb begin
    if (over_high) begin
      result = 16'sh7fff;
    end else if (over_low) begin
      result = 16'sh8000;
    end else begin
      result = rounded[15:0];
    end
  end

endmodule
