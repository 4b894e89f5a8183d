Sign-off of the antenna-gated layout
====================================

This run built the design of release 1.2 (antenna gates for antennas 1 to 3, busy in
their enable, hold margin 10 ps) from synthesis to GDS with eight threads and ran
``make signoff SIGNOFF_ARGS=--record``. The layout equals that of attempt d1 (run
cts_03) cell for cell: the same 3,324 hold buffers and the same tree figures, although
d1 was built with six threads.

The sign-off passed every check but one fault. ``ungated_lane_bank`` bypassed the stage
gates of lane 3 and ACC3, whose flops then moved onto the antenna gate's branch and
stayed gated, so the gated share did not fall. The fault now bypasses the antenna gate
with them, brings the share to 87.0% and fails the check as it must, and ``--only
faults`` then passed 4 of 4. The record was written with the run (``runs/signoff.csv``).

.. code-block:: text

   PASS  slack        45 of 45 items passed, 457 s
   PASS  clocks       16 of 16 items passed, 1743 s
   PASS  power        4 of 4 items passed, 1567 s
   PASS  ir           2 of 2 items passed, 1824 s
   FAIL  faults       3 of 4 items passed, 220 s
           fail ungated_lane_bank: the command exited with 0 and did not print 'below 90%'
   SIGNOFF FAIL rfc (not signed off): 28 passed; failed: faults; ...
   PASS  faults       4 of 4 items passed, 348 s      (after the fault fix, --only faults)

Own checks on the same layout:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains, 2338 cycles
   pass SLVT share 7.3% of 67898 cells, limit 28%
   pass 11401 of 11632 flops gated (98.0%), limit 90%
   workload    20.156 mW over  5728.7 ns, 74670 nets and 100.0% of pins annotated
   two_lane    11.497 mW over  5728.7 ns, 74670 nets and 100.0% of pins annotated
   idle         1.625 mW over  4715.0 ns, 74670 nets and 100.0% of pins annotated
   pass two_lane   57.0% of four-lane power, limit 60%
   pass idle        8.1% of four-lane power, limit 15%
   func mode, SS corner, parasitics extracted
   clk_core   11561     804     365.2     434.9     464.2      99.0     298.7    -187.1

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (eco_gain_01)
     - this run
   * - setup at SS, func
     - +26.8 ps
     - +21.1 ps
   * - hold at FF
     - +14.0 ps
     - +10.2 ps
   * - hold at SS
     - +17.0 ps
     - +21.3 ps
   * - clock latency, skew, port skew (sign-off)
     -
     - 403 ps, 48.8 ps, 25.6 ps
   * - total power, SRAMs included
     - 54.6 mW
     - 54.1 mW
   * - four-lane standard cells
     - 19.93 mW
     - 20.16 mW
   * - two-lane, idle
     - 59.0%, 11.3%
     - 57.04%, 8.1%
   * - hold buffers
     - 2,882
     - 3,324
   * - flops gated
     - 97.2%
     - 98.0%
   * - synthesized, placed cells
     - 60,590, 67,620
     - 60,836, 67,898
   * - IR drop
     - 0.52%
     - 0.51%

The clock tree of this layout, by the methods of runs power_01 and power_02 (TT,
extracted, the own checks' activity):

.. list-table::
   :header-rows: 1

   * - part
     - release 1.1 (four / two / idle, mW)
     - this run (four / two / idle, mW)
   * - whole clock tree (power_01's class)
     - 3.40 / 2.52 / 1.48 (signoff_02)
     - 3.51 / 2.27 / 1.16
   * - upper tree
     - 1.51 in every run, 272 buffers
     - 1.08 in every run, 145 buffers
   * - trees below the gates, antenna branches included
     - 1.83 / 0.98 / 0.00
     - 2.35 / 1.12 / 0.00
   * - gate cells
     - 0.25 / 0.18 / 0.10
     - 0.14 / 0.13 / 0.07
   * - hold buffers
     - 0.56 / 0.40 / 0.00 (power_01)
     - 0.50 / 0.40 / 0.00

The hand-off views were built from this layout (``make views``), and ``make
views-check`` read them back with every setup and hold figure within 2 ps of the
sign-off's and none negative.

The two-lane ratio misses the aim of 57% by 0.04 point, and full-load power is 0.23 mW
above release 1.1. Both come mostly from the hold buffers of this layout (run cts_03).
The clk_core insertion at SS rose by about 45 ps, since the lanes and accumulators of
antennas 1 to 3 sit behind two gates and the builder balances the rest of the tree to
them. This cost 5.7 ps of setup at SS.
