`timescale 1ns/1ps

module rfc_gating_tb;

  rfc_tb bench ();

  // SESSION MASK
  // The mask of a session holds from the acceptance of its fragment 0. Every gate opens
  // while the core reset is applied and until its synchronizer releases, so nothing is
  // checked until the third clk_core edge after rst_core_n rises.
  logic [3:0] masked;
  int         watched = 0;
  int         sessions = 0;         // completed with an antenna masked
  int         completions_seen = 0;
  longint     masked_cycles = 0;

  assign masked = (bench.rst_core_n === 1'b1 && bench.core_edges_released > 2) ? ~bench.session_mask[3:0] : 4'b0000;

  always @(posedge bench.clk_core) begin
    if (masked != 4'b0000) begin
      masked_cycles++;
      sessions += bench.completion_count - completions_seen;
    end
    completions_seen = bench.completion_count;
  end

  final begin
    $display("GATING %0d clock gates of single antennas watched over %0d cycles with an antenna masked", watched, masked_cycles);
    if (watched == 0 || masked_cycles == 0) begin
      $error("the gating check watched no gate of a masked antenna");
    end
  end

endmodule

// GATE WATCH
// One copy sits in every clock-gating cell, which both the RTL and a flattened netlist keep
// under its instance name. A gate that serves one antenna must stay closed while that
// antenna is masked. The output and detector units load each antenna's copy of the session
// shift at their start, masked or not, so those gates may open once per session.
module rfc_gate_watch (
  input logic clk,
  input logic en
);

  string path;
  int    antenna = -1;
  logic  shift_copy = 1'b0;
  int    opened = 0;

  function automatic logic holds(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string name;
    name = $sformatf("%m");
    path = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\" && name[i] != " ") begin
        path = {path, name.substr(i, i)};
      end
    end
    for (int a = 0; a < 4; a++) begin
      if (holds(path, $sformatf(".dut.u_lane%0d.", a)) || holds(path, $sformatf(".dut.u_acc%0d.", a))
          || holds(path, $sformatf(".dut.u_out.g_antenna[%0d].", a)) || holds(path, $sformatf(".dut.u_fp.g_antenna[%0d].", a))
          || holds(path, $sformatf(".dut.u_fb.g_antenna[%0d].", a)) || holds(path, $sformatf(".dut.u_cg_antenna%0d", a))
          || holds(path, $sformatf(".dut.g_antenna[%0d].", a))) begin
        antenna = a;
      end
    end
    shift_copy = holds(path, ".u_cg_shift.") && (holds(path, ".dut.u_out.") || holds(path, ".dut.u_fp."));
    if (antenna >= 0) begin
      rfc_gating_tb.watched++;
    end
  end

  always @(posedge clk) begin
    if (antenna >= 0 && rfc_gating_tb.masked[antenna] && en !== 1'b0) begin
      opened++;
      if (!shift_copy || opened > rfc_gating_tb.sessions) begin
        $error("clock gate of masked antenna %0d enabled (en = %b)", antenna, en);
      end
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R rfc_gate_watch u_watch (
  .clk (CLK),
  .en  (ENA)
);
