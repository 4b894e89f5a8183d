Release 1.0
===========

Release 1.0 is commit d9430eb. We cloned that commit into a fresh checkout, linked
``build/`` to an empty folder, and ran::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--release

Make synthesized the RTL, built the layout to GDS through the ECO stage (which found
nothing to mend), ran the whole sign-off with the release bars at SS, TT and FF in
both modes, compared its figures with ``runs/signoff.csv`` (no ``--record``), and then
ran the project's own checks on the same layout. Synthesis and layout took 5 minutes,
the sign-off 40 and the own checks 16. The verdict was::

   SIGNOFF PASS rfc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check passed (24 of 24 figures within 2% of ``runs/signoff.csv``), and the
final DEF equals that of run signoff_03 byte for byte, so the figures of signoff_03 are
those of the release. At a release the second testbench top does not count, so the
mutant check counted 26 of 30 caught, where signoff_03 counted 27 of 30 with it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
   * - setup slack at SS, func and shift
     - +26.8 ps, +743 ps
   * - hold slack at FF
     - +14.0 ps
   * - power at the workload, SRAMs included
     - 54.5 mW
   * - static IR drop
     - 0.52%
   * - synthesized and placed cells
     - 60,590 and 67,609
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
   * - line and branch coverage
     - 99.9%, 99.7%
   * - router and DRC violations
     - 0, 0

Own checks
----------

Every own check passed on the release layout, with the same figures as in signoff_03::

   SCAN SHIFT PASS: 16 chains, 2338 cycles
   pass  reset_both_random: BENCH PASS, XPROP: 80096 samples of the control outputs, 0 unknown
   pass SLVT share 6.4% of 67609 cells, limit 28%
   pass 11308 of 11632 flops gated (97.2%), limit 90%
   pass two_lane   59.0% of four-lane power, limit 60%
   pass idle       11.3% of four-lane power, limit 15%
   Verdict: EQUIVALENT (exit 0)

The clock report gave clk_core 313 to 420 ps of latency at SS and 167 to 222 ps at FF,
as in signoff_03, and ``make`` ended with exit 0.

The CI run (``.ci/run`` on a clean clone of the same commit, with an empty ``HOME``)
passed in 18 minutes while the release ran beside it.

Not in this run
---------------

The hand-off views were built and read back from the identical layout of signoff_03
in the working checkout (``make views``, ``make views-check``), not in the release
checkout.
