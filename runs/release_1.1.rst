Release 1.1 (run release_1.1)
=============================

Release 1.1 is commit f111d26: release 1.0 with the unity-gain coefficients as a functional
ECO on its routed layout (run eco_gain_01). A clean checkout of that commit, with ``build/``
a link to an empty folder, ran ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release``. It
rebuilt synthesis, release 1.0's layout to GDS with its ECO stage, the patched copy, its
synthesis and the unity-gain ECO, then ran both sign-off configurations with the release
bars and their records compared, and the own checks on the unity-gain layout.

::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS rfc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS rfc_gain: 31 passed; not applicable: antenna, rebuilt, levels

Both final DEF files equal those of the runs that recorded the figures, byte for byte:

.. list-table::
   :header-rows: 1

   * - layout
     - sha256 of ``6_final.def``
     - equal to
   * - release 1.0 (variant ``eco``)
     - ``9267370a0b7c...``
     - run release_1.0 and signoff_03
   * - unity-gain ECO (variant ``gain``)
     - ``6492291601d4...``
     - run eco_gain_01

The own checks then passed on the unity-gain layout, in the patched copy::

    SCAN SHIFT PASS: 16 chains, 2338 cycles
    pass  reset_both, workload, reset_both_random, workload_random: BENCH PASS, 0 unknown
    pass SLVT share 6.4% of 67620 cells, limit 28%
    pass 11308 of 11632 flops gated (97.2%), limit 90%
    pass two_lane   59.0% of four-lane power, limit 60%
    pass idle       11.3% of four-lane power, limit 15%
    Verdict: EQUIVALENT (final netlist against the patched RTL)

The whole target took 78 minutes on 8 cores. Release 1.0 stays buildable: ``make final``
rebuilds its layout from the unchanged ``rtl/``, ``constraints/`` and ``flow/``, and this
run gave its DEF unchanged.
