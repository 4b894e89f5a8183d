Clock tree with the SRAM clocks on the register tree
=====================================================

This run built the clock tree on the placement of RTL 2d7f82c and repaired setup
at SS and hold at FF after it, with the flow constraints read again once the tree
was built. The SRAM clock pins were taken off the clock net before the tree and
hung on the register tree after it, as the block plan asks in its floorplan
section. Wires are estimated from placement.

The tree builder made 889 buffers for the 11,549 sinks of clk_core (eight levels)
and 7 for the 79 sinks of clk_cfg. The flops that drive the SRAMs are clocked
about 425 ps after the clock port at SS.

SRAM clocks
-----------

The first try connected each SRAM clock pin straight to the tree net whose
arrival was nearest to 60 ps ahead of the flops that drive the SRAM. It was tried
on the earlier tree of run cts_01 and failed. The nets near the right arrival are
upper levels of the tree, so the wire from them to the pin and the pin's 25 fF
moved the pins anywhere from 43 ps ahead of their flops to 111 ps behind them, and
hold fell to -165 ps::

   SRAM clock u_fb.u_fb1.u_ram    on clknet_6_3__f_clk_core    545.8 ps, -111.1 ps ahead of its 138 flops
   SRAM clock u_fb.u_fb3.u_ram    on clknet_leaf_70_clk_core   395.8 ps,   43.5 ps ahead of its 138 flops

Each pin now has a buffer of its own 2 um outside the SRAM, and the buffer's
input is tried on every net of the ungated branches above the SRAM's launching
flops. The net that brings the pin nearest to the target is kept. On this tree all
eight SRAMs ended 68 to 81 ps ahead, a little more than planned, because only
nets of the third level came close::

   SRAM clock u_acc0.u_sram.u_ram    from clknet_3_3__f_clk_core   352.5 ps,  73.0 ps ahead of its flops
   SRAM clock u_acc3.u_sram.u_ram    from clknet_3_8__f_clk_core   349.2 ps,  75.4 ps ahead of its flops
   SRAM clock u_fb.u_fb0.u_ram       from clknet_3_2__f_clk_core   359.5 ps,  68.4 ps ahead of its flops
   SRAM clock u_fb.u_fb3.u_ram       from clknet_3_2__f_clk_core   341.6 ps,  81.3 ps ahead of its flops

After routing, with extracted parasitics, the SRAM clocks led their flops by 68 to
80 ps at SS and by 35 to 46 ps at FF. Of the 5,171 hold buffers in the routed
block, only 14 end at an SRAM input.

Repair
------

Setup repair found 136 failing endpoints and ended at +16.2 ps. Hold repair at a
15 ps margin then inserted 3,699 buffers for 3,292 endpoints, nearly all on scan
paths from one flop's output to the next one's scan input, where neighbouring
flops sit on different leaves of the tree.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - standard cells
   * - global placement
     - -22.7
     - -94.7
     - -6.4
     - 65,229
   * - detailed placement with repair
     - +22.2
     - 0
     - +8.2
     - 66,494
   * - clock tree with repair
     - +17.3
     - 0
     - +15.0
     - 69,825

The worst setup paths after the tree are the rotators' second stages in all four
lanes (+17.3 to +24.0 ps), followed by ``cir_ready`` into the output clock gates.

The CTS stage loads the placement before its repair (``3_place.odb``), so the repair
of the placement stage serves only the placement report. Clock slew, skew and the
port skew limits were not checked here; the sign-off run checks them.
