Pika-RFC integration notes
==========================

Pika-RFC is delivered as a flat ASAP7 hard macro, ``rfc_top``, that combines the CIR fragments of a multi-millisecond ranging session for the four receive antennas. It closes at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, and holds eight ``fakeram_256x128`` SRAMs and about 61,000 synthesized cells. The correlator abuts its west edge, the ranging processor takes the combined CIR and the first-path report from its east edge, and the host programs it through a register port on its north edge. A two-lane build of the same RTL, ``rfc_lanes2``, is delivered beside it as a smaller macro of its own (Two-lane build, below). The function, the registers and every rule seen at the ports are in the Pika-RFC interface specification. The sizes and margins behind the numbers below are derived in the Pika-RFC block plan, section Floorplan.

Views
-----

The hand-off views are written by ``make views`` from the final layout after the ECO stage (``build/flow/orfs/results/asap7/rfc/eco/6_final.*``) into ``build/views/``, and ``make views-check`` reads them back. Every view is copied or written by a script from that layout and the project's constraints, so a new layout or a change of constraints gives new views with nothing typed in by hand. The last whole sign-off on the final layout passed in both modes at SS, TT and FF (runs signoff_04 and release_1.2). ``tools/README.rst`` names the tool for each step.

.. list-table::
   :header-rows: 1

   * - file in ``build/views/``
     - view
     - use
   * - ``rfc_top.gds``
     - the final layout's GDS
     - merged into the chip's GDS
   * - ``rfc_top.lef``
     - abstract of the block: signal pins on their edges (M4 west and east, M5 north and south), an obstruction over the whole block on M1 to M7, and ``VDD`` and ``VSS`` pins that are the block's own M8 and M9 straps
     - chip floorplan, placement and routing
   * - ``rfc_top_ss.lib``
     - timing model at SS (0.63 V, 100 C)
     - setup at the chip
   * - ``rfc_top_ff.lib``
     - timing model at FF
     - hold at the chip
   * - ``rfc_top.v``
     - scan-inserted netlist of the final layout, without fill and tap cells
     - flat timing, gate-level simulation, equivalence, test pattern generation
   * - ``rfc_top_scan.txt``
     - the scan chains as traced in ``rfc_top.v``, and the values of ``scan_en`` and ``test_mode`` in each mode
     - test pattern generation
   * - ``rfc_top.spef``
     - parasitics extracted from the final layout
     - flat timing with ``rfc_top.v``
   * - ``sdc/rfc_func_ss.sdc``, ``sdc/rfc_func_ff.sdc``, ``sdc/rfc_shift_ss.sdc``, ``sdc/rfc_shift_ff.sdc``
     - the block's constraints by mode and corner
     - timing ``rfc_top.v`` in each mode at SS and at FF
   * - ``port_budgets.txt``
     - the comparison of each Liberty arc with its port budget
     - review of the timing models

Constraints
~~~~~~~~~~~

We use ``sdc/rfc_func_ss.sdc`` and ``sdc/rfc_func_ff.sdc`` for functional timing at SS and FF, and ``sdc/rfc_shift_ss.sdc`` and ``sdc/rfc_shift_ff.sdc`` for scan shift. Each file stands alone. It sources no other file, names no path outside the design, and sets the clocks as propagated. The files are written from ``constraints/`` on the final layout. Every port delay counts from the clock arrival at one register of the block (``-reference_pin`` of ``set_input_delay`` and ``set_output_delay``), the register whose arrival lies nearest the mean of its clock at that file's corner, evaluated with that corner alone as the sign-off evaluates it. The register is chosen again for each layout and corner, so its name changes from one layout to the next and may differ between SS and FF (run views_03). The budgets appear in the files as plain numbers, and the timing assumptions below hold for both modes.

.. list-table::
   :header-rows: 1

   * - port
     - func
     - shift
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1

Both values are held by case analysis in the SDC of each mode, and ``rfc_top_scan.txt`` takes them from there. Note that OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in plain OpenROAD the shift SDC leaves every register behind a clock gate untimed. ``make views-check`` therefore times both modes with the layout tool (``VIEWS_CHECK_TOOL`` selects another build).

Timing models
~~~~~~~~~~~~~

