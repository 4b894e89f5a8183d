Hold repair, SRAM clocks and tree tuning
========================================

Run clock_variance_01 found why the hold-buffer count and the clock tree moved between
layouts of one netlist: per-branch offsets of the tree builder on wide register copies,
SRAM clocks aimed at their hold edge, and two hold repairs that both padded ends which
already met the margin. This run takes the causes one at a time at the tree step and
after global routing, on the release 1.3 placement of each level, and then builds both
levels to GDS with the remedies in the flow. The figures below come from the flow logs,
from ``scripts/clock_variance/classes.sh`` (hold buffers by class, FF, placement wires at
the tree step and global route, the layout's SPEF after routing), from branch arrivals
read late at SS with the SPEF, from the own checks, and from ``scripts/power_breakdown.tcl``
on the own checks' activity runs (TT, extracted, SRAMs left out).

Steps
-----

Each variant started from the release 1.3 placement (``3_place``) and ran to global routing.
"Tree step" counts the hold buffers placed there, "global route" those added after global
routing, which is also the final count, since no later step adds any.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - threads
     - tree step
     - global route
     - total
   * - release 1.3
     - as released
     - 8
     - 1,310
     - 2,014
     - 3,324
   * - h1
     - hold repair pads no end that meets the margin
     - 8
     - 833
     - 870
     - 1,703
   * - h2
     - h1, and each SRAM clock net chosen by hold and setup slack
     - 8
     - 679
     - 771
     - 1,450
   * - h4
     - h2, and the setup repair after global routing changes only failing paths
     - 4
     - 679
     - 809
     - 1,488
   * - h5
     - h4, and the tree tuned after it is built
     - 4
     - 550
     - 954
     - 1,504
   * - h6
     - h4 without the hold repair at the tree step
     - 4
     - 29
     - 1,452
     - 1,481
   * - h7
     - h5 without the hold repair at the tree step (the flow of release 1.4)
     - 4
     - 16
     - 1,359
     - 1,375

Padding was the largest single cause: h1 removed about 1,100 of the global-route repair's
2,014 buffers and about 480 at the tree step. The SRAM choice removed the SRAM-input class
at the tree step (292 to 5). The setup repair after global routing had resized 14,441 cells
on release 1.3, among them tree-step hold buffers. Held to failing paths (``GLOBAL_ROUTE_REPAIR_ARGS`` in
the tools' settings) it resized 9 cells, but the count did not fall (809 against 771), so
that resizing was not what drove the global-route repair. Without the tree-step repair the
totals were the same within 8% (h6 against h4, h7 against h5), so hold is now repaired once,
where the clock wires are routed. h7 and the full build at eight threads gave the same
1,375 buffers.

The tuning (h5, h7) took the tree builder's skew estimate of clk_core from 59.0 to 45.9 ps
in two kept rounds and moved the stage gates about 50 ps earlier at SS, mostly by moving 509
of the 808 clock cells to LVT and 126 to SLVT. On the two-lane placement its two rounds were
kept without a change of threshold, and its skew estimate went from 52.8 to 54.7 ps.

A tuning judged by the total slack of failing ends instead of the worst slack was tried on
both four-lane placements. It made the same rounds and the same tree. Including the hold
of the read data out of each SRAM in the net choice changed no choice on either level.

SRAM clocks
-----------

The tree step prints every candidate net and the chosen one. Four-lane, release 1.4, slack
before any hold buffer (hold is the least of the SRAM inputs and the read data, at both
corners; setup at SS):

.. code-block:: text

   u_acc0.u_sram.u_ram  from clknet_2_1_0_clk_core  279.2 ps, 130.0 ps ahead of its flops, hold 21.3, setup in 490.3, out 683.3 ps
   u_acc1.u_sram.u_ram  from clknet_0__2324_        355.9 ps,  53.7 ps ahead of its flops, hold 18.2, setup in 609.4, out 670.3 ps
   u_acc2.u_sram.u_ram  from clknet_0__2325_        348.4 ps,  61.5 ps ahead of its flops, hold 13.8, setup in 610.0, out 678.9 ps
   u_acc3.u_sram.u_ram  from clknet_0__2326_        346.8 ps,  70.6 ps ahead of its flops, hold 18.6, setup in 559.0, out 677.6 ps
   u_fb.u_fb0.u_ram     from clknet_2_2__f_clk_core 314.0 ps,  94.6 ps ahead of its flops, hold 16.0, setup in 465.2, out 678.4 ps
   u_fb.u_fb1.u_ram     from clknet_leaf_5_clk_core 365.3 ps,  54.8 ps ahead of its flops, hold 18.1, setup in 628.1, out 650.6 ps
   u_fb.u_fb2.u_ram     from clknet_2_2__f_clk_core 313.6 ps,  96.8 ps ahead of its flops, hold 22.2, setup in 504.4, out 682.5 ps
   u_fb.u_fb3.u_ram     from clknet_leaf_5_clk_core 365.3 ps,  54.3 ps ahead of its flops, hold 19.8, setup in 634.9, out 658.5 ps

ACC0 had no net between 58 ps ahead (5.8 ps of hold into the SRAM) and 134 ps ahead. At
134 ps its read data kept 21.3 ps of hold on placement wires, but after global routing
the repair put 139 buffers on that read data, because the gate of the read-data registers
arrives later once the clock wires are routed. On the two-lane build no net met the margin
for FB1 (9.3 ps) and FB3 was chosen at 10.1 ps, and the routed layout has one buffer on an
SRAM input. These SRAM figures rest on the macro's typical-only view.

Before and after
----------------

Hold buffers by class on the routed layouts (FF; nearest flop or SRAM at each end, first
gate above each flop):

.. list-table::
   :header-rows: 1

   * - class
     - four-lane 1.3
     - four-lane 1.4
     - two-lane 1.3
     - two-lane 1.4
   * - flops under two different gates
     - 1,990
     - 889
     - 1,000
     - 214
   * - into or out of SRAMs
     - 754
     - 142
     - 1,133
     - 1
   * - from an input port
     - 461
     - 287
     - 446
     - 312
   * - other
     - 119
     - 57
     - 93
     - 19
   * - total
     - 3,324
     - 1,375
     - 2,672
     - 546

At the tree step release 1.3 had 1,310 (four-lane) and 1,320 (two-lane) hold buffers, and
release 1.4 has 16 and 25.

.. list-table::
   :header-rows: 1

   * - figure
     - four-lane 1.3
     - four-lane 1.4
     - two-lane 1.3
     - two-lane 1.4
   * - clock cells, SRAM clock buffers included
     - 808
     - 808
     - 1,083
     - 1,083
   * - clk_core insertion at SS, every flop (extracted)
     - 410.4 to 464.2 ps
     - 349.9 to 405.2 ps
     - 406.6 to 516.2 ps
     - 415.9 to 469.5 ps
   * - the sign-off's figures clock_latency_ns and port_skew_ns
     - 403.2 ps, 25.6 ps
     - 354.7 ps, 26.7 ps
     - 406.8 ps, 79.9 ps
     - 408.5 ps, 19.4 ps
   * - setup at SS, hold (sign-off)
     - 21.1 ps, 10.2 ps
     - 5.1 ps, 0.45 ps
     - 24.6 ps, 9.8 ps
     - 27.9 ps, 2.0 ps
   * - full load, two-lane run, idle (TT)
     - 20.16 mW, 57.04%, 8.1%
     - 19.75 mW, 56.5%, 7.7%
     - 12.77 mW, 63.3% of four-lane
     - 12.55 mW, 63.5% of four-lane
   * - clock tree at full load, two-lane run, idle (TT)
     - 3.51, 2.27, 1.16 mW
     - 3.38, 2.19, 1.07 mW
     - 2.49, 2.34, 0.86 mW
     - 2.46, 2.30, 0.85 mW
   * - hold buffers at full load (TT)
     - 0.50 mW
     - 0.21 mW
     - 0.27 mW
     - 0.06 mW

Insertion delay by level
------------------------

Late arrivals at SS with the layout's SPEF (``branch_arrival.tcl`` with ``ARRIVAL=max``):

.. list-table::
   :header-rows: 1

   * - level
     - four-lane 1.3
     - four-lane 1.4
     - two-lane 1.3
     - two-lane 1.4
   * - clock pin of the antenna gates
     - 175.8 to 182.9 ps
     - 131.8 to 142.5 ps
     - 198.1 to 246.8 ps
     - 211.2 to 247.1 ps
   * - clock pin of the stage gates, median and latest
     - 340.4, 403.4 ps
     - 298.2, 353.3 ps
     - 334.9, 455.4 ps
     - 337.1, 401.7 ps
   * - stage gate, median
     - 32.1 ps
     - 33.3 ps
     - 28.9 ps
     - 29.0 ps
   * - stage gate to flop, median and longest
     - 58.4, 121.3 ps
     - 46.0, 117.2 ps
     - 85.1, 241.3 ps
     - 86.3, 258.7 ps
   * - flops
     - 410.4 to 464.2 ps
     - 349.9 to 405.2 ps
     - 406.6 to 516.2 ps
     - 415.9 to 469.5 ps

On the four-lane block the tuning took about 40 ps out of the tree above the antenna gates
and the stage gates, and 12 ps out of the leaves. The upper tree still pads the shared
units' stage gates to the depth of the antenna branches.

The latest two-lane sink of release 1.3, at 516.2 ps, was ``u_acc0.g_running_sum.u_stream.delay_high[1]``,
one of the 45 ungated flops of ACC0 (its stream, counters and SRAM channel control) that
hang directly below the antenna 0 gate through six buffers. In the two-lane build ACC0 sits
below an antenna gate of its own, and the tree builder brought the whole ACC0 branch, gated
and ungated flops alike, to about 507 ps against about 425 ps for the shared units: it
padded the few ungated flops below the gate with a chain of buffers to match the gated
flops below the same gate, and padded that branch to the antenna gate's depth once more.
In release 1.4 ACC0 arrives with the others, and the latest sink is ACC1's read-data
register ``u_acc1.u_sram.rdata_lo_q[34]`` at 469.5 ps, two buffers below its gate. The
tuning changed no threshold on the two-lane tree, and its insertion stays above the aim of
420 ps and later than the four-lane block's.

Repeatability
-------------

A second four-lane layout of the same netlist was placed with ``PLACE_DENSITY`` 0.64
instead of 0.62 and run to global routing with the release 1.4 flow. It has 864 hold
buffers against 1,375, 37% fewer, which misses the bound of 20%.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.4 layout
     - second placement
   * - flops under two different gates
     - 889
     - 426
   * - into or out of SRAMs
     - 142
     - 2
   * - from an input port
     - 287
     - 401
   * - other
     - 57
     - 35

Most of the difference lies on the named copy buses, 605 buffers on the release 1.4 layout
against 271 on the second one:

.. list-table::
   :header-rows: 1

   * - copy bus
     - release 1.4 layout
     - second placement
   * - ``written_high`` of ACC0 to ACC3 to the detector's taps
     - 195
     - 219
   * - SRAM read data to the output's high half
     - 134
     - 46
   * - skid to head in the input buffer
     - 130
     - 5
   * - ingest to the fragment buffer's write data
     - 100
     - 0
   * - the output's high half to its low half
     - 46
     - 1

``u_acc1.u_cg_written_high`` to the detector's tap gate of antenna 1 alone has 129 against
53, with a median capture-minus-launch skew of +5.1 ps against -9.7 ps at FF. The second cause is ACC0's read data (139 against none). The tuning is judged by
the worst slack, which these buses do not set, and the same tree came out when it was
judged by the total slack of failing ends. Re-hanging a capture gate earlier on the tree
would move the hold need to the next register (SRAM inputs behind the fragment buffer's
write data, the east output ports behind the output registers) or move port registers
against the sign-off's port bound, and was not tried. The miss stands in ``signoff/pending``.

A first attempt at a second placement set the placer's seed through an environment
variable of the layout tool. The stock placement step did not read it, and the placement
came out identical, so it is not counted.

Margin
------

Without padding many ends sit just above the 10 ps margin. On the release 1.4 four-lane
layout the worst hold at sign-off is 0.45 ps at SS, on the scan path from
``u_lane0.dir_held[4]`` to ``u_lane2.quad_held[1]``, between lane 0's branch and antenna 2's.
The global-route estimate gave that end 12.8 ps, so the gap there is 12.4 ps, where the
margin was derived from a gap of 1 ps on release 1.1's worst end. The two-lane layout's worst
hold at sign-off is 2.0 ps, at FF on the west input ``cor_drift[10]`` into the input
buffer's head slice and at SS on a scan path in the output. The sign-off's hold is met at
every corner on both levels, but a later layout may not meet it. A hold repair on the extracted
layout in the ECO stage would close that gap. It is not in the flow.

Not done
--------

- No register moved under another gate, and no gate pair was balanced by hand (Repeatability).
- The two-lane tree's insertion was not cut below 469.5 ps.
- The tree-step variants ran at four threads. The full builds ran at eight and gave the same
  hold-buffer count as h7.
