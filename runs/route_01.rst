Routing and final layout of RTL 2d7f82c
=======================================

This run took the clock tree of run cts_02 through global routing with repair,
detailed routing on M2 to M7, antenna checks, fill cells, extraction and the GDS
merge. Each stage was saved as a database and a DEF.

Global routing
--------------

The first global route ended with four horizontal gcell edges one track over the
adjusted capacity, two on M2 and two on M4. All four lie between x = 33 and 40 um
and y = 126 and 132 um. That is just above the top edge of the SRAM row (y =
120.7 um) at its west end, where the 128 bits of ``cor_data`` enter on the west
edge and run east to the estimator. The SRAMs block M1 to M4 under them, so the
bus and the estimator's own wires share the rows above. The layer table showed no
other crowding, with 16% of the routing resource in use::

   violation type: Horizontal congestion
     srcs: net:cor_data[107] net:cor_data[69] net:cor_data[92] ... net:u_est._0540_
     comment: capacity:19 usage:20 congestion:1
     bbox = (35.9100, 127.1100) - (36.4800, 127.6800)

The platform keeps 25% of every layer in reserve. M2 and M4 now keep 15% during
global routing only, so the placer still sees the old capacity. Global routing
then ended without overflow before and after its repair, and the detailed router
still found 0 violations.

.. list-table::
   :header-rows: 1

   * - global routing
     - overflowed edges
     - M2 usage
     - M4 usage
     - hold buffers added
   * - 25% reserve on every layer
     - 4
     - 12.6%
     - 23.6%
     - 1,383
   * - 15% on M2 and M4
     - 0
     - 10.9%
     - 21.1%
     - 1,446

Repair after global routing added 1,446 hold buffers for 443 endpoints at the
15 ps margin, again mostly on scan paths, and found no setup failure.

Results
-------

The detailed router left 0 violations after its first pass, and the antenna
check found nothing (the kit has no antenna rules). The final figures use the
extracted parasitics, read for each corner.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - standard cells
     - cell area (um2)
   * - clock tree
     - +17.3
     - +15.0
     - 69,825
     - 10,612
   * - global route, placement estimate
     - +3.5
     - +14.9
     - 71,273
     - 10,736
   * - final, extracted
     - +12.9
     - +10.3
     - 71,273
     - 10,736

The worst final path is ``u_lane0.window_old[1]`` to
``u_lane0.u_interp.g_tap[0].held_i[22]``. With the 11,236 um2 of SRAM the block holds
21,972 um2 on a 247.4 x 155.5 um die, 59% of the core. Signal wire is 385,546 um
with 663,970 vias. The layout is pictured in ``doc/layout.png`` with the supply
straps hidden.

The whole flow from synthesis to GDS took about five minutes on 8 threads, with
no stage above 1.8 GB. The clock tree, routing and final stages took 57 s, 17 s
(global), 15 s (detailed) and 8 s (report).
