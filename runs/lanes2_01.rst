Two-lane build: RTL freeze, outline and first layouts
=====================================================

The two-lane build (``rfc_lanes2``, the RTL with ``RFC_TWO_LANES`` defined) is frozen at
commit 727527a. The same commit's four-lane synthesis netlist is byte for byte that of
release 1.2, and ``make final`` for ``rfc`` gave a DEF equal to release 1.2's (sha256
0773f76e030eea04...).

Synthesis and outline
---------------------

The first synthesis of the two-lane build, from the frozen RTL:

.. code-block:: text

   Note: [FLOW-040] 49096 cells, 10087 of them registers, area 18366.1; the clock of 943 ps
   is missed by 3 ps, by an estimate of the layout

That is 49,096 cells against the plan's estimate of about 49,000 and the locked ceiling of
98,000. The flow then derived the core from 54% of standard cells and SRAMs and an aspect
of 0.625:

.. code-block:: text

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 236.882 148.861 ) um
   [INFO IFP-0101] Core BBox: (  1.080  1.080 ) ( 235.764 147.690 ) um
   [INFO IFP-0102] Core area:                        34407.021 um^2
   [INFO IFP-0104] Effective utilization:                0.540

These numbers are now fixed in ``flow/lanes2.mk``: a core of 234.684 x 146.610 um (1.60 to
1) in a die of 236.882 x 148.861 um, 35,262 um2. The SRAM row is placed by the four-lane
script unchanged, in one row of 196.2 um across the middle, leaving west and east columns
of 19.2 um and north and south strips of 31.3 um. The floorplan check holds the settings
and the database to these numbers and the die area to 35,200 to 35,300 um2.

First layout
------------

The first layout reached GDS in about six minutes on eight threads. Placement repair left
every unit with positive setup slack at the slow corner (the lanes at +29 ps, the estimator
at +29 ps). A sign-off run of every layout check (``--only`` without the function checks)
passed all but one:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 7 ports meet logic with no buffer or pad between: cor_data[77],
           cor_data[80], cor_data[81], cor_data[82], cor_data[84] and 2 more
   PASS  slack        45 of 45 items passed
   figures: synth_cells=49088 ... setup_slack_ns=0.03222 hold_slack_ns=0.009871

Nine data inputs of antennas 2 and 3 drove a gate of the input buffer and their skid flop
straight from the pin after global placement, although the port buffering step reported the
same 229 input buffers as in the four-lane flow. ``flow/port_buffers.tcl`` now runs after
global placement and gives any ``cor_*``, ``cfg_*``, ``cir_ready`` or ``fp_ready`` input
that drives more than one load, or a load that is not a buffer, a buffer of its own. It adds
9 buffers to the two-lane layout and none to the four-lane one, whose global placement DEF
was compared with and without the hook and is byte for byte the same.

Second layout
-------------

With the port buffers, the electrical check passed (13 of 13) together with placement,
slack, routing and clocks. Sign-off setup at SS is +18.8 ps and hold +9.9 ps, with 3,214 hold
buffers (2,721 in the first layout). The function checks of the sign-off passed on the
two-lane build: bench 16 of 16 (fragment period 1,178 cycles, report 909 cycles in the
workload run), coverage 99.9% of lines and 99.7% of branches, mutants above both bars with
the same five survivors as the four-lane block, each explained in ``tb/README.rst``.

Every own check passed on this layout except the power ratio:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - gated flops
     - 97.5%
   * - SLVT cells
     - 10.3%
   * - scan shift, four-state reset, final-netlist equivalence, clock report
     - pass
   * - full load against four-lane full load (20.156 mW)
     - 13.087 mW, 64.9%, limit 60%: FAIL
   * - idle against its own full load
     - 12.2%, limit 15%
   * - two-antenna session (0011) against its own full load
     - 90.9%, recorded
   * - idle against four-lane full load
     - 7.9%, recorded

Where the full load goes
------------------------

The breakdown by unit (``scripts/power_breakdown.tcl``, TT with extracted parasitics, SRAMs
left out) against the four-lane block's workload run, in mW:

.. list-table::
   :header-rows: 1

   * - unit
     - four lanes
     - two lanes
     - ratio
   * - lanes
     - 11.09 (four)
     - 6.48 (two)
     - 0.58
   * - accumulators
     - 3.70
     - 2.59
     - 0.70
   * - fragment buffer
     - 1.35
     - 1.09
     - 0.81
   * - ingest, estimator, detector, output
     - 2.76
     - 1.86
     - 0.67
   * - shared clock tree and logic
     - 1.16
     - 0.94
     - 0.81
   * - total
     - 20.16
     - 13.09
     - 0.65

The two-lane workload window is 9,772 ns against 5,729 ns for the same fragments, so work
alone scales by 0.586. The lanes scale by exactly that. What does not is the power that is
paid in every cycle whether or not the unit works: the upper clock tree, the trees above
the stage gates, ungated flops and the SRAM clock buffers. The idle run, which is that floor
alone, takes 1.59 mW. A lower bound for this architecture is therefore about
0.586 x (20.16 - 1.63) + 1.59 = 12.45 mW, or 61.8%, with every busy-only branch gated
perfectly, so 60% cannot be met without cutting the idle floor itself. The accumulators
1 to 3 and lane 1 had their branches open for the whole busy time, about 0.6 mW in all,
which the next attempts gate by pass (run lanes2_02).

Not checked here: the views of this layout were built and read back once from links to the
ECO results, and read 2.7 ps below the sign-off's func SS setup on the first layout, over
the 2 ps bound; they are rebuilt and checked with the release.
