gain_01: unity-gain interpolator coefficients
=============================================

The interpolator weights each fragment with one of sixteen Catmull-Rom coefficient sets, scaled by 64 and rounded half away from zero. Rounding left rows 1 and 15 summing to 63 and rows 2 and 14 summing to 65, so a fragment whose drift phase falls on one of those rows was added with 1.6% less or more gain than the others. In the release model a constant tap of 1000 comes out as 984 at phases 1 and 15 and as 1016 at phases 2 and 14.

Fix
---

Each of the four rows becomes the set of integers nearest the exact weights (least squared error) that sums to 64. We searched every set within two of the rounded weights. Each of the four rows has exactly one nearest set, and row 16-p stays row p reversed. Rows 4 and 12 already sum to 64 and are kept. All their weights lie exactly halfway between two integers, which gives six equally near sets in each row, the rounded set among them. Rows are written as in the block plan, h[-1] first.

.. list-table::
   :header-rows: 1

   * - row
     - release 1.0 (sum)
     - patched
     - exact, scaled by 64
   * - 1
     - -2, 63, 2, 0 (63)
     - -2, 63, 3, 0
     - -1.758, 63.398, 2.477, -0.117
   * - 2
     - -3, 62, 6, 0 (65)
     - -3, 62, 6, -1
     - -3.062, 61.688, 5.812, -0.438
   * - 14
     - 0, 6, 62, -3 (65)
     - -1, 6, 62, -3
     - -0.438, 5.812, 61.688, -3.062
   * - 15
     - 0, 2, 63, -2 (63)
     - 0, 3, 63, -2
     - -0.117, 2.477, 63.398, -1.758

The largest weight error over the sixteen rows rises from 0.5/64 (rows 4 and 12) to 0.5625/64 (h[2] of row 2 and h[-1] of row 14).

Release 1.0 stays as signed off, so the change is a patch, ``eco/unity_gain.patch``, which ``make gain-source`` applies to a copy of the repository in ``build/gain/src``. The patch changes the coefficient ROM, the model's table, the coefficient test of the model, the block plan's Interpolator section and the case README. It also adds a generator case and the regenerated case files. Seven existing cases change with the new rows (``fit_limits``, ``n1``, ``n255``, ``order``, ``threshold``, ``two_lane``, ``workload``), and the other ten stay the same. ``make gain-cases`` regenerates all 18 in the copy and compares them with the patched files.

New test
--------

The model test ``tests/gain/test_unity_gain.py`` takes the model file from ``RFC_MODEL``. It checks that every row sums to 64, that a constant tap comes out unchanged at all sixteen phases, and that sixteen one-fragment sessions of constant taps, one per phase, give equal CIRs over taps 1 to 509. The bench case ``unity_gain`` holds the same sixteen sessions with a different constant per antenna, and the generator asserts the equal outputs. The release model fails that assertion, so release 1.0 cannot generate the case.

``make gain-tests-release`` runs both tests on release 1.0's model and RTL, with the case file from the copy, and passes only because both fail:

::

   model test fails on release 1.0 as it must: 6 failed, 3 passed in 0.55s
   E       AssertionError: row sums by phase: [64, 63, 65, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 65, 63]
   E       AssertionError: tap 1000 comes out by phase as [1000, 984, 1016, 1000, 1000, 1000, 1000, 1000, 1000, 1000, 1000, 1000, 1000, 1000, 1016, 984]
   E       AssertionError: phases whose output differs from phase 0: [1, 2, 14, 15]
   bench case fails on release 1.0 as it must:
   ERROR at 3168.952 ns (core cycle 3360): CIR tap 1 is eace30b50fd4ce94cc04dd223902c82a, expected ea77317c1014cdcbcb30dc9539e9c747
   BENCH FAIL: 10 errors in test=unity_gain, first: CIR tap 0 is ea2132411055cd03ca5ddc093ad1c665, expected e9ca33071092cc3bc989db7c3bb9c580

The failing beat is in the phase-1 session. Its antenna-0 I reads -14,294 where the model expects -14,521, which is 63/64 of it. The three passing model tests are taps of 1, -1 and 31, too small to round differently. Saturation hides rows 2 and 14 at full scale. On the patched copy, ``make gain-tests`` passes:

::

   model test: 9 passed in 0.23s
   BENCH PASS

Function sign-off
-----------------

``signoff/rfc_gain.toml`` reads the copy's design through ``build/gain_design/design.json``, which ``make gain-source`` writes with every path through the copy. The sign-off runs the bench from the repository root, so the bench takes the copy's case folder from the define ``RFC_CASE_DIR``. The gating bench gets the same define, because the ``two_lane`` outputs change too. The sign-off allows twelve bench runs and release 1.0 uses all twelve, so the copy's ``design.json`` runs the new case at the end of the edges run (``+test=edges +extra_case=unity_gain``). That run's simulated time grows from 44 us to 69 us, and its reported cycles stay at 559.

``signoff run signoff/rfc_gain.toml --only lock,design,bench,coverage,mutants --out build/signoff/gain_fn -j 4``:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  bench        16 of 16 items passed, 373 s
   PASS  coverage     3 of 3 items passed, 376 s
   PASS  mutants      2 of 2 items passed, 740 s
   SIGNOFF PARTIAL rfc_gain (not signed off): 5 passed; not run: gatesim, size, ...

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - gain_01
   * - line and branch coverage
     - 99.9%, 99.7%
     - 99.9% (901 of 902), 99.7% (339 of 340)
   * - mutants caught, all modules
     - 26 of 30 (27 with the gating watch)
     - 27 of 30, 26 by the design's own bench
   * - mutants caught, control logic
     - 18 of 20, 1 set aside
     - 18 of 20, 1 set aside
   * - fragment cycles, report cycles (workload)
     - 642, 373
     - 642, 373

The survivors are the five listed in the test plan of the top-level testbench. The whole run took 12.4 minutes with 4 jobs on a loaded machine (load average 6 to 12), and 13.5 minutes on a quieter one. With ``--only lock,design,bench`` it took 86 seconds.

Checks seen failing
-------------------

- ``gain-source`` with one context line of the coefficient ROM changed in the patch stopped at ``Hunk #2 FAILED at 7`` and left the copy as it was.
- ``gain-cases`` on a copy with one word of ``unity_gain.hex`` changed reported ``FAIL the generator's cases differ``.
- ``gain-tests-release`` run on the patched copy, where both tests pass, failed with ``FAIL model test on release 1.0 (exit 0): 9 passed`` and ``FAIL bench case on release 1.0 (exit 0) did not fail on the case``.

Open
----

- The fault ``late_report`` is not carried over. Its patch edits ``rtl/`` at the root of the fault's project copy, and the patched design reads ``build/gain/src/rtl``. The three layout faults point at the gain layout, which has not been built here, and the faults check was not run.
- Only the function groups ran. Gate-level simulation, logic, timing, layout and decks wait for the patched layout.
- The tests of ``gain-tests`` run four-state in the simulator. The sign-off runs the same case two-state in Verilator.
