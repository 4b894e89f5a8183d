reset_01: one release order for the core reset
================================================

The core reset went through two synchronizers of its own: ``u_rst_core`` released every core flop and ``u_rst_port`` the gating of ``cor_ready``, ``fp_valid`` and ``cir_valid``. Their first stages see the pin over different wires and can resolve on different edges, so the logic and the ports could release one clk_core edge apart in either order. The input buffer also pushed on valid and room alone, not on a transfer. This run mends both, tests the release with a new unit bench, lays out every level again and signs them off.

The mend
--------

``rfc_reset_sync`` gives its second stage as ``sync_n``. ``rfc_port_release`` takes it through one more clk_core flop (``port_q``), cleared at once by ``rst_core_n`` and bypassed in test mode by the same kit INV and AO22 as the synchronizer. That flop alone gates the three ports, so they open one edge after the logic in every release. Its D is low whenever the pin releases, so it needs no synchronizer. ``rfc_skid_buffer`` pushes on ``in_valid & in_ready``, and its ready includes the port flop. The register port has one reset and one synchronizer, which gates ``cfg_ack`` and clears the port's logic on the same edge, and was left as it was.

The unit bench
--------------

``make unit-reset`` builds the four-lane top with the SRAM and kit cell models. Both resets are held low for 100 ns while the correlator holds tap 0 of fragment 0 on the bus, and ``rst_core_n`` rises 100 ps before edge E0. Each case forces one flop low across the edge where it would rise, which is how a metastable first stage or a slow release shows. The bench checks at every cycle that the port never opens before the logic, that the block takes exactly the beats that transfer at the port, and that no east unit holds a valid beat while its port is closed. At the end it checks 512 CIR beats with the impulse at its tap, one report at that tap, and ``STATUS`` clear.

.. list-table::
   :header-rows: 1

   * - case
     - previous RTL (``u_rst_port`` forced for case 2)
     - mended RTL
     - mended RTL with the push left as ``in_valid & ~skid_valid``
   * - 0, usual release
     - logic and port from E0+2; 512 taken, CIR and report
     - logic from E0+2, port from E0+3; 512 taken, CIR and report
     - 513 taken, ``STATUS`` 0x400 (``FRAME``)
   * - 1, logic synchronizer one edge late
     - logic from E0+3, port from E0+2; 512 transfers, 511 taken, no CIR, no report, ``FRAME``
     - logic from E0+3, port from E0+4; pass
     - 513 taken, ``FRAME``
   * - 2, port one edge late
     - 512 transfers, 513 taken, ``FRAME``
     - logic from E0+2, port from E0+4; pass
     - 514 taken, ``FRAME``

The previous RTL fails both cases of the fault as described, and each half of the mend is needed: with the port flop but the old push, the buffer takes tap 0 while ``cor_ready`` is still low.

The sign-off's function checks on the mended RTL (four-lane level): bench 16 of 16, coverage 99.9% of lines and 99.7% of branches, mutants 26 of 30 and 18 of 20 with one set aside. The survivors are 6, 18 and 24, which release 1.6 also had, and 25, which is new: ``u_port_release.test_mode`` stuck at 0 at the kit inverter's input. That mutant changes no output. ``port_q`` is cleared by the pin, so it is never high while the pin is low, and ``(test_mode & pin) | port_q`` equals the bypass mux in every state that the block can reach; the sign-off's proof cuts kit cell instances out and so counts the inverter's input as an output. Mutant 28 (the output gate of antenna 3 with its mask term stuck at one) is caught by the gating top alone, as in release 1.6.

Layouts
-------

The three levels were laid out from synthesis at seven threads, two at a time, on commit 158c376. Synthesis of the four-lane RTL now gives 62,771 cells (60,844 before): the estimate of the layout found the clock missed by 79 ps instead of 136 ps, on another path, and the mapping took another course. The sign-off counts 62,763 synthesized cells for the four-lane block (60,836), 51,248 for the two-lane build (48,743) and 63,990 for the speed grade (65,816).

Revision 2 went first into the new four-lane layout by the metal ECO of release 1.5. The plan mapped its gates onto spares far from the output register of the new placement, and the sign-off failed: setup -1.90 ns at SS into spare flop ``spare_c09_sdfh_0``, 208 pins over the 320 ps slew limit on spare buffers ``spare_c23_buf_1`` and ``spare_c33_buf_0``, and hold -1.2 ps on ``cir_ready`` into ``u_out.cir_last``. Since the mend changes every mask, revision 2 was then laid out in full from the patched copy's netlist with the four-lane flow. Its first full layout (six threads) met timing but failed the port buffer rule at ``rst_core_n``, because the tree step's repair had rebuilt the logic behind the pin onto it, as on the speed grade's first layout. ``flow/rev2.mk`` gives the reset inputs their port buffer as ``flow/fast.mk`` does, and the second full layout (six threads) was signed off.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, this run)
     - four lanes
     - two lanes
     - speed grade
     - revision 2
   * - setup at SS, func
     - +23.1 ps
     - +30.4 ps
     - +16.2 ps
     - +25.9 ps at the ECO stage
   * - hold at FF and at SS
     - +10.4, +20.1 ps
     - +11.7, +16.7 ps
     - +10.8, +15.9 ps
     - +13.0 ps at the ECO stage
   * - whole block at the workload, clock power, leakage (TT)
     - 53.9, 3.53, 1.10 mW
     - 42.1, 2.29, 1.09 mW
     - 61.0, 4.14, 1.12 mW
     -
   * - static IR drop
     - 0.54%
     - 0.50%
     - 0.45%
     -
   * - clk_core latency, skew, port skew at SS
     - 382.3, 57.6, 28.3 ps
     - 389.6, 77.6, 47.0 ps
     - 346.9, 41.2, 20.9 ps
     -
   * - router and DRC violations, LVS
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
     -

The four-lane, two-lane and speed-grade runs passed every check but ``record``, whose figures moved with the new netlists: synthesized cells, wire length, and 302 excepted endpoints in place of 304, since the reset constraints now end at three clear pins of clk_core instead of four. The record is renewed by the clean-checkout run (signoff_07).

Own checks on these layouts
---------------------------

Every own check passed on the four layouts. The power-ratio check, mended by run checks_02, ended with its closing line on each:

.. list-table::
   :header-rows: 1

   * - level
     - full load (TT)
     - two-lane run
     - idle
   * - four lanes
     - 19.929 mW
     - 11.180 mW, 56.1%
     - 1.538 mW, 7.7%
   * - two lanes
     - 12.503 mW, 62.7% of the four-lane block's (open, listed)
     - 11.413 mW (recorded)
     - 1.080 mW, 8.6% of its own full load

Revision 2's scan-shift check traced 11,635 flops on 16 chains, with the 83 free spare flops off them: its flops are now on the chains.
