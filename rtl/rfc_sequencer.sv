// Session sequencer: estimator, fragment constants, combining pass and the final outputs.
module rfc_sequencer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,

  // SESSION CONFIGURATION
  input  logic [8:0]         cfg_est_window,
  input  logic [31:0]        cfg_est_threshold,

  // FRAGMENTS FROM INGEST
  input  logic               frag_done,
  input  logic [7:0]         frag_k,
  input  logic [15:0]        frag_phase,
  input  logic [15:0]        frag_drift,
  input  logic               frag_final,
  output logic               pass_started,

  // ESTIMATOR
  output logic               est_start,
  output logic [3:0]         est_scale_shift,
  input  logic               est_done,
  input  logic [15:0]        est_angle,
  input  logic [31:0]        est_magnitude,
  input  logic signed [9:0]  est_delta,
  input  logic               est_fit_limit,

  // TAP STREAMS
  output logic               stream_start,
  output logic               stream_bank,
  output logic               stream_estimate,
  output logic signed [10:0] stream_first_tap,
  output logic [9:0]         stream_count,
  output logic               s_start,

  // LANES AND ACCUMULATORS
  output logic [31:0]        lane_coef,
  output logic [1:0]         lane_quad,
  output logic [15:0]        lane_dir,
  output logic               acc_pass_start,
  output logic               acc_first_frag,
  input  logic               wb_last,

  // OUTPUTS
  output logic               fp_start,
  output logic               out_start,
  output logic               idle,

  // STATUS AND DEBUG
  output logic               set_fit_limit,
  output logic               last_est_we,
  output logic [15:0]        last_residual,
  output logic [9:0]         last_delta,
  output logic [31:0]        last_magnitude
);

  // PENDING FRAGMENT
  // Ingest pacing leaves at most one complete fragment waiting for its pass.
  logic        pending;
  logic [7:0]  pend_k;
  logic [15:0] pend_phase;
  logic [15:0] pend_drift;
  logic        pend_final;
  logic        gclk_pending;

  rfc_clock_gate u_cg_pending (
    .clk     (clk),
    .en      (frag_done | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_pending)
  );

  always_ff @(posedge gclk_pending) begin
    pend_k     <= frag_k;
    pend_phase <= frag_phase;
    pend_drift <= frag_drift;
  end

  // STATE
  typedef enum logic [2:0] {
    IDLE,
    ESTIMATE,
    SELECT,
    ALIGN,
    ROTATE,
    LAUNCH
  } state_t;

  state_t state;
  logic   pass_busy;
  logic   final_pass;
  logic   out_kick;
  logic   s_delay [2];
  logic   rot_done;

  logic go;
  logic first_frag;

  assign first_frag = (pend_k == 8'd0);
  assign go         = (state == IDLE) & pending & ~pass_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      pending    <= 1'b0;
      pend_final <= 1'b0;
      pass_busy  <= 1'b0;
      final_pass <= 1'b0;
      out_kick   <= 1'b0;
      s_delay[0] <= 1'b0;
      s_delay[1] <= 1'b0;
    end else begin
      s_delay[0] <= go & ~first_frag;
      s_delay[1] <= s_delay[0];
      out_kick   <= wb_last & final_pass;

      if (frag_done) begin
        pending    <= 1'b1;
        pend_final <= frag_final;
      end else if (state == LAUNCH) begin
        pending <= 1'b0;
      end

      if (state == LAUNCH) begin
        pass_busy  <= 1'b1;
        final_pass <= pend_final;
      end else if (wb_last) begin
        pass_busy  <= 1'b0;
        final_pass <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (go) begin
            state <= first_frag ? SELECT : ESTIMATE;
          end
        end
        ESTIMATE: begin
          if (est_done) begin
            state <= SELECT;
          end
        end
        SELECT: begin
          state <= ALIGN;
        end
        ALIGN: begin
          state <= ROTATE;
        end
        ROTATE: begin
          if (rot_done) begin
            state <= LAUNCH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign idle = (state == IDLE) & ~pending & ~pass_busy & ~out_kick;

  // ESTIMATOR START
  // d0 = (Dp + 128) >>> 8 and the x window opens one tap before W + d0.
  logic signed [8:0]  lag;
  logic signed [10:0] est_first_tap;
  logic [7:0]         k_minus_one;

  assign lag           = 9'(({pend_drift[15], pend_drift} + 17'd128) >> 8);
  assign est_first_tap = signed'({2'b00, cfg_est_window}) + 11'(lag) - 11'sd1;
  assign k_minus_one   = pend_k - 8'd1;

  always_comb begin
    est_scale_shift = 4'd2;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (k_minus_one[bit_index]) begin
        est_scale_shift = 4'(bit_index + 3);
      end
    end
  end

  assign est_start = go & ~first_frag;
  assign s_start   = s_delay[1];

  // FRAGMENT CONSTANTS
  // The estimate replaces the header's phase and drift only when M(0) is above the threshold.
  logic               use_estimate;
  logic [15:0]        theta;
  logic signed [16:3] delay;         // D without its three low bits, which never reach p
  logic signed [16:3] est_delay;
  logic signed [8:0]  shift;
  logic signed [8:0]  shift_next;
  logic [4:0]         phase_rounded;
  logic [3:0]         phase;
  logic [31:0]        coef;
  logic               gclk_select;
  logic               gclk_align;

  assign use_estimate = ~first_frag & (est_magnitude > cfg_est_threshold);
  assign est_delay    = {lag, 5'd0} + 14'(est_delta >>> 3);

  rfc_clock_gate u_cg_select (
    .clk     (clk),
    .en      ((state == SELECT) | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_select)
  );

  always_ff @(posedge gclk_select) begin
    theta <= use_estimate ? est_angle : pend_phase;
    delay <= use_estimate ? est_delay : 14'(signed'(pend_drift[15:3]));
  end

  // m = D >>> 8 and p = ((D & 255) + 8) >> 4, a phase of 16 moving on to the next tap.
  assign phase_rounded = 5'(delay[7:4]) + 5'(delay[3]);
  assign shift_next    = delay[16:8] + 9'(phase_rounded[4]);
  assign phase         = phase_rounded[3:0];

  rfc_coef_rom u_coef_rom (
    .phase (phase),
    .coef  (coef)
  );

  rfc_clock_gate u_cg_align (
    .clk     (clk),
    .en      ((state == ALIGN) | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk_align)
  );

  always_ff @(posedge gclk_align) begin
    shift     <= shift_next;
    lane_coef <= coef;
  end

  rfc_rot_dir u_rot_dir (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .start   (state == ALIGN),
    .theta   (theta),
    .done    (rot_done),
    .quad    (lane_quad),
    .dir     (lane_dir)
  );

  // PASS LAUNCH
  logic launch;

  assign launch = (state == LAUNCH);

  assign pass_started     = launch;
  assign acc_pass_start   = launch;
  assign acc_first_frag   = first_frag;
  assign fp_start         = launch & pend_final;
  assign out_start        = out_kick;
  assign stream_start     = launch | est_start;
  assign stream_bank      = pend_k[0];
  assign stream_estimate  = ~launch;
  assign stream_first_tap = launch ? 11'(shift) - 11'sd1 : est_first_tap;
  assign stream_count     = launch ? 10'd515 : 10'd66;

  // STATUS AND DEBUG
  logic est_seen;

  assign est_seen = (state == ESTIMATE) & est_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_fit_limit <= 1'b0;
      last_est_we   <= 1'b0;
    end else begin
      set_fit_limit <= est_seen & est_fit_limit;
      last_est_we   <= est_seen;
    end
  end

  assign last_residual  = est_angle - pend_phase;
  assign last_delta     = est_delta;
  assign last_magnitude = est_magnitude;

endmodule
