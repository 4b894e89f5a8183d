`timescale 1ns/1ps

// A design built outside the repository root passes the folder of its own case files.
`ifndef RFC_CASE_DIR
`define RFC_CASE_DIR "tests/cases"
`endif

module rfc_tb;

  // CONSTANTS
  localparam int TAPS             = 512;
  localparam int WORD_LIMIT       = 1 << 20;
  localparam int CASE_LIMIT       = 32;
  localparam int FRAGMENT_LIMIT   = 4096;
  localparam int OUTPUT_LIMIT     = 256;
  localparam int COMPLETION_LIMIT = 64;
  localparam int ERROR_LIMIT      = 10;
  localparam int REPORT_LIMIT     = 850;

  localparam logic [31:0] CASE_MAGIC = 32'h5246_4331;
  localparam logic [31:0] CASE_END   = 32'h5246_4345;

  localparam logic [5:0] REG_ID             = 6'h00;
  localparam logic [5:0] REG_LANE_MASK      = 6'h01;
  localparam logic [5:0] REG_FRAG_COUNT     = 6'h02;
  localparam logic [5:0] REG_EST_WINDOW     = 6'h03;
  localparam logic [5:0] REG_EST_THRESHOLD  = 6'h04;
  localparam logic [5:0] REG_OUT_SHIFT      = 6'h05;
  localparam logic [5:0] REG_NOISE_WINDOW   = 6'h06;
  localparam logic [5:0] REG_SEARCH_WINDOW  = 6'h07;
  localparam logic [5:0] REG_FP_FACTOR      = 6'h08;
  localparam logic [5:0] REG_STATUS         = 6'h09;
  localparam logic [5:0] REG_LAST_RESIDUAL  = 6'h0A;
  localparam logic [5:0] REG_LAST_MAGNITUDE = 6'h0B;
  localparam logic [5:0] REG_LAST_FP        = 6'h0C;

  localparam logic [31:0] STATUS_BUSY      = 32'h0000_0001;
  localparam logic [31:0] STATUS_FIT_LIMIT = 32'h0000_0100;
  localparam logic [31:0] STATUS_ORDER     = 32'h0000_0200;
  localparam logic [31:0] STATUS_FRAME     = 32'h0000_0400;
  localparam logic [31:0] STATUS_STICKY    = 32'h0000_0700;

  localparam real RESET_MIN_NS = 64.0;
  localparam real CFG_PERIOD_NS = 4.0;
  localparam real CFG_PHASE_NS = 1.1;

  // PORTS
  logic         clk_core   = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         clk_cfg    = 1'b0;
  logic         rst_cfg_n  = 1'b1;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [15:0]  scan_in    = '0;
  logic [15:0]  scan_out;

  logic         cor_valid = 1'b0;
  logic         cor_ready;
  logic [127:0] cor_data  = '0;
  logic         cor_first = 1'b0;
  logic [7:0]   cor_frag  = '0;
  logic [15:0]  cor_phase = '0;
  logic [15:0]  cor_drift = '0;

  logic         cir_valid;
  logic         cir_ready = 1'b0;
  logic [127:0] cir_data;
  logic         cir_last;
  logic         fp_valid;
  logic         fp_ready  = 1'b0;
  logic         fp_found;
  logic [8:0]   fp_index;
  logic [7:0]   fp_frac;

  logic         cfg_req   = 1'b0;
  logic         cfg_ack;
  logic         cfg_write = 1'b0;
  logic [5:0]   cfg_addr  = '0;
  logic [31:0]  cfg_wdata = '0;
  logic [31:0]  cfg_rdata;

