Closure at the cause: outline, reset bypass, removal and scan order
===================================================================

Run signoff_02 passed only on a layout whose ECO stage mended two faults that every
rebuild re-created, with the outline still derived from the netlist and 5,171 hold
buffers. These runs move each fix to the step that causes the fault and rebuild the
block from synthesis to GDS. Run closure_01 carries the four changes below. Run
closure_02 adds the input buffer gating of ``runs/power_01.rst`` and is the layout
that run signoff_03 signs off.

Changes
-------

- The die and core are fixed numbers in ``flow/config.mk`` (die 0 0 247.428 155.453,
  core 1.08 1.08 246.348 154.373, 38,463 um2), the outline that 54% utilization gave at
  RTL freeze. The floorplan check holds the settings, the database and the locked bound
  of 38,400 to 38,500 um2, and was seen failing on a changed die setting.
- ``rfc_reset_sync`` builds its test-mode bypass from a kit inverter and AO22 cell, so
  synthesis can no longer add the redundant consensus term of an OA222, through which
  ``rst_cfg_n`` reached 39 flops in func (crossings report of signoff_01).
- The layout constraints time the reset pins as shift mode does, arriving at the mean
  clock edge, so hold repair sees removal at the synchronizer clears. Before, they cut
  hold there, and removal at the ``u_rst_cfg`` clears in shift was -25.4 ps at sign-off.
- After the clock tree, ``flow/scan_restitch.tcl`` reorders each chain by clock leaf,
  latest leaf first, with nearest neighbours within a leaf, before timing repair.

The first restitch moved the old scan output buffer to the new tail. After repair that
buffer also drove functional loads, so the function changed: the gate-level workload
run of the first rebuild failed on CIR data, while the same run passed on the netlist
before the tree. A restitch of the legalized placement alone reproduced the failure.
The restitch now adds a new output buffer and keeps the old one, and the gate-level run
passes. Because no check of CI sees the netlist after the tree, the own checks now
include an equivalence check of the final netlist against the RTL, which passed on
closure_02 in about five minutes and failed on a copy with one AND2 changed to an OR2.

Results
-------

The timing figures are the flow's own report on the extracted final layout (setup at
the slow corner, hold at the fast corner, all three modes of the layout constraints).
Hold buffers are counted in the routed database, each by the pin that its chain of
hold buffers ends on.

.. list-table::
   :header-rows: 1

   * - figure
     - route_01 and eco_01 (before)
     - closure_01
     - closure_02
   * - setup WNS at SS, TNS
     - +12.9 ps, 0
     - +13.8 ps, 0
     - +20.6 ps, 0
   * - hold at FF
     - +10.3 ps
     - +13.0 ps
     - +14.0 ps
   * - standard cells, area
     - 71,273, 10,736 um2
     - 69,014, 10,567 um2
     - 67,598, 10,492 um2
   * - hold buffers, area
     - 5,171, 423.4 um2
     - 2,104, 178.7 um2
     - 2,882, 245.8 um2
   * - ending on a scan input
     - 3,821 (and 108 shared with logic)
     - 383
     - 440
   * - ending on a flop's data or enable pin
     - 704
     - 861
     - 843
   * - ending in logic
     - 524
     - 785
     - 1,558
   * - ending on an SRAM pin or a synchronizer clear
     - 14
     - 75
     - 41
   * - hold buffer power, four lanes / two lanes (TT, mW)
     - 0.558 / 0.398
     - 0.332 / 0.280
     - 0.361 / 0.262
   * - ECO stage
     - two OA22 made anew, one HB4 before the ``u_rst_cfg`` clears
     - nothing to mend, layout unchanged
     - nothing to mend, layout unchanged

The ECO stage of closure_01 reported::

   reset removal rst_core_n: 62.1 ps before the ECO
   reset removal rst_cfg_n: 17.0 ps before the ECO
   ECO: no reset bypass to mend and removal met at every synchronizer clear; layout unchanged

and that of closure_02, with the same last line, 42.5 ps and 20.1 ps.

The crossings and structure checks of the sign-off passed on the closure_01 layout,
which the ECO stage had left unchanged (``--only crossings,structure``, 7 of 7 items
each). A rebuild of closure_02 from the floorplan gave the same DEF and netlist (equal MD5
sums) at 8 threads, and the release build from synthesis in a clean checkout gave the
same DEF again (run release_1.0).

Notes
-----

- Hold buffers on scan inputs fell by 90%. Those that end in logic rose, and the total
  moves by several hundred from one layout to the next (2,104 and 2,882 for two RTL
  versions that differ only in the input buffer), because the tree and the sizing
  before hold repair differ.
- The ECO figures in the first column are from eco_01, whose hold buffer count equals
  route_01's.
- Not rerun: the first column's power breakdown is on the signoff_02 layout with its own
  activity, the others on their own layouts and activity runs.
