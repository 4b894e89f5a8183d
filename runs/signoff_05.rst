Sign-off of the release 1.4 layouts
===================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` built both levels with the flow of run
clock_tree_01 (commit 831d3f2), signed each off and ran the own checks on the same layouts.
The recorded figures moved for the reasons in run clock_tree_01, so ``runs/signoff.csv``
was renewed from these passing runs (commit 638b96d).

.. code-block:: text

   PASS  slack        45 of 45 items passed, 646 s
   PASS  clocks       16 of 16 items passed, 1578 s
   PASS  mutants      2 of 2 items passed, 1610 s
   PASS  faults       4 of 4 items passed, 244 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   PASS  slack        45 of 45 items passed, 482 s
   PASS  mutants      2 of 2 items passed, 1542 s
   PASS  faults       6 of 6 items passed, 270 s
   SIGNOFF PASS rfc_lanes2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Worst slack and where it lies:

.. list-table::
   :header-rows: 1

   * - check
     - four lanes
     - two lanes
   * - setup at SS, func
     - +5.1 ps, ``cir_ready`` to ``u_out.read_tap[7]``
     - +27.9 ps, ``u_est.x_early[18]`` to ``u_est.g_corr[0].u_corr.qi_low[19]``
   * - hold at SS
     - +0.45 ps, ``u_lane0.dir_held[4]`` to ``u_lane2.quad_held[1]`` (scan input)
     - +2.0 ps, ``u_out.g_out[1].data_q[31]`` to ``u_out.g_antenna[3].tap_low[18]`` (scan input)
   * - hold at FF
     - +2.5 ps, ``u_out.g_antenna[1].shift_q[4]`` to ``u_acc1.u_sram.wdata_hi_q[6]`` (scan input)
     - +2.0 ps, ``cor_drift[10]`` to the input buffer's ``head_slice[163]``
   * - clock latency, port skew (clk_core)
     - 354.7 ps, 26.7 ps (bound 47.2 ps)
     - 408.5 ps, 19.4 ps
   * - IR drop, power at the workload
     - 0.51%, 53.8 mW
     - 0.50%, 42.2 mW

The four-lane setup path is an east input with a budget of 470 ps after the reference
register. It carries a hold buffer for its 0 ps minimum delay (45 ps at SS), and its
capture register arrives 57 ps before the reference register ``u_ingest.bank``. On release
1.3 the worst setup path had 21.1 ps.

Own checks, on the same layouts:

.. list-table::
   :header-rows: 1

   * - check
     - four lanes
     - two lanes
   * - scan shift
     - 16 chains, 2,338 cycles
     - 16 chains, 2,032 cycles
   * - four-state and random-start reset runs
     - pass, 0 unknown control outputs
     - pass, 0 unknown control outputs
   * - SLVT cells
     - 5.7% of 66,462
     - 6.3% of 53,726
   * - flops behind clock gates
     - 98.0% of 11,632
     - 98.3% of 10,089
   * - full load
     - 19.75 mW
     - 12.55 mW, 63.5% of four-lane, open (limit 60%)
   * - two lanes or two antennas
     - 11.16 mW, 56.5% of full load
     - 11.41 mW, 90.9% of its own full load
   * - idle
     - 1.52 mW, 7.7%
     - 1.18 mW, 9.4% of its own full load
   * - clk_core at SS, every sink, SRAM clock pins included
     - 256.9 to 405.2 ps
     - 337.4 to 469.5 ps
   * - final netlist against RTL
     - EQUIVALENT
     - EQUIVALENT

Each build has three survivors of the 30 mutants drawn and two of the control draw: the
sequencer's ``frag_done`` load of ``pend_final``, the reset term of ``u_cg_window_old``, bit 11
of the estimator's saturation compare, the reset term of ``u_cg_triple`` and the reset term
of an ingest slice gate ``g_slice[3].u_cg_even``. Each matches a reason in ``tb/README.rst``.
The draw differs from release 1.3's, whose fifth survivor was the mask term of
``u_out.g_antenna[3].u_cg_low``.

The views of both blocks were built from these layouts (``make views``) and read back
(``make views-check``). Every port arc agrees with the timer, and every setup and hold figure
is within 0.6 ps of the sign-off's for the four-lane block and 0.5 ps for the two-lane build,
none negative.
