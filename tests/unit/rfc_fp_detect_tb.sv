// Unit testbench of the first-path detector against vectors from the reference model.
module rfc_fp_detect_tb;

  localparam int TAPS        = 512;
  localparam int HEADER      = 5;
  localparam int RECORD      = HEADER + TAPS * 8;
  localparam int MAX_CASES   = 128;
  localparam int MAX_LATENCY = 30;
  localparam int WATCHDOG    = 2000000;

  // VECTORS
  // Per case: {L, S, mask}, NS, {SE, SS}, F, expected {found, frac, index}, then I and Q per antenna and tap.
  logic [31:0] vectors [1 + MAX_CASES * RECORD];
  string       vector_dir;
  int          case_count;

  // DUT
  logic         clk;
  logic         rst_n;
  logic         test_en;
  logic [3:0]   cfg_mask;
  logic [4:0]   cfg_shift;
  logic [8:0]   cfg_noise_start;
  logic [3:0]   cfg_noise_log2;
  logic [8:0]   cfg_search_start;
  logic [8:0]   cfg_search_end;
  logic [11:0]  cfg_factor;
  logic         start;
  logic         wb_valid;
  logic [255:0] wb_tap;
  logic         fp_valid;
  logic         fp_found;
  logic [8:0]   fp_index;
  logic [7:0]   fp_frac;
  logic         fp_ready;
  logic         pending;

  rfc_fp_detect dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_en          (test_en),
    .cfg_mask         (cfg_mask),
    .cfg_shift        (cfg_shift),
    .cfg_noise_start  (cfg_noise_start),
    .cfg_noise_log2   (cfg_noise_log2),
    .cfg_search_start (cfg_search_start),
    .cfg_search_end   (cfg_search_end),
    .cfg_factor       (cfg_factor),
    .start            (start),
    .wb_valid         (wb_valid),
    .wb_tap           (wb_tap),
    .fp_valid         (fp_valid),
    .fp_found         (fp_found),
    .fp_index         (fp_index),
    .fp_frac          (fp_frac),
    .fp_ready         (fp_ready),
    .pending          (pending)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // CLOCK GATES
  // Edges of every gated clock, and of those of antennas 2 and 3 alone.
  logic        gated_clock;
  logic        upper_clock;
  int unsigned gated_edges;
  int unsigned upper_edges;

  assign upper_clock = dut.g_antenna[2].gclk_tap | dut.g_antenna[2].gclk_out
                     | dut.g_antenna[3].gclk_tap | dut.g_antenna[3].gclk_out;
  assign gated_clock = upper_clock
                     | dut.g_antenna[0].gclk_tap | dut.g_antenna[0].gclk_out
                     | dut.g_antenna[1].gclk_tap | dut.g_antenna[1].gclk_out
                     | dut.g_antenna[0].gclk_shift | dut.g_antenna[1].gclk_shift
                     | dut.g_antenna[2].gclk_shift | dut.g_antenna[3].gclk_shift
                     | dut.gclk_s0_index | dut.gclk_s1_flags | dut.gclk_s2_low | dut.gclk_s2_high
                     | dut.gclk_s3 | dut.gclk_sum | dut.gclk_product_low | dut.gclk_product_high
                     | dut.gclk_threshold | dut.gclk_d1 | dut.gclk_d2 | dut.gclk_d3
                     | dut.gclk_compare | dut.gclk_divide | dut.gclk_index | dut.gclk_fraction;

  initial begin
    gated_edges = 0;
    upper_edges = 0;
  end

  always @(posedge gated_clock) begin
    gated_edges++;
  end

  always @(posedge upper_clock) begin
    upper_edges++;
  end

  // SCOREBOARD
  // Inputs change and outputs are sampled on the falling edge.
  int unsigned cycle;
  int unsigned errors;
  int unsigned reports;
  int unsigned latency_max;
  int unsigned tap_cycle [TAPS];
  int unsigned ready_odds;    // fp_ready high with odds ready_odds in 4
  int          current_case;
  bit          report_seen;
  bit          holding;
  logic [17:0] held_report;
  logic [17:0] taken_report;

  task automatic fail(string message);
    errors++;
    $error("cycle %0d, case %0d: %s", cycle, current_case, message);
  endtask

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    if (cycle > WATCHDOG) begin
      $fatal(1, "FAIL rfc_fp_detect: watchdog at cycle %0d", cycle);
    end

    if (rst_n === 1'b1 && $isunknown({fp_valid, fp_found, pending})) begin
      fail("control output unknown");
    end

    // report held until taken; fp_ready changes here and is sampled at the next rising edge
    if (holding && (fp_valid !== 1'b1 || {fp_found, fp_index, fp_frac} !== held_report)) begin
      fail("report changed before it was taken");
    end
    if (fp_valid === 1'b1 && pending !== 1'b1) begin
      fail("pending low while the report waits");
    end
    fp_ready    = ($urandom_range(3) < ready_odds);
    holding     = (fp_valid === 1'b1) && !fp_ready;
    held_report = {fp_found, fp_index, fp_frac};
    if (fp_valid === 1'b1 && fp_ready) begin
      report_seen  = 1'b1;
      taken_report = {fp_found, fp_index, fp_frac};
    end
  endtask

  function automatic int first_case_of_mask(logic [3:0] mask);
    for (int number = 0; number < case_count; number++) begin
      if (vectors[1 + number * RECORD][3:0] == mask) begin
        return number;
      end
    end
    $fatal(1, "FAIL rfc_fp_detect: no case with mask %h", mask);
    return 0;
  endfunction

  // One session from vector case number. The report is checked when it is taken.
  task automatic run_case(int number);
    int          base;
    logic [31:0] expected;
    int          decision;
    int          waited;
    int unsigned first_cycle;

    base             = 1 + number * RECORD;
    current_case     = number;
    cfg_mask         = vectors[base][3:0];
    cfg_shift        = vectors[base][8:4];
    cfg_noise_log2   = vectors[base][15:12];
    cfg_noise_start  = vectors[base + 1][8:0];
    cfg_search_start = vectors[base + 2][8:0];
    cfg_search_end   = vectors[base + 2][24:16];
    cfg_factor       = vectors[base + 3][11:0];
    expected         = vectors[base + 4];
    decision         = expected[31] ? int'(expected[8:0]) : int'(cfg_search_end);
    report_seen      = 1'b0;

    start = 1'b1;
    next_cycle();
    start = 1'b0;
    repeat ($urandom_range(2)) begin
      next_cycle();
    end
    if (pending !== 1'b1) begin
      fail($sformatf("case %0d: pending low after start", number));
    end

    first_cycle = 0;
    for (int n = 0; n < TAPS; n++) begin
      wb_valid = 1'b1;
      for (int a = 0; a < 4; a++) begin
        // masked antennas carry unknown words, which must not reach the report
        if (cfg_mask[a]) begin
          wb_tap[64*a +: 32]      = vectors[base + HEADER + 8*n + 2*a];
          wb_tap[64*a + 32 +: 32] = vectors[base + HEADER + 8*n + 2*a + 1];
        end else begin
          wb_tap[64*a +: 64] = 'x;
        end
      end
      tap_cycle[n] = cycle;
      next_cycle();
      if (fp_valid === 1'b1 && first_cycle == 0) begin
        first_cycle = cycle;
      end
    end
    wb_valid = 1'b0;
    wb_tap   = 'x;

    waited = 0;
    while (!report_seen) begin
      if (fp_valid === 1'b1 && first_cycle == 0) begin
        first_cycle = cycle;
      end
      next_cycle();
      waited++;
      if (waited > 200) begin
        fail($sformatf("case %0d: no report", number));
        return;
      end
    end
    if (first_cycle == 0) begin
      first_cycle = cycle - 1;
    end

    reports++;
    if ({taken_report[17], taken_report[7:0], taken_report[16:8]}
        !== {expected[31], expected[23:16], expected[8:0]}) begin
      fail($sformatf("case %0d: report found %0d index %0d frac %0d, expected found %0d index %0d frac %0d",
                     number, taken_report[17], taken_report[16:8], taken_report[7:0],
                     expected[31], expected[8:0], expected[23:16]));
    end
    if (first_cycle - tap_cycle[decision] > MAX_LATENCY) begin
      fail($sformatf("case %0d: report %0d cycles after tap %0d", number,
                     first_cycle - tap_cycle[decision], decision));
    end
    if (first_cycle - tap_cycle[decision] > latency_max) begin
      latency_max = first_cycle - tap_cycle[decision];
    end

    next_cycle();
    if (pending !== 1'b0 || fp_valid !== 1'b0) begin
      fail($sformatf("case %0d: pending or fp_valid still high after the report", number));
    end
  endtask

  // STIMULUS
  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/east/fp";
    end
    $readmemh({vector_dir, "/fp_cases.hex"}, vectors);
    case_count = vectors[0];
    if ($isunknown(vectors[0]) || case_count < 1 || case_count > MAX_CASES) begin
      $fatal(1, "FAIL rfc_fp_detect: no usable vectors in %s", vector_dir);
    end

    cycle            = 0;
    errors           = 0;
    reports          = 0;
    latency_max      = 0;
    holding          = 1'b0;
    ready_odds       = 4;
    rst_n            = 1'b0;
    test_en          = 1'b0;
    start            = 1'b0;
    wb_valid         = 1'b0;
    wb_tap           = 'x;
    fp_ready         = 1'b0;
    cfg_mask         = 'x;
    cfg_shift        = 'x;
    cfg_noise_start  = 'x;
    cfg_noise_log2   = 'x;
    cfg_search_start = 'x;
    cfg_search_end   = 'x;
    cfg_factor       = 'x;
    repeat (4) begin
      next_cycle();
    end
    rst_n = 1'b1;
    next_cycle();
    if (fp_valid !== 1'b0 || fp_found !== 1'b0 || pending !== 1'b0) begin
      fail("control outputs not cleared by reset");
    end

    // every case with fp_ready always high, then with random backpressure
    for (int number = 0; number < case_count; number++) begin
      run_case(number);
    end
    ready_odds = 1;
    for (int number = 0; number < case_count; number++) begin
      run_case(number);
    end

    // gates shut while idle, and antennas 2 and 3 shut while masked
    repeat (8) begin
      next_cycle();
    end
    gated_edges = 0;
    repeat (100) begin
      next_cycle();
    end
    if (gated_edges != 0) begin
      fail($sformatf("%0d gated clock edges while idle", gated_edges));
    end
    upper_edges = 0;
    run_case(first_case_of_mask(4'h3));
    if (upper_edges != 0) begin
      fail($sformatf("%0d clock edges on masked antennas", upper_edges));
    end

    // reset during the stream and while a report waits
    ready_odds = 0;
    fork
      run_case(0);
      begin
        repeat (150) begin
          @(negedge clk);
        end
        rst_n = 1'b0;
      end
    join_any
    disable fork;
    wb_valid = 1'b0;
    start    = 1'b0;
    holding  = 1'b0;
    next_cycle();
    if (fp_valid !== 1'b0 || pending !== 1'b0) begin
      fail("reset during the stream left fp_valid or pending high");
    end
    rst_n = 1'b1;
    next_cycle();

    fork
      run_case(0);
      begin
        wait (fp_valid === 1'b1);
        repeat (5) begin
          @(negedge clk);
        end
        rst_n = 1'b0;
      end
    join_any
    disable fork;
    wb_valid = 1'b0;
    start    = 1'b0;
    holding  = 1'b0;
    next_cycle();
    if (fp_valid !== 1'b0 || pending !== 1'b0) begin
      fail("reset with a waiting report left fp_valid or pending high");
    end
    rst_n      = 1'b1;
    ready_odds = 2;
    next_cycle();

    // sessions after the resets
    run_case(1);
    run_case(case_count - 1);

    if (errors != 0) begin
      $fatal(1, "FAIL rfc_fp_detect: %0d errors in %0d reports", errors, reports);
    end
    $display("PASS rfc_fp_detect: %0d reports from %0d cases, latest report %0d cycles after its deciding tap",
             reports, case_count, latency_max);
    $finish;
  end

endmodule
