Design review
=============

The plan was reviewed twice before RTL, by readers who had only the requirements and the plan and who worked concrete cases through it. The table keeps every fault that a case could show, with the fix now in the block plan or the interface specification and the test or run that covers it. No requirement was eased. Runs named ``test=...`` are runs of the top-level testbench (``tb/README.rst``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - N = 3 with the correlator always valid: fragment 2's estimator waits for pass 1, so the report leaves 872 cycles after the last tap (about 1,960 at two lanes).
     - serious
     - Ingest holds the first tap of fragment k until the pass of fragment k-1 has started, so the last tap cannot arrive before the block is free. Report bound about 692 cycles, period unchanged.
     - ``test=workload`` (back to back, prints report_cycles), ``test=sessions`` (N = 1 and N = 255), the bench's 850-cycle assertion
   * - R2
     - A stage's valid flop behind the same gate as its data never clears, so the accumulator keeps adding tap 511 and idle power stays high. A core reset with ``cir_ready`` low leaves ``cir_valid`` high behind a closed gate.
     - serious
     - Valid and handshake flops are never gated, the synchronized reset is ORed into every gate enable, and the handshake outputs are ANDed with the reset synchronizer.
     - ``test=idle``, ``test=reset_core`` (reset during the CIR stream with ``cir_ready`` low), four-state run with no unknown control output after reset
   * - R3
     - W = 447 with d0 = +1 reads x[512], which wrapped to word 0. Dp = 32767 gives an integer shift of 128, outside 8 bits. Full-scale taps overflow a 38-bit correlation.
     - serious
     - Estimator and interpolator taps outside 0 to 511 are zero, D has 17 bits and m 9 bits, and the correlations 40 bits.
     - model case ``edge_window`` in ``test=edges``
   * - R4
     - Magnitudes 100, 400, 1000 give delta = -1.5, clamped to -0.5, which moves the fragment away from the peak. 550 at lag 0 divides by zero.
     - serious
     - The fit limit rule of the plan (section Arithmetic, three-point fit), with the sticky ``FIT_LIMIT`` bit.
     - model tests of the fit, model case ``fit_limits`` in ``test=edges``
   * - R5
     - The locked cycle goals shut out a two-lane build that the requirements accept.
     - serious
     - The goals are formulas of the ``lanes`` figure, read from the ID register.
     - ``FIGURE lanes`` in ``test=workload``, the goals check
   * - R6
     - Every flop becomes a scan flop with about 130 ps of clock-to-output and setup at SS, so a stage filled to 790 ps misses.
     - serious
     - Stages are pipelined to about 740 ps of gates and wire, and synthesis targets scan-flop timing.
     - placed timing at SS with scan flops swapped (``runs/``)
   * - R7
     - Two lanes reach 60% of the four-lane power only if all shared power is below one lane's, and the shared logic was about 2.1 lanes.
     - serious
     - Every per-antenna part sits behind the lane mask, and the estimator is gated outside its window.
     - ``test=two_lane`` and ``test=idle`` activity, power-ratio script
   * - R8
     - The north strip held lanes 0 and 1 and the estimator at 60% to 71% while the south strip sat at 37%, and the estimator was undersized.
     - serious
     - The estimator moves to the south strip and the ingest column, and the cell budget is about 54,000 before LANES is set.
     - cell count per unit at the first synthesis, region utilization in the placed picture
   * - R9
     - A 40 ps SRAM clock advance shrinks to 20 ps at FF while the SRAM's 50 ps hold does not, so all SRAM inputs miss hold by 5 to 10 ps.
     - minor
     - About 60 ps of advance at SS (30 at FF) and channel room for hold buffers.
     - hold at FF in the sign-off run, count of hold buffers in the channels
   * - R10
     - A rotated tap reaches 76,324, so a running-sum shift of 1 + ceil(log2 k) saturates the strongest taps and flattens the peak.
     - minor
     - The shift is 2 + ceil(log2 k).
     - model case ``scale`` in ``test=edges``
   * - R11
     - When m[S-1] is already above the threshold at the search start S, the fraction is negative or divides by zero.
     - minor
     - The fraction is 0 when n = 0 or m[n-1] is above the threshold.
     - model case ``fp_edges`` in ``test=edges``
   * - R12
     - The cell ceiling of 100,000 was read as too loose, since 150,000 synthesized cells would pass.
     - minor
     - No change. The ceiling is twice the estimate because synthesis settings alone move the count by half. The planned size is held by setting LANES at the first synthesis.
     - cell count per unit against 50,000

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - N = 1 sessions back to back: pacing counted only estimate, pass and write-back, so the next session's fragment 0 could overwrite sums that were still streaming, or wait behind the stream and miss the report bound.
     - serious
     - A fragment 0 is accepted only when the block is idle: every pass written back, the previous CIR streamed and its report accepted. The report bound counts from the last tap, so it still holds.
     - ``test=sessions`` (N = 1 back to back with both east ports stalled)
   * - S2
     - One configuration snapshot served two overlapping sessions, so a mask written during the last fragment changed the previous session's output halfway, or left fragment 0 ingested under the old mask.
     - serious
     - Since a fragment 0 waits for idle, the snapshot taken at its first tap serves the whole session and never overlaps the previous one.
     - ``test=sessions`` (configuration written during a session)
   * - S3
     - The fraction measured forward from n-1 and the special cases that report fraction 0 at tap n cannot be read as one position.
     - minor
     - The position is ``fp_index`` - ``fp_frac`` / 256, with the fraction measured back from tap n and limited to 255.
     - model tests of the detector, model case ``fp_edges`` (position checked)
   * - S4
     - A peak exactly at a neighbour lag gave a correction of half a tap, less than for a slightly smaller drift, and a zero numerator had no result.
     - serious
     - delta is limited to one tap, and a zero numerator gives zero.
     - model tests of the fit, model case ``fit_limits``
   * - S5
     - A clk_cfg reset during a write cleared the held address and data while the core was still using them, so a wrong register could be written.
     - serious
     - The port captures the payload into registers without reset, only for a new request while the synchronized acknowledge is low.
     - ``test=reset_cfg`` (reset at every offset of a write), unit test of the register port
   * - S6
     - No rule said how a session recovers from a missing fragment, so three readings mixed two sessions or completed the old one with new fragments.
     - serious
     - A fragment 0 abandons an incomplete session. Any other unexpected number is accepted, discarded and flagged, and the session stays invalid until the next fragment 0.
     - ``test=sessions`` (fragments 0 to 4, then a new session)

Third review
------------

The closure changes after RTL freeze were read the same way before their layout runs: the input buffer's upper half loaded only for sessions that need it, the reset bypass built from kit cells, the scan chains restitched after the clock tree, and removal at the synchronizer clears timed in layout. The reader found no fault in the first, second and fourth. Working the input buffer cases brought out T2, which concerns a rule that only the interface specification gave.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The restitch orders each chain by clock leaf, and the ungated flops of the clk_cfg chain, among them the acknowledge synchronizer, form its last group. A nearest-neighbour walk could end the chain on the synchronizer's first stage, and the plan stated no rule against it after the restitch.
     - medium
     - The restitch moves such a tail one place up, as the first stitch does, and the plan now says so.
     - sign-off crossings check on the final layout (run signoff_03)
   * - T2
     - Read from the plan alone: a session of two or more fragments with ``LANE_MASK`` bit 0 clear never writes ACC0, so the estimator would correlate antenna 0 against whatever ACC0 held from an earlier session, and the CIR of antennas 1 to 3 would depend on history.
     - none
     - No such session exists, because ``LANE_MASK`` bit 0 always reads one and a write cannot clear it (interface specification, Registers). The plan did not say so, and now states it with the estimator.
     - ``test=sessions`` (lane mask bit 0 written low)
   * - T3
     - The plan gave 747 or 748 flops a chain from an older netlist.
     - minor
     - The chain lengths are restated from the final netlist.
     - ``build/views/rfc_top_scan.txt`` from ``make views``
