// Unit testbench of the register port and register file across the two asynchronous clocks.
module rfc_regport_tb;

  // Delays are in picoseconds.
  localparam int CFG_HALF      = 2000;
  localparam int CORE_HALF     = 471;
  localparam int RESET_CYCLES  = 16;          // minimum length of either reset, in clk_cfg cycles
  localparam int ACCESS_LIMIT  = 400;         // clk_cfg cycles for one access
  localparam int WATCHDOG_PS   = 1_000_000_000;
  localparam int LANES         = 4;

  localparam logic [5:0] ID             = 6'h00;
  localparam logic [5:0] LANE_MASK      = 6'h01;
  localparam logic [5:0] FRAG_COUNT     = 6'h02;
  localparam logic [5:0] EST_WINDOW     = 6'h03;
  localparam logic [5:0] EST_THRESHOLD  = 6'h04;
  localparam logic [5:0] OUT_SHIFT      = 6'h05;
  localparam logic [5:0] NOISE_WINDOW   = 6'h06;
  localparam logic [5:0] SEARCH_WINDOW  = 6'h07;
  localparam logic [5:0] FP_FACTOR      = 6'h08;
  localparam logic [5:0] STATUS         = 6'h09;
  localparam logic [5:0] LAST_RESIDUAL  = 6'h0a;
  localparam logic [5:0] LAST_MAGNITUDE = 6'h0b;
  localparam logic [5:0] LAST_FP        = 6'h0c;

  // CLOCKS AND RESETS
  logic clk_cfg;
  logic clk_core;
  logic rst_cfg_pin_n;
  logic rst_core_pin_n;
  logic rst_cfg_n;
  logic rst_core_n;
  logic test_en;
  bit   core_clock_run;

  initial begin
    clk_cfg = 1'b0;
    repeat ($urandom_range(3999)) #1;
    forever begin
      #(CFG_HALF) clk_cfg = ~clk_cfg;
    end
  end

  // The core clock wanders by a picosecond now and then, so the phase between the clocks sweeps.
  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_HALF);
      if ($urandom_range(1) != 0) begin
        #1;
      end
      if (core_clock_run) begin
        clk_core = ~clk_core;
      end else begin
        clk_core = 1'b0;
      end
    end
  end

  rfc_reset_sync u_reset_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_pin_n),
    .test_mode (1'b0),
    .rst_n     (rst_cfg_n),
    .sync_n    ()
  );

  rfc_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_pin_n),
    .test_mode (1'b0),
    .rst_n     (rst_core_n),
    .sync_n    ()
  );

  // DUT
  logic        cfg_req;
  logic        cfg_write;
  logic [5:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack_port;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        req_level;
  logic        p_write;
  logic [5:0]  p_addr;
  logic [31:0] p_wdata;
  logic        ack_level;
  logic [31:0] rdata_hold;

  logic [3:0]  mask;
  logic [7:0]  frag_count;
  logic [8:0]  est_window;
  logic [31:0] est_threshold;
  logic [4:0]  out_shift;
  logic [8:0]  noise_start;
  logic [3:0]  noise_log2;
  logic [8:0]  search_start;
  logic [8:0]  search_end;
  logic [11:0] fp_factor;
  logic        busy;
  logic        set_fit_limit;
  logic        set_order;
  logic        set_frame;
  logic        last_est_we;
  logic [15:0] last_residual;
  logic [9:0]  last_delta;
  logic [31:0] last_magnitude;
  logic        last_fp_we;
  logic        last_fp_found;
  logic [8:0]  last_fp_index;
  logic [7:0]  last_fp_frac;

  rfc_cfg_port u_port (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .test_en    (test_en),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack_port),
    .cfg_rdata  (cfg_rdata),
    .req_level  (req_level),
    .p_write    (p_write),
    .p_addr     (p_addr),
    .p_wdata    (p_wdata),
    .ack_level  (ack_level),
    .rdata_hold (rdata_hold)
  );

  // as at the top level
  assign cfg_ack = cfg_ack_port & rst_cfg_n;

  rfc_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .test_en        (test_en),
    .req_level      (req_level),
    .p_write        (p_write),
    .p_addr         (p_addr),
    .p_wdata        (p_wdata),
    .ack_level      (ack_level),
    .rdata_hold     (rdata_hold),
    .mask           (mask),
    .frag_count     (frag_count),
    .est_window     (est_window),
    .est_threshold  (est_threshold),
    .out_shift      (out_shift),
    .noise_start    (noise_start),
    .noise_log2     (noise_log2),
    .search_start   (search_start),
    .search_end     (search_end),
    .fp_factor      (fp_factor),
    .busy           (busy),
    .set_fit_limit  (set_fit_limit),
    .set_order      (set_order),
    .set_frame      (set_frame),
    .last_est_we    (last_est_we),
    .last_residual  (last_residual),
    .last_delta     (last_delta),
    .last_magnitude (last_magnitude),
    .last_fp_we     (last_fp_we),
    .last_fp_found  (last_fp_found),
    .last_fp_index  (last_fp_index),
    .last_fp_frac   (last_fp_frac)
  );

  // REFERENCE
  // Expected read value of every address.
  logic [31:0] model [64];
  int unsigned errors;
  int unsigned accesses;

  task automatic fail(string message);
    errors++;
    $error("%0t ps: %s", $time, message);
  endtask

  function automatic void model_reset();
    for (int a = 0; a < 64; a++) begin
      model[a] = 32'd0;
    end
    model[ID]            = {16'h5246, 8'h01, 8'(LANES)};
    model[LANE_MASK]     = 32'h0000000f;
    model[FRAG_COUNT]    = 32'd1;
    model[NOISE_WINDOW]  = 32'h00050000;
    model[SEARCH_WINDOW] = 32'h01ff0000;
    model[FP_FACTOR]     = 32'h00000040;
    model[STATUS]        = {31'd0, busy};
  endfunction

  function automatic void model_write(logic [5:0] addr, logic [31:0] data);
    case (addr)
      LANE_MASK:     model[addr] = {28'd0, data[3:1], 1'b1};
      FRAG_COUNT:    if (data[7:0] != 8'd0) model[addr] = {24'd0, data[7:0]};
      EST_WINDOW:    model[addr] = (data[8:0] > 9'd447) ? 32'd447 : {23'd0, data[8:0]};
      EST_THRESHOLD: model[addr] = data;
      OUT_SHIFT:     model[addr] = (data[4:0] > 5'd16) ? 32'd16 : {27'd0, data[4:0]};
      NOISE_WINDOW:  model[addr] = {12'd0, (data[19:16] > 4'd8) ? 4'd8 : data[19:16], 7'd0, data[8:0]};
      SEARCH_WINDOW: model[addr] = {7'd0, data[24:16], 7'd0, data[8:0]};
      FP_FACTOR:     model[addr] = {20'd0, data[11:0]};
      STATUS:        model[addr][10:8] = model[addr][10:8] & ~data[10:8];
      default:       ;
    endcase
  endfunction

  // Configuration outputs against the model, while no access runs.
  task automatic check_outputs();
    if ({mask, frag_count, est_window, est_threshold, out_shift}
        !== {model[LANE_MASK][3:0], model[FRAG_COUNT][7:0], model[EST_WINDOW][8:0],
             model[EST_THRESHOLD], model[OUT_SHIFT][4:0]}) begin
      fail("configuration outputs differ from the registers");
    end
    if ({noise_start, noise_log2, search_start, search_end, fp_factor}
        !== {model[NOISE_WINDOW][8:0], model[NOISE_WINDOW][19:16], model[SEARCH_WINDOW][8:0],
             model[SEARCH_WINDOW][24:16], model[FP_FACTOR][11:0]}) begin
      fail("window or factor outputs differ from the registers");
    end
  endtask

  // HOST
  // Drives on the falling edge of clk_cfg. An access ends early, with completed low, when the
  // clk_cfg reset pin falls, since the host shares that reset.
  bit host_busy;

  task automatic host_access(input logic write, input logic [5:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit completed);
    int waited;
    completed = 1'b0;
    rdata     = 'x;
    host_busy = 1'b1;
    @(negedge clk_cfg);
    if (rst_cfg_pin_n !== 1'b1) begin
      host_busy = 1'b0;
      return;
    end
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;

    waited = 0;
    while (cfg_ack !== 1'b1) begin
      @(negedge clk_cfg);
      waited++;
      if (rst_cfg_pin_n !== 1'b1) begin
        cfg_req   = 1'b0;
        cfg_write = 'x;
        cfg_addr  = 'x;
        cfg_wdata = 'x;
        host_busy = 1'b0;
        return;
      end
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("no acknowledge for %s of 0x%02h", write ? "write" : "read", addr));
        cfg_req   = 1'b0;
        host_busy = 1'b0;
        return;
      end
    end
    rdata     = cfg_rdata;
    cfg_req   = 1'b0;
    cfg_write = 'x;
    cfg_addr  = 'x;
    cfg_wdata = 'x;

    waited = 0;
    while (cfg_ack !== 1'b0) begin
      @(negedge clk_cfg);
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail("acknowledge never fell");
        break;
      end
    end
    completed = 1'b1;
    host_busy = 1'b0;
    accesses++;
  endtask

  task automatic write_reg(logic [5:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit          completed;
    host_access(1'b1, addr, data, unused, completed);
    if (!completed) begin
      fail($sformatf("write of 0x%02h did not complete", addr));
    end
    model_write(addr, data);
  endtask

  task automatic read_check(logic [5:0] addr);
    logic [31:0] data;
    bit          completed;
    host_access(1'b0, addr, 'x, data, completed);
    if (!completed) begin
      fail($sformatf("read of 0x%02h did not complete", addr));
    end else if (data !== model[addr]) begin
      fail($sformatf("read 0x%02h gave %08h, expected %08h", addr, data, model[addr]));
    end
  endtask

  task automatic read_value(logic [5:0] addr, output logic [31:0] data);
    bit completed;
    host_access(1'b0, addr, 'x, data, completed);
    if (!completed) begin
      fail($sformatf("read of 0x%02h did not complete", addr));
    end
  endtask

  // MONITORS
  // cfg_ack may only rise while the host holds a request, and control levels are never unknown
  // once the resets have released.
  always @(posedge cfg_ack) begin
    if (cfg_req !== 1'b1) begin
      fail("cfg_ack rose without a request");
    end
  end

  always @(posedge clk_cfg) begin
    if (rst_cfg_n === 1'b1 && $isunknown({cfg_ack, req_level})) begin
      fail("cfg_ack or req_level unknown");
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && $isunknown(ack_level)) begin
      fail("ack_level unknown");
    end
  end

  initial begin
    #(WATCHDOG_PS);
    $fatal(1, "FAIL rfc_regport: watchdog");
  end

  // CORE EVENTS
  // Status sets and debug words, driven on the falling edge of clk_core.
  task automatic core_pulse(int which, logic [31:0] value);
    @(negedge clk_core);
    case (which)
      0: set_fit_limit = 1'b1;
      1: set_order     = 1'b1;
      2: set_frame     = 1'b1;
      3: begin
        last_est_we    = 1'b1;
        last_residual  = value[15:0];
        last_delta     = value[25:16];
        last_magnitude = ~value;
      end
      default: begin
        last_fp_we    = 1'b1;
        last_fp_found = value[31];
        last_fp_index = value[8:0];
        last_fp_frac  = value[23:16];
      end
    endcase
    @(negedge clk_core);
    set_fit_limit = 1'b0;
    set_order     = 1'b0;
    set_frame     = 1'b0;
    last_est_we   = 1'b0;
    last_fp_we    = 1'b0;
    case (which)
      0: model[STATUS][8]    = 1'b1;
      1: model[STATUS][9]    = 1'b1;
      2: model[STATUS][10]   = 1'b1;
      3: begin
        model[LAST_RESIDUAL]  = {6'd0, value[25:16], value[15:0]};
        model[LAST_MAGNITUDE] = ~value;
      end
      default: model[LAST_FP] = {value[31], 7'd0, value[23:16], 7'd0, value[8:0]};
    endcase
  endtask

  task automatic set_busy(logic value);
    @(negedge clk_core);
    busy = value;
    model[STATUS][0] = value;
  endtask

  // RESETS
  task automatic pulse_reset(bit cfg, bit core, int cycles);
    if (cfg) begin
      rst_cfg_pin_n = 1'b0;
    end
    if (core) begin
      rst_core_pin_n = 1'b0;
    end
    repeat (2 * cycles) #(CFG_HALF);
    rst_cfg_pin_n  = 1'b1;
    rst_core_pin_n = 1'b1;
  endtask

  // Write old then new into EST_THRESHOLD with a reset of the chosen domains delay_ps after the
  // new request is offered. Returns the value read back by an access offered at once.
  task automatic write_with_reset(bit cfg, bit core, int delay_ps, int cycles,
                                  logic [31:0] old_value, logic [31:0] new_value,
                                  output logic [31:0] after, output bit completed);
    logic [31:0] unused;
    write_reg(EST_THRESHOLD, old_value);
    fork
      host_access(1'b1, EST_THRESHOLD, new_value, unused, completed);
      begin
        @(negedge clk_cfg);
        repeat (delay_ps) #1;
        pulse_reset(cfg, core, cycles);
      end
    join
    // first access in the first clk_cfg cycle after the pins rise
    read_value(EST_THRESHOLD, after);
  endtask

  // STIMULUS
  logic [31:0] data;
  logic [31:0] old_value;
  logic [31:0] new_value;
  bit          completed;
  int          outcome_new;
  int          outcome_old;
  int          outcome_reset;

  initial begin
    errors         = 0;
    accesses       = 0;
    host_busy      = 1'b0;
    core_clock_run = 1'b1;
    test_en        = 1'b0;
    cfg_req        = 1'b0;
    cfg_write      = 'x;
    cfg_addr       = 'x;
    cfg_wdata      = 'x;
    busy           = 1'b0;
    set_fit_limit  = 1'b0;
    set_order      = 1'b0;
    set_frame      = 1'b0;
    last_est_we    = 1'b0;
    last_fp_we     = 1'b0;
    last_residual  = 'x;
    last_delta     = 'x;
    last_magnitude = 'x;
    last_fp_found  = 'x;
    last_fp_index  = 'x;
    last_fp_frac   = 'x;
    rst_cfg_pin_n  = 1'b0;
    rst_core_pin_n = 1'b0;
    #(RESET_CYCLES * 2 * CFG_HALF);
    rst_cfg_pin_n  = 1'b1;
    rst_core_pin_n = 1'b1;
    model_reset();

    // reset values, offered in the first cycle after reset
    for (int a = 0; a < 64; a++) begin
      read_check(6'(a));
    end
    check_outputs();

    // write rules
    write_reg(LANE_MASK, 32'hffff_fff6);
    read_check(LANE_MASK);
    write_reg(LANE_MASK, 32'h0000_0000);
    read_check(LANE_MASK);
    write_reg(FRAG_COUNT, 32'd255);
    write_reg(FRAG_COUNT, 32'd0);
    read_check(FRAG_COUNT);
    write_reg(FRAG_COUNT, 32'h0000_0100);
    read_check(FRAG_COUNT);
    write_reg(EST_WINDOW, 32'd448);
    read_check(EST_WINDOW);
    write_reg(EST_WINDOW, 32'd447);
    read_check(EST_WINDOW);
    write_reg(EST_WINDOW, 32'h0000_0e05);
    read_check(EST_WINDOW);
    write_reg(OUT_SHIFT, 32'd17);
    read_check(OUT_SHIFT);
    write_reg(OUT_SHIFT, 32'hffff_ff0f);
    read_check(OUT_SHIFT);
    write_reg(NOISE_WINDOW, 32'hffff_ffff);
    read_check(NOISE_WINDOW);
    write_reg(NOISE_WINDOW, 32'h0008_0123);
    read_check(NOISE_WINDOW);
    write_reg(SEARCH_WINDOW, 32'hffff_ffff);
    read_check(SEARCH_WINDOW);
    write_reg(FP_FACTOR, 32'hffff_fabc);
    read_check(FP_FACTOR);
    write_reg(ID, 32'hffff_ffff);
    write_reg(LAST_FP, 32'hffff_ffff);
    write_reg(6'h0d, 32'hffff_ffff);
    write_reg(6'h3f, 32'hffff_ffff);
    for (int a = 0; a < 64; a++) begin
      read_check(6'(a));
    end
    check_outputs();

    // status and debug words from the core
    set_busy(1'b1);
    read_check(STATUS);
    for (int which = 0; which < 5; which++) begin
      core_pulse(which, $urandom);
      read_check(STATUS);
    end
    read_check(LAST_RESIDUAL);
    read_check(LAST_MAGNITUDE);
    read_check(LAST_FP);
    write_reg(STATUS, 32'h0000_0200);
    read_check(STATUS);
    write_reg(STATUS, 32'hffff_ffff);
    read_check(STATUS);
    set_busy(1'b0);
    read_check(STATUS);

    // a set held through a write of one leaves the bit set
    @(negedge clk_core);
    set_frame = 1'b1;
    write_reg(STATUS, 32'h0000_0400);
    @(negedge clk_core);
    set_frame = 1'b0;
    model[STATUS][10] = 1'b1;
    read_check(STATUS);
    write_reg(STATUS, 32'h0000_0400);
    read_check(STATUS);

    // random accesses
    for (int i = 0; i < 1500; i++) begin
      logic [5:0] addr;
      addr = ($urandom_range(3) == 0) ? 6'($urandom_range(63)) : 6'($urandom_range(12));
      if ($urandom_range(1) == 0) begin
        write_reg(addr, $urandom);
      end else begin
        read_check(addr);
      end
      if ($urandom_range(15) == 0) begin
        core_pulse($urandom_range(4), $urandom);
      end
      if ($urandom_range(31) == 0) begin
        set_busy(1'($urandom_range(1)));
      end
    end
    check_outputs();

    // clk_cfg reset across every part of a write; the write is whole or absent
    outcome_new = 0;
    outcome_old = 0;
    for (int delay = 0; delay < 24000; delay += 397) begin
      old_value = $urandom;
      new_value = ~old_value;
      write_with_reset(1'b1, 1'b0, delay, RESET_CYCLES + (delay % 3), old_value, new_value,
                       data, completed);
      if (data === new_value) begin
        outcome_new++;
        model[EST_THRESHOLD] = new_value;
      end else if (data === old_value) begin
        outcome_old++;
      end else begin
        fail($sformatf("clk_cfg reset %0d ps into a write left %08h, neither %08h nor %08h",
                       delay, data, old_value, new_value));
      end
    end
    for (int a = 0; a < 13; a++) begin
      read_check(6'(a));
    end

    // core reset across every part of a write; the access completes and is whole
    outcome_reset = 0;
    for (int delay = 0; delay < 24000; delay += 311) begin
      old_value = $urandom;
      new_value = ~old_value;
      write_with_reset(1'b0, 1'b1, delay, RESET_CYCLES + (delay % 3), old_value, new_value,
                       data, completed);
      if (!completed) begin
        fail($sformatf("write with a core reset %0d ps in never completed", delay));
      end
      model_reset();
      model[STATUS][0] = busy;
      if (data === new_value) begin
        outcome_new++;
        model[EST_THRESHOLD] = new_value;
      end else if (data === 32'd0) begin
        outcome_reset++;
      end else begin
        fail($sformatf("core reset %0d ps into a write left %08h", delay, data));
      end
    end
    for (int a = 0; a < 13; a++) begin
      read_check(6'(a));
    end
    check_outputs();

    // both resets together
    for (int delay = 0; delay < 24000; delay += 1499) begin
      old_value = $urandom;
      new_value = ~old_value;
      write_with_reset(1'b1, 1'b1, delay, RESET_CYCLES, old_value, new_value, data, completed);
      model_reset();
      model[STATUS][0] = busy;
      if (data === new_value) begin
        model[EST_THRESHOLD] = new_value;
      end else if (data !== 32'd0) begin
        fail($sformatf("both resets %0d ps into a write left %08h", delay, data));
      end
    end
    for (int a = 0; a < 13; a++) begin
      read_check(6'(a));
    end

    // clk_cfg reset after the core has seen the request but before it has taken the payload:
    // clk_core stops at that point, so the core takes the payload after the reset
    write_reg(EST_THRESHOLD, 32'h0f0f_0f0f);
    fork
      host_access(1'b1, EST_THRESHOLD, 32'hf0f0_f0f0, data, completed);
      begin
        wait (u_regs.u_sync_req.q === 1'b1);
        core_clock_run = 1'b0;
        @(negedge clk_cfg);
        pulse_reset(1'b1, 1'b0, RESET_CYCLES);
        core_clock_run = 1'b1;
      end
    join
    model[EST_THRESHOLD] = 32'hf0f0_f0f0;
    read_check(EST_THRESHOLD);

    // clk_cfg reset while the core holds its acknowledge: clk_core stops with ack_level high,
    // and the next access must wait for the acknowledge to fall
    write_reg(FP_FACTOR, 32'h0000_0123);
    fork
      host_access(1'b1, EST_THRESHOLD, 32'h1234_5678, data, completed);
      begin
        wait (ack_level === 1'b1);
        core_clock_run = 1'b0;
        @(negedge clk_cfg);
        pulse_reset(1'b1, 1'b0, RESET_CYCLES);
      end
    join
    fork
      host_access(1'b0, FP_FACTOR, 'x, data, completed);
      begin
        repeat (60) begin
          @(negedge clk_cfg);
          if (cfg_ack === 1'b1 || req_level === 1'b1) begin
            fail("request issued while the core still held its acknowledge");
          end
        end
        core_clock_run = 1'b1;
      end
    join
    model[EST_THRESHOLD] = 32'h1234_5678;
    model[FP_FACTOR]     = 32'h0000_0123;
    if (!completed || data !== 32'h0000_0123) begin
      fail($sformatf("read after the held acknowledge gave %08h", data));
    end
    for (int a = 0; a < 13; a++) begin
      read_check(6'(a));
    end

    if (outcome_new == 0 || outcome_old == 0 || outcome_reset == 0) begin
      fail($sformatf("reset sweeps missed an outcome: new %0d, old %0d, reset %0d",
                     outcome_new, outcome_old, outcome_reset));
    end
    if (errors != 0) begin
      $fatal(1, "FAIL rfc_regport: %0d errors in %0d accesses", errors, accesses);
    end
    $display("PASS rfc_regport: %0d accesses; writes hit by a reset: %0d done, %0d not done, %0d cleared by the core reset",
             accesses, outcome_new, outcome_old, outcome_reset);
    $finish;
  end

endmodule
