// Unit testbench of the correction lane against vectors from the reference model.
module rfc_lane_tb;

  localparam int LATENCY   = 12;
  localparam int TAPS_IN   = 515;
  localparam int TAPS_OUT  = 512;
  localparam int HEADER    = 3;
  localparam int RECORD    = HEADER + TAPS_IN;
  localparam int MAX_CASES = 1024;

  // VECTORS
  // Input record per case: coefficients, {rot_quad, rot_dir}, {gap, enable}, then the 515 taps.
  logic [31:0] stimulus [1 + MAX_CASES * RECORD];
  logic [35:0] expected [MAX_CASES * TAPS_OUT];  // {q, i}
  string       vector_dir;
  int          case_count;

  // DUT
  logic        clk;
  logic        rst_n;
  logic        test_en;
  logic        enable;
  logic [31:0] coef;
  logic [1:0]  rot_quad;
  logic [15:0] rot_dir;
  logic        in_valid;
  logic        in_first;
  logic [31:0] in_tap;
  logic        out_valid;
  logic [17:0] out_i;
  logic [17:0] out_q;

  rfc_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .enable    (enable),
    .coef      (coef),
    .rot_quad  (rot_quad),
    .rot_dir   (rot_dir),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_tap    (in_tap),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // SCOREBOARD
  // Inputs change and outputs are checked on the falling edge. An output is due LATENCY
  // falling edges after the tap that completes its window was driven. Mismatches are counted
  // and the first few printed, so that one run shows the extent of a failure.
  int unsigned cycle;
  int unsigned due_cycle [$];
  int unsigned due_index [$];
  int unsigned checked;
  int unsigned errors;
  bit          checking;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void check_outputs();
    bit          due;
    int unsigned index;

    due = (due_cycle.size() > 0) && (due_cycle[0] == cycle);
    if (!checking) begin
      return;
    end

    if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
      fail($sformatf("out_valid is %b", out_valid));
      return;
    end

    if (due && !out_valid) begin
      fail($sformatf("output %0d missing", due_index[0]));
    end else if (!due && out_valid) begin
      fail("unexpected output");
    end else if (due) begin
      index = due_index[0];
      if ({out_q, out_i} !== expected[index]) begin
        fail($sformatf("case %0d tap %0d got i %0d q %0d, expected i %0d q %0d",
                       index / TAPS_OUT, index % TAPS_OUT,
                       $signed(out_i), $signed(out_q),
                       $signed(expected[index][17:0]), $signed(expected[index][35:18])));
      end
      checked++;
    end

    if (due) begin
      void'(due_cycle.pop_front());
      void'(due_index.pop_front());
    end
  endfunction

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    check_outputs();
  endtask

  task automatic idle(int unsigned cycles);
    in_valid = 1'b0;
    in_first = 1'b0;
    in_tap   = 'x;
    repeat (cycles) begin
      next_cycle();
    end
  endtask

  // One fragment: taps 0 to last of case number, outputs recorded as due when scored.
  task automatic run_case(int number, int last, bit scored);
    int base;

    base     = 1 + number * RECORD;
    coef     = stimulus[base];
    rot_dir  = stimulus[base + 1][15:0];
    rot_quad = stimulus[base + 1][17:16];
    enable   = stimulus[base + 2][0];

    for (int tap = 0; tap <= last; tap++) begin
      in_valid = 1'b1;
      in_first = (tap == 0);
      in_tap   = stimulus[base + HEADER + tap];
      if (scored && enable && tap >= 3) begin
        due_cycle.push_back(cycle + LATENCY);
        due_index.push_back(number * TAPS_OUT + tap - 3);
      end
      next_cycle();
    end
  endtask

  // STIMULUS
  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/lane";
    end
    $readmemh({vector_dir, "/lane_in.hex"}, stimulus);
    $readmemh({vector_dir, "/lane_out.hex"}, expected);
    case_count = stimulus[0];
    if (case_count < 1 || case_count > MAX_CASES) begin
      $fatal(1, "FAIL rfc_lane: no usable vectors in %s", vector_dir);
    end

    cycle    = 0;
    checked  = 0;
    errors   = 0;
    checking = 1'b0;
    rst_n    = 1'b0;
    test_en  = 1'b0;
    enable   = 1'b1;
    coef     = '0;
    rot_quad = '0;
    rot_dir  = '0;
    idle(4);
    rst_n    = 1'b1;
    idle(1);
    checking = 1'b1;

    // vector cases
    for (int number = 0; number < case_count; number++) begin
      idle(int'(stimulus[1 + number * RECORD + 2][31:16]));
      run_case(number, TAPS_IN - 1, 1'b1);
    end
    idle(LATENCY + 8);

    // reset in mid-fragment
    checking = 1'b0;
    run_case(0, 200, 1'b0);
    rst_n    = 1'b0;
    in_valid = 1'b0;
    next_cycle();
    checking = 1'b1;
    idle(3);
    rst_n    = 1'b1;
    idle(LATENCY + 8);

    // clean fragment after the reset
    run_case(0, TAPS_IN - 1, 1'b1);
    idle(LATENCY + 8);

    if (due_cycle.size() != 0) begin
      fail($sformatf("%0d outputs never arrived", due_cycle.size()));
    end

    if (errors != 0) begin
      $fatal(1, "FAIL rfc_lane: %0d errors, %0d taps checked in %0d cases", errors, checked, case_count);
    end
    $display("PASS rfc_lane: %0d taps checked in %0d cases", checked, case_count);
    $finish;
  end

endmodule
