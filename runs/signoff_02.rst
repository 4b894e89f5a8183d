Sign-off of the block after its ECO
===================================

The whole sign-off ran again on the layout of run eco_01, with the three unread
drift bits listed under [[allow]], in both modes at SS, TT and FF with 8 jobs. It
ran with ``--record``, which wrote the first row set of ``runs/signoff.csv``. It took
28 minutes, and the machine's memory in use peaked at 19.3 GB (read every 10 s).
The verdict was::

   SIGNOFF PASS rfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four failures of run signoff_01 are gone::

   PASS  structure    7 of 7 items passed, 82 s
   PASS  crossings    7 of 7 items passed, 244 s
   PASS  slack        45 of 45 items passed, 480 s

Record was not compared, since this run wrote the row. Antenna is not applicable
because the kit has no antenna rules.

.. list-table::
   :header-rows: 1

   * - figure
     - run signoff_01
     - this run
   * - setup slack, func, SS
     - +18.6 ps
     - +18.6 ps
   * - hold slack, func, FF
     - +7.7 ps
     - +7.8 ps
   * - hold slack, shift, FF
     - -17.3 ps
     - +7.8 ps
   * - setup slack, shift, SS
     - +708 ps
     - +708 ps
   * - clock latency, skew, slew
     - 370 ps, 41 ps, 26 ps
     - 370 ps, 41 ps, 26 ps
   * - port skew
     - 20 ps
     - 20 ps
   * - power (workload, TT)
     - 54.4 mW
     - 54.4 mW
   * - static IR drop
     - 0.50%
     - 0.50%
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - placed cells, cell area
     - 71,282, 10,736.5 um2
     - 71,283, 10,736.6 um2

The least setup margin is 18.6 ps against a 943 ps period, and the least hold
margin is 7.8 ps at FF. Hold buffers make up 5,171 of the 71,283 cells, mostly on
scan paths between neighbouring flops on different leaves of the tree.

The project's own checks then ran on the same layout and all passed: scan shift
on 16 chains, the four-state reset runs, the SLVT share (6.4%), the gated share
(97.2%), the power ratios (two lanes 59.2%, idle 10.6%) and the clock report, which
now holds the gates' test enables at 0 and reads every sink in shift mode too. The
sign-off and the own checks together took 44 minutes.
