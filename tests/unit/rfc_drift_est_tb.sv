// Unit testbench of the drift estimator against vectors from the reference model.
module rfc_drift_est_tb;

  localparam int X_TAPS     = 66;
  localparam int S_TAPS     = 64;
  localparam int RECORD     = 1 + X_TAPS + 2 * S_TAPS + 5;
  localparam int MAX_CASES  = 1024;
  localparam int BUDGET     = 100;
  localparam int ACTIVE     = 90;     // gated cycles of one estimate, start and stream included
  localparam logic [31:0] MAGIC = 32'h45535431;
  localparam logic [31:0] END   = 32'h45535445;

  // VECTORS
  // Case record: {idle, gap, shift}, 66 x taps, 64 pairs of running-sum I and Q,
  // then angle, M(0), {limit, delta}, M(-1) and M(+1).
  logic [31:0] vectors [2 + MAX_CASES * RECORD + 1];
  string       vector_file;
  int          case_count;

  // DUT
  logic              clk;
  logic              rst_n;
  logic              test_en;
  logic              start;
  logic [3:0]        scale_shift;
  logic              x_valid;
  logic [31:0]       x_tap;
  logic              s_valid;
  logic [31:0]       s_i;
  logic [31:0]       s_q;
  logic              done;
  logic [15:0]       angle;
  logic [31:0]       magnitude;
  logic signed [9:0] delta;
  logic              fit_limit;

  rfc_drift_est dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .start       (start),
    .scale_shift (scale_shift),
    .x_valid     (x_valid),
    .x_tap       (x_tap),
    .s_valid     (s_valid),
    .s_i         (s_i),
    .s_q         (s_q),
    .done        (done),
    .angle       (angle),
    .magnitude   (magnitude),
    .delta       (delta),
    .fit_limit   (fit_limit)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // CLOCK GATES
  // Edges of every gated clock of the estimator, outside reset.
  logic        gated_clock;
  int unsigned gated_edges;

  assign gated_clock = dut.gclk_shift | dut.gclk_s | dut.gclk_x_near | dut.gclk_x_far
                     | dut.g_corr[0].u_corr.gclk_ii | dut.g_corr[0].u_corr.gclk_qq
                     | dut.g_corr[0].u_corr.gclk_qi | dut.g_corr[0].u_corr.gclk_iq
                     | dut.g_corr[0].u_corr.gclk_acc_re | dut.g_corr[0].u_corr.gclk_acc_im
                     | dut.g_corr[1].u_corr.gclk_ii | dut.g_corr[1].u_corr.gclk_qq
                     | dut.g_corr[1].u_corr.gclk_qi | dut.g_corr[1].u_corr.gclk_iq
                     | dut.g_corr[1].u_corr.gclk_acc_re | dut.g_corr[1].u_corr.gclk_acc_im
                     | dut.g_corr[2].u_corr.gclk_ii | dut.g_corr[2].u_corr.gclk_qq
                     | dut.g_corr[2].u_corr.gclk_qi | dut.g_corr[2].u_corr.gclk_iq
                     | dut.g_corr[2].u_corr.gclk_acc_re | dut.g_corr[2].u_corr.gclk_acc_im
                     | dut.u_cordic.g_lag[0].gclk | dut.u_cordic.g_lag[1].gclk
                     | dut.u_cordic.g_lag[2].gclk | dut.u_cordic.gclk_z
                     | dut.u_fit.gclk_num | dut.u_fit.gclk_den | dut.u_fit.gclk_triple
                     | dut.u_fit.gclk_quotient;

  initial begin
    gated_edges = 0;
  end

  always @(posedge gated_clock) begin
    if (rst_n === 1'b1) begin
      gated_edges++;
    end
  end

  // BOOKKEEPING
  // Inputs change and outputs are sampled on the falling edge.
  int unsigned cycle;
  int unsigned errors;
  int unsigned checked;
  int unsigned start_cycle;
  int unsigned latency_min;
  int unsigned latency_max;
  bit          pending;
  bit          holding;
  logic [58:0] held;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Between one done and the next start the outputs must not move, whatever the idle inputs do.
  function automatic void watch_outputs();
    if (done !== 1'b0 && done !== 1'b1) begin
      fail($sformatf("done is %b", done));
    end
    if (done === 1'b1 && !pending) begin
      fail("done without a run");
    end
    if (holding && {angle, magnitude, delta, fit_limit} !== held) begin
      fail("outputs moved after done");
      holding = 1'b0;
    end
  endfunction

  // Idle inputs carry noise, which the estimator must ignore. scale_shift is valid with start alone.
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    watch_outputs();
    if (!x_valid) begin
      x_tap = $urandom();
    end
    if (!s_valid) begin
      s_i = $urandom();
      s_q = $urandom();
    end
    scale_shift = 4'($urandom());
  endtask

  task automatic idle(int unsigned cycles);
    repeat (cycles) begin
      next_cycle();
    end
  endtask

  // One run: start, gap cycles, the x stream with the s stream two taps behind it.
  task automatic drive_case(int number, int unsigned last_tap);
    int          base;
    logic [3:0]  shift;
    int unsigned gap;

    base  = 2 + number * RECORD;
    shift = vectors[base][3:0];
    gap   = 32'(vectors[base][15:8]);

    if (gated_edges != 0) begin
      fail($sformatf("%0d gated clock edges while idle", gated_edges));
    end
    gated_edges = 0;

    start       = 1'b1;
    scale_shift = shift;
    start_cycle = cycle;
    holding     = 1'b0;
    pending     = 1'b1;
    next_cycle();
    start = 1'b0;
    idle(gap - 1);

    for (int unsigned tap = 0; tap < X_TAPS && tap <= last_tap; tap++) begin
      x_valid = 1'b1;
      x_tap   = vectors[base + 1 + tap];
      if (tap >= 2) begin
        s_valid = 1'b1;
        s_i     = vectors[base + 1 + X_TAPS + 2 * (tap - 2)];
        s_q     = vectors[base + 1 + X_TAPS + 2 * (tap - 2) + 1];
      end
      scale_shift = 4'($urandom());
      @(negedge clk);
      cycle++;
      watch_outputs();
      if (done === 1'b1) begin
        fail($sformatf("case %0d: done during the stream", number));
      end
    end
    x_valid = 1'b0;
    s_valid = 1'b0;
  endtask

  task automatic check_case(int number);
    int          base;
    logic [31:0] angle_expected;
    logic [31:0] magnitude_expected;
    logic [31:0] status_expected;
    int unsigned latency;

    base               = 2 + number * RECORD + 1 + X_TAPS + 2 * S_TAPS;
    angle_expected     = vectors[base];
    magnitude_expected = vectors[base + 1];
    status_expected    = vectors[base + 2];

    while (done !== 1'b1 && cycle - start_cycle <= BUDGET + 20) begin
      next_cycle();
    end
    latency = cycle - start_cycle;
    if (done !== 1'b1) begin
      fail($sformatf("case %0d: no done", number));
      return;
    end
    if (latency > BUDGET) begin
      fail($sformatf("case %0d: done %0d cycles after start", number, latency));
    end
    latency_min = (latency < latency_min) ? latency : latency_min;
    latency_max = (latency > latency_max) ? latency : latency_max;

    pending = 1'b0;
    checked++;
    if (gated_edges != ACTIVE) begin
      fail($sformatf("case %0d: %0d gated clock edges in the run, expected %0d", number, gated_edges, ACTIVE));
    end
    gated_edges = 0;
    if (angle !== angle_expected[15:0] || magnitude !== magnitude_expected ||
        delta !== status_expected[9:0] || fit_limit !== status_expected[31]) begin
      fail({$sformatf("case %0d: angle %h magnitude %0d delta %0d limit %b", number, angle, magnitude,
                      delta, fit_limit),
            $sformatf(", expected angle %h magnitude %0d delta %0d limit %b (M(-1) %0d, M(+1) %0d)",
                      angle_expected[15:0], magnitude_expected, $signed(status_expected[9:0]),
                      status_expected[31], vectors[base + 3], vectors[base + 4])});
    end

    held    = {angle, magnitude, delta, fit_limit};
    holding = 1'b1;
    next_cycle();
    if (done !== 1'b0) begin
      fail($sformatf("case %0d: done longer than one cycle", number));
    end
  endtask

  // STIMULUS
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "build/est/est_vectors.hex";
    end
    vectors[0] = '0;
    $readmemh(vector_file, vectors);
    case_count = vectors[1];
    if (vectors[0] !== MAGIC || case_count < 1 || case_count > MAX_CASES ||
        vectors[2 + case_count * RECORD] !== END) begin
      $fatal(1, "FAIL rfc_drift_est: no usable vectors in %s", vector_file);
    end

    cycle       = 0;
    errors      = 0;
    checked     = 0;
    latency_min = '1;
    latency_max = 0;
    holding     = 1'b0;
    pending     = 1'b0;
    rst_n       = 1'b0;
    test_en     = 1'b0;
    start       = 1'b0;
    x_valid     = 1'b0;
    s_valid     = 1'b0;
    idle(4);
    rst_n = 1'b1;
    idle(2);
    if (done !== 1'b0) begin
      fail("done is not low after reset");
    end

    // vector cases
    for (int number = 0; number < case_count; number++) begin
      drive_case(number, X_TAPS - 1);
      check_case(number);
      idle(32'(vectors[2 + number * RECORD][23:16]));
    end

    // reset in the middle of a run, then the same case clean
    drive_case(case_count / 2, 30);
    rst_n   = 1'b0;
    holding = 1'b0;
    pending = 1'b0;
    idle(3);
    rst_n       = 1'b1;
    gated_edges = 0;
    idle(BUDGET + 10);
    drive_case(case_count / 2, X_TAPS - 1);
    check_case(case_count / 2);
    idle(4);

    if (errors != 0) begin
      $fatal(1, "FAIL rfc_drift_est: %0d errors in %0d of %0d cases", errors, checked, case_count + 1);
    end
    $display("PASS rfc_drift_est: %0d cases, done %0d to %0d cycles after start", checked,
             latency_min, latency_max);
    $finish;
  end

endmodule
