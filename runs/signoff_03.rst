Sign-off of the closure layout
==============================

The whole sign-off ran on the layout of run closure_02 (``make signoff`` with
``SIGNOFF_ARGS=--record``, 8 jobs), whose ECO stage found nothing to mend, so the base
layout itself was signed off. The run took 40 minutes and the project's own checks
another 28. The verdict was::

   SIGNOFF PASS rfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record check was not applicable because the run wrote its figures to
``runs/signoff.csv``. Seven of them moved for the reasons recorded in
``runs/closure_01.rst`` and ``runs/power_01.rst``: cell area, hold and setup slack,
power, synthesized cells, timed endpoints and wire length. The faults check now judges
the four faults of ``runs/bench_02.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_02
     - signoff_03
   * - setup slack at SS, func
     - +18.6 ps
     - +26.8 ps
   * - setup slack at SS, shift
     - +708 ps
     - +743 ps
   * - hold slack at FF, func and shift
     - +7.8 ps (after the ECO)
     - +14.0 ps (no ECO change)
   * - synthesized cells, placed cells
     - 62,300, 71,283
     - 60,590, 67,609
   * - standard-cell area, utilization
     - 10,737 um2, 58.9%
     - 10,493 um2, 58.3%
   * - signal wire
     - 385,551 um
     - 427,939 um
   * - power at the workload (SRAMs 36.1 mW)
     - 54.4 mW
     - 54.5 mW
   * - static IR drop
     - 0.50%
     - 0.52% (3.6 mV)
   * - clk_core latency at SS, skew
     - 313 to 413 ps
     - 313 to 420 ps, 107 ps
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - line and branch coverage
     - 99.9%, 99.4%
     - 99.9%, 99.7%
   * - router and DRC violations
     - 0, 0
     - 0, 0

Signal wire grew by 11% because the restitched chains jump between clock leaves within
their columns.

Own checks
----------

``make own-checks`` ran on the same layout and every check passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain
     - 16 chains, 11,626 flops traced and shifted (769 or 770 a chain, 77 on clk_cfg)
   * - four-state and random-start reset runs
     - 0 unknown control outputs in 4 runs
   * - SLVT share
     - 6.4% of 67,609 cells
   * - flops behind clock gates
     - 11,308 of 11,632 (97.2%)
   * - power ratios at TT, extracted
     - four lanes 19.93 mW, two lanes 11.76 mW (59.0%), idle 2.25 mW (11.3%)
   * - clock report, both modes at SS, FF and TT
     - clk_core 11,561 sinks, 995 buffers, latency 313 to 420 ps at SS and 167 to 222 ps at FF
   * - equivalence of the final netlist with the RTL
     - equivalent

Not run here: the hand-off views were built from this layout with ``make views`` and
read back with ``make views-check`` (0 faults in func and shift) in a separate step.
