// Output shift of one accumulator value: round to nearest, ties up, then saturate to 16 bits.
module rfc_out_shift (
  input  logic signed [31:0] value,
  input  logic        [4:0]  shift,
  output logic signed [15:0] result
);

  logic signed [31:0] shifted;
  logic        [4:0]  round_index;
  logic               round_bit;
  logic        [15:0] rounded;
  logic               over_high;
  logic               over_low;

  // ROUND
  // Adding the bit just below the cut to the floored value equals (v + 2^(S-1)) >>> S.
  assign shifted     = value >>> shift;
  assign round_index = shift - 5'd1;
  assign round_bit   = (shift != 5'd0) & value[round_index];
  assign rounded     = shifted[15:0] + {15'd0, round_bit};

  // SATURATE
  // Taken from the floored value, so the increment stays off this path. A floored 32767
  // saturates to itself whatever the round bit, and below -32768 the round bit cannot help.
  assign over_high = ~shifted[31] & ((|shifted[30:15]) | (&shifted[14:0]));
  assign over_low  = shifted[31] & ~(&shifted[30:15]);

  always_comb begin
    if (over_high) begin
      result = 16'sh7fff;
    end else if (over_low) begin
      result = 16'sh8000;
    end else begin
      result = rounded;
    end
  end

endmodule
