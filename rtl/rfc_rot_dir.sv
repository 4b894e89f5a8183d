// Quadrant and direction bits of the fragment rotation, by an angle-mode CORDIC two steps a cycle.
module rfc_rot_dir (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        start,
  input  logic [15:0] theta,
  output logic        done,
  output logic [1:0]  quad,
  output logic [15:0] dir
);

  // STEP CONTROL
  logic       busy;
  logic [2:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= busy & (step == 3'd7);
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= (step != 3'd7);
        step <= step + 3'd1;
      end
    end
  end

  // ARCTANGENTS
  logic [19:0] atan_even;
  logic [19:0] atan_odd;

  always_comb begin
    case (step)
      3'd0:    {atan_even, atan_odd} = {20'd131072, 20'd77376};
      3'd1:    {atan_even, atan_odd} = {20'd40884, 20'd20753};
      3'd2:    {atan_even, atan_odd} = {20'd10417, 20'd5213};
      3'd3:    {atan_even, atan_odd} = {20'd2607, 20'd1304};
      3'd4:    {atan_even, atan_odd} = {20'd652, 20'd326};
      3'd5:    {atan_even, atan_odd} = {20'd163, 20'd81};
      3'd6:    {atan_even, atan_odd} = {20'd41, 20'd20};
      default: {atan_even, atan_odd} = {20'd10, 20'd5};
    endcase
  end

  // START ANGLE
  // The quadrant takes the nearest quarter turn of -theta, leaving a residue within an eighth turn.
  logic [15:0] phi;
  logic [1:0]  start_quad;
  logic [15:0] residue;

  assign phi        = 16'd0 - theta;
  assign start_quad = 2'((phi + 16'd8192) >> 14);
  assign residue    = phi - {start_quad, 14'd0};

  // ITERATIONS
  logic [19:0] z;
  logic        dir_even;
  logic        dir_odd;
  logic [19:0] z_mid;
  logic [19:0] z_next;
  logic        gclk_angle;

  assign dir_even = ~z[19];
  assign z_mid    = dir_even ? z - atan_even : z + atan_even;
  assign dir_odd  = ~z_mid[19];
  assign z_next   = dir_odd ? z_mid - atan_odd : z_mid + atan_odd;

  rfc_clock_gate u_cg_angle (
    .clk     (clk),
    .en      (start | busy | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_angle)
  );

  always_ff @(posedge gclk_angle) begin
    if (start) begin
      z    <= {residue, 4'd0};
      quad <= start_quad;
    end else begin
      z <= z_next;
      for (int pair = 0; pair < 8; pair++) begin
        if (step == 3'(pair)) begin
          dir[2*pair +: 2] <= {dir_odd, dir_even};
        end
      end
    end
  end

endmodule
