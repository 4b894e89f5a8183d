// Iterative vectoring CORDIC for the three lag correlations, one step per cycle.
module rfc_cordic_vec (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             start,      // correlations final
  input  logic [2:0][31:0] corr_re,    // lags -1, 0, +1
  input  logic [2:0][31:0] corr_im,
  output logic             done,
  output logic [2:0][31:0] magnitude,
  output logic [15:0]      angle       // of lag 0
);

  // STEP CONTROL
  logic       running;
  logic [3:0] step;
  logic       last_step;

  assign last_step = step == 4'd13;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= 4'd0;
      done    <= 1'b0;
    end else begin
      running <= start | (running & ~last_step);
      step    <= (running && !last_step) ? step + 4'd1 : 4'd0;
      done    <= running & last_step;
    end
  end

  // VECTORING
  for (genvar lag = 0; lag < 3; lag++) begin : g_lag
    logic signed [31:0] x;
    logic signed [31:0] y;
    logic signed [31:0] x_next;
    logic signed [31:0] y_next;
    logic               gclk;

    always_comb begin
      if (start) begin
        if (corr_re[lag][31]) begin
          x_next = -signed'(corr_re[lag]);
          y_next = -signed'(corr_im[lag]);
        end else begin
          x_next = signed'(corr_re[lag]);
          y_next = signed'(corr_im[lag]);
        end
      end else if (y[31]) begin
        x_next = x - (y >>> step);
        y_next = y + (x >>> step);
      end else begin
        x_next = x + (y >>> step);
        y_next = y - (x >>> step);
      end
    end

    rfc_clock_gate u_cg (
      .clk     (clk),
      .en      (start | running | ~rst_n),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      x <= x_next;
      y <= y_next;
    end

    assign magnitude[lag] = x;
  end

  // ANGLE OF LAG 0
  logic        y_negative;
  logic [19:0] atan_step;
  logic [19:0] z;
  logic [19:0] z_next;
  logic        gclk_z;

  assign y_negative = g_lag[1].y[31];

  always_comb begin
    case (step)
      4'd0:    atan_step = 20'd131072;
      4'd1:    atan_step = 20'd77376;
      4'd2:    atan_step = 20'd40884;
      4'd3:    atan_step = 20'd20753;
      4'd4:    atan_step = 20'd10417;
      4'd5:    atan_step = 20'd5213;
      4'd6:    atan_step = 20'd2607;
      4'd7:    atan_step = 20'd1304;
      4'd8:    atan_step = 20'd652;
      4'd9:    atan_step = 20'd326;
      4'd10:   atan_step = 20'd163;
      4'd11:   atan_step = 20'd81;
      4'd12:   atan_step = 20'd41;
      4'd13:   atan_step = 20'd20;
      default: atan_step = 20'd0;
    endcase
  end

  always_comb begin
    if (start) begin
      z_next = corr_re[1][31] ? 20'h80000 : 20'h00000;
    end else if (y_negative) begin
      z_next = z - atan_step;
    end else begin
      z_next = z + atan_step;
    end
  end

  rfc_clock_gate u_cg_z (
    .clk     (clk),
    .en      (start | running | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_z)
  );

  always_ff @(posedge gclk_z) begin
    z <= z_next;
  end

  assign angle = z[19:4];

endmodule
