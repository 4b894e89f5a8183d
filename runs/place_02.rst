Placement of the registered west port (RTL 5f4f665)
====================================================

This run took the RTL of 5f4f665 from synthesis through global placement, repair
and detailed placement at the slow corner in ``func`` timing, with every flop
swapped to SDFH, the sixteen scan chains stitched and the clock gates in place.
Clocks are still ideal, and wires are estimated from placement.

Synthesis gave 60,550 cells, of which 11,628 are flops, and 19,976 um2 with the
SRAMs. At 54% the core is 244.5 x 152.8 um. By its own estimate synthesis missed
the clock by 39 ps, with 50 ps of scan-flop margin on top of the 28 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
   * - global placement
     - -25.1
     - -116.9
     - -6.7
   * - detailed placement with repair
     - +23.9
     - 0
     - +8.0

After global placement all ten worst paths lie in the lanes, inside the
interpolator products and the first rotator stages::

   -25.1  u_lane1.coef_held[18] -> u_lane1.u_interp.g_tap[2].held_i[23]
          103 full-adder sum, 70 full-adder carry, 63 gate
   -15.7  u_lane2.u_rotate.g_stage[0].held_y[0] -> u_lane2.u_rotate.g_stage[1].held_x[16]
          89 full-adder sum, 73 gate, 69 full-adder sum
   -10.1  u_lane0.u_rotate.g_stage[0].held_y[2] -> u_lane0.u_rotate.g_stage[1].held_y[17]
    -5.3  u_lane0.u_rotate.start_y[0] -> u_lane0.u_rotate.g_stage[0].held_x[17]

Repair closed them by sizing alone. The least slack after repair sits in the
estimator's correlators (+23.9 ps, ``u_est.g_corr[1]``), followed by the rotators
and interpolators (+31 to +37 ps). These are the paths to watch when the clock
tree adds its skew.

The placed design holds 64,547 standard cells (9,960 um2) with taps, port and
repair buffers. SLVT is 8.6% of them. The following ran clean on this database:
the CI checks of both modes, the floorplan and scan check, the equivalence check of
the global-placement netlist against the RTL, and the early sign-off run.

The floorplan check was also run on a copy of this database with FB0 turned from MY
to R0. It failed, as it should, on the orientation, on the FB0/FB2 channel (-2.71 um)
and on 3,312 cells inside the SRAM halo.

Synthesized cells by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - u_est
     - 13,774
     - 1,328
   * - u_lane0 to u_lane3 (each)
     - 5,954
     - 758
   * - u_fp
     - 5,643
     - 836
   * - u_out
     - 4,930
     - 1,728
   * - u_fb
     - 2,595
     - 1,240
   * - u_acc0
     - 1,630
     - 623
   * - u_acc1, u_acc2, u_acc3
     - 1,358 to 1,376
     - 526
   * - u_ingest
     - 1,502
     - 763
   * - u_seq
     - 833
     - 163
   * - u_regs
     - 637
     - 254
   * - u_cfg
     - 120
     - 77
   * - reset synchronizers (3)
     - 9
     - 6
   * - top-level glue
     - 956
     - 0

Not yet checked: clock tree, routing, hold at the fast corner with a real tree,
and static IR drop.
