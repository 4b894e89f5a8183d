ECO on the routed block: reset bypass and removal
=================================================

This run patched the final database of run route_01 in place of a new layout,
because both faults of the first sign-off (run signoff_01) sit in a few cells
around the reset synchronizers. The ECO is a flow stage (``make eco``) that writes
a layout variant of its own, whose final report and GDS are made as for the base.
The sign-off configuration now names that layout.

Changes
-------

The bypass mux of ``rfc_reset_sync`` (test_mode ? rst_in_n : stage2) had been
mapped twice as an OA222 of (!test_mode | a) (test_mode | b) (a | b), once for
``u_rst_cfg`` and once for ``u_rst_port``. The third term is redundant, but with
test_mode at 0 it still passes the reset pin to the cell's output, and in the
register port from there to 39 flops. Repair had swapped the pins of one of the
two cells, so the stage tries every order of the terms. Both cells were made anew
as OA22 of the two other terms, in the same place::

   reset bypass _3366_: OA222x2_ASAP7_75t_R without its consensus term
   reset bypass _3370_: OA222x2_ASAP7_75t_L without its consensus term

For removal in shift mode, the stage adds hold cells between each reset pin's input
buffer and its synchronizer clears until the slack estimated at SS and FF reaches
10 ps. rst_core_n already had it. rst_cfg_n needed one HB4 cell::

   reset removal rst_cfg_n: 1 HB4xp67_ASAP7_75t_R, slack 21.6 ps

Only the new cells were free to move in detailed placement. The router rewired the
nets of those cells and found 0 violations, and fill was placed again. The stage
took 45 s.

Check
-----

Slack, electrical, clocks, structure and crossings were run again on the patched
layout (``--out build/signoff/eco2``), and all five passed. The run took 17 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - run signoff_01
     - after the ECO
   * - worst hold or removal, shift, SS
     - -25.4 ps (u_rst_cfg clear)
     - +26.4 ps
   * - worst hold or removal, shift, FF
     - -17.3 ps (u_rst_cfg clear)
     - +7.8 ps
   * - unlisted crossings, func
     - 39
     - 0
   * - setup slack, func, SS
     - +18.6 ps
     - +18.6 ps
   * - hold slack, func, FF
     - +7.7 ps
     - +7.8 ps
   * - clock skew, port skew
     - 41 ps, 20 ps
     - 41 ps, 20 ps

With extracted parasitics in the layout tool, the removal slack at the
``u_rst_cfg`` clears came to +21.9 ps at FF and +49.7 ps at SS.

The cause of the OA222 lies in synthesis. A new netlist will carry it again until
synthesis keeps the mux in the form written, and the flow constraints still do
not time removal at the synchronizer clears. Until then the ECO stage mends both
after routing.
