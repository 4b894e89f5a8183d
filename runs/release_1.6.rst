Release 1.6
===========

Release 1.6 is commit 49e51f2. A clean clone of it, with ``build/`` linked to an empty
folder and an empty HOME, ran ``make signoff SIGNOFF_ARGS=--release`` from 23:27 UTC. The
three levels (four lanes, two lanes and the 833 ps speed grade) were synthesized and built
to GDS with their ECO stages, two at a time at seven threads each, and revision 2 was laid
out on the four-lane base by the metal ECO; all of this took 5 minutes. The four sign-off
runs then ran together with the release bars and their figures compared with
``runs/signoff.csv``, and ended at 00:14, 47 minutes after the start. The own checks of
the four-lane block followed, then those of the other three side by side, and the summary
was written at 00:45. ``make signoff`` ended with status 0, 78 minutes after the start.

Sign-off lines of the run:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rfc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rfc_lanes2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rfc_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  frozen       8 of 8 items passed, 228 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rfc_rev2: 31 passed; not applicable: antenna, rebuilt, levels

The speed grade's figures in its sign-off log: setup 16.7 ps and hold 10.1 ps
(``setup_slack_ns=0.016745 hold_slack_ns=0.010133``), 65,816 synthesized cells, 60.9 mW at
the workload, fragment period 642 and report 373 cycles at the workload (559 at the worst
bench case).

Layouts
-------

The synthesized netlists and final DEFs of the three release 1.5 layouts equal those of
release 1.5 (and of run signoff_06), and those of the speed grade equal the second layout
of run fast_01. The DEF sums of release 1.5 are in its record; the netlist sums of release
1.5 and both sums of run fast_01 were taken from their builds before this run. The sha256
sums of this run, first 16 digits:

.. list-table::
   :header-rows: 1

   * - level
     - synthesized netlist
     - final DEF
     - equal to
   * - four lanes
     - ``8555733464977ae9``
     - ``0cd1aeaa75ba6e39``
     - release 1.5
   * - two lanes
     - ``dba868f2167a062f``
     - ``e7cfbd9681c6e397``
     - release 1.5
   * - revision 2 (patched RTL; metal ECO on the four-lane base)
     - ``dbe1a65ea9d64fc4``
     - ``456ca781abbbffbd``
     - release 1.5
   * - speed grade
     - ``59bf1031554f2b34``
     - ``a57b756b2d6afdf6``
     - run fast_01

So the base levels rebuild unchanged, and the figures of runs signoff_06, headroom_01 and
metal_eco_01 stay those of the base levels and revision 2, and those of run fast_01 those
of the speed grade.

Own checks
----------

The summary that the run wrote after every check had ended (``build/signoff/summary.txt``):

.. code-block:: text

   == rfc
   SIGNOFF PASS rfc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS own check rfc scan-shift
   PASS own check rfc xprop
   PASS own check rfc slvt-share
   PASS own check rfc gated-flops
   PASS own check rfc spares
   PASS own check rfc power-ratios
   PASS own check rfc clock-report
   PASS own check rfc final-equivalence
   == rfc_lanes2
   SIGNOFF PASS rfc_lanes2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS own check rfc_lanes2 scan-shift
   PASS own check rfc_lanes2 xprop
   PASS own check rfc_lanes2 slvt-share
   PASS own check rfc_lanes2 gated-flops
   PASS own check rfc_lanes2 spares
   PASS own check rfc_lanes2 power-ratios
   PASS own check rfc_lanes2 clock-report
   PASS own check rfc_lanes2 final-equivalence
   == rfc_fast
   SIGNOFF PASS rfc_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS own check rfc_fast scan-shift
   PASS own check rfc_fast xprop
   PASS own check rfc_fast slvt-share
   PASS own check rfc_fast gated-flops
   PASS own check rfc_fast spares
   PASS own check rfc_fast power-ratios
   PASS own check rfc_fast clock-report
   PASS own check rfc_fast final-equivalence
   == rfc_rev2
   SIGNOFF PASS rfc_rev2: 31 passed; not applicable: antenna, rebuilt, levels
   PASS own check rfc_rev2 scan-shift
   PASS own check rfc_rev2 xprop
   PASS own check rfc_rev2 slvt-share
   PASS own check rfc_rev2 gated-flops
   PASS own check rfc_rev2 spares
   PASS own check rfc_rev2 power-ratios
   PASS own check rfc_rev2 clock-report
   PASS own check rfc_rev2 final-equivalence
   PASS own check rfc_rev2 final-equivalence-fault
   make signoff: exit 0

The two-lane power check passes only as listed: its log has ``FAIL workload 63.0% of
four-lane workload, limit 60%`` followed by ``OPEN every failed ratio is listed in
signoff/pending``, the open item ``rfc_lanes2-power-workload``. Every other ratio passed.
The final-netlist equivalence proofs ended EQUIVALENT (exit 0) on all four layouts, and
the proof on revision 2 with a planted wrong gate ended NOT-EQUIVALENT (exit 1), as the
fault check asks.

Later commits change only documents and run records. An earlier start of the same run on
the same commit, on another machine, gave the same four SIGNOFF PASS lines and the same
hashes but was stopped with the machine during its own checks, and recorded nothing.
