Pika-RFC integration notes
==========================

Pika-RFC is delivered as one flat ASAP7 hard macro, ``rfc_top``, that combines the CIR fragments of a multi-millisecond ranging session for the four receive antennas. It closes at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, and holds eight ``fakeram_256x128`` SRAMs and about 61,000 synthesized cells. The correlator abuts its west edge, the ranging processor takes the combined CIR and the first-path report from its east edge, and the host programs it through a register port on its north edge. The function, the registers and every rule seen at the ports are in the Pika-RFC interface specification. The sizes and margins behind the numbers below are derived in the Pika-RFC block plan, section Floorplan.

Views
-----

The routed block, after its ECO stage, passed the whole sign-off in both modes at SS, TT and FF (run signoff_02). Every view is built by make from a clean checkout with the installed tools (``tools/README.rst`` names the tool for each step). The final layout lies in ``build/flow/orfs/results/asap7/rfc/eco/`` and the hand-off views in ``build/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - make target
     - where
     - state
   * - synthesized netlist, without scan
     - ``synth``
     - ``build/flow/synth/rfc_top.v``
     - available
   * - DEF and database of each saved stage
     - ``floorplan``, ``place``, ``cts``, ``route``, ``final``
     - ``build/flow/orfs/results/asap7/rfc/base/``
     - available
   * - final layout after the ECO stage: DEF, GDS, netlist, SPEF
     - ``eco``
     - ``build/flow/orfs/results/asap7/rfc/eco/6_final.*``
     - available
   * - LEF, SS and FF Liberty, scan-inserted netlist, SPEF, SDC by mode
     - ``views``
     - ``build/views/``
     - available; each Liberty is written in a session of its own from an SDC without the driving cell

Both SDC files read ``constraints/rfc_common.sdc``, which takes the mean clock arrival from an SDC procedure of the sign-off installation (``at_mean_arrival``). A chip team that reads them elsewhere needs that procedure or the port delays below written as numbers.

Outline and pins
----------------

The core is 1.6 times as wide (west to east) as it is tall, with a margin of 1.08 um to the die. In the layout of ``runs/place_02.rst`` the core is 244.5 x 152.8 um and the die 246.7 x 154.9 um. The outline is frozen at RTL freeze.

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
     - released through a synchronizer on ``clk_core``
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
     - 747 or 748 each in the current layout
   * - 15
     - ``clk_cfg``
     - 77 in the current layout

- The chains are stitched by location after global placement, so their lengths move a little with every layout. The tracer (``scripts/scan_shift.py``) prints each chain's length and inversion for a given netlist.
- Every flop is an SDFH, which has only a QN output, so each flop inverts. A chain of odd length returns its input inverted.
- The flops of the reset synchronizers and the SRAMs are not on the chains.
- ``scan_en`` is a single port that feeds a buffer tree inside the block.

Timing assumptions
------------------

- Every input is driven by a BUFx4_ASAP7_75t_R, and every output drives 10 fF.
- The port delays count from the mean arrival of the clock at the block's registers, not at its clock pin, so the chip's clock tree must be balanced to those registers.
- The SRAM clock pins are planned to hang on the clock tree about 60 ps ahead of the flops that drive them at SS (about 30 ps at FF). This is inside the block and is not built yet.
- The register port's crossing is bounded by one clk_core period (943 ps) in both directions, with hold cut, and needs nothing from the chip.

Power
-----

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
   * - idle (clock running, no fragment), standard cells
     - at most 15% of four-lane full load
     - 2.09 mW, 10.6% (run checks_01, typical corner, extracted)
   * - two active lanes, standard cells
     - at most 60% of four-lane full load
     - 11.71 mW, 59.2% (run checks_01)
   * - four-lane full load
     - none
     - 19.78 mW of standard cells (run checks_01)
   * - each SRAM while active, for IR analysis
     - 1.5 mW (model)
     - none
   * - static IR drop, per rail
     - at most 2%
     - not measured yet

Sign-off state
--------------

The whole sign-off gave SIGNOFF PASS on the final layout (run signoff_02), and the project's own checks (scan shift through every chain, the four-state reset runs, the SLVT share, the gated share, the power ratios and the clock report) passed on the same layout (runs checks_01 and signoff_02). Open items, if any, stand in ``signoff/pending``. Note these margins:

- the two-lane power ratio is 59.2% against 60%;
- hold at FF is +7.8 ps, and setup at SS is +18.6 ps;
- static IR drop (0.50%) is fed over all the block's M9 straps, so the chip grid's own drop comes on top.