- Each Liberty view is written in a session with one corner loaded, from the final layout with its parasitics and the functional constraints of that corner. Shift mode has no model, and the netlist with ``sdc/rfc_shift.sdc`` serves for it.
- The models are written without ``set_driving_cell``, so the chip counts the driver of each input once, in its own netlist.
- The setup and hold arcs of the inputs contain the block's 5% OCV derate. The clock-to-output arcs do not, and the chip's own derate applies to them as to any cell. ``port_budgets.txt`` agrees with the block's timer only under this reading.
- The models leave out exceptions given with ``-through`` or ``-to``. The reset pins are bounded in the SDC by ``set_max_delay`` only, so their arcs in the models carry no budget.
- ``rfc_top.spef`` is extracted from the final layout with the platform's rules, as the sign-off extracts it, and serves SS and FF alike. Timed flat from the netlist, this SPEF and the SDC of each mode, one corner at a time, the block gives the sign-off's worst slacks within 0.5 ps (run views_02). The chip's timer must time the inputs of a gate one by one, as OpenSTA does. A timer that counts inputs carrying one signal as switching together added 23 ps to one lane path once ``scan_en`` was held at 0, and read -2.5 ps of setup at SS there (run views_01).
- ``fakeram_256x128`` has a typical-corner timing model only, which the constraints derate by 10%. Every timing figure of the block that passes through an SRAM is therefore an estimate, in the sign-off reports as in the views. The header of each Liberty file lists the ports whose arcs pass through an SRAM, or states that none do.

``port_budgets.txt`` gives, for every port and both corners, the setup and hold arcs at zero input slew and 10 fF of load, the slack that each arc leaves at its budget (west 380 ps and east 470 ps on clk_core, north 1.8 ns on clk_cfg, scan ports as in the SDC) and the timer's own slack at that port in the same session. The two slacks must agree within 1 ps, apart from the clock reconvergence credit that the timer gives and a model cannot hold, and every setup budget must be met, or ``make views`` fails. The credit is at most the early-late spread of the clock at the reference register. Where the hold arc of an input is longer than its 0 ps minimum budget allows, the file lists the port group with the amount. The sign-off constraints cover such an input with the delay of the ``BUFx4_ASAP7_75t_R`` that drives every input, so the chip must put at least that delay in front of each input listed.

Scan chains
~~~~~~~~~~~

``rfc_top_scan.txt`` is traced in ``rfc_top.v`` from each ``scan_out[i]`` back through buffers, inverters and lockup latches to ``scan_in[i]``. It gives each chain's ports, clock, length and polarity, and the order of its flops from ``scan_in`` to ``scan_out``. The trace fails when a chain cannot be followed to its own scan input, when a scan flop is on no chain, or when the ``SE`` pin of a flop or clock gate is not driven from ``scan_en``. The chains are stitched again on each layout, so the file must be taken from the same build as the netlist.

Read-back
~~~~~~~~~

``make views-check`` reads the views as they stand in ``build/views/`` and writes its logs into ``build/views-check/``. It reads the kit's technology and cell LEFs, the SRAM LEF and ``rfc_top.lef`` with both Liberty views, and compares the pins of the three. It then links ``rfc_top.v`` against the 15 cell libraries and ``fakeram_256x128.lib`` of one corner, reads ``rfc_top.spef`` and times the netlist with the SDC of one mode and corner, for each mode at SS and at FF in a session of its own. It fails on a view that does not read or link, on an SDC that sources a file, names a path, names a missing object or gives an error, and on any unconstrained endpoint.

The worst setup and hold slack of each session are compared with the sign-off report of the same layout (``VIEWS_CHECK_REPORT``, by default ``build/signoff/rfc/report.json``), which must list the DEF that the views were made from. The check fails where a figure is missing, where either slack is negative, or where the two differ by more than 2 ps. On release 1.0 it gave, in ps (run views_02):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, read-back
     - setup, sign-off
     - hold, read-back
     - hold, sign-off
   * - func SS
     - 26.8
     - 26.8
     - 16.9
     - 17.0
   * - func FF
     - 245.3
     - 245.8
     - 14.0
     - 14.0
   * - shift SS
     - 743.2
     - 743.2
     - 16.9
     - 17.0
   * - shift FF
     - 848.6
     - 848.6
     - 14.0
     - 14.0

Outline and pins
----------------

