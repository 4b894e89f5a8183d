Shared power of the two-lane run, by clock branch
=================================================

Release 1.1 (run eco_gain_01) takes 59.0% of four-lane standard-cell power in the
two-lane run. Run power_01 showed that the masked lanes and accumulators are already
nearly stopped, so this run breaks down what is left: the clock tree above the gates,
the gates themselves, the ungated flops, the masked slices of the other units and the
hold buffers. ``scripts/clock_structure.tcl`` walks the clk_core tree of the routed
layout from its port and charges each cell with its power in each activity run;
``scripts/hold_leaves.tcl`` sorts the hold buffers by the clock leaves of the nearest
flops on either side. Both read the release 1.1 DEF and extraction, the activity of the
own checks' three runs (``build/checks_gain/power``) and the TT libraries, as the power
ratio check does. A sink belongs to antenna N when its path is one that the gating watch
knows for antenna N (``u_laneN``, ``u_accN``, ``g_antenna[N]``).

The totals of this run are 19.99, 11.79 and 2.25 mW, within 0.06 mW of the ratio
check's 19.93, 11.76 and 2.25 mW (the breakdown counts every cell, the ratio check
reports by group).

Upper tree
----------

The upper tree has 272 buffers in eight levels and 1.505 mW in every run, idle
included. Its 580 sinks are 256 clock gates, 316 ungated flops and the 8 SRAM clock
buffers.

.. list-table::
   :header-rows: 1

   * - level
     - buffers
     - cells
     - mW
   * - 1 to 3
     - 5
     - BUFx12f, BUFx16f, BUFx24
     - 0.118
   * - 4
     - 20
     - mostly BUFx12f and BUFx16f
     - 0.267
   * - 5
     - 46
     - 28 BUFx12f, 11 BUFx6f, 4 BUFx16f
     - 0.566
   * - 6
     - 102
     - 74 BUFx2, 23 BUFx3
     - 0.210
   * - 7
     - 52
     - 49 BUFx2
     - 0.104
   * - 8
     - 47
     - 27 BUFx3, BUFx4 and larger
     - 0.240

Levels 6 and 7 are chains of the smallest buffers, about three sinks per buffer. They
delay the ungated flops and the shallow gates to match the deeper gated branches.

By what each buffer serves:

.. list-table::
   :header-rows: 1

   * - branch serves
     - buffers
     - mW
   * - one antenna (0, 1, 2 or 3)
     - 41
     - 0.134
   * - antennas 2 and 3 only
     - 28
     - 0.149
   * - other sets of antennas only
     - 38
     - 0.260
   * - one other unit
     - 54
     - 0.186
   * - several units
     - 111
     - 0.777

The branches that serve antennas 2 and 3 and nothing else draw 0.217 mW
(0.149 + 0.033 + 0.035) in the two-lane run, although every sink below them is a gate
that stays shut or a flop that holds.

Gates and ungated flops
-----------------------

.. list-table::
   :header-rows: 1

   * - owner
     - gates
     - flops below them
     - ungated flops
     - gates, mW (4 / 2 / idle)
     - ungated flops, mW (4 / 2 / idle)
   * - antenna 0
     - 35
     - 1,583
     - 64
     - 0.045 / 0.045 / 0.014
     - 0.101 / 0.101 / 0.087
   * - antenna 1
     - 34
     - 1,519
     - 31
     - 0.044 / 0.044 / 0.014
     - 0.053 / 0.053 / 0.042
   * - antenna 2
     - 34
     - 1,519
     - 31
     - 0.044 / 0.014 / 0.014
     - 0.058 / 0.043 / 0.043
   * - antenna 3
     - 34
     - 1,519
     - 31
     - 0.044 / 0.014 / 0.014
     - 0.055 / 0.042 / 0.042
   * - estimator
     - 30
     - 1,311
     - 17
     - 0.016 / 0.016 / 0.012
     - 0.027 / 0.027 / 0.027
   * - fragment buffer
     - 20
     - 1,060
     - 52
     - 0.021 / 0.014 / 0.008
     - 0.098 / 0.092 / 0.070
   * - ingest
     - 17
     - 726
     - 41
     - 0.018 / 0.013 / 0.007
     - 0.059 / 0.059 / 0.056
   * - output, detector, registers, sequencer, reset synchronizers
     - 52
     - 2,000
     - 49
     - 0.023 / 0.022 / 0.021
     - 0.069 / 0.069 / 0.068

