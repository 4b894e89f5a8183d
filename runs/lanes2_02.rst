Two-lane build: clocks by pass against the full-load target
==========================================================

The first two-lane layout drew 13.09 mW at full load, 64.9% of the four-lane block's
20.16 mW, against a target of 60% (run lanes2_01). Work there scales by the ratio of the
workload windows, 0.586, and the lanes do exactly that. The excess, about 1.3 mW, is power
that is paid in every cycle: the idle floor of 1.59 mW and the branches that stay open for
the whole busy time although each pass uses only some of them. We made three attempts,
each judged by the power ratio check on its own routed layout with the same activity runs.

1. Run lanes2_01: lane 1 behind ``u_cg_lane1`` and ACC1 to ACC3 behind their antenna gates,
   all open while the block is busy (``(mask & busy) | ~rst_n``), as in the four-lane block.
2. Lane 1 and ACC1 to ACC3 open only in their own passes, for the follower reads and for
   the output (commit fa8560a and the plan, Two-lane build, Clock gating). A pass takes 536
   of the 1,178 cycles of a fragment, so these branches stop for more than half of it.
3. As 2, and lane 0 and ACC0 behind gates of their own, open for their passes, the
   estimator's running-sum stream, the follower reads and the output, and the estimator
   behind ``u_cg_estimate``, open from its start to its done. This cuts the idle floor as
   well, since the trees above the stage gates of lane 0, ACC0 and the estimator ran in
   every cycle.

.. list-table::
   :header-rows: 1

   * - attempt
     - full load (mW)
     - against four-lane
     - idle (mW)
     - idle against own full load
     - two-antenna session
     - clock buffers
     - hold buffers
   * - 1
     - 13.087
     - 64.9%
     - 1.592
     - 12.2%
     - 90.9%
     - 1,061
     - 3,214
   * - 2
     - 13.252
     - 65.7%
     - 1.995
     - 15.1%
     - 91.2%
     - 1,171
     - 2,372
   * - 3
     - 12.740
     - 63.2%
     - 1.198
     - 9.4%
     - 91.2%
     - 1,075
     - 2,652

Attempt 2 saved what it aimed at: ACC1 to ACC3 fell from 0.65, 0.62 and 0.62 mW to 0.54,
0.54 and 0.55 mW, and their trees from about 0.14 to 0.11 mW each. But the tree builder
made a larger tree on that layout (1,171 buffers against 1,061), and the clock tree of
every other unit rose with it: the shared tree from 0.68 to 0.78 mW, the estimator's from
0.08 to 0.14 mW, the ingest's from 0.10 to 0.16 mW. The idle floor rose from 1.59 to
2.00 mW, over the idle target of 15%. Attempt 3 gives the best full load, 63.2%, and an
idle floor of 1.20 mW. Setup at SS after routing is +17.7 ps and hold at FF +9.8 ps by the
layout's estimate.

Attempt 3 is the design of the two-lane build. The target of 60% stays missed by 3.2
points and is listed in ``signoff/pending``. With the idle floor of attempt 3, even a
layout in which every branch ran only while it works would draw about
0.586 x (20.16 - 1.63) + 1.20 = 12.06 mW, 59.8%, so the remaining gap is the part of the
busy power that does not fall with the work (trees above the stage gates of the shared
units, ungated flops and the fragment buffer's SRAM clocks), and the run-to-run spread of
the tree, about 0.4 mW between attempts 1 and 2 here.

Every run of the bench and the gating watch passed on attempts 2 and 3, and the four-lane
synthesis netlist stayed byte for byte that of release 1.2 after both changes. The
``two_lane_lane_gate`` fault patch follows the new enable of ``u_cg_lane1``.

Port skew on attempt 3
----------------------

The sign-off of attempt 3 failed one clock item:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk_core: 0.076601 ns (at most 0.04715),
           u_acc0.tap_count[3]$_SDFFE_PP0P_/CLK at 0.484, mean 0.4074; 7 of 538 port registers over

The registers over the bound were heads of scan chains. The chains are restitched after
the tree by falling clock arrival, so each starts at the latest leaf, and ``scan_in``,
which is timed like the east edge in ``func``, makes the head a port register. With lane 0,
ACC0 and the estimator below pass gates, the latest leaves now came up to 80 ps after the
port registers' mean (head arrivals of 455 to 535 ps at the tree step, against 432 to
438 ps at the tails). ``flow/scan_restitch.tcl`` can now start a chain at its earliest flop
but the tail instead (``SCAN_HEAD_EARLY``, set in ``flow/lanes2.mk`` only), so heads came
at 432 to 440 ps, and hold repair covers the one link behind each head. The four-lane
restitch is unchanged. This layout (a4) is the release layout: setup +16.0 ps and hold at
FF +9.8 ps by the layout's estimate, full load 12.765 mW (63.3%), idle 1.199 mW (9.4% of its
own full load, 5.9% of the four-lane one), the session of antennas 0 and 1 11.641 mW
(91.2%), SLVT 5.7% of 55,742 cells and 98.3% of flops gated. The power check prints the
full-load miss as open, since ``signoff/pending`` lists it, and fails without that row.