The die is 247.428 x 155.453 um (38,463 um2) with its origin at the lower left, and the core is 1.08 to 246.348 um by 1.08 to 154.373 um, 1.6 times as wide (west to east) as it is tall. Both are fixed numbers in the flow settings, set at RTL freeze, so a new netlist does not move the outline or the pins.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - clock
     - input and output delay (func)
   * - west
     - ``cor_valid``, ``cor_ready``, ``cor_data``, ``cor_first``, ``cor_frag``, ``cor_phase``, ``cor_drift``
     - 171
     - clk_core
     - 380 ps
   * - east
     - ``cir_valid``, ``cir_ready``, ``cir_data``, ``cir_last``, ``fp_valid``, ``fp_ready``, ``fp_found``, ``fp_index``, ``fp_frac``
     - 151
     - clk_core
     - 470 ps
   * - north
     - ``cfg_req``, ``cfg_ack``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rdata``, ``clk_cfg``, ``rst_cfg_n``
     - 75
     - clk_cfg
     - 1.8 ns
   * - south
     - ``clk_core`` and ``rst_core_n`` (within 4 um of the middle), ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 36
     - clk_core, and clk_cfg for chain 15
     - 470 ps for chains 0 to 14, 1.8 ns on clk_cfg for chain 15

The delays are taken from the mean arrival of each clock at the block's registers, with 0 ps as the minimum. Every west and east signal goes straight into a flop or comes straight from one, so the block spends no logic of these budgets at its edge. In shift mode every port has 2.0 ns.

Supply and layers
-----------------

VDD and VSS are the block's M8 and M9 straps, 1.6 um wide at the chip grid's pitch of 21.6 um with an offset of 4.0 um. The chip grid must land on them. Signals use M1 to M7 (routing on M2 to M7), and the block places nothing on M8 or M9 but its supply straps. The block's static IR drop limit of 2% per rail is its own share. The drop of the chip grid up to the M8 and M9 pins adds to it, so the chip's share must be agreed separately.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - func
     - shift
     - note
   * - ``clk_core``
     - 943 ps
     - 10 ns
     - clocks all but the register port, south edge middle
   * - ``clk_cfg``
     - 4 ns
     - 10 ns
     - asynchronous to ``clk_core``, clocks only the register port
   * - ``rst_core_n``
     - asynchronous, active low
     - timed input
     - released through one synchronizer on ``clk_core``; the handshake ports open one edge after the logic
   * - ``rst_cfg_n``
     - asynchronous, active low
     - timed input
     - released through a synchronizer on ``clk_cfg``

Uncertainty is 28 ps for setup and 8 ps for hold, with 5% OCV (10% on the SRAM arcs). Either reset may be asserted alone or with the other, at any time, and must be held for at least 16 clk_cfg cycles (64 ns). While a domain is in reset its handshake outputs (``cor_ready``, ``cir_valid``, ``fp_valid``, ``cfg_ack``) are low. The first register access may be offered in the first cycle after a reset pin rises, and it waits until the synchronizers have released.

Scan
----

