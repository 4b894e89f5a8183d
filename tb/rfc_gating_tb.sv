`timescale 1ns/1ps

module rfc_gating_tb;

  rfc_tb bench ();

  // SESSION MASK
  // The gates follow the mask snapshot that the block takes when a fragment 0 leaves the input
  // buffer, which can be long after the port accepted it, while the session before finishes.
  // The watch takes the bench's mask for the session at the edge where the snapshot gate
  // u_ingest.u_cg_snapshot_core opens, rather than reading the snapshot register, which a
  // flattened netlist does not keep by name. Every gate opens while the core reset is applied
  // and until its synchronizer releases, so nothing is checked until the third clk_core edge
  // after rst_core_n rises.
  logic       released;
  logic [3:0] snapshot = 4'b0001;
  logic [3:0] masked;
  int         watched = 0;
  int         sessions = 0;         // completed with an antenna masked
  int         completions_seen = 0;
  longint     masked_cycles = 0;
  int         snapshots = 0;
  int         snapshots_seen = 0;
  longint     waiting_cycles = 0;   // a fragment 0 under another mask waits for its snapshot

  assign released = bench.rst_core_n === 1'b1 && bench.core_edges_released > 2;
  assign masked   = released ? ~snapshot : 4'b0000;

  always @(posedge bench.clk_core) begin
    if (masked != 4'b0000) begin
      masked_cycles++;
      sessions += bench.completion_count - completions_seen;
    end
    completions_seen = bench.completion_count;
  end

  // SNAPSHOT WINDOW
  // Tap 3 of a fragment 0 enters only once tap 0 has left the two-entry buffer, so each
  // fragment 0 must be snapshot after the port accepts it and before its tap 3. The snapshot
  // takes effect from the next edge, as the register does, so it moves at the falling edge.
  int   zero_beats = 0;
  logic zero_waiting = 1'b0;

  always @(posedge bench.clk_core) begin
    if (bench.rst_core_n !== 1'b1) begin
      zero_beats = 0;
      zero_waiting = 1'b0;
    end else if (bench.cor_valid && bench.cor_ready) begin
      if (bench.cor_first) begin
        zero_beats = bench.cor_frag == 8'd0 ? 1 : 0;
        zero_waiting = bench.cor_frag == 8'd0;
      end else if (zero_beats != 0) begin
        zero_beats++;
      end
      if (zero_beats == 4 && zero_waiting) begin
        $error("tap 3 of a fragment 0 accepted with no mask snapshot taken for it");
      end
    end
  end

  always @(negedge bench.clk_core) begin
    if (bench.rst_core_n !== 1'b1) begin
      snapshot = 4'b0001;
    end else if (snapshots != snapshots_seen) begin
      if (!zero_waiting) begin
        $error("mask snapshot taken with no fragment 0 waiting for it");
      end
      snapshot = bench.session_mask[3:0];
      zero_waiting = 1'b0;
    end
    snapshots_seen = snapshots;
    if (released && zero_waiting && snapshot != bench.session_mask[3:0]) begin
      waiting_cycles++;
    end
  end

  final begin
    $display("GATING %0d clock gates of antennas watched over %0d cycles with an antenna masked, %0d mask snapshots, %0d cycles with a fragment 0 waiting under another mask",
             watched, masked_cycles, snapshots, waiting_cycles);
    if (watched == 0 || masked_cycles == 0) begin
      $error("the gating check watched no gate of a masked antenna");
    end
    if (snapshots == 0) begin
      $error("the mask snapshot gate u_ingest.u_cg_snapshot_core was never seen open");
    end
  end

endmodule

// GATE WATCH
// One copy sits in every clock-gating cell, which both the RTL and a flattened netlist keep
// under its instance name. A gate that serves antennas must stay closed while all of them
// are masked. The output and detector units load each antenna's copy of the session shift at
// their start, masked or not, so those gates may open once per session.
module rfc_gate_watch (
  input logic clk,
  input logic en
);

  string      path;
  logic [3:0] serves = 4'b0000;
  string      served = "";
  logic       snapshot_gate = 1'b0;
  logic       shift_copy = 1'b0;
  int         opened = 0;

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

    // Served antennas
    for (int a = 0; a < 4; a++) begin
      if (holds(path, $sformatf(".dut.u_acc%0d.", a))
          || holds(path, $sformatf(".dut.u_out.g_antenna[%0d].", a)) || holds(path, $sformatf(".dut.u_fp.g_antenna[%0d].", a))
          || holds(path, $sformatf(".dut.u_fb.g_antenna[%0d].", a)) || holds(path, $sformatf(".dut.u_cg_antenna%0d", a))
          || holds(path, $sformatf(".dut.g_antenna[%0d].", a))) begin
        serves = 4'b0001 << a;
      end
`ifdef RFC_TWO_LANES
      // Lane L, its gate and its tap slice carry antenna L in the lower pass and L+2 in the upper.
      if (a < 2 && (holds(path, $sformatf(".dut.u_lane%0d.", a)) || holds(path, $sformatf(".dut.u_cg_lane%0d.", a))
                    || holds(path, $sformatf(".dut.u_fb.g_lane[%0d].", a)))) begin
        serves = 4'b0101 << a;
      end
`else
      if (holds(path, $sformatf(".dut.u_lane%0d.", a))) begin
        serves = 4'b0001 << a;
      end
`endif
    end
    for (int a = 3; a >= 0; a--) begin
      if (serves[a]) begin
        served = served == "" ? $sformatf("%0d", a) : $sformatf("%0d and %s", a, served);
      end
    end
    served = {$countones(serves) > 1 ? "antennas " : "antenna ", served};

    snapshot_gate = holds(path, ".dut.u_ingest.u_cg_snapshot_core.");
    shift_copy = holds(path, ".u_cg_shift.") && (holds(path, ".dut.u_out.") || holds(path, ".dut.u_fp."));
    if (serves != 4'b0000) begin
      rfc_gating_tb.watched++;
    end
  end

  always @(posedge clk) begin
    if (snapshot_gate && rfc_gating_tb.released && en === 1'b1) begin
      rfc_gating_tb.snapshots++;
    end
    if (serves != 4'b0000 && (serves & ~rfc_gating_tb.masked) == 4'b0000 && en !== 1'b0) begin
      opened++;
      if (!shift_copy || opened > rfc_gating_tb.sessions) begin
        $error("clock gate of masked %s enabled (en = %b)", served, en);
      end
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R rfc_gate_watch u_watch (
  .clk (CLK),
  .en  (ENA)
);
