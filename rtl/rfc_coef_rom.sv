// Catmull-Rom interpolator coefficients for the sixteen phases, scaled by 64 with every set summing to 64.
module rfc_coef_rom (
  input  logic [3:0]  phase,
  output logic [31:0] coef    // h[2], h[1], h[0], h[-1] from the top byte down
);

  always_comb begin
    case (phase)
      4'd0:    coef = {  8'sd0,   8'sd0,  8'sd64,   8'sd0};
      4'd1:    coef = {  8'sd0,   8'sd3,  8'sd63,  -8'sd2};
      4'd2:    coef = { -8'sd1,   8'sd6,  8'sd62,  -8'sd3};
      4'd3:    coef = { -8'sd1,  8'sd10,  8'sd59,  -8'sd4};
      4'd4:    coef = { -8'sd2,  8'sd15,  8'sd56,  -8'sd5};
      4'd5:    coef = { -8'sd2,  8'sd20,  8'sd51,  -8'sd5};
      4'd6:    coef = { -8'sd3,  8'sd25,  8'sd47,  -8'sd5};
      4'd7:    coef = { -8'sd3,  8'sd30,  8'sd41,  -8'sd4};
      4'd8:    coef = { -8'sd4,  8'sd36,  8'sd36,  -8'sd4};
      4'd9:    coef = { -8'sd4,  8'sd41,  8'sd30,  -8'sd3};
      4'd10:   coef = { -8'sd5,  8'sd47,  8'sd25,  -8'sd3};
      4'd11:   coef = { -8'sd5,  8'sd51,  8'sd20,  -8'sd2};
      4'd12:   coef = { -8'sd5,  8'sd56,  8'sd15,  -8'sd2};
      4'd13:   coef = { -8'sd4,  8'sd59,  8'sd10,  -8'sd1};
      4'd14:   coef = { -8'sd3,  8'sd62,   8'sd6,  -8'sd1};
      default: coef = { -8'sd2,  8'sd63,   8'sd3,   8'sd0};
    endcase
  end

endmodule
