Release 1.3
===========

Release 1.3 is commit 14598f9. A clean clone of it under ``/work``, with ``build/`` linked
to an empty folder, ran ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from 02:25. For
each level in turn it synthesized the RTL, built the layout to GDS with its ECO stage, ran
the whole sign-off with the release bars and its figures compared with
``runs/signoff.csv``, and then ran the own checks on the same layout.

Four-lane block
---------------

.. code-block:: text

   PASS  faults       4 of 4 items passed, 112 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rfc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check passed: scan shift through 16 chains, the four-state and random-start
reset runs, SLVT 7.3% of 67,898 cells, 98.0% of 11,632 flops gated, two active lanes 57.0%
and idle 8.1% of four-lane power, the clock report (clk_core 365.2 to 464.2 ps at SS) and
the final netlist EQUIVALENT. The final DEF equals release 1.2's byte for byte (sha256
0773f76e030eea04...).

Two-lane build
--------------

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1315 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 7 (all): rtl/rfc_accum.sv:183: 'write_valid & (pair_addr == 8'd255)'
           stuck at 0 in 'if (!rst_n) begin', in the logic of u_acc0.written_last
           note: survivor 27 (all): rtl/rfc_output.sv:135: u_ingest.cfg_mask[3] stuck at 1 in
           '(capture | first_tap) & cfg_mask[a]', in the logic of u_out.g_antenna[3].u_cg_low.en
   PASS  faults       6 of 6 items passed, 206 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL rfc_lanes2 (not signed off): 29 passed; failed: mutants; not applicable:
   frozen, antenna, rebuilt, levels

Every other check passed, and the final DEF equals that of the recorded run (sha256
8099fd62fca5562c...). At the release bar only the design's own bench counts, not the gating
bench, and the own bench caught 25 of the 30 mutants drawn, one short of 85%. The record
run (lanes2_02) had passed with the gating bench counted (27 of 30), and its note of 83.3%
by the own bench alone had been read as passing.

- Survivor 7 stops ACC0's ``wb_last``. In the two-lane build the pass ends on the OR of
  the four accumulators' ``wb_last``, and every run of the main bench used antenna 1 with
  antenna 0, so ACC1 ended the pass in its place. Only the gating bench's ``mask_change``
  had a session without antenna 1.
- Survivor 27 only opens the output's capture gate of a masked antenna 3, whose words the
  output then clears. No port shows it, and the gating watch catches it.

The fix came after the release commit (0b91f58): ``test=sessions`` now ends with a session
of antennas 0 and 2, in which ACC0 alone ends each first pass. That run fails with
survivor 7 put into the RTL by hand ("0 planned and 2 pending outputs left after 80000
cycles") and passes without it on both builds.

On commit 0b91f58, in the working tree whose two-lane layout is the one above (same
DEF), ``signoff run signoff/rfc_lanes2.toml --release`` then passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2157 s
   PASS  faults       6 of 6 items passed, 292 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rfc_lanes2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Survivor 7 is caught now; survivors 5, 17, 23 and 27 (all) and 90 and 95 (control) remain,
each with its reason in ``tb/README.rst``. The four-lane bench, coverage and mutants were run
again on the new bench without the release bar: 86.7% of the mutants by the own bench
alone, coverage 99.9% and 99.7%. This is not a clean-checkout run of both levels, which
the release asks for; that run is still to be made on the current commit.

Own checks of the two-lane build:

Scan shift through 16 chains (2,032 cycles), the four-state and random-start reset runs,
SLVT 5.7% of 55,742 cells, 98.3% of 10,089 flops gated, the clock report (clk_core 361.0
to 516.2 ps at SS over every sink, SRAM clock pins included) and the final netlist
EQUIVALENT all passed. The power check gave a full load of 63.3% of the four-lane block's
(limit 60%), printed as open because ``signoff/pending`` lists it, idle 9.4% of its own
full load, and the session of antennas 0 and 1 91.2%. ``make signoff`` exited 2, on the
two-lane sign-off's verdict alone. The run took 117 minutes.

CI and views
------------

``.ci/run`` passed on a clean clone of commit ef6a5cf with an empty HOME in 36 minutes,
with three cores for each level beside other runs. The later commits change the restitch
of the two-lane chains after the tree, the bench and documents; none of them reaches what
CI builds, which stops at placement, but CI was not run again on the last commit.

The two-lane views (``rfc_lanes2.*``), built from the same layout in the working tree, read
back within 0.8 ps of the sign-off at SS and FF in both modes (``make views-check
LEVEL=rfc_lanes2``). Their port-budget comparison fails on ``cfg_rdata[15]``, where the
model leaves 16.4 ps less hold margin at SS than the timer, so ``make views
LEVEL=rfc_lanes2`` stops at ``port_budgets.txt``. The four-lane views were not rebuilt in
the release clone; the layout is release 1.2's, whose views passed.
