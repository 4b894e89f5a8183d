`timescale 1ns/1ps

module rfc_gating_tb;

  rfc_tb bench ();

  // SESSION MASK
  // The mask of the session holds from the acceptance of its fragment 0. Every gate opens
  // while the core reset is applied, so nothing is checked then.
  logic [3:0] masked;
  logic       out_start;
  logic       fp_start;
  int         watched = 0;
  longint     masked_cycles = 0;

  assign masked    = bench.dut.rst_n === 1'b1 ? ~bench.session_mask[3:0] : 4'b0000;
  assign out_start = bench.dut.u_out.start;
  assign fp_start  = bench.dut.u_fp.start;

  always @(posedge bench.clk_core) begin
    if (masked != 4'b0000) begin
      masked_cycles++;
    end
  end

  final begin
    $display("GATING %0d clock gates of single antennas watched over %0d cycles with an antenna masked", watched, masked_cycles);
    if (watched == 0 || masked_cycles == 0) begin
      $error("the gating check watched no gate of a masked antenna");
    end
  end

endmodule

// GATE WATCH
// One copy sits in every clock gate. A gate that serves one antenna must stay closed while
// that antenna is masked. The output and detector units load each antenna's copy of the
// session shift at their start, masked or not, so those gates may open in that cycle only.
module rfc_gate_watch (
  input logic clk,
  input logic en
);

  string path;
  int    antenna = -1;
  logic  shift_copy = 1'b0;
  logic  in_output = 1'b0;

  function automatic logic holds(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    path = $sformatf("%m");
    for (int a = 0; a < 4; a++) begin
      if (holds(path, $sformatf(".dut.u_lane%0d.", a)) || holds(path, $sformatf(".dut.u_acc%0d.", a))
          || holds(path, $sformatf(".dut.u_out.g_antenna[%0d].", a)) || holds(path, $sformatf(".dut.u_fp.g_antenna[%0d].", a))
          || holds(path, $sformatf(".dut.u_fb.g_antenna[%0d].", a)) || holds(path, $sformatf(".dut.u_cg_antenna%0d", a))
          || holds(path, $sformatf(".dut.g_antenna[%0d].", a))) begin
        antenna = a;
      end
    end
    shift_copy = holds(path, ".u_cg_shift.") && (holds(path, ".dut.u_out.") || holds(path, ".dut.u_fp."));
    in_output = holds(path, ".dut.u_out.");
    if (antenna >= 0) begin
      rfc_gating_tb.watched++;
    end
  end

  always @(posedge clk) begin
    if (antenna >= 0 && rfc_gating_tb.masked[antenna] && en !== 1'b0
        && !(shift_copy && (in_output ? rfc_gating_tb.out_start : rfc_gating_tb.fp_start))) begin
      $error("clock gate of masked antenna %0d enabled (en = %b)", antenna, en);
    end
  end

endmodule

bind rfc_clock_gate rfc_gate_watch u_watch (
  .clk (clk),
  .en  (en)
);
