// Unit testbench of the CIR output with four accumulator SRAMs behind their wrappers.
module rfc_output_tb;

  localparam int TAPS          = 512;
  localparam int WORDS         = 256;
  localparam int FIRST_LATENCY = 10;
  localparam int WATCHDOG      = 400000;

  // DUT AND ACCUMULATORS
  logic         clk;
  logic         rst_n;
  logic         test_en;
  logic [3:0]   cfg_mask;
  logic [4:0]   cfg_shift;
  logic         start;
  logic         acc_req;
  logic [7:0]   acc_addr;
  logic         acc_rvalid;
  logic [511:0] acc_rdata;
  logic         cir_valid;
  logic         cir_ready;
  logic [127:0] cir_data;
  logic         cir_last;
  logic         pending;

  logic         fill;          // testbench owns the SRAM ports
  logic         fill_req;
  logic [7:0]   fill_addr;
  logic [511:0] fill_data;
  logic [3:0]   ram_rvalid;

  rfc_output dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .cfg_mask   (cfg_mask),
    .cfg_shift  (cfg_shift),
    .start      (start),
    .acc_req    (acc_req),
    .acc_addr   (acc_addr),
    .acc_rvalid (acc_rvalid),
    .acc_rdata  (acc_rdata),
    .cir_valid  (cir_valid),
    .cir_ready  (cir_ready),
    .cir_data   (cir_data),
    .cir_last   (cir_last),
    .pending    (pending)
  );

  for (genvar a = 0; a < 4; a++) begin : g_acc
    rfc_sram u_acc (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (test_en),
      .req     (fill ? fill_req : acc_req),
      .write   (fill),
      .addr    (fill ? fill_addr : acc_addr),
      .wdata   (fill_data[128*a +: 128]),
      .rvalid  (ram_rvalid[a]),
      .rdata   (acc_rdata[128*a +: 128])
    );
  end

  assign acc_rvalid = ram_rvalid[0];

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // CLOCK GATES
  // Edges of every gated clock, and of those that serve antennas 2 and 3 alone.
  logic        gated_clock;
  logic        upper_clock;
  logic [15:0] slot_clocks;
  int unsigned gated_edges;
  int unsigned upper_edges;

  for (genvar e = 0; e < 8; e++) begin : g_slot_clock
    assign slot_clocks[2*e]     = dut.g_slot[e].g_pair[0].gclk_slot;
    assign slot_clocks[2*e + 1] = dut.g_slot[e].g_pair[1].gclk_slot;
  end

  assign upper_clock = dut.g_antenna[2].gclk_low | dut.g_antenna[2].gclk_high
                     | dut.g_antenna[3].gclk_low | dut.g_antenna[3].gclk_high
                     | slot_clocks[1] | slot_clocks[3] | slot_clocks[5] | slot_clocks[7]
                     | slot_clocks[9] | slot_clocks[11] | slot_clocks[13] | slot_clocks[15];
  assign gated_clock = upper_clock | (|slot_clocks)
                     | dut.g_antenna[0].gclk_low | dut.g_antenna[0].gclk_high
                     | dut.g_antenna[1].gclk_low | dut.g_antenna[1].gclk_high
                     | dut.g_antenna[0].gclk_shift | dut.g_antenna[1].gclk_shift
                     | dut.g_antenna[2].gclk_shift | dut.g_antenna[3].gclk_shift
                     | dut.gclk_count | dut.gclk_addr
                     | dut.g_out[0].gclk_out | dut.g_out[1].gclk_out;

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

  // REFERENCE
  logic [31:0] acc_i [4][TAPS];
  logic [31:0] acc_q [4][TAPS];

  function automatic logic [15:0] reference_shift(logic [31:0] value, int shift);
    longint v;
    v = longint'(signed'(value));
    if (shift > 0) begin
      v = (v + (longint'(1) << (shift - 1))) >>> shift;
    end
    if (v > 32767) begin
      v = 32767;
    end
    if (v < -32768) begin
      v = -32768;
    end
    return 16'(v);
  endfunction

  function automatic logic [127:0] expected_beat(int n);
    logic [127:0] beat;
    for (int a = 0; a < 4; a++) begin
      if (cfg_mask[a]) begin
        beat[32*a +: 32] = {reference_shift(acc_q[a][n], int'(cfg_shift)),
                            reference_shift(acc_i[a][n], int'(cfg_shift))};
      end else begin
        beat[32*a +: 32] = 32'd0;
      end
    end
    return beat;
  endfunction

  // SCOREBOARD
  // Inputs change and outputs are sampled on the falling edge; cir_ready set here is sampled at
  // the next rising edge.
  int unsigned cycle;
  int unsigned errors;
  int unsigned beats;
  int unsigned reads;
  int unsigned ready_odds;     // cir_ready high with odds ready_odds in 8
  int unsigned stall_left;
  int unsigned start_cycle;
  int unsigned first_cycle;
  int unsigned last_cycle;
  bit          checking;
  bit          holding;
  logic [128:0] held;

  task automatic fail(string message);
    errors++;
    $error("cycle %0d: %s (valid %b last %b pending %b beats %0d rst_n %b)", cycle, message, cir_valid, cir_last, pending, beats, rst_n);
  endtask

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    if (cycle > WATCHDOG) begin
      $fatal(1, "FAIL rfc_output: watchdog at cycle %0d", cycle);
    end

    if (rst_n === 1'b1 && $isunknown({cir_valid, cir_last, acc_req, pending})) begin
      fail("control output unknown");
    end
    if (acc_req === 1'b1 && !fill) begin
      reads++;
      if (pending !== 1'b1) begin
        fail("read issued outside a stream");
      end
    end

    if (holding && (cir_valid !== 1'b1 || {cir_last, cir_data} !== held)) begin
      fail("beat changed before it was taken");
    end
    if (cir_valid === 1'b1 && pending !== 1'b1) begin
      fail("beat offered while pending is low");
    end

    if (stall_left > 0) begin
      stall_left--;
      cir_ready = 1'b0;
    end else begin
      cir_ready = ($urandom_range(7) < ready_odds);
    end
    holding = (cir_valid === 1'b1) && !cir_ready;
    held    = {cir_last, cir_data};

    if (checking && cir_valid === 1'b1 && cir_ready) begin
      if (beats == 0) begin
        first_cycle = cycle;
      end
      if (beats >= TAPS) begin
        fail("beat after the last tap");
      end else begin
        if (cir_data !== expected_beat(beats)) begin
          fail($sformatf("tap %0d: got %h, expected %h", beats, cir_data, expected_beat(beats)));
        end
        if (cir_last !== (beats == TAPS - 1)) begin
          fail($sformatf("tap %0d: cir_last %b", beats, cir_last));
        end
      end
      beats++;
      last_cycle = cycle;
    end
  endtask

  // Random accumulator contents, written through the SRAM ports.
  task automatic load_accumulators(int style);
    logic [31:0] value;
    int          bit_shift;
    fill = 1'b1;
    for (int a = 0; a < 4; a++) begin
      for (int n = 0; n < TAPS; n++) begin
        for (int part = 0; part < 2; part++) begin
          case ((style == 0) ? $urandom_range(5) : style)
            0:       value = $urandom;
            1:       value = 32'($signed($urandom_range(65535)) - 32768);
            2:       value = 32'($urandom_range(7)) << ($urandom_range(31));
            3:       value = ($urandom_range(1) != 0) ? 32'h8000_0000 : 32'h7fff_ffff;
            4:       value = 32'($signed($urandom_range(255)) - 128) << $urandom_range(16);
            default: begin
              // ties of the rounding at a random shift
              bit_shift = $urandom_range(16);
              value     = (32'($urandom_range(255)) - 32'd128) << bit_shift;
              if (bit_shift > 0) begin
                value = value + (32'd1 << (bit_shift - 1));
              end
            end
          endcase
          if (part == 0) begin
            acc_i[a][n] = value;
          end else begin
            acc_q[a][n] = value;
          end
        end
      end
    end
    for (int w = 0; w < WORDS; w++) begin
      fill_req  = 1'b1;
      fill_addr = 8'(w);
      for (int a = 0; a < 4; a++) begin
        fill_data[128*a +: 128] = {acc_q[a][2*w + 1], acc_i[a][2*w + 1], acc_q[a][2*w], acc_i[a][2*w]};
      end
      next_cycle();
    end
    fill_req = 1'b0;
    repeat (4) begin
      next_cycle();
    end
    fill = 1'b0;
    next_cycle();
  endtask

  // One stream with the given mask, shift and backpressure. Returns once the last beat is taken.
  task automatic run_stream(logic [3:0] mask, int shift, int odds);
    int waited;
    cfg_mask   = mask;
    cfg_shift  = 5'(shift);
    ready_odds = odds;
    beats      = 0;
    reads      = 0;
    checking   = 1'b1;
    streams++;

    start = 1'b1;
    start_cycle = cycle;
    next_cycle();
    start = 1'b0;

    waited = 0;
    while (pending === 1'b1 || beats == 0) begin
      if (ready_odds > 0 && ready_odds < 8 && $urandom_range(99) == 0) begin
        stall_left = $urandom_range(40);
      end
      next_cycle();
      waited++;
      if (waited > 20000) begin
        fail("stream never ended");
        return;
      end
    end
    repeat (12) begin
      next_cycle();
    end
    checking = 1'b0;

    if (beats != TAPS) begin
      fail($sformatf("stream of %0d beats", beats));
    end
    if (reads != WORDS) begin
      fail($sformatf("%0d reads for one stream", reads));
    end
    if (cir_valid !== 1'b0 || pending !== 1'b0) begin
      fail("cir_valid or pending high after the stream");
    end
  endtask

  // STIMULUS
  int unsigned full_rate_cycles;
  int unsigned first_latency;
  int unsigned streams;

  initial begin
    cycle      = 0;
    errors     = 0;
    streams    = 0;
    beats      = 0;
    reads      = 0;
    stall_left = 0;
    checking   = 1'b0;
    holding    = 1'b0;
    ready_odds = 8;
    rst_n      = 1'b0;
    test_en    = 1'b0;
    start      = 1'b0;
    fill       = 1'b0;
    fill_req   = 1'b0;
    fill_addr  = '0;
    fill_data  = '0;
    cir_ready  = 1'b0;
    cfg_mask   = 'x;
    cfg_shift  = 'x;
    repeat (4) begin
      next_cycle();
    end
    rst_n = 1'b1;
    next_cycle();
    if (cir_valid !== 1'b0 || cir_last !== 1'b0 || pending !== 1'b0 || acc_req !== 1'b0) begin
      fail("control outputs not cleared by reset");
    end

    // full rate
    load_accumulators(0);
    run_stream(4'hf, 0, 8);
    full_rate_cycles = last_cycle - start_cycle;
    first_latency    = first_cycle - start_cycle;
    if (first_latency > FIRST_LATENCY) begin
      fail($sformatf("first beat %0d cycles after start", first_latency));
    end
    if (full_rate_cycles > TAPS + FIRST_LATENCY) begin
      fail($sformatf("full-rate stream took %0d cycles, first beat at %0d", full_rate_cycles, first_latency));
    end

    // shifts, masks and backpressure
    for (int shift = 0; shift <= 16; shift++) begin
      load_accumulators(shift % 7);
      run_stream(4'($urandom_range(15)) | 4'h1, shift, 1 + (shift % 8));
    end
    load_accumulators(0);
    run_stream(4'h1, 5, 3);
    run_stream(4'h3, 16, 8);
    run_stream(4'h5, 1, 6);
    run_stream(4'hf, 15, 1);

    // gates shut while idle, and antennas 2 and 3 shut while masked
    gated_edges = 0;
    repeat (100) begin
      next_cycle();
    end
    if (gated_edges != 0) begin
      fail($sformatf("%0d gated clock edges while idle", gated_edges));
    end
    upper_edges = 0;
    run_stream(4'h3, 4, 4);
    if (upper_edges != 0) begin
      fail($sformatf("%0d clock edges on masked antennas", upper_edges));
    end

    // reset while a beat is held back, then a clean stream
    cfg_mask   = 4'hf;
    cfg_shift  = 5'd3;
    ready_odds = 0;
    start = 1'b1;
    next_cycle();
    start = 1'b0;
    repeat (30) begin
      next_cycle();
    end
    if (cir_valid !== 1'b1) begin
      fail("no beat waiting before the reset");
    end
    rst_n   = 1'b0;
    holding = 1'b0;
    next_cycle();
    if (cir_valid !== 1'b0 || pending !== 1'b0 || acc_req !== 1'b0) begin
      fail("reset left cir_valid, pending or acc_req high");
    end
    repeat (3) begin
      next_cycle();
    end
    rst_n = 1'b1;
    next_cycle();
    run_stream(4'hf, 3, 5);

    if (errors != 0) begin
      $fatal(1, "FAIL rfc_output: %0d errors", errors);
    end
    $display("PASS rfc_output: %0d streams, first beat %0d cycles after start, 512 beats in %0d cycles at full rate",
             streams, first_latency, full_rate_cycles);
    $finish;
  end

endmodule
