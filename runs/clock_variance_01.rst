Hold buffers and clock-tree size across layouts
===============================================

Layouts of nearly the same netlist have come out with 1,700 to 3,300 hold buffers and with
clock trees about 0.4 mW apart (runs cts_03 and lanes2_02). We measured the layouts still
in the build folder to find out why. No layout was built for this record. Every figure
below comes from the stage DEFs and SPEF files of earlier runs, read by the scripts in
``scripts/clock_variance/`` with OpenROAD at two threads:

- ``inventory.tcl``: clock cells by level and the hold buffers of a stage DEF.
- ``branch_arrival.tcl``: clock arrival at every flop and clock gate, and the gates at
  both ends of each hold buffer's path, with the flow's constraints and propagated clocks.
  Wires come from the placement estimate or, on a routed layout, from its SPEF.
- ``hold_slack.tcl``: hold slack at FF on the D pins that hold buffers feed, on a routed
  layout with its SPEF. ``path_check.tcl`` prints one such path in full.
- ``analyze.py``, ``def_masters.py``, ``def_xy.py``: grouping and placement diffs.

The layout tool's databases have a newer schema than the installed OpenROAD reads, so
the DEFs were read instead. Variants c1 and d1 of run cts_03 were timed at the tree step
and after routing. a1, a3, a4 and b2, and the two-lane attempts 2 and 3, were timed at the
tree step only. The release 1.1 layout of cts_03 and two-lane attempt 1 are no longer on
disk.

Cause
-----

The tree builder balances every gated branch against one target and does not know which
gates exchange data. What is left is an offset per branch of a few ps, with no pattern,
and its sign on any pair of gates changes with each placement and each tree setting. The
mean flop arrival of a gate's branch has a standard deviation of 5 to 8 ps at FF (18 ps in
a3). The builder does allow for the depth below each gate: across d1's 259 gates, the
arrival at the gate and the latency below it correlate at -0.86.

Two features of the design turn these offsets into large counts:

- Wide register copies between sibling gates, with a mux or no logic between the flops:
  skid to head in the input buffer, ``written_high`` of each accumulator to the detector's
  tap registers, SRAM read data to the output's high half, output high to low, and ingest
  to the fragment buffer's write data. These fail hold at FF even without skew, so the
  repair buffers every bit, and a few ps of offset moves a bus by 30 to 150 buffers.
- SRAM inputs. The SRAM model has a flat 50 ps hold at both corners, and the flow aims
  each SRAM clock 60 ps ahead of its flops at SS. At FF the advance shrinks to about half.
  An SRAM that lands 64 ps or more ahead gets almost no buffers, and one near 60 ps or
  below gets 100 to 250, a whole input bus. The 60 ps target sits on that edge.

The two hold repairs then overshoot. On the routed c1 and d1 layouts the flops that the
buffers feed end with a median hold slack of 37 and 45 ps at FF, against a 10 ps margin.
In d1, 661 of the 863 buffers that it has beyond c1 on these flops sit on endpoints that
both the tree-step and the global-route repair buffered. The global-route repair goes on
adding about 1,000 buffers after its printed worst slack is positive. Just before it,
the setup and area pass upsized 205 (d1) and 378 (c1) tree-step hold buffers from BUFx2 to
BUFx4.

The same placement and settings gave a bit-identical tree at 4, 6 and 8 threads, and no
clock cell changed after the tree step apart from 1 to 4 moved by one site.

Figures
-------

Hold buffers by class (FF, nearest flop or SRAM at each end, first gate above each flop):

.. list-table::
   :header-rows: 1

   * - class
     - c1 tree step
     - d1 tree step
     - c1 routed
     - d1 routed
   * - flops under two different gates
     - 354
     - 584
     - 1,185
     - 1,990
   * - into SRAM inputs
     - 424
     - 446
     - 656
     - 754
   * - from an input port
     - 276
     - 252
     - 537
     - 461
   * - other
     - 25
     - 28
     - 61
     - 119
   * - total
     - 1,079
     - 1,310
     - 2,439
     - 3,324

c1 and d1 differ in synthesis only by the antenna gate enable, yet flops moved by a median
of 6.8 um and gates by up to 49 um. Of d1's 885 extra buffers, 805 lie between two gates
and 729 of those on the 30 largest gate pairs. Some of them:

.. list-table::
   :header-rows: 1

   * - launch gate to capture gate
     - d1 skew at FF, tree step
     - d1 buffers
     - c1 skew
     - c1 buffers
   * - ``u_ingest.g_slice[1].u_cg_even`` to ``u_fb.u_fb0.u_cg_wdata_hi``
     - +20.8 ps
     - 114
     - +0.7 ps
     - 0
   * - ``u_acc1.u_cg_written_high`` to ``u_fp.g_antenna[1].u_cg_tap``
     - +0.9 ps
     - 206
     - -5.1 ps
     - 58
   * - ``u_acc2.u_sram.u_cg_rdata_hi`` to ``u_out.g_antenna[2].u_cg_high``
     - +4.9 ps
     - 129
     - -0.5 ps
     - 32
   * - ``u_fb.u_fb3.u_cg_rdata_lo`` to ``u_fb.g_antenna[2].u_cg_tap``
     - -6.4 ps
     - 0
     - +8.0 ps
     - 45

SRAM input buffers at the tree step ranged from 251 (a1) to 1,031 (a4), with the same
netlist and placement and only the tree settings changed.

One routed d1 path, from ``u_acc1`` ``written_low[25]`` to the detector's ``tap_q[25]``,
has four hold buffers (52 ps) and ends at +59.9 ps. Without them it would be at about
+8 ps, so one buffer would have met the margin. Its two branches part at the second level
of the tree, so reconvergence gives back only 6.9 ps.

Clock-tree size
---------------

No power was run. The upper tree's cells, which the builder adds to raise shallow sinks to
the deepest gated branch, were 119 in c1, 150 in d1, 322 in b2, 124 in two-lane attempt 3
and 372 in two-lane attempt 2, the layout whose tree drew about 0.4 mW more (run
lanes2_02). Attempt 2 also had the most evenly balanced branches (5.0 ps at FF). The
builder may be trading padding in the upper tree against branch offsets, which cost hold
buffers, but four layouts are too few to show it.

Not done
--------

- No remedy was tried. Candidates: keep each copy bus under one gate or leaf cluster,
  balance named gate pairs after the tree, aim the SRAM clocks at about 70 ps ahead or
  choose their net by hold at FF, and hold the tree-step hold buffers at their size in the
  setup and area pass.
- Why the global-route repair adds buffers after its slack meets the margin was not found.
  Its global-route parasitics were not reproduced, and the routed layouts were timed with
  their final SPEF instead.
- Any of these changes would alter both signed-off layouts, so none was made in release
  1.3.