The block has full scan in sixteen chains, ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` and ``test_mode`` are both high during shift and both low in functional use. ``test_mode`` takes the reset synchronizers out, so that the reset pins drive the logic directly and can be controlled by the tester.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 0 to 14
     - ``clk_core``
     - 769 or 770 each (run signoff_03)
   * - 15
     - ``clk_cfg``
     - 77 (run signoff_03)

- The chains are stitched by location after global placement and reordered by clock leaf after the clock tree, so their lengths and order move a little with every layout. ``rfc_top_scan.txt`` among the views gives each chain's length, inversion and flop order for the delivered netlist.
- Every flop is an SDFH, which has only a QN output, so each flop inverts. A chain of odd length returns its input inverted.
- The flops of the reset synchronizers, the core's port flop and the SRAMs are not on the chains.
- ``scan_en`` is a single port that feeds a buffer tree inside the block.

Timing assumptions
------------------

- Every input is driven by a BUFx4_ASAP7_75t_R, and every output drives 10 fF.
- The port delays count from the mean arrival of the clock at the block's registers, not at its clock pin, so the chip's clock tree must be balanced to those registers.
- The SRAM clock pins hang on the block's clock tree 54 to 130 ps ahead of the flops that drive them at SS on the four-lane layout of release 1.4, each on the net chosen by the SRAM's hold and setup (run clock_tree_01). This is inside the block and asks nothing of the chip.
- The register port's crossing is bounded by one clk_core period (943 ps, 833 ps in the speed grade) in both directions, with hold cut, and needs nothing from the chip.

Power
-----

Standard-cell power comes from three gate-level runs of the top-level testbench on the final netlist (the four-lane workload, the same traffic with antennas 2 and 3 masked, and the idle run), at the typical corner with the extracted parasitics and the SRAMs left out. The sign-off's own power figure is the total at the workload, SRAMs included.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
   * - four-lane full load, standard cells
     - none
     - 19.75 mW (run signoff_05, own checks)
   * - two active lanes, standard cells
     - at most 60% of four-lane full load
     - 11.16 mW, 56.5% (run signoff_05, own checks)
   * - idle (clock running, no fragment), standard cells
     - at most 15% of four-lane full load
     - 1.52 mW, 7.7% (run signoff_05, own checks)
   * - whole block at the workload, SRAMs included
     - none
     - 53.8 mW, of which 35.5 mW in the SRAMs (run signoff_05)
   * - each SRAM while active, for IR analysis
     - 1.5 mW (model)
     - none
   * - static IR drop, per rail
     - at most 2%
     - 0.51%, 3.6 mV (run signoff_05)

``runs/power_01.rst`` breaks the three runs down by unit and class, and ``runs/power_02.rst`` the clock tree by branch. Since release 1.2 the lanes and accumulators of antennas 1 to 3 sit behind antenna clock gates that follow the session mask while the block is busy, so a masked antenna's branch of the tree stops, and every antenna branch stops while the block is idle. The upper tree (about 0.7 mW) runs in every mode.

Sign-off state
--------------

The whole sign-off passed on the four layouts of the core reset mend, the four-lane block at revisions 1 and 2, the two-lane build and the speed grade (run signoff_07), and the project's own checks (scan shift through every chain, the four-state and random-start reset runs, the SLVT share, the gated share, the spares, the power ratios, the clock report and the equivalence of the final netlist) passed on the same layouts. Open items stand in ``signoff/pending``. The sign-off's mutant check passed with the gating top, which the release bars leave out; by the bench alone it counts 25 of 30 against 26 (README, Open items). Note these margins:

- the four-lane layouts keep setup of at least +10 ps at SS and hold of at least +10 ps at FF (revision 1 +23.1 and +10.4 ps, revision 2 +30.0 and +10.6 ps, two lanes +30.4 and +11.7 ps, speed grade +16.2 and +10.8 ps), so a chip-level change of the block's clock or of the input drivers must still be timed again with the views;
- static IR drop is fed over all the block's M9 straps, so the chip grid's own drop comes on top.

Release 1.4 at the ports
------------------------

Release 1.4 changes no port, pin, outline or register. The clock tree was tuned after it was built and the hold repair changed, so the layout is new and every port's timing changed a little. The sign-off's clk_core latency is 354.7 ps with 26.7 ps of spread at the port registers (403.2 and 25.6 ps in release 1.3), and the own clock report gives 256.9 to 405.2 ps at SS (mean 381.3 ps) over all clk_core sinks, SRAM clock pins included (run signoff_05). The chip's clock tree should be balanced to the Liberty views of this layout, not to those of release 1.3. The west inputs still need the ``BUFx4_ASAP7_75t_R``-class driver that the constraints assume: the west registers arrive within a few ps of the clock's mean, and their hold buffers come from the 0 ps minimum input delay against the flop's hold, the 8 ps hold uncertainty and the layout's 10 ps margin, with that driver's delay counted (run clock_tree_01).

Release 1.5: spare cells and revision 2
---------------------------------------

Both base layouts of release 1.5 hold spare cells for a later change in the metal masks alone: clusters of RVT gates (inverters, buffers, NAND2, NOR2, AOI, OAI, XOR2, XNOR2), one scan flop and a tie cell each, with every input tied low and the flop's clock too. The four-lane block has 83 clusters (1,743 cells), the two-lane build 61 (1,281). A free spare drives nothing and holds no state, and the spare flops are on no scan chain, so the chains and the scan ports are those of release 1.4. The spares draw about 0.18 uW (four lanes) and 0.13 uW (two lanes) of leakage at TT (own spares check).

The four-lane block is delivered at revision 2 as a metal-only ECO of its release 1.5 base layout (run metal_eco_01): ``STATUS`` bit 11 ``SATURATED`` and ``ID`` 0x52460204 (interface specification, revision 2). No cell was added, moved or resized, and only M1 to M7 and their vias changed, so the views of the base layout and of revision 2 have the same LEF, pins and cell footprint. For integration note these differences:

- ``SATURATED`` is set two cycles after a valid output word with a full-scale component, and a write of one clears it only once two cycles have passed since the last such word left the output register.
- The 9 flops of revision 2 and about 300 gates between them and the output register are on no scan chain, and ``rdata_hold[11]`` captures an unknown from the sticky bit in a scan pattern, so that bit must be masked in the patterns.
- The two-lane build stays at revision 1: ``ID`` reads 0x52460102 and ``STATUS`` bit 11 reads zero.

The views of revision 2 are written by ``make views`` with ``VIEW_RESULTS`` set to the revision 2 results (``build/flow/orfs/results/asap7/rfc/rev2``), ``VIEW_VARIANT=rev2`` and ``VIEWS_DIR=build/views_rev2``, and read back with ``VIEWS_CHECK_REPORT`` set to its sign-off report. On the release 1.5 layouts the views of revision 2 and of the two-lane build read back within 2 ps of their sign-off, and those of the four-lane base within 2.5 ps at SS and 2.1 ps at FF on setup, over the 2 ps bound of the read-back (run signoff_06). The views' SDC counted the port budgets from one register for both corners, and that register's late arrival lay 2.4 ps (SS) and 2.1 ps (FF) from that of the register the sign-off takes at each corner. With one SDC a corner the views of all three layouts read back within 0.1 ps (run views_03).

Unity-gain coefficients
-----------------------

The unity-gain layout of release 1.1 (run eco_gain_01) differed from release 1.0 only in the interpolator's coefficient rows 1, 2, 14 and 15, which now sum to 64. At the ports this changes nothing but the gain: a fragment whose drift phase falls on one of those rows is now added with the same gain as on any other phase, where release 1.0 added it about 1.6% lower or higher. The table is part of the RTL since release 1.2.

Two-lane build
--------------

The two-lane build is a hard macro of its own, ``rfc_lanes2``, built from the same RTL with ``RFC_TWO_LANES`` defined. Its views are written by ``make views LEVEL=rfc_lanes2`` into ``build/views_lanes2/`` under the names ``rfc_lanes2.*``, so that the LEF macro, the Liberty cell, the netlist module and the GDS top cell are all ``rfc_lanes2`` and both blocks can sit in one chip library. It has the four-lane block's ports, registers and data formats (interface specification, Two-lane build). ``ID`` reads 0x52460102, tap 0 of a fragment waits until the last pass of the fragment before it has started, and the report leaves at most 1,400 cycles after the final fragment's last tap.

The die is 236.882 x 148.861 um (35,262 um2) and the core is 1.08 to 235.764 um by 1.08 to 147.690 um, fixed in ``flow/lanes2.mk`` at the two-lane RTL freeze. The pins are on the same edges as the four-lane block's, with the same counts (171 west, 151 east, 75 north, 36 south), the core clock and reset within 4 um of the middle of the south edge, and the same budgets. Supply straps, layers and the clock and reset rules are those of the four-lane block.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
   * - setup at SS, hold at FF and SS
     - at least 0
     - setup +30.4 ps at SS, hold +11.7 ps at FF and +16.7 ps at SS (run signoff_07)
   * - full load (four antennas), standard cells
     - at most 60% of four-lane full load
     - 12.50 mW, 62.7%, missed and listed in ``signoff/pending`` (runs signoff_07 and lanes2_02)
   * - a session of antennas 0 and 1, standard cells
     - recorded
     - 11.41 mW, 91.3% of its own full load (run signoff_07)
   * - idle, standard cells
     - at most 15% of its own full load
     - 1.08 mW, 8.6%, and 5.4% of four-lane full load (run signoff_07)
   * - whole block at the workload, SRAMs included
     - none
     - 42.1 mW (run signoff_07)
   * - static IR drop, per rail
     - at most 2%
     - 0.50%, 3.5 mV (run signoff_07)

The lanes, the accumulators and the estimator run on clocks that are gated by their passes and runs, so the clock latency of their flops comes through one more gate than the shared units', as for the four-lane block's antenna branches. The chip's clock tree should be balanced to the two-lane views, not the four-lane ones.

The two-lane views were built from the release 1.4 layout and read back within 0.5 ps of the sign-off at SS and FF in both modes (run signoff_05). Their clk_cfg reference register is one of the ``cfg_rdata`` registers (``cfg_rdata[12]`` in release 1.4), so the timer gives those ports about the whole early-late spread of their clock as reconvergence credit, 15.9 ps at SS in release 1.4. The Liberty arcs of ``cfg_rdata`` are that much pessimistic against the block's own timing, with 123.8 ps of hold margin at SS left all the same (run signoff_05).


Speed grade
-----------

``rfc_fast`` is the four-lane block with clk_core at 833 ps (1.2 GHz). It is built from the same RTL as the four-lane block at revision 1, so the registers, the ``ID`` value (0x52460104), the data formats, the scan ports, the pins, the pin sides and the outline (247.428 x 155.453 um) are those of the four-lane block, and the chip can place either grade at the same site. Its views are written by ``make views LEVEL=rfc_fast`` into ``build/views_fast/`` under the four-lane names (``rfc_top.gds``, ``rfc_top.lef``, ``rfc_top_ss.lib``, ``rfc_top_ff.lib``, ``rfc_top.v``, ``rfc_top.spef``), with the constraints as ``sdc/rfc_fast_func_ss.sdc`` and so on. A chip library holds one grade or the other, never both, since the cell names are the same.

The grade differs for the chip in these points:

- clk_core runs at 833 ps. The port budgets are the four-lane block's in absolute terms (west 380 ps, east 470 ps, north 1.8 ns on clk_cfg), so the chip's side of every port keeps its time and the block's side has 110 ps less. The register crossing is bounded by 833 ps.
- The timing models are those of the grade's own layout, with other arcs, a clk_core latency of 273.3 to 394.5 ps at SS (mean 371.9 ps) over its flops and SRAM clock pins, and other reference registers (own clock report, run signoff_07). The chip's clock tree must be balanced to the grade's views.
- 30.4% of the cells are LVT and 6.8% SLVT, against 23.7% and 6.1%, and the cell area is 10,766 um2 against 10,665 um2 (run signoff_07).
- Power at the workload is 61.0 mW with the SRAMs at 1.7 mW each (53.9 mW at 943 ps), and 22.84 mW for the standard cells at TT (19.93 mW), 1.146 times, of which 1.132 is the clock ratio. Two active lanes draw 56.6% and idle 8.4% of that. The static drop is 0.45% (run signoff_07).

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured (run signoff_07)
   * - setup at SS, hold at SS and FF, func and shift
     - setup at least +10 ps, hold at least +3 ps
     - +16.2 ps, +15.9 and +10.8 ps
   * - SLVT share, gated flops
     - at most 28%, at least 90%
     - 6.8%, 98.0%
   * - fragment period, report (four lanes)
     - at most 700, at most 850 cycles
     - 642, 559 cycles (as the four-lane block)
   * - static IR drop, per rail, SRAMs at 1.7 mW
     - at most 2%
     - 0.45%, 3.2 mV

The views of the grade read back within 0.1 ps of its sign-off in both modes at SS and FF, with the same reference registers (run fast_01).

Core reset release and revision 2 layout
----------------------------------------

The core reset has one synchronizer. The logic leaves reset at the second clk_core edge after ``rst_core_n`` rises, and ``cor_ready``, ``fp_valid`` and ``cir_valid`` open at the third, so the first transfer after a core reset comes one cycle later than in release 1.6, and a fragment that the correlator holds on the bus through the reset is taken whole. The minimum reset length, the reset constraints (``set_max_delay`` of one core period to every asynchronous clear pin, now also the port flop's) and the register port are unchanged.

Every layout is new (run signoff_07), so the chip must take the views of these layouts. The four-lane block at revision 2 is laid out in full from its own netlist, not as a metal change of revision 1: its cells, placement, routing, timing models and scan chains are its own, while the outline, the pins and their sides, the supply straps and the spare clusters are those of the four-lane flow. Its flops are on the scan chains (11,635 flops on 16 chains), so ``rdata_hold[11]`` needs no masking in scan patterns. The views of all four layouts read back within 0.1 ps of their sign-off, in both modes at SS and FF (run signoff_07). Own clock report, clk_core latency at SS over flops and SRAM clock pins: revision 1 286.1 to 446.8 ps (mean 412.6 ps), revision 2 254.6 to 383.5 ps (mean 361.8 ps), two lanes 323.9 to 475.3 ps (mean 420.3 ps), speed grade 273.3 to 394.5 ps (mean 371.9 ps).
