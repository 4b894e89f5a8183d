bench_02: report-bound fault, writes across a core reset, gating watch and a random start
==========================================================================================

This run closes three gaps in the top-level testbench: a check that had never been seen failing, a reset rule that the bench only checked in part, and mutant survivors that no port-level test could reach.

Report bound and the own checks
-------------------------------

The bench has always checked that ``fp_valid`` rises at most 850 cycles after the final fragment's last tap, but no run had ever broken the bound. The fault ``late_report`` holds the detector's report for 600 cycles after its decision. It also holds the CIR stream for 700 cycles after its start, because a late report alone first trips the ordering check (the CIR stream beginning before its report) and the bound would only show as the second error. With both held, the bound is the only rule broken:

::

   late_report: caught by bench:run/test=workload: BENCH FAIL: 1 errors in test=workload,
   first: report raised 973 cycles after the last tap, limit 850

The project's own checks got faults of their own, each built on a damaged copy of the final layout inside the fault's copy of the project:

- ``crossed_scan_chains`` swaps the scan inputs of the first register port flop and the first accumulator flop. These two flops are on chains of different clocks, so the chain trace fails before the shift simulation starts.
- ``scan_enable_held_low`` ties the scan enable of one accumulator flop low. The wiring still traces, so only the shift simulation can catch it.
- ``ungated_lane_bank`` moves the loads of the 27 clock gates in lane 3 and accumulator 3 onto the clock nets that feed those gates.

All four faults were caught on the final layout before and after its rebuild with restitched scan chains. From the run on the rebuilt layout:

::

   FAIL chain 8: reaches scan_in[15] behind u_cfg.p_wdata[10]$_DFF_P_
   ERROR: build/checks/scan_shift/scan_shift_tb.sv:82: SCAN SHIFT FAIL: 1570 mismatches
   FAIL 10055 of 11632 flops gated (86.4%), below 90%

Writes across a core reset
--------------------------

The ``reset_core`` sweep accepted either value for a write whose ``cfg_ack`` rose during the core reset. In the RTL the core clears ``ack_level`` at its first edge in reset, and while in reset it takes no request. An acknowledge that reaches the host during the reset therefore comes from a write that the core carried out before the reset, and the reset then clears that write. A write that the core had not carried out keeps its request level up and is taken again after the reset. The interface specification now gives one rule: the register holds its reset value when ``cfg_ack`` rises before ``rst_core_n`` rises again, and holds the written value otherwise. The sweep checks exactly that, and it fails unless it reaches all three cases:

::

   writes acknowledged before the core reset: 7, during it: 5, after it: 4

Gating watch and random start
-----------------------------

The bench must not look inside the design, so the clock gates of masked antennas are watched from a second top, ``rfc_gating_tb``, which runs the bench unchanged. It binds a watcher into every clock-gating cell of the RTL, or of the flattened netlist that the mutant check simulates. In the two-lane run it watches 68 gates on antennas 2 and 3. Every one of them stays closed, apart from one finding: the shift copies in the output and detector units (``u_out.g_antenna[a].u_cg_shift`` and ``u_fp.g_antenna[a].u_cg_shift``, 5 flops each) load at every session start, whether their antenna is masked or not. The watcher allows those gates one opening per session. This top catches survivor 27, the output gate of antenna 3 with its mask term stuck at one.

The simulator that the sign-off uses fills every flop, memory and uninitialised bench variable with random values when it is given ``+verilator+rand+reset+2``. The new run uses this, together with a seed and a power-on reset of the 64 ns minimum, before running ``reset_both``. The three reset-term survivors (lane window gate, fit divider gate, ingest slice gate) were also edited into every instance by hand and run outside the sign-off. All runs passed from zeros, from all ones and from five random starts. The flops behind these gates have no reset and are always loaded before they are read, so these mutants are now listed in the test plan as reachable by no test.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - before
     - bench_02
   * - mutants, all modules
     - 26 of 30
     - 27 of 30 (26 by the design's own bench)
   * - mutants, control logic
     - 18 of 20, 1 set aside
     - 18 of 20, 1 set aside
   * - coverage, lines and branches
     - 891 of 892, 332 of 334
     - 901 of 902, 339 of 340
   * - bench runs
     - 11
     - 12, and ``rfc_gating_tb`` with ``+test=two_lane``
   * - faults shown failing
     - none
     - 4 of 4

The before column is the last whole sign-off run of the block, whose mutant counts equal those of bench_01c.

Commands::

   signoff run signoff/rfc.toml --only design,bench --out build/signoff/bench_dev -j 4
   signoff run signoff/rfc.toml --only bench,coverage,mutants --out build/signoff/mutants_dev -j 4
   signoff run signoff/rfc.toml --only faults --out build/signoff/faults_dev -j 4
   signoff run signoff/rfc.toml --only gatesim --out build/signoff/gatesim_dev -j 4

The mutant run took 13 minutes and each fault run about 5. A gate-level run (``--only gatesim``) passed all 24 items, so the random-start run also passes on the synthesized and the final netlist. The coverage figures include the RTL change that leaves the input buffer's upper half unloaded in sessions without antennas 2 and 3.

Open and unchecked
------------------

- The second top does not count at a release. There, survivor 27 comes back and the count is 26 of 30, which still meets the bar.
- The gating watch runs only the two-lane case. Masks written in mid-session are not watched.
- The shift copies of masked antennas still load at every start. Closing them would mean gating their enables with the session mask in the RTL.
- The faults of the own checks damage the final layout under ``eco/``. They are only as current as that layout, and they fail to build if it is missing.
- The 1,400-cycle bound for two lanes is not exercised, because the RTL refuses any lane count other than four.
