bench_01: first mutant run on the integrated RTL
================================================

The first run of the sign-off's mutant check (``--only mutants,coverage``) on the integrated RTL stopped before drawing any mutant. With no mutant switched on, every bench run failed on the RTL as the mutant front end reads it, while the same runs passed on the RTL as the simulator reads it.

::

   ERROR mutants      0 of 1 items passed, 132 s
     error run: with no mutant on, run test=workload of rfc_tb does not pass on the RTL as Yosys reads it:
     BENCH FAIL: 10 errors in test=workload, first: report gives first path at 198.0977 taps
     (index 199, fraction 231), the model first path at 198.0156 taps (index 199, fraction 252)

Every CIR tap differed too, so the fault sat in a step that all lanes share. We read each module through the mutant front end alone and replaced it in the simulator build, one at a time. The rotation-direction CORDIC (``rfc_rot_dir``) alone reproduced the failure. It wrote its direction bits through an indexed part-select (``dir[2*step +: 2]``) inside a gated always block, which the two front ends elaborated differently, so the rotation of every fragment was wrong in one of them. The bits are now written through constant part-selects, one per step, which both read the same way. Synthesis reads the RTL with the same kind of front end, so the fault would also have reached the netlist.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - mutants
     - coverage
   * - bench_01a
     - before the fix
     - error, no mutant drawn
     - pass
   * - bench_01b
     - ``rfc_rot_dir`` with constant part-selects
     - pass, 26 of 30 and 17 of 20 caught
     - pass

The second run left one control survivor that a test could reach: ``c_tested`` stuck at zero in the detector's "no crossing" decision, which only shows when the first crossing falls on the last tested tap. The case ``fp_edges_at_end`` (search window ending on the first crossing) was added to the bench's edge run, and the next run (bench_01c) caught it, leaving 26 of 30 and 18 of 20 caught.

The survivors left are listed below with the reason that no short test at the ports reaches them. None is removed by changing the design or the draw.

.. list-table::
   :header-rows: 1

   * - mutant
     - why the bench does not see it
   * - sequencer ``frag_done`` stuck at one in the load of ``pend_final``
     - ``frag_final`` only changes with a new fragment, so reloading it every cycle gives the same value while the sequencer uses it
   * - lane 0 window gate, reset term of the enable stuck at zero
     - the reset term only matters from an unknown start, which the mutant simulation does not draw
   * - estimator ``s'`` saturation compare, bit 11 inverted
     - the running sum cannot reach the saturation limit from the ports (k times 76,324, shifted, stays below 19,082)
   * - output gate of antenna 3, mask stuck at one
     - the gate opens for a masked antenna whose data are then zeroed, which changes power and not the outputs
   * - fit divider gate, reset term stuck at zero
     - as for the lane window gate
   * - ingest slice 3 gate, reset term stuck at zero
     - as for the lane window gate
