// Correction lane: interpolates, rounds and rotates one antenna's taps.
module rfc_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        enable,
  input  logic [31:0] coef,
  input  logic [1:0]  rot_quad,
  input  logic [15:0] rot_dir,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_tap,
  output logic        out_valid,
  output logic [17:0] out_i,
  output logic [17:0] out_q
);

  // Latency 12: out_valid is high 12 cycles after the in_valid cycle of the tap that completes the window.

  // WINDOW FILL
  logic [1:0] fill_count;
  logic       window_full;
  logic       window_valid;

  assign window_full = (fill_count == 2'd3) & ~in_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count   <= 2'd0;
      window_valid <= 1'b0;
    end else begin
      window_valid <= in_valid & enable & window_full;
      if (in_valid & in_first) begin
        fill_count <= 2'd1;
      end else if (in_valid & (fill_count != 2'd3)) begin
        fill_count <= fill_count + 2'd1;
      end
    end
  end

  // FRAGMENT CONSTANTS
  // Copied at the first tap so that the wide fan-out of the coefficients and directions starts at
  // a register beside its loads, not at the sequencer.
  logic [31:0] coef_held;
  logic [1:0]  quad_held;
  logic [15:0] dir_held;
  logic        gclk_constants;

  rfc_clock_gate u_cg_constants (
    .clk     (clk),
    .en      ((in_valid & in_first & enable) | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_constants)
  );

  always_ff @(posedge gclk_constants) begin
    coef_held <= coef;
    quad_held <= rot_quad;
    dir_held  <= rot_dir;
  end

  // TAP WINDOW
  logic [3:0][31:0] window;  // [0] oldest, x[n+m-1]
  logic [1:0][31:0] window_old;
  logic [1:0][31:0] window_new;
  logic             gclk_window_old;
  logic             gclk_window_new;

  rfc_clock_gate u_cg_window_old (
    .clk     (clk),
    .en      ((in_valid & enable) | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_window_old)
  );

  rfc_clock_gate u_cg_window_new (
    .clk     (clk),
    .en      ((in_valid & enable) | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_window_new)
  );

  always_ff @(posedge gclk_window_old) begin
    window_old[0] <= window_old[1];
    window_old[1] <= window_new[0];
  end

  always_ff @(posedge gclk_window_new) begin
    window_new[0] <= window_new[1];
    window_new[1] <= in_tap;
  end

  assign window = {window_new, window_old};

  // INTERPOLATE
  logic               sum_valid;
  logic signed [25:0] sum_i;
  logic signed [25:0] sum_q;

  rfc_interp u_interp (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .enable    (enable),
    .coef      (coef_held),
    .in_valid  (window_valid),
    .in_window (window),
    .out_valid (sum_valid),
    .out_i     (sum_i),
    .out_q     (sum_q)
  );

  // ROUND
  logic signed [15:0] round_i;
  logic signed [15:0] round_q;

  rfc_round u_round_i (
    .in_value  (sum_i),
    .out_value (round_i)
  );

  rfc_round u_round_q (
    .in_value  (sum_q),
    .out_value (round_q)
  );

  // ROTATE
  rfc_cordic_rot u_rotate (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .enable    (enable),
    .rot_quad  (quad_held),
    .rot_dir   (dir_held),
    .in_valid  (sum_valid),
    .in_i      (round_i),
    .in_q      (round_q),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q)
  );

endmodule
