// Smoke test of the integrated top: one three-fragment session of late impulses, back to back.
`timescale 1ns / 1ps

module rfc_top_smoke_tb;

  localparam int FRAGMENTS = 3;
  localparam int SHIFT     = 2;
  localparam int PEAK_TAP  = 480;
  localparam int WINDOW    = 447;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n  = 1'b0;

  always #0.4715 clk_core = ~clk_core;
  always #2.0 clk_cfg = ~clk_cfg;

  // PORTS
  logic         cor_valid = 1'b0;
  logic         cor_ready;
  logic [127:0] cor_data = '0;
  logic         cor_first = 1'b0;
  logic [7:0]   cor_frag = '0;
  logic [15:0]  cor_phase = '0;
  logic [15:0]  cor_drift = '0;
  logic         cir_valid;
  logic         cir_ready = 1'b1;
  logic [127:0] cir_data;
  logic         cir_last;
  logic         fp_valid;
  logic         fp_ready = 1'b1;
  logic         fp_found;
  logic [8:0]   fp_index;
  logic [7:0]   fp_frac;
  logic         cfg_req = 1'b0;
  logic         cfg_ack;
  logic         cfg_write = 1'b0;
  logic [5:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;

  rfc_top u_dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out),
    .cor_valid  (cor_valid),
    .cor_ready  (cor_ready),
    .cor_data   (cor_data),
    .cor_first  (cor_first),
    .cor_frag   (cor_frag),
    .cor_phase  (cor_phase),
    .cor_drift  (cor_drift),
    .cir_valid  (cir_valid),
    .cir_ready  (cir_ready),
    .cir_data   (cir_data),
    .cir_last   (cir_last),
    .fp_valid   (fp_valid),
    .fp_ready   (fp_ready),
    .fp_found   (fp_found),
    .fp_index   (fp_index),
    .fp_frac    (fp_frac),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata)
  );

  // CYCLE COUNT
  longint cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // REGISTER ACCESS
  task automatic cfg_access(input logic write, input logic [5:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge clk_cfg);
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    while (!cfg_ack) begin
      @(negedge clk_cfg);
    end
    rdata   = cfg_rdata;
    cfg_req = 1'b0;
    while (cfg_ack) begin
      @(negedge clk_cfg);
    end
  endtask

  // TEST DATA
  // Antenna a carries one impulse at PEAK_TAP + 10 a, so every lane can be told apart.
  function automatic logic [127:0] beat(input int tap);
    logic [127:0] data;
    data = '0;
    for (int a = 0; a < 4; a++) begin
      if (tap == PEAK_TAP + 10 * a) begin
        data[32*a +: 16]      = 16'(1000 * (a + 1));
        data[32*a + 16 +: 16] = 16'(-500 * (a + 1));
      end
    end
    return data;
  endfunction

  // CORRELATOR
  longint first_accept [FRAGMENTS];
  longint last_accept;

  // Inputs change on the falling edge, so every simulator sees them settled at the rising edge.
  task automatic send_fragment(input int k);
    for (int tap = 0; tap < 512; tap++) begin
      @(negedge clk_core);
      cor_valid = 1'b1;
      cor_first = (tap == 0);
      cor_frag  = 8'(k);
      cor_data  = beat(tap);
      #0.1;
      while (!cor_ready) begin
        @(negedge clk_core);
        #0.1;
      end
      if (tap == 0) begin
        first_accept[k] = cycle;
      end
      last_accept = cycle;
      @(posedge clk_core);
    end
    @(negedge clk_core);
    cor_valid = 1'b0;
    cor_first = 1'b0;
  endtask

  // EAST MONITORS
  int          cir_beats = 0;
  int          errors = 0;
  longint      report_cycle = 0;
  logic        report_found;
  logic [8:0]  report_index;
  logic [7:0]  report_frac;
  logic [15:0] peak_i [4];
  logic [15:0] peak_q [4];

  always @(negedge clk_core) begin
    if (rst_core_n && cir_valid && cir_ready) begin
      if (cir_last != (cir_beats == 511)) begin
        $error("cir_last %0b on beat %0d", cir_last, cir_beats);
        errors++;
      end
      for (int a = 0; a < 4; a++) begin
        if (cir_beats == PEAK_TAP + 10 * a) begin
          peak_i[a] = cir_data[32*a +: 16];
          peak_q[a] = cir_data[32*a + 16 +: 16];
        end else if (cir_data[32*a +: 32] != '0) begin
          $error("antenna %0d tap %0d not zero: %h", a, cir_beats, cir_data[32*a +: 32]);
          errors++;
        end
      end
      cir_beats++;
    end
    if (rst_core_n && fp_valid && fp_ready) begin
      report_cycle = cycle;
      report_found = fp_found;
      report_index = fp_index;
      report_frac  = fp_frac;
    end
  end

  // RESET CHECK
  task automatic check_known(input string when);
    if ($isunknown({cor_ready, cir_valid, cir_last, fp_valid, fp_found, cfg_ack})) begin
      $error("control output unknown %s", when);
      errors++;
    end
  endtask

  // SEQUENCE
  logic [31:0] rdata;
  real         expected;
  real         measured;

  initial begin
    #100;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    repeat (4) @(posedge clk_core);
    check_known("after reset");

    cfg_access(1'b1, 6'h02, FRAGMENTS, rdata);
    cfg_access(1'b1, 6'h05, SHIFT, rdata);
    cfg_access(1'b1, 6'h03, WINDOW, rdata);

    fork
      begin
        for (int k = 0; k < FRAGMENTS; k++) begin
          send_fragment(k);
        end
      end
      begin
        wait (cir_beats == 512 && report_cycle != 0);
      end
      begin
        #200us;
        $error("timeout: %0d CIR beats, report cycle %0d", cir_beats, report_cycle);
        errors++;
      end
    join_any
    wait (cir_beats == 512 && report_cycle != 0 || errors != 0);
    repeat (20) @(posedge clk_core);

    // RESULTS
    // The noise window holds no signal, so the threshold is zero and the fraction saturates.
    if (!report_found || report_index != 9'(PEAK_TAP) || report_frac != 8'd255) begin
      $error("report found %0b index %0d frac %0d", report_found, report_index, report_frac);
      errors++;
    end
    for (int a = 0; a < 4; a++) begin
      expected = FRAGMENTS * 1.6468 * 1000.0 * (a + 1) / (1 << SHIFT);
      measured = $itor($signed(peak_i[a]));
      if (measured < 0.98 * expected || measured > 1.02 * expected) begin
        $error("antenna %0d peak I %0d, expected about %0d", a, $signed(peak_i[a]), $rtoi(expected));
        errors++;
      end
      measured = $itor($signed(peak_q[a]));
      if (measured > -0.49 * expected || measured < -0.51 * expected) begin
        $error("antenna %0d peak Q %0d, expected about %0d", a, $signed(peak_q[a]), -$rtoi(expected / 2));
        errors++;
      end
    end
    cfg_access(1'b0, 6'h09, '0, rdata);
    if (rdata != 32'd0) begin
      $error("STATUS %h after the session", rdata);
      errors++;
    end
    cfg_access(1'b0, 6'h0C, '0, rdata);
    if (rdata != {1'b1, 7'd0, report_frac, 7'd0, report_index}) begin
      $error("LAST_FP %h", rdata);
      errors++;
    end

    $display("FIGURE fragment_cycles %0d", first_accept[FRAGMENTS-1] - first_accept[FRAGMENTS-2]);
    $display("FIGURE report_cycles %0d", report_cycle - last_accept);
    if (errors == 0) begin
      $display("PASS rfc_top smoke test");
    end else begin
      $display("FAIL rfc_top smoke test: %0d errors", errors);
    end
    $finish;
  end

endmodule