`ifdef RFC_TWO_LANES
  rfc_lanes2 dut (
`else
  rfc_top dut (
`endif
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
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

  // RESULT
  string test_name = "workload";
  int    error_count = 0;
  string first_error = "";
  longint core_cycle = 0;
  longint watchdog_cycles = 400000;
  int    lanes = 4;

  // A limit that spans fragment periods is given for four lanes. Each lane below four runs a further
  // pass per fragment, which nearly doubles the period of the two-lane build.
  function automatic longint paced(longint cycles);
    return cycles * 4 / lanes;
  endfunction

  function automatic void finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test=%s, first: %s", error_count, test_name, first_error);
      $fatal(1, "test=%s failed", test_name);
    end
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      finish_bench();
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // Separate generators per stream keep every stream reproducible whatever order the processes run in.
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int unsigned test_random = 32'h2545_F491;
  int unsigned cor_random  = 32'h9E37_79B9;
  int unsigned east_random = 32'h7F4A_7C15;
  int unsigned cfg_random  = 32'h1656_67B1;

  // CLOCKS
  real period_ns = 0.943;
  real core_high_ns = 0.471;
  real core_low_ns = 0.472;
  realtime core_edge_ns = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    forever begin
      #(core_low_ns) clk_core = 1'b1;
      core_edge_ns = $realtime;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    #(CFG_PHASE_NS);
    forever begin
      #(CFG_PERIOD_NS / 2.0) clk_cfg = 1'b1;
      #(CFG_PERIOD_NS / 2.0) clk_cfg = 1'b0;
    end
  end

  // CASE FILES
  logic [31:0] words [0:WORD_LIMIT-1];
  int word_top = 0;

  int    case_count = 0;
  string case_name           [CASE_LIMIT];
  int    case_register_index [CASE_LIMIT];
  int    case_register_count [CASE_LIMIT];
  int    case_fragment_first [CASE_LIMIT];
  int    case_fragment_count [CASE_LIMIT];
  int    case_output_first   [CASE_LIMIT];
  int    case_output_count   [CASE_LIMIT];
  logic [31:0] case_status   [CASE_LIMIT];
  logic [31:0] case_residual [CASE_LIMIT];
  logic [31:0] case_magnitude[CASE_LIMIT];
  logic [31:0] case_last_fp  [CASE_LIMIT];
  logic [3:0]  case_mask     [CASE_LIMIT];

  int fragment_top = 0;
  logic [7:0]  fragment_number [FRAGMENT_LIMIT];
  logic [15:0] fragment_phase  [FRAGMENT_LIMIT];
  logic [15:0] fragment_drift  [FRAGMENT_LIMIT];
  int          fragment_taps   [FRAGMENT_LIMIT];

  int output_top = 0;
  int output_base [OUTPUT_LIMIT];
  logic [3:0] output_mask [OUTPUT_LIMIT];

  task automatic load_case(input string name, output int id);
    string path;
    int index;
    int total;
    int taps;
    int count;
    path = {`RFC_CASE_DIR, "/", name, ".hex"};
    id = case_count;
    case_count++;
    case_name[id] = name;
    words[word_top] = '0;
    $readmemh(path, words, word_top);
    index = word_top;
    if (words[index] !== CASE_MAGIC) begin
      fail($sformatf("%s does not start with the case magic word", path));
      finish_bench();
    end
    total = words[index + 1];
    if (total < 8 || word_top + total > WORD_LIMIT || words[index + total - 1] !== CASE_END) begin
      fail($sformatf("%s: length or end marker wrong", path));
      finish_bench();
    end
    index += 2;

    case_register_count[id] = words[index];
    case_register_index[id] = index + 1;
    case_mask[id] = 4'hF;
    for (int r = 0; r < case_register_count[id]; r++) begin
      if (words[index + 1 + 2 * r][5:0] == REG_LANE_MASK) begin
        case_mask[id] = register_written(REG_LANE_MASK, 32'hF, words[index + 2 + 2 * r])[3:0];
      end
    end
    index += 1 + 2 * words[index];

    count = words[index];
    index++;
    case_fragment_first[id] = fragment_top;
    case_fragment_count[id] = count;
    taps = -1;
    for (int f = 0; f < count; f++) begin
      fragment_number[fragment_top] = words[index][7:0];
      fragment_phase[fragment_top] = words[index + 1][15:0];
      fragment_drift[fragment_top] = words[index + 1][31:16];
      if (words[index + 2] == 0) begin
        taps = index + 3;
        index += 3 + 4 * TAPS;
      end else begin
        index += 3;
      end
      if (taps < 0) begin
        fail($sformatf("%s: fragment %0d repeats taps that were never sent", path, f));
      end
      fragment_taps[fragment_top] = taps;
      fragment_top++;
    end

    count = words[index];
    index++;
    case_output_first[id] = output_top;
    case_output_count[id] = count;
    for (int o = 0; o < count; o++) begin
      output_base[output_top] = index;
      output_mask[output_top] = case_mask[id];
      output_top++;
      index += 4 * TAPS + 1;
    end

    case_status[id] = words[index];
    case_residual[id] = words[index + 1];
    case_magnitude[id] = words[index + 2];
    case_last_fp[id] = words[index + 3];
    if (index + 5 != word_top + total) begin
      fail($sformatf("%s: the records do not add up to the stated length", path));
    end
    note($sformatf("case %s: %0d writes, %0d fragments, %0d outputs", name, case_register_count[id], case_fragment_count[id], case_output_count[id]));
    word_top += total;
  endtask

  function automatic int case_fragment_number(int id, int f);
    return fragment_number[case_fragment_first[id] + f];
  endfunction

  // REGISTER RULES
  logic [31:0] shadow [0:63];

  function automatic logic [31:0] register_reset(logic [5:0] address);
    case (address)
      REG_ID:            return 32'h5246_0100 | lanes;
      REG_LANE_MASK:     return 32'h0000_000F;
      REG_FRAG_COUNT:    return 32'h0000_0001;
      REG_NOISE_WINDOW:  return 32'h0005_0000;
      REG_SEARCH_WINDOW: return 32'h01FF_0000;
      REG_FP_FACTOR:     return 32'h0000_0040;
      default:           return 32'h0000_0000;
    endcase
  endfunction

  // A field is clamped on its own bits. Writes with bits above a field are kept out of the tests.
  function automatic logic [31:0] register_written(logic [5:0] address, logic [31:0] old, logic [31:0] data);
    case (address)
      REG_LANE_MASK:     return {28'd0, data[3:1], 1'b1};
      REG_FRAG_COUNT:    return (data[7:0] == 8'd0) ? old : {24'd0, data[7:0]};
      REG_EST_WINDOW:    return (data[8:0] > 9'd447) ? 32'd447 : {23'd0, data[8:0]};
      REG_EST_THRESHOLD: return data;
      REG_OUT_SHIFT:     return (data[4:0] > 5'd16) ? 32'd16 : {27'd0, data[4:0]};
      REG_NOISE_WINDOW:  return {12'd0, (data[19:16] > 4'd8) ? 4'd8 : data[19:16], 7'd0, data[8:0]};
      REG_SEARCH_WINDOW: return data & 32'h01FF_01FF;
      REG_FP_FACTOR:     return data & 32'h0000_0FFF;
      REG_STATUS:        return old & ~(data & STATUS_STICKY);
      default:           return old;
    endcase
  endfunction

  function automatic void shadow_reset();
    for (int a = 0; a < 64; a++) begin
      shadow[a] = register_reset(a[5:0]);
    end
  endfunction

  // CORRELATOR DRIVER
  typedef struct packed {
    logic        first;
    logic [7:0]  number;
    logic [15:0] phase;
    logic [15:0] drift;
    logic [31:0] taps;
    logic [9:0]  beats;
  } cor_job_t;

  cor_job_t cor_jobs [$];
  cor_job_t cor_job;
  logic cor_busy = 1'b0;
  int   cor_beat = 0;
  int   cor_jobs_pushed = 0;
  int   cor_jobs_done = 0;
  int   cor_gap_percent = 0;
  logic cor_noise = 1'b0;     // junk on the bus while a beat is not offered

  function automatic logic [127:0] tap_beat(int taps, int beat);
    int base;
    base = taps + 4 * beat;
    return {words[base + 3], words[base + 2], words[base + 1], words[base]};
  endfunction

  function automatic logic [127:0] noise_word();
    return {next_random(cor_random), next_random(cor_random), next_random(cor_random), next_random(cor_random)};
  endfunction

  always @(posedge clk_core) begin
    if (cor_valid && cor_ready) begin
      cor_beat++;
      if (cor_beat == cor_job.beats) begin
        cor_busy = 1'b0;
        cor_jobs_done++;
      end
    end
    if (!(cor_valid && !cor_ready)) begin
      if (!cor_busy && cor_jobs.size() != 0) begin
        cor_job = cor_jobs.pop_front();
        cor_busy = 1'b1;
        cor_beat = 0;
      end
      if (cor_busy && (cor_gap_percent == 0 || next_random(cor_random) % 100 >= cor_gap_percent)) begin
        cor_valid <= 1'b1;
        cor_first <= cor_job.first && cor_beat == 0;
        cor_data <= cor_job.first ? tap_beat(cor_job.taps, cor_beat) : noise_word();
        if (cor_job.first && cor_beat == 0) begin
          cor_frag <= cor_job.number;
          cor_phase <= cor_job.phase;
          cor_drift <= cor_job.drift;
        end else if (cor_noise) begin
          {cor_frag, cor_phase, cor_drift} <= noise_word()[39:0];
        end
      end else begin
        cor_valid <= 1'b0;
        if (cor_noise) begin
          cor_first <= next_random(cor_random) % 2 == 0;
          cor_data <= noise_word();
          {cor_frag, cor_phase, cor_drift} <= noise_word()[39:0];
        end
      end
    end
  end

  task automatic cor_flush();
    cor_jobs.delete();
    if (cor_busy) begin
      cor_busy = 1'b0;
      cor_jobs_done++;
    end
    cor_jobs_done = cor_jobs_pushed;
    cor_valid <= 1'b0;
    cor_first <= 1'b0;
  endtask

  task automatic push_fragment(int fragment, int beats = TAPS);
    cor_jobs.push_back({1'b1, fragment_number[fragment], fragment_phase[fragment], fragment_drift[fragment],
                        fragment_taps[fragment], beats[9:0]});
    cor_jobs_pushed++;
  endtask

  task automatic push_header(logic [7:0] number, int taps, int beats = TAPS);
    cor_jobs.push_back({1'b1, number, 16'h1234, 16'h0000, taps, beats[9:0]});
    cor_jobs_pushed++;
  endtask

  task automatic push_stray(int beats);
    cor_jobs.push_back({1'b0, 8'd0, 16'd0, 16'd0, 32'd0, beats[9:0]});
    cor_jobs_pushed++;
  endtask

  task automatic send_fragments(int id, int first, int count);
    for (int f = first; f < first + count; f++) begin
      push_fragment(case_fragment_first[id] + f);
    end
  endtask

  task automatic wait_cor_done(longint limit);
    longint start;
    limit = paced(limit);
    start = core_cycle;
    while (cor_jobs_done < cor_jobs_pushed) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        fail($sformatf("correlator bus: %0d of %0d jobs sent after %0d cycles", cor_jobs_done, cor_jobs_pushed, limit));
        return;
      end
    end
  endtask

  // EAST RECEIVERS
  logic cir_hold = 1'b0;
  logic fp_hold = 1'b0;
  int   cir_stall_percent = 0;
  int   fp_stall_percent = 0;
  logic east_bursts = 1'b0;
  int   cir_burst = 0;
  int   fp_burst = 0;

  always @(posedge clk_core) begin
    if (cir_burst > 0) begin
      cir_burst--;
    end else if (east_bursts && next_random(east_random) % 1000 < 3) begin
      cir_burst = 50 + next_random(east_random) % 600;
    end
    if (fp_burst > 0) begin
      fp_burst--;
    end else if (east_bursts && next_random(east_random) % 1000 < 3) begin
      fp_burst = 50 + next_random(east_random) % 600;
    end
    cir_ready <= !cir_hold && cir_burst == 0 && (cir_stall_percent == 0 || next_random(east_random) % 100 >= cir_stall_percent);
    fp_ready <= !fp_hold && fp_burst == 0 && (fp_stall_percent == 0 || next_random(east_random) % 100 >= fp_stall_percent);
  end

  // REGISTER PORT HOST
  typedef struct packed {
    logic        write;
    logic [5:0]  address;
    logic [31:0] data;
  } cfg_op_t;

  cfg_op_t cfg_ops [$];
  cfg_op_t cfg_op;
  int   cfg_state = 0;           // 0 idle, 1 request raised, 2 waiting for the acknowledge to fall
  int   cfg_pushed = 0;
  int   cfg_finished = 0;
  int   cfg_wait_edges = 0;
  logic cfg_noise = 1'b0;
  logic [31:0] cfg_result    [0:255];
  logic        cfg_result_ok [0:255];
  realtime cfg_request_ns = 0;
  realtime cfg_ack_ns = 0;
  realtime cfg_done_ns = 0;

  task automatic cfg_scramble();
    if (cfg_noise) begin
      cfg_write <= next_random(cfg_random) % 2 == 0;
      cfg_addr  <= 6'(next_random(cfg_random) % 16);
      cfg_wdata <= next_random(cfg_random);
    end
  endtask

  always @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      if (cfg_state != 0) begin
        cfg_result[cfg_finished % 256] = '0;
        cfg_result_ok[cfg_finished % 256] = 1'b0;
        cfg_finished++;
        cfg_state = 0;
      end
      cfg_req <= 1'b0;
      cfg_scramble();
    end else begin
      if (cfg_state == 1) begin
        if (cfg_ack) begin
          cfg_result[cfg_finished % 256] = cfg_rdata;
          cfg_result_ok[cfg_finished % 256] = 1'b1;
          cfg_ack_ns = $realtime;
          if (cfg_op.write && cfg_op.address <= REG_FP_FACTOR) begin
            shadow[cfg_op.address] = register_written(cfg_op.address, shadow[cfg_op.address], cfg_op.data);
          end
          cfg_req <= 1'b0;
          cfg_scramble();
          cfg_state = 2;
        end else begin
          cfg_wait_edges++;
          if (cfg_wait_edges == 2000) begin
            fail($sformatf("no cfg_ack within 2000 clk_cfg cycles of a request to 0x%02h", cfg_op.address));
          end
        end
      end else if (cfg_state == 2 && !cfg_ack) begin
        cfg_finished++;
        cfg_done_ns = $realtime;
        cfg_state = 0;
      end
      if (cfg_state == 0) begin
        if (cfg_ops.size() != 0 && !cfg_ack) begin
          cfg_op = cfg_ops.pop_front();
          cfg_req <= 1'b1;
          cfg_write <= cfg_op.write;
          cfg_addr <= cfg_op.address;
          cfg_wdata <= cfg_op.write ? cfg_op.data : (cfg_noise ? next_random(cfg_random) : 32'd0);
          cfg_request_ns = $realtime;
          cfg_wait_edges = 0;
          cfg_state = 1;
        end else begin
          cfg_scramble();
        end
      end
    end
  end

  task automatic cfg_access(input logic write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic done);
    int ticket;
    ticket = cfg_pushed;
    cfg_pushed++;
    cfg_ops.push_back({write, address, data});
    while (cfg_finished <= ticket) begin
      @(posedge clk_cfg);
    end
    read_data = cfg_result[ticket % 256];
    done = cfg_result_ok[ticket % 256];
  endtask

  task automatic reg_write(logic [5:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic done;
    cfg_access(1'b1, address, data, ignored, done);
    if (!done) begin
      fail($sformatf("write to 0x%02h was cut off", address));
    end
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] data);
    logic done;
    cfg_access(1'b0, address, 32'd0, data, done);
    if (!done) begin
      fail($sformatf("read of 0x%02h was cut off", address));
    end
  endtask

  task automatic reg_expect(logic [5:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  task automatic write_case_registers(int id);
    for (int r = 0; r < case_register_count[id]; r++) begin
      reg_write(words[case_register_index[id] + 2 * r][5:0], words[case_register_index[id] + 2 * r + 1]);
    end
  endtask

  // Wait for busy to clear, then compare the four words that the model gives for the end of a case.
  task automatic check_final(int id, logic [31:0] extra_status);
    check_end(id, extra_status, case_last_fp[id]);
  endtask

  // The same with the last report given, for a session whose report the model does not give.
  task automatic check_end(int id, logic [31:0] extra_status, logic [31:0] last_fp);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    reg_read(REG_STATUS, status);
    while (status[0] && core_cycle - start < 20000) begin
      repeat (40) @(posedge clk_core);
      reg_read(REG_STATUS, status);
    end
    if (status !== (case_status[id] | extra_status)) begin
      fail($sformatf("%s: STATUS reads 0x%08h at the end, expected 0x%08h", case_name[id], status, case_status[id] | extra_status));
    end
    reg_expect(REG_LAST_RESIDUAL, case_residual[id], {case_name[id], ": LAST_RESIDUAL"});
    reg_expect(REG_LAST_MAGNITUDE, case_magnitude[id], {case_name[id], ": LAST_MAGNITUDE"});
    reg_expect(REG_LAST_FP, last_fp, {case_name[id], ": LAST_FP"});
  endtask

  // SESSION MODEL AND MONITORS
  // Outputs planned by the test are bound, in order, to the sessions that the sequencing rules complete.
  int planned [$];
  int cir_queue [$];
  int fp_queue [$];
  int completion_count = 0;
  int          completion_output [COMPLETION_LIMIT];
  longint      completion_cycle  [COMPLETION_LIMIT];
  logic [31:0] completion_mask   [COMPLETION_LIMIT];
  logic [31:0] completion_noise  [COMPLETION_LIMIT];
  logic [31:0] completion_search [COMPLETION_LIMIT];
  logic [31:0] completion_factor [COMPLETION_LIMIT];
  logic        completion_raised [COMPLETION_LIMIT];
  logic        completion_streamed [COMPLETION_LIMIT];
  logic        completion_reported [COMPLETION_LIMIT];
  logic [31:0] completion_detected [COMPLETION_LIMIT];
  logic [31:0] completion_report [COMPLETION_LIMIT];
  logic        completion_narrowed [COMPLETION_LIMIT];
  logic [31:0] completion_expected [COMPLETION_LIMIT];

  logic        fragment_open = 1'b0;
  int          fragment_beats = 0;
  logic        fragment_counts = 1'b0;
  logic        fragment_waited = 1'b0;
  logic        fragment_zero = 1'b0;
  logic        cor_offered_before = 1'b0;
  logic        session_valid = 1'b0;
  int          session_next = 0;
  int          session_count = 1;
  logic [31:0] session_mask = 32'hF;
  logic [31:0] session_noise = 32'h0005_0000;
  logic [31:0] session_search = 32'h01FF_0000;
  logic [31:0] session_factor = 32'h40;
  longint      session_start_cycle [256];
  int          waiting_zero_count = 0;    // fragment 0 accepted with outputs of the session before pending
  logic [31:0] predicted_status = '0;
  longint      last_tap_cycle = 0;
  realtime     first_tap_ns = 0;
  realtime     last_cir_ns = 0;

  int   core_edges_released = 0;
  logic core_released_once = 1'b0;
  logic core_reset_seen = 1'b0;
  logic cir_check_hold = 1'b0;
  logic fp_check_hold = 1'b0;
  logic [128:0] cir_held = '0;
  logic [17:0]  fp_held = '0;
  logic fp_head_raised = 1'b0;
  int   cir_beat = 0;
  int   cir_magnitude [TAPS];
  int   report_limit = REPORT_LIMIT;
  longint last_report_cycles = 0;
  longint max_report_cycles = 0;
  int   reports_seen = 0;
  int   cir_beats_seen = 0;

  function automatic logic [31:0] report_word(logic found, logic [8:0] index, logic [7:0] frac);
    return {found, 7'd0, frac, 7'd0, index};
  endfunction

  function automatic string position_text(logic [31:0] report);
    if (!report[31]) begin
      return "no first path";
    end
    return $sformatf("first path at %0.4f taps (index %0d, fraction %0d)",
                     real'(report[8:0]) - real'(report[23:16]) / 256.0, report[8:0], report[23:16]);
  endfunction

  // First path from the tap magnitudes of a CIR, by the detector rule of the plan.
  function automatic logic [31:0] detect_first_path(int c, int magnitude [TAPS]);
    longint sum;
    longint threshold;
    longint level;
    longint below;
    int noise_start;
    int noise_log2;
    int search_start;
    int search_end;
    int first;
    int frac;
    noise_start = completion_noise[c][8:0];
    noise_log2 = completion_noise[c][19:16];
    search_start = completion_search[c][8:0];
    search_end = completion_search[c][24:16];
    sum = 0;
    for (int n = noise_start; n < noise_start + (1 << noise_log2) && n < TAPS; n++) begin
      sum += magnitude[n];
    end
    threshold = (sum * longint'(completion_factor[c][11:0])) >>> noise_log2;
    first = search_start;
    if (noise_start + (1 << noise_log2) > first) begin
      first = noise_start + (1 << noise_log2);
    end
    for (int n = first; n <= search_end && n < TAPS; n++) begin
      level = 16 * longint'(magnitude[n]);
      if (level > threshold) begin
        below = (n == 0) ? 0 : 16 * longint'(magnitude[n - 1]);
        if (n == 0 || below > threshold) begin
          frac = 0;
        end else begin
          frac = int'((256 * (level - threshold)) / (level - below));
          if (frac > 255) begin
            frac = 255;
          end
        end
        return report_word(1'b1, n[8:0], frac[7:0]);
      end
    end
    return report_word(1'b0, 9'd0, 8'd0);
  endfunction

  function automatic void compare_detected(int c);
    if (completion_streamed[c] && completion_reported[c] && completion_detected[c] !== completion_report[c]) begin
      fail($sformatf("report gives %s, the streamed CIR gives %s", position_text(completion_report[c]),
                     position_text(completion_detected[c])));
    end
  endfunction

  function automatic int tap_level(logic [15:0] value);
    return value[15] ? -int'($signed(value)) : int'(value);
  endfunction

  function automatic int beat_level(logic [127:0] beat, logic [31:0] mask);
    int level;
    level = 0;
    for (int a = 0; a < 4; a++) begin
      if (mask[a]) begin
        level += tap_level(beat[32 * a +: 16]) + tap_level(beat[32 * a + 16 +: 16]);
      end
    end
    return level;
  endfunction

  // A masked antenna streams zeros and leaves the others as they are, so a session whose mask
  // drops antennas from its case's mask expects the case's CIR with their words zero. The model
  // gives no report for it, so its report is the first path that the detector rule finds there.
  function automatic logic [127:0] expected_beat(int c, int tap);
    int base;
    logic [127:0] beat;
    base = output_base[completion_output[c]] + 4 * tap;
    beat = {words[base + 3], words[base + 2], words[base + 1], words[base]};
    if (completion_narrowed[c]) begin
      for (int a = 0; a < 4; a++) begin
        if (!completion_mask[c][a]) begin
          beat[32 * a +: 32] = '0;
        end
      end
    end
    return beat;
  endfunction

  function automatic void expect_outputs(int c);
    logic [3:0] mask;
    int magnitude [TAPS];
    mask = output_mask[completion_output[c]];
    completion_narrowed[c] = completion_mask[c][3:0] != mask && (completion_mask[c][3:0] & ~mask) == 4'd0;
    if (!completion_narrowed[c]) begin
      completion_expected[c] = words[output_base[completion_output[c]] + 4 * TAPS];
      return;
    end
    for (int n = 0; n < TAPS; n++) begin
      magnitude[n] = beat_level(expected_beat(c, n), completion_mask[c]);
    end
    completion_expected[c] = detect_first_path(c, magnitude);
  endfunction

  function automatic void complete_session();
    int c;
    c = completion_count % COMPLETION_LIMIT;
    completion_count++;
    if (planned.size() == 0) begin
      fail("a session completed but the test planned no output for it");
      return;
    end
    completion_output[c] = planned.pop_front();
    completion_cycle[c] = core_cycle;
    completion_mask[c] = session_mask;
    completion_noise[c] = session_noise;
    completion_search[c] = session_search;
    completion_factor[c] = session_factor;
    expect_outputs(c);
    completion_raised[c] = 1'b0;
    completion_streamed[c] = 1'b0;
    completion_reported[c] = 1'b0;
    cir_queue.push_back(c);
    fp_queue.push_back(c);
  endfunction

  always @(negedge rst_core_n) begin
    core_reset_seen = 1'b1;
    cir_check_hold = 1'b0;
    fp_check_hold = 1'b0;
    fp_head_raised = 1'b0;
    cir_beat = 0;
    planned.delete();
    cir_queue.delete();
    fp_queue.delete();
    fragment_open = 1'b0;
    session_valid = 1'b0;
    predicted_status = '0;
    shadow_reset();
    cor_flush();
    #0.005;
    if (cor_ready !== 1'b0 || cir_valid !== 1'b0 || fp_valid !== 1'b0) begin
      fail("cor_ready, cir_valid or fp_valid still high 5 ps after rst_core_n fell");
    end
  end

  always @(negedge rst_cfg_n) begin
    #0.005;
    if (cfg_ack !== 1'b0) begin
      fail("cfg_ack still high 5 ps after rst_cfg_n fell");
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle > paced(watchdog_cycles)) begin
      $display("BENCH FAIL: watchdog, test=%s ran past %0d core cycles", test_name, paced(watchdog_cycles));
      $fatal(1, "watchdog");
    end

    if (!rst_core_n) begin
      core_edges_released = 0;
      if (cor_ready !== 1'b0 || cir_valid !== 1'b0 || fp_valid !== 1'b0) begin
        fail("cor_ready, cir_valid or fp_valid high during the core reset");
      end
    end else begin
      if (core_edges_released < 2 && (cor_ready !== 1'b0 || cir_valid !== 1'b0 || fp_valid !== 1'b0)) begin
        fail($sformatf("cor_ready, cir_valid or fp_valid high at edge %0d after rst_core_n rose", core_edges_released + 1));
      end
      if (core_edges_released < 1000000) begin
        core_edges_released++;
      end
      core_released_once = 1'b1;
    end

    if (core_released_once) begin
      if ($isunknown({cor_ready, cir_valid, fp_valid})) begin
        fail("cor_ready, cir_valid or fp_valid unknown");
      end
      if (cir_valid === 1'b1 && $isunknown({cir_data, cir_last})) begin
        fail("cir_data or cir_last unknown while cir_valid is high");
      end
      if (fp_valid === 1'b1 && $isunknown({fp_found, fp_index, fp_frac})) begin
        fail("report fields unknown while fp_valid is high");
      end
    end

    if (rst_core_n) begin
      // CORRELATOR SIDE
      // A first tap that must wait sits in the two-entry input buffer, so cor_ready may fall once per
      // fragment, after the second or third transfer. Any later fall with cor_valid held high is an error.
      if (fragment_open && core_edges_released > 2 && cor_offered_before && cor_valid && !cor_ready) begin
        if (!fragment_waited && fragment_beats <= 3) begin
          fragment_waited = 1'b1;
        end else begin
          fail($sformatf("cor_ready fell after tap %0d of a fragment with cor_valid held high", fragment_beats - 1));
        end
      end
      cor_offered_before = cor_valid && cor_ready;
      if (cor_valid && cor_ready) begin
        if (cor_first) begin
          if (fragment_open) begin
            predicted_status |= STATUS_FRAME;
            session_valid = 1'b0;
          end
          fragment_open = 1'b1;
          fragment_beats = 0;
          fragment_waited = 1'b0;
          fragment_zero = cor_frag == 8'd0;
          if (cor_frag == 8'd0) begin
            session_valid = 1'b1;
            session_next = 0;
            session_count = shadow[REG_FRAG_COUNT];
            session_mask = shadow[REG_LANE_MASK];
            session_noise = shadow[REG_NOISE_WINDOW];
            session_search = shadow[REG_SEARCH_WINDOW];
            session_factor = shadow[REG_FP_FACTOR];
            first_tap_ns = $realtime;
            if (cir_queue.size() != 0 || fp_queue.size() != 0) begin
              waiting_zero_count++;
            end
          end
          fragment_counts = session_valid && cor_frag == session_next[7:0];
          if (!fragment_counts) begin
            predicted_status |= STATUS_ORDER;
            session_valid = 1'b0;
          end else begin
            session_start_cycle[session_next] = core_cycle;
          end
        end else if (!fragment_open) begin
          predicted_status |= STATUS_FRAME;
        end
        if (fragment_open) begin
          fragment_beats++;
          if (fragment_zero && fragment_beats == 4 && (cir_queue.size() != 0 || fp_queue.size() != 0)) begin
            fail("tap 3 of a fragment 0 accepted while the previous CIR or report is pending");
          end
          if (fragment_beats == TAPS) begin
            fragment_open = 1'b0;
            last_tap_cycle = core_cycle;
            if (fragment_counts && session_valid) begin
              session_next++;
              if (session_next == session_count) begin
                session_valid = 1'b0;
                complete_session();
              end
            end
          end
        end
      end

      // REPORT CHANNEL
      if (fp_check_hold && !core_reset_seen && (fp_valid !== 1'b1 || {fp_found, fp_index, fp_frac} !== fp_held)) begin
        fail("fp_valid fell or the report changed while fp_ready was low");
      end
      if (fp_valid && !fp_head_raised) begin
        if (fp_queue.size() == 0) begin
          fail("fp_valid high with no completed session");
        end else begin
          fp_head_raised = 1'b1;
          completion_raised[fp_queue[0]] = 1'b1;
          last_report_cycles = core_cycle - completion_cycle[fp_queue[0]];
          if (last_report_cycles > max_report_cycles) begin
            max_report_cycles = last_report_cycles;
          end
          if (last_report_cycles > report_limit) begin
            fail($sformatf("report raised %0d cycles after the last tap, limit %0d", last_report_cycles, report_limit));
          end
        end
      end
      if (fp_valid && fp_ready && fp_queue.size() != 0) begin
        int c;
        logic [31:0] seen;
        logic [31:0] expected;
        c = fp_queue.pop_front();
        seen = report_word(fp_found, fp_index, fp_frac);
        expected = completion_expected[c];
        if (seen !== expected) begin
          fail($sformatf("report gives %s, the model %s", position_text(seen), position_text(expected)));
        end
        completion_report[c] = seen;
        completion_reported[c] = 1'b1;
        compare_detected(c);
        fp_head_raised = 1'b0;
        reports_seen++;
      end
      fp_check_hold = fp_valid && !fp_ready;
      fp_held = {fp_found, fp_index, fp_frac};

      // CIR CHANNEL
      if (cir_check_hold && !core_reset_seen && (cir_valid !== 1'b1 || {cir_last, cir_data} !== cir_held)) begin
        fail("cir_valid fell or cir_data or cir_last changed while cir_ready was low");
      end
      if (cir_valid && cir_queue.size() == 0) begin
        fail("cir_valid high with no completed session");
      end
      if (cir_valid && cir_queue.size() != 0 && cir_beat == 0 && !completion_raised[cir_queue[0]]) begin
        fail("the CIR stream began before its report was raised");
        completion_raised[cir_queue[0]] = 1'b1;
      end
      if (cir_valid && cir_ready && cir_queue.size() != 0) begin
        int c;
        logic [127:0] expected;
        c = cir_queue[0];
        expected = expected_beat(c, cir_beat);
        if (cir_data !== expected) begin
          fail($sformatf("CIR tap %0d is %h, expected %h", cir_beat, cir_data, expected));
        end
        if (cir_last !== (cir_beat == TAPS - 1)) begin
          fail($sformatf("cir_last is %b at tap %0d", cir_last, cir_beat));
        end
        cir_magnitude[cir_beat] = beat_level(cir_data, completion_mask[c]);
        cir_beat++;
        cir_beats_seen++;
        last_cir_ns = $realtime;
        if (cir_beat == TAPS) begin
          void'(cir_queue.pop_front());
          cir_beat = 0;
          completion_detected[c] = detect_first_path(c, cir_magnitude);
          completion_streamed[c] = 1'b1;
          compare_detected(c);
        end
      end
      cir_check_hold = cir_valid && !cir_ready;
      cir_held = {cir_last, cir_data};
    end
    core_reset_seen = 1'b0;
  end

  // REGISTER PORT MONITOR
  int   cfg_edges_released = 0;
  logic cfg_released_once = 1'b0;
  logic cfg_ack_before = 1'b0;
  logic cfg_read_held = 1'b0;
  logic [31:0] cfg_rdata_held = '0;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_edges_released = 0;
      cfg_ack_before = 1'b0;
      cfg_read_held = 1'b0;
      if (cfg_ack !== 1'b0) begin
        fail("cfg_ack high during the cfg reset");
      end
    end else begin
      if (cfg_edges_released < 2 && cfg_ack !== 1'b0) begin
        fail($sformatf("cfg_ack high at edge %0d after rst_cfg_n rose", cfg_edges_released + 1));
      end
      if (cfg_edges_released < 1000000) begin
        cfg_edges_released++;
      end
      cfg_released_once = 1'b1;
      if ($isunknown(cfg_ack)) begin
        fail("cfg_ack unknown");
      end
      if (cfg_ack === 1'b1 && !cfg_ack_before && !cfg_req) begin
        fail("cfg_ack rose with no request raised");
      end
      if (cfg_ack === 1'b0 && cfg_ack_before && cfg_req) begin
        fail("cfg_ack fell while cfg_req was still high");
      end
      if (cfg_ack === 1'b1 && (cfg_read_held || (cfg_req && !cfg_write)) && $isunknown(cfg_rdata)) begin
        fail("cfg_rdata unknown while cfg_ack is high after a read");
      end
      if (cfg_ack === 1'b1 && cfg_read_held && cfg_rdata !== cfg_rdata_held) begin
        fail("cfg_rdata changed while cfg_ack was high");
      end
      cfg_read_held = cfg_ack === 1'b1 && (cfg_read_held || (cfg_req && !cfg_write));
      cfg_rdata_held = cfg_rdata;
      cfg_ack_before = cfg_ack === 1'b1;
    end
  end

  // TEST HELPERS
  task automatic plan_outputs(int id);
    for (int o = 0; o < case_output_count[id]; o++) begin
      planned.push_back(case_output_first[id] + o);
    end
  endtask

  task automatic wait_outputs(longint limit);
    longint start;
    limit = paced(limit);
    start = core_cycle;
    while (planned.size() != 0 || cir_queue.size() != 0 || fp_queue.size() != 0 || cor_jobs_done < cor_jobs_pushed) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        fail($sformatf("%0d planned and %0d pending outputs left after %0d cycles", planned.size(),
                       cir_queue.size() + fp_queue.size(), limit));
        return;
      end
    end
  endtask

  function automatic logic session_active();
    return cor_jobs_done < cor_jobs_pushed || planned.size() != 0 || cir_queue.size() != 0 || fp_queue.size() != 0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic realtime phase_of(realtime time_ns, realtime origin_ns, realtime period);
    realtime phase;
    phase = time_ns - origin_ns;
    return phase - period * $floor(phase / period);
  endfunction

  // Reset pins move only where no clock edge of either domain is within 10 ps, so that no edge races them.
  task automatic step_clear_of_edges();
    realtime core_phase;
    realtime cfg_phase;
    for (int i = 0; i < 8; i++) begin
      core_phase = phase_of($realtime, core_edge_ns, period_ns);
      cfg_phase = phase_of($realtime, CFG_PHASE_NS, CFG_PERIOD_NS / 2.0);
      if (core_phase > 0.01 && core_phase < period_ns - 0.01 && (core_phase < core_high_ns - 0.01 || core_phase > core_high_ns + 0.01)
          && cfg_phase > 0.01 && cfg_phase < CFG_PERIOD_NS / 2.0 - 0.01) begin
        return;
      end
      #0.013;
    end
  endtask

  // True when a clk_cfg edge at lookahead_ns from now follows a clk_core edge by 50 to 280 ps.
  function automatic logic cfg_phase_in_window(realtime lookahead_ns);
    realtime phase;
    phase = phase_of($realtime + lookahead_ns, core_edge_ns, period_ns);
    return phase >= 0.05 && phase <= 0.28;
  endfunction

  realtime core_reset_ns = 0;
  realtime core_release_ns = 0;

  task automatic pulse_core_reset(real length_ns = RESET_MIN_NS);
    @(posedge clk_core);
    #0.2;
    step_clear_of_edges();
    core_reset_ns = $realtime;
    rst_core_n = 1'b0;
    #(length_ns);
    step_clear_of_edges();
    core_release_ns = $realtime;
    rst_core_n = 1'b1;
  endtask

  task automatic read_lanes();
    logic [31:0] id;
    reg_read(REG_ID, id);
    if (id[31:8] !== 24'h5246_01 || !(id[7:0] inside {8'd2, 8'd4})) begin
      fail($sformatf("ID reads 0x%08h", id));
    end else begin
      lanes = id[7:0];
    end
    report_limit = REPORT_LIMIT + 275 * (4 - lanes);
  endtask

  real power_on_ns = 100.2;  // +power_on_ns, 64 ns at least

  // The resets fall after time zero, so that their asynchronous assertion acts on an unknown start.
  task automatic power_on();
    #0.1;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    shadow_reset();
    #(power_on_ns);
    rst_core_n = 1'b1;
    #7.0;
    rst_cfg_n = 1'b1;
    wait_cycles(4);
    read_lanes();
    shadow_reset();
  endtask

  function automatic longint session_period(int count);
    longint period;
    period = 0;
    for (int k = 2; k < count; k++) begin
      if (session_start_cycle[k] - session_start_cycle[k - 1] > period) begin
        period = session_start_cycle[k] - session_start_cycle[k - 1];
      end
    end
    return period;
  endfunction

  // TEST HELPERS (continued)
  task automatic check_registers(string what);
    for (int a = REG_LANE_MASK; a <= REG_FP_FACTOR; a++) begin
      reg_expect(a[5:0], shadow[a], what);
    end
  endtask

  task automatic check_reset_registers(string what);
    reg_expect(REG_ID, register_reset(REG_ID), what);
    for (int a = REG_LANE_MASK; a <= REG_FP_FACTOR; a++) begin
      reg_expect(a[5:0], register_reset(a[5:0]), what);
    end
    for (int a = REG_STATUS; a <= REG_LAST_FP; a++) begin
      reg_expect(a[5:0], 32'd0, what);
    end
  endtask

  task automatic run_case(int id, longint limit = 40000);
    write_case_registers(id);
    check_registers({case_name[id], ": registers after the case writes"});
    plan_outputs(id);
    send_fragments(id, 0, case_fragment_count[id]);
    wait_outputs(limit);
    check_final(id, predicted_status & ~case_status[id]);
    note($sformatf("%s done, report %0d cycles after the last tap", case_name[id], last_report_cycles));
  endtask

  task automatic wait_jobs(int count, longint limit);
    longint start;
    limit = paced(limit);
    start = core_cycle;
    while (cor_jobs_done < count && core_cycle - start <= limit) begin
      @(posedge clk_core);
    end
    if (cor_jobs_done < count) begin
      fail($sformatf("only %0d of %0d correlator jobs done after %0d cycles", cor_jobs_done, count, limit));
    end
  endtask

  task automatic wait_beat(int job, int beat, longint limit);
    longint start;
    limit = paced(limit);
    start = core_cycle;
    while (!(cor_jobs_done == job && cor_busy && cor_beat >= beat) && core_cycle - start <= limit) begin
      @(posedge clk_core);
    end
    if (core_cycle - start > limit) begin
      fail($sformatf("correlator job %0d never reached beat %0d", job, beat));
    end
  endtask

  typedef enum int {CIR_VALID, FP_VALID, FRAGMENT_OPEN} watched_t;

  function automatic logic watched(watched_t which);
    case (which)
      CIR_VALID: return cir_valid === 1'b1;
      FP_VALID:  return fp_valid === 1'b1;
      default:   return fragment_open;
    endcase
  endfunction

  task automatic wait_signal(watched_t which, string what, longint limit);
    longint start;
    start = core_cycle;
    while (!watched(which) && core_cycle - start <= limit) begin
      @(posedge clk_core);
    end
    if (!watched(which)) begin
      fail($sformatf("%s not seen within %0d cycles", what, limit));
    end
  endtask

  task automatic expect_busy(logic expected, string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[0] !== expected) begin
      fail($sformatf("%s: STATUS busy reads %b", what, status[0]));
    end
  endtask

  task automatic write_registers_mask_low(int id);
    logic [5:0] address;
    logic [31:0] data;
    for (int r = 0; r < case_register_count[id]; r++) begin
      address = words[case_register_index[id] + 2 * r][5:0];
      data = words[case_register_index[id] + 2 * r + 1];
      if (address == REG_LANE_MASK) begin
        data[0] = 1'b0;
      end
      reg_write(address, data);
    end
  endtask

  // TESTS
  task automatic test_workload();
    int id;
    longint period;
    watchdog_cycles = 30000;
    load_case("workload", id);
    power_on();
    $display("FIGURE lanes %0d", lanes);
    write_case_registers(id);
    plan_outputs(id);
    send_fragments(id, 0, case_fragment_count[id]);
    wait_outputs(20000);
    period = session_period(case_fragment_count[id]);
    if (period == 0) begin
      fail("no steady fragment period was measured");
    end
    note($sformatf("fragment starts: %0d apart at most from fragment 2 on", period));
    $display("FIGURE fragment_cycles %0d", period);
    $display("FIGURE report_cycles %0d", last_report_cycles);
    $display("FIGURE workload_start_ns %0.1f", first_tap_ns);
    $display("FIGURE workload_end_ns %0.1f", last_cir_ns);
    check_final(id, predicted_status & ~case_status[id]);
  endtask

  task automatic test_two_lane();
    int id;
    watchdog_cycles = 30000;
    load_case("two_lane", id);
    power_on();
    write_case_registers(id);
    plan_outputs(id);
    send_fragments(id, 0, case_fragment_count[id]);
    wait_outputs(20000);
    $display("FIGURE report_cycles %0d", last_report_cycles);
    check_final(id, predicted_status & ~case_status[id]);
  endtask

  // Each fragment 0 follows the last fragment of the session before it at once and waits in the
  // input buffer while that session finishes, so the mask changes with antennas still running.
  task automatic test_mask_change();
    int workload;
    int two_lane;
    int first_job;
    int waiting;
    int c;
    int ids [5];
    logic [31:0] masks [5];
    watchdog_cycles = 60000;
    load_case("workload", workload);
    load_case("two_lane", two_lane);
    power_on();
    ids = '{workload, two_lane, workload, workload, workload};
    masks = '{32'hF, 32'h3, 32'hB, 32'h5, 32'h9};
    write_case_registers(workload);
    waiting = waiting_zero_count;
    first_job = 0;
    for (int s = 0; s < 5; s++) begin
      if (s != 0) begin
        wait_jobs(first_job + 1, 10000);
      end
      reg_write(REG_LANE_MASK, masks[s]);
      plan_outputs(ids[s]);
      first_job = cor_jobs_pushed;
      send_fragments(ids[s], 0, case_fragment_count[ids[s]]);
    end
    wait_outputs(20000);
    if (waiting_zero_count - waiting != 4) begin
      fail($sformatf("%0d of 4 sessions had their fragment 0 offered while the session before was finishing",
                     waiting_zero_count - waiting));
    end
    check_registers("after the mask changes");
    c = (completion_count - 1) % COMPLETION_LIMIT;
    check_end(workload, predicted_status & ~case_status[workload], completion_expected[c]);
  endtask

  task automatic test_idle();
    int id;
    int beats;
    int reports;
    realtime start_ns;
    watchdog_cycles = 20000;
    load_case("n1", id);
    power_on();
    run_case(id);
    expect_busy(1'b0, "before the idle stretch");
    beats = cir_beats_seen;
    reports = reports_seen;
    start_ns = $realtime;
    wait_cycles(5000);
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (cir_beats_seen != beats || reports_seen != reports) begin
      fail("east transfers while idle");
    end
    check_final(id, 32'd0);
  endtask

  task automatic test_stalls();
    int workload;
    int order;
    watchdog_cycles = 80000;
    load_case("workload", workload);
    load_case("order", order);
    power_on();
    cor_noise = 1'b1;
    cfg_noise = 1'b1;
    cor_gap_percent = 30;
    cir_stall_percent = 40;
    fp_stall_percent = 60;
    east_bursts = 1'b1;

    write_case_registers(workload);
    plan_outputs(workload);
    send_fragments(workload, 0, case_fragment_count[workload]);
    wait_signal(FRAGMENT_OPEN, "tap 0 of fragment 0", 1000);
    while (session_active()) begin
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      if (session_active() && !status[0]) begin
        fail("STATUS busy clear with a session running or its outputs pending");
      end
      wait_cycles(97);
    end
    wait_outputs(60000);
    check_final(workload, predicted_status & ~case_status[workload]);

    pulse_core_reset();
    wait_cycles(3);
    run_case(order, 60000);
  endtask

  task automatic test_edges();
    string names [$];
    int ids [$];
    string extra;
    names = '{"edge_window_w0", "edge_window_w447", "edge_window_header", "fit_limits", "scale",
              "fp_edges_before", "fp_edges_at_threshold", "fp_edges_empty", "fp_edges_noise_end",
              "fp_edges_inside_noise", "fp_edges_at_end", "threshold"};
    watchdog_cycles = 100000;

    // The sign-off allows twelve runs, so a further case joins this one instead of a run of its own.
    if ($value$plusargs("extra_case=%s", extra)) begin
      names.push_back(extra);
      watchdog_cycles += 60000;
    end
    foreach (names[i]) begin
      int id;
      load_case(names[i], id);
      ids.push_back(id);
    end
    power_on();
    cor_noise = 1'b1;
    cfg_noise = 1'b1;
    foreach (ids[i]) begin
      if (i != 0) begin
        pulse_core_reset();
        wait_cycles(3);
      end
      run_case(ids[i]);
      if ((case_status[ids[i]] & STATUS_FIT_LIMIT) != 0) begin
        reg_write(REG_STATUS, STATUS_FIT_LIMIT);
        reg_expect(REG_STATUS, (case_status[ids[i]] | predicted_status) & ~STATUS_FIT_LIMIT, "after clearing FIT_LIMIT");
      end
    end
    $display("FIGURE report_cycles %0d", max_report_cycles);
  endtask

  task automatic test_unity_gain();
    int id;
    watchdog_cycles = 60000;
    load_case("unity_gain", id);
    power_on();
    run_case(id, 50000);
  endtask

  task automatic test_sessions();
    int n1;
    int n255;
    int workload;
    int two_lane;
    int order;
    int base;
    watchdog_cycles = 360000;
    load_case("n1", n1);
    load_case("n255", n255);
    load_case("workload", workload);
    load_case("two_lane", two_lane);
    load_case("order", order);
    power_on();
    cor_noise = 1'b1;
    cfg_noise = 1'b1;

    // N = 1 and N = 255
    run_case(n1);
    pulse_core_reset();
    wait_cycles(3);
    run_case(n255, 250000);

    // N = 1 back to back with both east channels held
    pulse_core_reset();
    wait_cycles(3);
    write_case_registers(n1);
    repeat (3) begin
      plan_outputs(n1);
    end
    cir_hold = 1'b1;
    fp_hold = 1'b1;
    base = cor_jobs_done;
    repeat (3) begin
      send_fragments(n1, 0, 1);
    end
    wait_signal(CIR_VALID, "cir_valid of the first session", 5000);
    wait_signal(FP_VALID, "fp_valid of the first session", 100);
    wait_cycles(1500);
    expect_busy(1'b1, "with both outputs held");
    fp_hold = 1'b0;
    wait_cycles(700);
    if (cor_jobs_done != base + 1) begin
      fail("a second fragment 0 went in while the first CIR was held");
    end
    cir_hold = 1'b0;
    wait_jobs(base + 2, 5000);
    cir_hold = 1'b1;
    fp_hold = 1'b1;
    wait_signal(CIR_VALID, "cir_valid of the second session", 5000);
    wait_signal(FP_VALID, "fp_valid of the second session", 100);
    wait_cycles(1500);
    cir_hold = 1'b0;
    wait_cycles(1200);
    if (cor_jobs_done != base + 2) begin
      fail("a third fragment 0 went in while the second report was held");
    end
    fp_hold = 1'b0;
    wait_outputs(10000);
    check_final(n1, predicted_status & ~case_status[n1]);

    // configuration written during a session, lane mask bit 0 written low
    pulse_core_reset();
    wait_cycles(3);
    write_case_registers(workload);
    plan_outputs(workload);
    base = cor_jobs_done;
    send_fragments(workload, 0, case_fragment_count[workload]);
    wait_jobs(base + 3, 10000);
    write_registers_mask_low(two_lane);
    check_registers("registers written during a session");
    wait_outputs(20000);
    plan_outputs(two_lane);
    send_fragments(two_lane, 0, case_fragment_count[two_lane]);
    wait_outputs(20000);
    check_final(two_lane, (predicted_status | case_status[workload]) & ~case_status[two_lane]);

    // session abandoned by a new fragment 0
    pulse_core_reset();
    wait_cycles(3);
    write_case_registers(workload);
    plan_outputs(workload);
    send_fragments(workload, 0, 5);
    wait_cor_done(10000);
    wait_cycles(2500);
    expect_busy(1'b1, "with a session open at fragment 4");
    send_fragments(workload, 0, case_fragment_count[workload]);
    wait_outputs(20000);
    check_final(workload, predicted_status & ~case_status[workload]);

    // order case of the model
    pulse_core_reset();
    wait_cycles(3);
    run_case(order, 60000);

    // short fragments and stray beats
    pulse_core_reset();
    wait_cycles(3);
    write_case_registers(n1);
    plan_outputs(n1);
    push_fragment(case_fragment_first[n1], 200);
    send_fragments(n1, 0, 1);
    wait_outputs(5000);
    push_stray(20);
    wait_cor_done(1000);
    plan_outputs(n1);
    send_fragments(n1, 0, 1);
    wait_outputs(5000);
    check_final(n1, STATUS_FRAME);

    pulse_core_reset();
    wait_cycles(3);
    write_case_registers(workload);
    plan_outputs(workload);
    send_fragments(workload, 0, 3);
    push_fragment(case_fragment_first[workload] + 3, 100);
    send_fragments(workload, 0, case_fragment_count[workload]);
    wait_outputs(30000);
    check_final(workload, STATUS_FRAME);

    // antenna 1 masked, so accumulator 0 alone ends each fragment's first pass
    pulse_core_reset();
    wait_cycles(3);
    write_case_registers(workload);
    reg_write(REG_LANE_MASK, 32'h5);
    plan_outputs(workload);
    send_fragments(workload, 0, case_fragment_count[workload]);
    wait_outputs(30000);

    $display("FIGURE report_cycles %0d", max_report_cycles);
  endtask

  task automatic test_regs();
    int n1;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] clamps [24];
    logic found_clear;
    logic found_set;
    logic previous;
    watchdog_cycles = 60000;
    load_case("n1", n1);
    power_on();

    // reset values, all addresses
    for (int a = 0; a < 64; a++) begin
      reg_expect(a[5:0], a < 16 ? register_reset(a[5:0]) : 32'd0, "reset value");
    end

    // all ones, then all zeros
    for (int a = REG_LANE_MASK; a <= REG_FP_FACTOR; a++) begin
      reg_write(a[5:0], 32'hFFFF_FFFF);
    end
    check_registers("after writing all ones");
    for (int a = 0; a < 64; a++) begin
      if (a < REG_LANE_MASK || a > REG_FP_FACTOR) begin
        reg_write(a[5:0], 32'hFFFF_FFFF);
      end
    end
    for (int a = 0; a < 64; a++) begin
      reg_expect(a[5:0], (a >= REG_LANE_MASK && a <= REG_FP_FACTOR) ? shadow[a] : (a == REG_ID ? register_reset(REG_ID) : 32'd0),
                 "after writing all ones everywhere");
    end
    for (int a = REG_LANE_MASK; a <= REG_FP_FACTOR; a++) begin
      reg_write(a[5:0], 32'd0);
    end
    check_registers("after writing zeros");
    if (shadow[REG_FRAG_COUNT] != 32'd255 || shadow[REG_LANE_MASK] != 32'd1) begin
      fail("bench rule for FRAG_COUNT or LANE_MASK");
    end

    // clamps and field limits
    clamps = '{32'd446, 32'd447, 32'd448, 32'd511,
               32'd15, 32'd16, 32'd17, 32'd31,
               32'h0007_01FF, 32'h0008_0100, 32'h0009_0003, 32'h000F_0000,
               32'd0, 32'd2, 32'd14, 32'd1,
               32'd0, 32'd1, 32'd200, 32'd0,
               32'h0000_0FFF, 32'h0000_1000, 32'h0100_01FF, 32'h0000_0005};
    for (int i = 0; i < 24; i++) begin
      logic [5:0] address;
      case (i / 4)
        0: address = REG_EST_WINDOW;
        1: address = REG_OUT_SHIFT;
        2: address = REG_NOISE_WINDOW;
        3: address = REG_LANE_MASK;
        4: address = REG_FRAG_COUNT;
        default: address = (i < 22) ? REG_FP_FACTOR : REG_SEARCH_WINDOW;
      endcase
      reg_write(address, clamps[i]);
      reg_expect(address, shadow[address], $sformatf("after writing 0x%08h", clamps[i]));
    end
    if (shadow[REG_FRAG_COUNT] != 32'd200) begin
      fail("bench rule for a FRAG_COUNT write of zero");
    end
    for (int b = 0; b < 32; b++) begin
      reg_write(REG_EST_THRESHOLD, 32'd1 << b);
      reg_expect(REG_EST_THRESHOLD, 32'd1 << b, "walking one");
    end
    reg_write(REG_EST_THRESHOLD, 32'hFFFF_FFFE);
    check_registers("before the status tests");

    // sticky bits and write one to clear
    push_header(8'd1, fragment_taps[case_fragment_first[n1]]);
    wait_cor_done(2000);
    wait_cycles(100);
    reg_expect(REG_STATUS, STATUS_ORDER, "after a fragment 1 with no session");
    reg_write(REG_STATUS, STATUS_FRAME | STATUS_FIT_LIMIT | STATUS_BUSY);
    reg_expect(REG_STATUS, STATUS_ORDER, "after clearing bits that were clear");
    reg_write(REG_STATUS, STATUS_ORDER);
    reg_expect(REG_STATUS, 32'd0, "after clearing ORDER");
    push_stray(5);
    wait_cor_done(2000);
    wait_cycles(100);
    reg_expect(REG_STATUS, STATUS_FRAME, "after stray beats");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'd0, "after clearing all");
    push_header(8'd2, fragment_taps[case_fragment_first[n1]], 100);
    push_header(8'd3, fragment_taps[case_fragment_first[n1]]);
    wait_cor_done(2000);
    wait_cycles(100);
    reg_expect(REG_STATUS, STATUS_ORDER | STATUS_FRAME, "after a short fragment");
    reg_write(REG_STATUS, STATUS_STICKY);
    reg_expect(REG_STATUS, 32'd0, "after clearing both");
    predicted_status = '0;

    // busy while outputs are pending
    write_case_registers(n1);
    plan_outputs(n1);
    cir_hold = 1'b1;
    send_fragments(n1, 0, 1);
    wait_signal(CIR_VALID, "cir_valid", 5000);
    expect_busy(1'b1, "with the CIR held");
    cir_hold = 1'b0;
    wait_outputs(5000);
    check_final(n1, 32'd0);

    // status reads across a set: once seen set, FRAME stays set
    previous = 1'b0;
    fork
      begin
        for (int r = 0; r < 10; r++) begin
          reg_read(REG_STATUS, status);
          if (previous && !status[10]) begin
            fail("FRAME read set and then clear with no clear written");
          end
          previous = status[10];
        end
      end
      begin
        wait_cycles(120);
        push_stray(1);
      end
    join
    if (!previous) begin
      fail("FRAME not set after a stray beat");
    end

    // write one to clear swept across a new set
    found_clear = 1'b0;
    found_set = 1'b0;
    previous = 1'b0;
    for (int offset = -14; offset <= 30; offset++) begin
      logic bit_now;
      // Start where a clk_cfg edge follows a clk_core edge by 50 to 280 ps, so that the request
      // crosses at the same core edge in every step and the steps stay ordered.
      do begin
        @(negedge clk_cfg);
      end while (!cfg_phase_in_window(22.0));
      fork
        begin
          #20.0;
          reg_write(REG_STATUS, STATUS_FRAME);
        end
        begin
          #(22.0 + (offset - 1.5) * period_ns);
          push_stray(1);
        end
      join
      wait_cor_done(200);
      wait_cycles(40);
      reg_read(REG_STATUS, status);
      bit_now = status[10];
      if (offset == -14 && bit_now) begin
        fail("a stray beat 14 cycles ahead of the clear survived it");
      end
      if (previous && !bit_now) begin
        fail($sformatf("FRAME clear with the stray beat %0d cycles after the request, set with an earlier one", offset));
      end
      previous = bit_now;
      found_clear |= !bit_now;
      found_set |= bit_now;
    end
    if (!previous || !found_clear) begin
      fail("the clear sweep never crossed from clear to set");
    end
    reg_write(REG_STATUS, STATUS_STICKY);
    reg_expect(REG_STATUS, 32'd0, "at the end");
  endtask

  task automatic test_reset_core();
    int workload;
    int n1;
    int base;
    int reports;
    logic [31:0] data;
    logic [31:0] written;
    logic [31:0] expected;
    realtime acknowledged_ns;
    int acks_before;
    int acks_during;
    int acks_after;
    watchdog_cycles = 60000;
    load_case("workload", workload);
    load_case("n1", n1);
    power_on();
    cor_noise = 1'b1;
    cfg_noise = 1'b1;

    // mid-fragment, with a write made during the reset
    write_case_registers(workload);
    plan_outputs(workload);
    base = cor_jobs_done;
    send_fragments(workload, 0, case_fragment_count[workload]);
    wait_beat(base + 2, 300, 10000);
    fork
      pulse_core_reset();
      begin
        @(negedge rst_core_n);
        #10.0;
        reg_write(REG_FRAG_COUNT, 32'd5);
        if (cfg_ack_ns < core_release_ns) begin
          fail("cfg_ack rose during the core reset for a write made in it");
        end
      end
    join
    check_registers("after a core reset with a write made in it");
    for (int a = REG_STATUS; a <= REG_LAST_FP; a++) begin
      reg_expect(a[5:0], 32'd0, "after a core reset in mid-fragment");
    end

    // write started at each point around the reset
    acks_before = 0;
    acks_during = 0;
    acks_after = 0;
    for (int i = 0; i < 16; i++) begin
      written = 32'h1000_0000 + i;
      fork
        begin
          reg_write(REG_EST_THRESHOLD, written);
          acknowledged_ns = cfg_ack_ns;
        end
        begin
          #(0.37 + 2.3 * i);
          step_clear_of_edges();
          core_reset_ns = $realtime;
          rst_core_n = 1'b0;
          #(RESET_MIN_NS);
          step_clear_of_edges();
          core_release_ns = $realtime;
          rst_core_n = 1'b1;
        end
      join
      wait_cycles(4);
      reg_read(REG_EST_THRESHOLD, data);
      if (acknowledged_ns < core_reset_ns) begin
        acks_before++;
      end else if (acknowledged_ns < core_release_ns) begin
        acks_during++;
      end else begin
        acks_after++;
      end
      // A write acknowledged before the core reset ends was carried out before it began.
      expected = acknowledged_ns < core_release_ns ? 32'd0 : written;
      if (data !== expected) begin
        fail($sformatf("EST_THRESHOLD reads 0x%08h after a write acknowledged at %0.3f ns and a core reset from %0.3f to %0.3f ns, expected 0x%08h",
                       data, acknowledged_ns, core_reset_ns, core_release_ns, expected));
      end
      shadow[REG_EST_THRESHOLD] = data;
    end
    note($sformatf("writes acknowledged before the core reset: %0d, during it: %0d, after it: %0d", acks_before, acks_during, acks_after));
    if (acks_before == 0 || acks_during == 0 || acks_after == 0) begin
      fail("the write sweep did not reach an acknowledge before, during and after the core reset");
    end

    // mid-pass
    write_case_registers(n1);
    plan_outputs(n1);
    send_fragments(n1, 0, 1);
    wait_cor_done(5000);
    wait_cycles(150);
    pulse_core_reset();
    wait_cycles(2500);
    check_reset_registers("after a core reset in mid-pass");

    // mid-stream with cir_ready held low
    write_case_registers(n1);
    plan_outputs(n1);
    cir_hold = 1'b1;
    reports = reports_seen;
    send_fragments(n1, 0, 1);
    wait_signal(CIR_VALID, "cir_valid", 5000);
    while (reports_seen == reports) begin
      @(posedge clk_core);
    end
    wait_cycles(100);
    pulse_core_reset();
    wait_cycles(2000);
    cir_hold = 1'b0;
    wait_cycles(500);

    // mid-stream after some beats
    write_case_registers(n1);
    plan_outputs(n1);
    cir_stall_percent = 50;
    send_fragments(n1, 0, 1);
    while (cir_beat < 200) begin
      @(posedge clk_core);
    end
    pulse_core_reset();
    cir_stall_percent = 0;
    wait_cycles(2000);

    // mid-report with fp_ready low, then a fragment offered in the first cycle after the reset
    write_case_registers(n1);
    plan_outputs(n1);
    fp_hold = 1'b1;
    send_fragments(n1, 0, 1);
    wait_signal(FP_VALID, "fp_valid", 5000);
    wait_cycles(50);
    fork
      pulse_core_reset();
      begin
        @(negedge rst_core_n);
        @(posedge rst_core_n);
        push_header(8'd1, fragment_taps[case_fragment_first[n1]]);
      end
    join
    wait_cor_done(2000);
    fp_hold = 1'b0;
    wait_cycles(2000);
    reg_expect(REG_STATUS, STATUS_ORDER, "after a fragment 1 offered as the core reset ended");

    // clean session
    pulse_core_reset();
    wait_cycles(3);
    run_case(workload);
  endtask

  task automatic keep_traffic(int id);
    if (cor_jobs_done == cor_jobs_pushed && planned.size() == 0) begin
      plan_outputs(id);
      send_fragments(id, 0, 1);
    end
  endtask

  task automatic test_reset_cfg();
    int n1;
    int points;
    int sessions;
    int landed;
    int missed;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic done;
    realtime start_ns;
    watchdog_cycles = 60000;
    load_case("n1", n1);
    power_on();
    cor_noise = 1'b1;
    cfg_noise = 1'b1;
    write_case_registers(n1);

    @(negedge clk_cfg);
    start_ns = $realtime;
    reg_write(REG_EST_THRESHOLD, 32'h5A5A_5A5A);
    points = int'((cfg_done_ns - start_ns) / period_ns) + 6;
    note($sformatf("a register write takes %0.1f ns from request to acknowledge low; %0d reset points per kind",
                   cfg_done_ns - start_ns, points));

    landed = 0;
    missed = 0;
    sessions = completion_count;
    for (int kind = 0; kind < 2; kind++) begin
      for (int j = 0; j < points; j++) begin
        keep_traffic(n1);
        old_value = shadow[REG_EST_THRESHOLD];
        new_value = ~old_value;
        @(negedge clk_cfg);
        fork
          cfg_access(kind == 0, kind == 0 ? REG_EST_THRESHOLD : REG_EST_WINDOW, new_value, data, done);
          begin
            #(2.0 + (j - 2) * period_ns + 0.3);
            step_clear_of_edges();
            rst_cfg_n = 1'b0;
            #(RESET_MIN_NS);
            step_clear_of_edges();
            rst_cfg_n = 1'b1;
          end
        join
        if (kind == 1 && done && data !== shadow[REG_EST_WINDOW]) begin
          fail($sformatf("EST_WINDOW read 0x%08h before a cfg reset", data));
        end
        if (j % 2 == 1) begin
          reg_read(REG_FP_FACTOR, data);
          if (data !== shadow[REG_FP_FACTOR]) begin
            fail($sformatf("FP_FACTOR read 0x%08h in the first cycle after a cfg reset", data));
          end
        end else begin
          repeat (25) @(posedge clk_cfg);
        end
        reg_read(REG_EST_THRESHOLD, data);
        if (kind == 0 && data !== old_value && data !== new_value) begin
          fail($sformatf("EST_THRESHOLD reads 0x%08h after a write of 0x%08h over 0x%08h cut by a cfg reset", data, new_value, old_value));
        end else if (kind == 0 && done && data !== new_value) begin
          fail("a write acknowledged before a cfg reset was lost");
        end else if (kind == 1 && data !== old_value) begin
          fail("EST_THRESHOLD changed by a read cut by a cfg reset");
        end
        if (kind == 0) begin
          landed += (data == new_value);
          missed += (data == old_value);
        end
        shadow[REG_EST_THRESHOLD] = data;
        if (j % 4 == 0) begin
          check_registers("after a cfg reset");
        end
      end
    end
    note($sformatf("cut writes: %0d landed, %0d not; %0d sessions ran alongside", landed, missed, completion_count - sessions));
    if (landed == 0 || missed == 0) begin
      fail("the sweep did not cover both outcomes of a cut write");
    end
    if (completion_count - sessions < 3) begin
      fail("too few sessions ran alongside the cfg resets");
    end
    wait_outputs(10000);
    check_final(n1, 32'd0);
  endtask

  task automatic overlap_resets(int order);
    step_clear_of_edges();
    case (order)
      0: begin
        rst_core_n = 1'b0;
        #20.0 rst_cfg_n = 1'b0;
        #44.0 rst_core_n = 1'b1;
        #20.0 rst_cfg_n = 1'b1;
      end
      1: begin
        rst_cfg_n = 1'b0;
        #20.0 rst_core_n = 1'b0;
        #44.0 rst_cfg_n = 1'b1;
        #20.0 rst_core_n = 1'b1;
      end
      2: begin
        rst_core_n = 1'b0;
        #10.0 rst_cfg_n = 1'b0;
        #64.0 rst_cfg_n = 1'b1;
        #16.0 rst_core_n = 1'b1;
      end
      default: begin
        rst_cfg_n = 1'b0;
        #10.0 rst_core_n = 1'b0;
        #64.0 rst_core_n = 1'b1;
        #16.0 rst_cfg_n = 1'b1;
      end
    endcase
  endtask

  task automatic test_reset_both();
    int n1;
    int workload;
    logic [31:0] data;
    logic done;
    watchdog_cycles = 130000;
    load_case("n1", n1);
    load_case("workload", workload);
    power_on();
    cor_noise = 1'b1;
    cfg_noise = 1'b1;

    // together, from a random point of a session
    for (int i = 0; i < 6; i++) begin
      cor_gap_percent = 20;
      cir_stall_percent = 20;
      fp_stall_percent = 20;
      write_case_registers(workload);
      plan_outputs(workload);
      send_fragments(workload, 0, case_fragment_count[workload]);
      wait_cycles(200 + int'(next_random(test_random) % paced(6000)));
      #(real'(next_random(test_random) % 900) / 1000.0);
      fork
        begin
          step_clear_of_edges();
          rst_core_n = 1'b0;
          rst_cfg_n = 1'b0;
          #(RESET_MIN_NS);
          step_clear_of_edges();
          rst_core_n = 1'b1;
          rst_cfg_n = 1'b1;
        end
        begin
          cfg_access(1'b0, REG_ID, 32'd0, data, done);
          if (done && data !== register_reset(REG_ID)) begin
            fail($sformatf("ID read 0x%08h across both resets", data));
          end
        end
      join
      cor_gap_percent = 0;
      cir_stall_percent = 0;
      fp_stall_percent = 0;
      wait_cycles(3);
      check_reset_registers("after both resets");
      run_case(n1);
    end

    // overlapping in both orders, and one inside the other
    for (int order = 0; order < 4; order++) begin
      write_case_registers(workload);
      plan_outputs(workload);
      send_fragments(workload, 0, case_fragment_count[workload]);
      wait_cycles(1500 + 700 * order);
      fork
        overlap_resets(order);
        begin
          cfg_access(1'b1, REG_OUT_SHIFT, 32'd9, data, done);
        end
      join
      wait_cycles(3);
      reg_read(REG_OUT_SHIFT, data);
      if (data !== 32'd0 && data !== 32'd9) begin
        fail($sformatf("OUT_SHIFT reads 0x%08h after a write cut by overlapping resets", data));
      end
      shadow[REG_OUT_SHIFT] = data;
      check_registers("after overlapping resets");
      for (int a = REG_STATUS; a <= REG_LAST_FP; a++) begin
        reg_expect(a[5:0], 32'd0, "after overlapping resets");
      end
      run_case(n1);
    end
  endtask

  initial begin
    int seed;
    shadow_reset();
    for (int c = 0; c < COMPLETION_LIMIT; c++) begin
      completion_raised[c] = 1'b0;
      completion_streamed[c] = 1'b0;
      completion_reported[c] = 1'b0;
    end
    if ($value$plusargs("power_on_ns=%f", power_on_ns) && power_on_ns < RESET_MIN_NS) begin
      fail($sformatf("power_on_ns=%0.1f is below the 64 ns minimum reset", power_on_ns));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      test_random ^= 32'h0101_0101 * seed[31:0];
      cor_random ^= 32'h0303_0303 * seed[31:0];
      east_random ^= 32'h0505_0505 * seed[31:0];
      cfg_random ^= 32'h0707_0707 * seed[31:0];
    end
    note($sformatf("test=%s seed=%0d clk_core %0.3f ns", test_name, seed, period_ns));
    case (test_name)
      "workload":    test_workload();
      "two_lane":    test_two_lane();
      "mask_change": test_mask_change();
      "idle":        test_idle();
      "stalls":      test_stalls();
      "edges":       test_edges();
      "sessions":    test_sessions();
      "regs":        test_regs();
      "reset_core":  test_reset_core();
      "reset_cfg":   test_reset_cfg();
      "reset_both":  test_reset_both();
      "unity_gain":  test_unity_gain();
      default:       fail({"unknown test ", test_name});
    endcase
    wait_cycles(20);
    finish_bench();
  end

endmodule