Each gate adds one sink to the upper tree. 228 of the 256 gates drive 17 to 64 flops,
25 drive 5 to 16 and 3 drive 4 or fewer. A gate sits within 1.1 um of the centroid of
its flops (median), and the flops of the median gate span 17.5 um.

The 124 ungated flops of the lanes and accumulators are valid, counter and SRAM
channel flops. Those of antennas 2 and 3 draw 0.085 mW in the two-lane run, all of it
clock, since their data holds.

Below the gates
---------------

The trees below the gates have 715 buffers. Those of the lanes and accumulators draw
0.36 to 0.39 mW an antenna when it runs and nothing when it is masked or idle. The
estimator's draw 0.058 mW, the fragment buffer's 0.090 (0.047 in two-lane), the
ingest's 0.165 (0.112).

Masked slices of the other units
--------------------------------

In the two-lane run the slices of antennas 2 and 3 outside the lanes and accumulators
are already at their idle floor:

.. list-table::
   :header-rows: 1

   * - slice
     - four-lane mW
     - two-lane mW
     - idle mW
   * - fragment buffer tap slice, antenna 2
     - 0.063
     - 0.003
     - 0.003
   * - ingest slice, antenna 2
     - 0.109
     - 0.008
     - 0.006
   * - output slice, antenna 2 (with its shift-copy gate)
     - 0.036
     - 0.004
     - 0.004
   * - detector slice, antenna 2 (with its shift-copy gate)
     - 0.027
     - 0.008
     - 0.008
   * - lane 2 / accumulator 2
     - 2.739 / 0.842
     - 0.037 / 0.046
     - 0.037 / 0.046

Antenna 3 is within 0.01 mW of antenna 2 in every row. The shift-copy gates of the
output and detector open once a session, and their flops draw no more than the idle
floor, so gating them by the mask would save less than 0.005 mW. The estimator draws
the same in the four-lane and two-lane runs, because it always correlates antenna 0.
The fragment buffer's FB1 and FB3 fall from 0.20 to 0.025 mW in the two-lane run.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - clock leaves at the two ends
     - data
     - scan
   * - flops under two different gates
     - 2,042
     - 243
   * - from an input port
     - 357
     - 26
   * - same leaf
     - 9
     - 136
   * - ungated flop and gated flop
     - 26
     - 32
   * - two leaves of one gate, or of the ungated tree
     - 5
     - 6

Of the 2,882 hold buffers, 2,285 sit between flops under two different gates: the
gated branches are balanced against each other only coarsely, so neighbouring gates'
flops are clocked tens of picoseconds apart. The hold buffers drew 0.56 mW in the
four-lane run (power_01).

What the plan attacks
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - two-lane mW now
     - change
     - expected two-lane saving
   * - upper-tree branches of antennas 2 and 3
     - 0.217
     - a gate per antenna over its lane and accumulator, so the branch below it stops
     - 0.15 to 0.2 (the branch up to the new gate still runs)
   * - gates and ungated flops of lanes and accumulators 2 and 3
     - 0.027 + 0.085
     - the same gate stops their clock pins
     - 0.11
   * - lanes and accumulators 2 and 3, rest of their floor
     - 0.17 with the above
     - the same gate, with their SRAM clock buffers
     - 0.03
   * - delay chains of the upper tree (levels 6 and 7)
     - 0.31
     - shallower and more even gate subtrees, so that fewer sinks need delay
     - in every run, size found by the attempts
   * - hold buffers between gates
     - 0.40
     - the same, with smaller skew between neighbouring gates
     - in every run, size found by the attempts

With the shared part of the two-lane run at about 3.6 mW, the ratio reaches 57% only
with about 0.43 mW taken from the two-lane run alone, or about 0.93 mW taken from every
run alike. The antenna gates are therefore the first change, and the tree below and
above the gates the second.

Not measured: the SRAMs' own clock power, which the ratio leaves out, and leakage by
branch.
