// Reset release: a correlator holds tap 0 of fragment 0 on the bus through a core reset, and the
// reset pin rises 100 ps before a clk_core edge. Each case makes one flop of the release resolve
// one edge later than usual, as a metastable first stage or a slow release can, and checks that
// the logic leaves reset no later than the port opens, that the block takes exactly the beats that
// transfer at the port, and that the one-fragment session gives its CIR and report with STATUS
// clear.
`timescale 1ns / 1ps

// The flops that each case holds back, and the edge after the pin's release at which each rises.
`ifndef RFC_LOGIC_NODE
`define RFC_LOGIC_NODE u_dut.u_rst_core.stage1
`endif
`ifndef RFC_LOGIC_EDGE
`define RFC_LOGIC_EDGE 0
`endif
`ifndef RFC_PORT_NODE
`define RFC_PORT_NODE u_dut.u_port_release.port_q
`endif
`ifndef RFC_PORT_EDGE
`define RFC_PORT_EDGE 2
`endif

module rfc_reset_release_tb;

  localparam int PEAK_TAP = 480;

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

  int errors = 0;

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
  // Antenna 0 carries one impulse at PEAK_TAP.
  function automatic logic [127:0] beat(input int tap);
    logic [127:0] data;
    data = '0;
    if (tap == PEAK_TAP) begin
      data[15:0]  = 16'd1000;
      data[31:16] = -16'sd500;
    end
    return data;
  endfunction

  // CYCLE MONITOR
  // Inputs change on the falling edge, and 100 ps later every value that the next rising edge
  // acts on is settled. The bus transfers at that edge when cor_valid and cor_ready are both high,
  // and the input buffer takes a beat when it pushes while the logic is out of reset.
  int  transfers;
  int  taken;
  int  cir_beats;
  int  reports;
  int  peak_beat;
  logic report_found;
  logic [8:0] report_index;
  bit  monitor_on = 1'b0;

  always @(negedge clk_core) begin
    #0.1;
    if (monitor_on) begin
      if (u_dut.port_rst_n && !u_dut.rst_n) begin
        $display("ERROR the ports open while the logic is held in reset");
        errors++;
      end
      if ((cor_valid && cor_ready) != (u_dut.u_ingest.u_buffer.push && u_dut.rst_n)) begin
        $display("ERROR transfer %0b at the port, beat taken %0b", cor_valid && cor_ready,
               u_dut.u_ingest.u_buffer.push && u_dut.rst_n);
        errors++;
      end
      if (!u_dut.port_rst_n && (u_dut.cir_valid_out || u_dut.fp_valid_detect)) begin
        $display("ERROR an east unit holds a valid beat while its port is closed");
        errors++;
      end
      transfers += int'(cor_valid && cor_ready);
      taken     += int'(u_dut.u_ingest.u_buffer.push && u_dut.rst_n);
      if (cir_valid && cir_ready) begin
        if (cir_last != (cir_beats == 511)) begin
          $display("ERROR cir_last %0b on beat %0d", cir_last, cir_beats);
          errors++;
        end
        if (cir_data[31:0] != '0) begin
          peak_beat = cir_beats;
        end
        cir_beats++;
      end
      if (fp_valid && fp_ready) begin
        reports++;
        report_found = fp_found;
        report_index = fp_index;
      end
    end
  end

  // CASES
  // 0: every flop releases as usual.
  // 1: the logic synchronizer's first stage resolves one edge late.
  // 2: the port flop rises one edge late.
  task automatic run_case(input int which, input string name);
    logic [31:0] rdata;
    int          tap;
    int          case_errors;
    int          logic_edge;
    int          port_edge;

    case_errors = errors;
    transfers = 0;
    taken = 0;
    cir_beats = 0;
    reports = 0;
    peak_beat = -1;
    report_found = 1'b0;
    report_index = '0;
    logic_edge = -1;
    port_edge = -1;

    // Both resets low for 100 ns, with the correlator holding tap 0 of fragment 0.
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    cor_valid  = 1'b1;
    cor_first  = 1'b1;
    cor_frag   = 8'd0;
    cor_data   = beat(0);
    monitor_on = 1'b1;
    #100;
    rst_cfg_n = 1'b1;

    fork
      // The core pin rises 100 ps before edge E0.
      begin
        @(negedge clk_core);
        #0.3715;
        if (which == 1) begin
          force `RFC_LOGIC_NODE = 1'b0;
        end else if (which == 2) begin
          force `RFC_PORT_NODE = 1'b0;
        end
        rst_core_n = 1'b1;
        // Edge e is the first that sees the logic out of reset, or the port open, when the
        // value just before it is high.
        for (int e = 0; e < 8; e++) begin
          if (logic_edge < 0 && u_dut.rst_n) begin
            logic_edge = e;
          end
          if (port_edge < 0 && u_dut.port_rst_n) begin
            port_edge = e;
          end
          @(posedge clk_core);
          #0.2;
          if (which == 1 && e == `RFC_LOGIC_EDGE) begin
            release `RFC_LOGIC_NODE;
          end else if (which == 2 && e == `RFC_PORT_EDGE) begin
            release `RFC_PORT_NODE;
          end
          #0.3;
        end
      end
      // The correlator moves to the next tap after each transfer, from the reset on.
      begin
        tap = 0;
        while (tap < 512) begin
          #0.05;
          if (cor_valid && cor_ready) begin
            tap++;
          end
          @(negedge clk_core);
          cor_valid = (tap < 512);
          cor_first = (tap == 0);
          cor_data  = beat(tap);
        end
      end
    join

    fork
      wait (cir_beats == 512 && reports == 1);
      #100us;
    join_any
    disable fork;
    repeat (20) @(posedge clk_core);
    monitor_on = 1'b0;

    if (transfers != 512 || taken != 512) begin
      $display("ERROR %0d transfers at the port and %0d beats taken, expected 512 each", transfers, taken);
      errors++;
    end
    if (cir_beats != 512 || peak_beat != PEAK_TAP) begin
      $display("ERROR %0d CIR beats with antenna 0's impulse at beat %0d", cir_beats, peak_beat);
      errors++;
    end
    if (reports != 1 || !report_found || report_index != 9'(PEAK_TAP)) begin
      $display("ERROR %0d reports, found %0b index %0d", reports, report_found, report_index);
      errors++;
    end
    // The held flop delays its own release by one edge, so the case is not vacuous, and the port
    // never opens before the logic.
    if (logic_edge != 2 + int'(which == 1) || port_edge < logic_edge + int'(which == 2)) begin
      $display("ERROR logic out of reset from edge E0+%0d and port open from E0+%0d", logic_edge, port_edge);
      errors++;
    end
    cfg_access(1'b0, 6'h09, '0, rdata);
    if (rdata != 32'd0) begin
      $display("ERROR STATUS %h after the session", rdata);
      errors++;
    end
    if (errors == case_errors) begin
      $display("ok case %0d, %s: logic from E0+%0d, port from E0+%0d, %0d transfers, %0d taken, %0d CIR beats, %0d reports",
               which, name, logic_edge, port_edge, transfers, taken, cir_beats, reports);
    end else begin
      $display("FAIL case %0d, %s: logic from E0+%0d, port from E0+%0d, %0d transfers, %0d taken, %0d CIR beats, %0d reports",
               which, name, logic_edge, port_edge, transfers, taken, cir_beats, reports);
    end
  endtask

  initial begin
    run_case(0, "usual release");
    run_case(1, "logic synchronizer one edge late");
    run_case(2, "port flop one edge late");
    if (errors == 0) begin
      $display("PASS reset release: no beat lost or taken twice in three release orders");
    end else begin
      $display("FAIL reset release: %0d errors", errors);
    end
    $finish;
  end

endmodule
