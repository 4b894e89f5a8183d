Two-lane power by unit and class
================================

The two-lane run took 59.2% of four-lane standard-cell power on the signoff_02 layout,
against a limit of 60%. To find what still runs with antennas 2 and 3 masked, we broke
the power of the three activity runs down by unit and by class of cell
(``scripts/power_breakdown.tcl``). The activity comes from the same gate-level runs of
the top-level testbench as the ratio check, and power is computed at TT with the
extracted parasitics, SRAMs left out. Cells that layout added (clock, hold and repair
buffers) are charged to the unit that they drive, or to "shared" when they drive more
than one.

Where the power goes
--------------------

On the signoff_02 layout (mW):

.. list-table::
   :header-rows: 1

   * - class
     - four lanes
     - two lanes
     - idle
   * - flops
     - 8.51
     - 4.75
     - 0.45
   * - other logic
     - 7.05
     - 3.86
     - 0.07
   * - clock tree
     - 3.40
     - 2.52
     - 1.48
   * - clock gates
     - 0.27
     - 0.19
     - 0.10
   * - hold buffers
     - 0.56
     - 0.40
     - 0.00
   * - total
     - 19.78
     - 11.71
     - 2.09

- The masked antennas are already nearly off. Lanes 2 and 3 fall from 2.7 mW each to
  0.04 mW, and accumulators 2 and 3 from 0.85 mW to 0.06 mW, since the mask closes every
  stage's gate and the tree below each gate stops with it.
- The clock tree above the gates is shared by all units: 1.11 mW, the same in all three
  runs. Splitting off each antenna's subtree with a gate high in the tree could stop
  only the part that serves the masked lanes and accumulators, which is in the 0.1 to
  0.2 mW that they still draw, so we did not change the clock structure.
- The largest part that ran at full power for masked antennas was the two-entry input
  buffer of the ingest unit: 0.52 mW in both runs, because it loaded all 128 data bits of
  every beat.
- The rest of the two-lane power is the two active lanes and accumulators (7.4 mW), the
  estimator (0.66 mW), which always correlates antenna 0, and the fragment buffer,
  ingest, output and detector for the active antennas.

Fix
---

The upper data half of the input buffer (antennas 2 and 3) is now loaded only for a
first beat, for the taps of a fragment 0 (which may open a session that needs it), and
in sessions that use antenna 2 or 3 (``rfc_skid_buffer``, ``rfc_ingest``). In the
closure runs its two-lane power fell from 0.565 mW (closure_01) to 0.442 mW
(closure_02), while four-lane power stayed at 0.54 to 0.57 mW. In the two-lane test
a session has eight fragments, so the buffer still loads both halves for one of them.

Results
-------

.. list-table::
   :header-rows: 1

   * - layout
     - four lanes (mW)
     - two lanes
     - idle
     - clock tree, two lanes (mW)
   * - signoff_02
     - 19.78
     - 11.71 (59.2%)
     - 2.09 (10.6%)
     - 2.52
   * - closure_01 (scan restitch, fewer hold buffers)
     - 19.86
     - 11.74 (59.1%)
     - 1.98 (10.0%)
     - 2.44
   * - closure_02 (and the input buffer gating)
     - 19.93
     - 11.76 (59.0%)
     - 2.25 (11.3%)
     - 2.62

The percentages are those of the ratio check (``make power-ratios``). The three layouts
differ in their clock trees by about 0.2 mW in the two-lane run, as much as the input
buffer saves, so the ratio moved only from 59.2% to 59.0%.

Open
----

The aim of three points of margin (57%) is not reached: the two-lane run is at 59.0%,
one point under the limit. The cause is the shared part of the two-lane power: the
clock tree above the gates (1.3 mW in closure_02), the estimator and the units that
serve both active antennas. A tree with less power, for example fewer and larger leaf
buffers, would lower all three runs together and the ratio only a little. No CTS
setting was tried for it.
