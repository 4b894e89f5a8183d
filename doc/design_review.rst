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

Fourth review
-------------

The antenna clock gates, the clock tree with them and the power sections of the plan were read by one reader who had only the requirements and those sections, and who worked five cases: a session with antennas 2 and 3 masked after one with all four and the reverse, scan shift with the new gates, a core reset in mid-session, the enable paths at SS, and skew at the port registers. The sections sent out did not repeat the plan's definition of idle, its reset style or the reset term of the stage gates, and several findings come from that. Each finding below is answered from the full plan and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - After a four-antenna session, a session masking antennas 2 and 3 would freeze ACC2 and ACC3 in mid-stream if the snapshot came before the old CIR and report were out; in the reverse order stale sums would stream.
     - none
     - The snapshot is taken only when the block is idle (every pass written back, the CIR streamed and the report accepted, Sequencing), so both orders pass. The antenna section now says so.
     - ``test=sessions`` (a ``workload`` session, then a ``two_lane`` session with the mask written during the first); the reverse order follows a core reset there and is not run without one
   * - U2
     - Reopening a gate, a flop loaded on the snapshot edge would be missed, and ACC2 and ACC3 would add to old sums.
     - none
     - Nothing under the gate loads on the snapshot. The first-pass flag (``merge``) loads on ``pass_start``, at least 256 cycles after the gate opens. The plan states both.
     - ``test=sessions``, ``test=workload``
   * - U3
     - Scan chains that cross between the shared tree and an antenna branch could fail shift hold at FF.
     - medium
     - Layout repairs hold with ``scan_en`` free, so the shift paths are repaired at FF, and the chains are restitched by clock leaf after the tree. No lockup latch is needed within one clock.
     - sign-off slack in ``shift`` at SS and FF, and the own scan-shift check on the final netlist (run release_1.2)
   * - U4
     - The reset term in the antenna gate's enable would not reset the flops behind shut stage gates, and an asynchronous reset edge at the gate latch could cut a clock pulse to the SRAMs.
     - minor
     - Resets are synchronous and the reset is ORed into every stage gate's enable too, so all flops below take their reset value. The integrated gate passes no partial pulse for an enable that changes while the clock is high. A reset asserted within the latch's window at the clock's rising edge can shorten one pulse, as for every gate with the reset term since release 1.0. The SRAM contents are invalid after a core reset in any case.
     - ``test=reset_core`` and the four-state reset check
   * - U5
     - Read data from the ACC1 to ACC3 SRAMs and accumulator valids cross from an antenna branch to shared registers, and the branch adds latency; the SRAM clock advance may find no net near 60 ps.
     - medium
     - The tree builder balances the branch against the shared tree. Mean clock arrival by unit stays within 20 ps of the others at SS and FF (run cts_03), and the SRAM advance achieved is reported with the layout.
     - sign-off slack at SS, TT and FF in both modes (run release_1.2); the SRAM clock lines of the tree step (run cts_03)
   * - U6
     - The register port sits on clk_cfg, whose tree the sections did not give, and the 30 ps rule named no reference.
     - minor
     - The clk_cfg tree is unchanged (about 100 ps of insertion). The 30 ps (or 5% of the period) is the sign-off's bound on the port registers' arrivals about their mean at each corner.
     - sign-off clocks check (run release_1.2)
   * - U7
     - The antenna gates of the last session stay open while the block is idle, so the idle figure depends on the session before it, and the plan said every gate enable comes from a valid flop.
     - medium
     - The enable of each antenna gate is ``(cfg_mask[N] & busy) | ~rst_n`` (release 1.2), so every antenna gate shuts once the block is idle, whatever the last session used. The gating watch follows the session mask snapshot that the gates follow, and a watched pair of sessions masks in the second an antenna that the first used.
     - ``make power-ratios`` (idle run after a four-antenna session), the gating bench's runs
   * - U8
     - The gating watch finds gates by RTL path, which a flattened netlist might not keep.
     - none
     - Synthesis keeps the hierarchical instance name of each gate (``g_antenna[N].u_cg_antenna``), and the watch strips escapes from it.
     - the gating bench of the sign-off
   * - U9
     - A two-lane build would serve two antennas from one lane, which breaks per-antenna gating.
     - none
     - In the two-lane build lane 1 serves antennas 1 and 3, so its gate follows both mask bits and ``busy``, and its stage gates the mask bit of the antenna of the current pass (Two-lane build, Clock gating). The four-lane block keeps one gate per antenna.
     - the gating bench of both builds, the ``two_lane_lane_gate`` fault
   * - U10
     - "At least 256 cycles" was not derived, and the crossing of ``LANE_MASK`` was not stated.
     - minor
     - A fragment's 512 taps are written as pairs, so the pass starts at least 256 cycles after the snapshot. ``LANE_MASK`` is a clk_core register written through the register crossing, and the snapshot reads it in clk_core.
     - the plan (Antenna clocks, Clocks, resets and modes)

Fifth review
------------

The two-lane build's sections of the plan and the interface specification were read by one reader who had only the requirements and those sections, with the four-lane pipeline, cycle budget, antenna clocks and floorplan. The reader worked a two-antenna session on each pairing, a mask that stops one antenna of a lane whose other antenna is active, a core reset between the two passes, back-to-back fragments with the fragment buffer full during the upper pass, the worst report latency and the floorplan's area and pin counts. The pass table, the gating of both lanes, a reset in either pass, the bank reuse, the ACC0 running sum, the 1,178-cycle period, the 1,221-cycle worst report, the alignment of the follower reads and the floorplan arithmetic came out without a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The plan did not say when the pass flag returns to the lower pass. If it stayed high until the next lower launch, the next fragment's estimator would stream antenna 2 from the upper SRAM, and with mask 1001 its slice would be shut.
     - high
     - The flag resets low, is set at the upper pass's start and falls with its ``wb_last``. The fragment buffer copies it at every stream start, and an estimator stream starts with it low.
     - ``test=workload`` and ``test=sessions`` on the two-lane build (multi-fragment sessions with antennas 2 and 3, checked against the model's ``LAST_RESIDUAL``, CIR and report)
   * - V2
     - With mask 0101 the follower read of the stopped ACC1 returns a stale word, and with mask 1001 a read strobe taken from ACC2 would never fire.
     - medium
     - The strobe is the OR of both lanes' output valids. The detector drops a masked antenna's word itself (capture gated, magnitude zero), so the stale word is never used.
     - ``test=two_lane``, ``test=sessions`` and the gating bench's pair of sessions on the two-lane build
   * - V3
     - The 60% full-load target holds only if the share of four-lane full load that does not scale with work stays under about 12%.
     - medium
     - The share is measured from the power runs. If the ratio misses, the lane 1 and accumulator gates can be narrowed to their own pass.
     - the two-lane power ratios (own check)
   * - V4
     - The idle target against the two-lane build's own full load is stricter than the specification's reference.
     - low
     - The stricter target is kept, and the ratio against the four-lane full load is recorded as well.
     - the two-lane power ratios
   * - V5
     - The interface gave about 1,180 cycles as the hold of a waiting first tap, which is the period. The worst wait is about 670 cycles.
     - low
     - The interface gives about 670 cycles.
     - ``test=workload`` on the two-lane build
   * - V6
     - The output and detector would fill an 18.5 um east column to 96%.
     - low
     - The plan puts them in the east column and the east ends of both strips.
     - the two-lane placement run
   * - V7
     - The four-lane floorplan text gave a core of 153.1 um and derived strips from 244.5 x 152.8 um, while the fixed numbers give 245.27 x 153.29 um.
     - low
     - The plan uses the fixed numbers, 24.5 um columns and 34.6 um strips.
     - the floorplan check in CI


Sixth review
------------

The clock-tree remedies of release 1.4 (tree tuning, the choice of each SRAM clock net, one hold repair after global routing without padding, and the insertion-delay targets by level) were read in the plan by one reader who had only the requirements and the plan. The reader worked a copy bus whose two gates open in different cycles, an SRAM read whose clock advance moves, a scan shift between registers that the tuning moved, the port registers' arrival against the sign-off's bound, and the clock power with antennas 2 and 3 masked. The true sibling copies, the SRAM read path and its cycle counts, scan shift with every gate open, the port budgets and the four-lane power targets came out without a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - For ACC1 to ACC3, ``written_high`` to the detector's taps and the read data to the output's high half cross from the antenna branch to the upper tree. Their clock paths part above the antenna gate, so the 5% derate costs them about 12 ps of hold at FF against about 5 ps between siblings, on 384 ends.
     - medium
     - The plan names these two buses as copies across the antenna branch. Their hold buffers are counted by gate pair.
     - run clock_tree_01 (hold buffers by gate pair on two placements)
   * - W2
     - The tuning keeps a round only where the worst slack of the clock does not get worse, which cannot see the branch offsets of the copy buses. The plan said both "in rounds" and "once".
     - medium
     - The plan says that the tuning is one call of up to two rounds. A tuning judged by the total slack of failing ends was tried and made the same rounds. The spread of the count is measured on a second placement.
     - run clock_tree_01 (repeatability layout)
   * - W3
     - The new text allowed any net above the SRAM's flops. A net below a channel register's stage gate would stop the SRAM clock whenever that gate is shut, and a write would be lost without any timing failure.
     - high
     - Candidates are only nets of the ungated branch above the SRAM's ungated channel flops, up to the port or the accumulator's antenna gate, as the hanging script already does (``ungated_branch`` returns nothing for a gated flop). The plan states it.
     - the per-SRAM table of the tree step log (run clock_tree_01), and the sign-off's gatesim (every bench run on the final netlist) and equiv (each register's and macro's clock) checks
   * - W4
     - The plan's advance range (55 to 130 ps at SS) was not tied to the hold rule, "450 ps on every candidate" was true only of the chosen nets, and "the most setup slack into or out of the SRAM" was undefined.
     - medium
     - The rule takes the largest of the smaller of write and read setup slack among the nets with 10 ps of hold, and it now also holds the read data's hold out of the SRAM to the margin. The figures are quoted for the chosen nets.
     - the per-SRAM table (run clock_tree_01), hold buffers on SRAM paths by class
   * - W5
     - With one hold repair and no padding, many ends sit just above the 10 ps margin, and the margin rests on the worst end of release 1.1. A resized driver in the setup repair can also cut a padded short path.
     - medium
     - Setup is repaired first and hold last in the same call, at both corners. The gap from the global-route estimate to the sign-off was measured per end on the release 1.4 layout.
     - run clock_tree_01 (12.4 ps on one SS scan end), sign-off hold at FF and SS
   * - W6
     - The plan gave the port bound as "30 ps (5% of the period)", and the tuning moves stage gates by about 50 ps without looking at the port registers.
     - medium
     - The plan quotes the sign-off's bound (5% of the period or 30 ps for ASAP7) and says which port registers are gated.
     - the sign-off's clocks check on the tuned layouts
   * - W7
     - The tuning puts faster cells into the upper tree, which runs every cycle, and no power figure was given for it.
     - medium
     - Clock power is measured on the tuned layouts of both levels.
     - run clock_tree_01 (power breakdown by class), the power ratios
   * - W8
     - The antenna gate enable was said to gain about 150 ps of latency difference. The insertion table gives 230 to 290 ps.
     - low
     - The plan uses the table's figures.
     - the sign-off's setup at SS
   * - W9
     - The floorplan section still said the advance is sized by hold at FF alone, and ACC0 of the two-lane build also sits below an antenna gate.
     - low
     - The floorplan section points to the new rule, and the rule names the accumulator's antenna gate wherever it has one.
     - the two-lane per-SRAM table (run clock_tree_01)
   * - W10
     - The plan did not say whether the chains are restitched before or after the tuning.
     - low
     - The plan gives the order: build, tune, hang the SRAM clocks, restitch, repair setup, and repair hold after global routing.
     - the scan shift simulation (own check), hold at FF and SS in shift
   * - W11
     - The insertion targets bounded medians but asked for every flop at 420 ps, and the release 1.3 figures and the tuning were cited to one run.
     - low
     - The table gives release 1.3 and release 1.4 in columns of their own, with the stage-gate bound as a maximum.
     - the clock report (own check), run clock_tree_01
   * - W12
     - The SRAM figures come from its typical-only view and were not marked as estimates.
     - low
     - The plan marks them as estimates.
     - this review

Seventh review
--------------

The spare cells of both base layouts, the hold and setup headroom of the base, and the metal-only ECO with revision 2 as its worked case were read in the plan by one reader who had only the requirements and the plan, with the kit's Liberty and LEF for cell figures. The reader worked an ECO gate whose nearest spare is two clusters away at 943 ps, a spare flop used as the new sticky bit, the tied spare inputs in the four-state run, the outline's utilization with the spares in, and hold on the neighbours of a rerouted net. The four-state case and the plan's area, margin and percentile figures came out without a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Each output-register bit that the change reads gains a branch and a gate input (about 4 fF), which adds 10 to 27 ps at SS to its own paths. ``cir_valid`` feeding all eight component tests adds about 24 fF, 44 to 157 ps, to the ``cir_valid`` port path.
     - high
     - A register that the change reads more than twice feeds it through a spare buffer, and each first-level gate is mapped next to its bits. The tapped paths are timed by the ECO's sign-off.
     - run metal_eco_01 (attempt 3: ``cir_valid`` port at -179.7 ps before the buffer), the revision 2 sign-off (setup at SS on every port)
   * - S2
     - The ECO-stage repair holds 13 ps in its own view and the largest measured gap is 9.5 ps, so the worst end signs off near +3.5 ps, not 13 ps above zero. A rerouted neighbour that loses about 2.4 fF can get 5 to 9 ps faster at FF, and no cell can be added after tape-out.
     - high
     - The plan states the margin above the sign-off as about +3.5 ps and gives the metal remedy for such a miss: a free BUFx2 or an INVx1 pair of a nearby cluster wired into the end's net as a delay cell. The ECO layout is extracted and signed off as any other.
     - the revision 2 sign-off (hold at FF and SS, func and shift), run metal_eco_01 (hold before and after on the layout's extraction)
   * - S3
     - Six levels of NAND2 and NOR2 with spares two strip clusters (48 um) apart take about 759 ps against about 704 ps of budget at SS.
     - medium
     - The east column and the channels get the closest grids, each gate is pulled toward the register it leads to, and the change is split into two stages of one cycle.
     - run metal_eco_01 (attempts 1 and 2 at -562.5 and -722.6 ps on one stage, and the two-stage mapping), the revision 2 sign-off
   * - S4
     - The leaf rule admitted nets above stage gates, which arrive up to about 80 ps before the launch registers, so a flag flop captured early. A tap also slows every other sink of its leaf.
     - medium
     - A spare flop hangs only on a free-running leaf whose arrival is within 20 ps of its launch registers, chosen together with the flop so that the branch stays short, and a leaf takes at most two spare flops.
     - run metal_eco_01 (attempt 3 at -191.9 ps on a leaf 260 ps early, attempt 4 with ``cir_ready`` into ``cir_valid`` at -28.2 ps of hold after three long branches on one leaf)
   * - S5
     - The used spare flops stay off the chains, so about 300 cells of revision 2 are untested by scan, and the unscanned sticky bit reaches the scanned ``rdata_hold[11]`` unknown in every pattern.
     - medium
     - Not fixed in revision 2. The plan and the integration notes state the loss and that bit 11 must be masked in scan patterns. A used flop could join a chain in metal (its SI and SE are free wires).
     - the scan shift simulation (own check) on the revision 2 layout, which flushes every chain
   * - S6
     - A cluster holds 10 gates of the two-input class, not 12, and the gate plans use only its 8 NAND2 and NOR2, so the largest change needs about 35 clusters and the block holds about two, not three.
     - medium
     - The plan gives the corrected counts.
     - the metal ECO's log (spares used and left by function), the spares check
   * - S7
     - The densest grid sits in the fullest region: the east column goes to about 92.6% and the spares take about a quarter of its free area.
     - low
     - Kept, because the output register's tests need their spares next to its bits. The spares are fixed before global placement, which places around them.
     - the sign-off's placement and routing checks, the router's DRC count
   * - S8
     - Read from the plan, the strips seemed to end at the SRAM row, leaving the four corners without spares.
     - low
     - The strips span the whole core, corners included. The plan says so.
     - the spares check (clusters by region)
   * - S9
     - The grid table gave M5 a pitch of 5.4 um, the placement text a pair every 2.7 um.
     - low
     - The table gives 2.7 um, as the grid script builds it.
     - the sign-off's grid check
   * - S10
     - With the flag stage, a full-scale word up to two cycles before a write of one sets the bit again after it, and the plan did not say which wins.
     - low
     - The interface specification of revision 2 states that a write of one clears the bit only once two cycles have passed since the last full-scale word left the output register, and that a set in the same cycle as the write wins.
     - the revision 2 bench run ``saturation`` (clear after the stream has ended)

Eighth review
-------------

The speed grade ``rfc_fast`` (clk_core at 833 ps with the four-lane block's port budgets) was read in the plan by one reader who had only the requirements and the plan, with the kit's Liberty and LEF for cell figures. The reader worked ``cir_ready`` into ``u_out.read_tap`` with 470 ps of input delay, an SRAM read into its channel register at SS with OCV, hold at FF on scan and register-copy paths after LVT and SLVT swaps, a stage clock gate's enable at 833 ps, and the report latency with every stage the plan might add. The 15 rows of the budget table, ``cor_valid`` into the head gate, the SRAM read and write, the threshold figures, the power ratios, the SLVT count and the crossing bounds came out without a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - Worked back from the 943 ps slacks, ``cir_ready`` into ``read_tap`` leaves about 280 ps for logic at 833 ps. With the path delays of earlier layouts (374 to 385 ps) even all-LVT logic misses by 11 to 19 ps, and only nearly all-SLVT logic closes it. The plan had no step for the case where thresholds do not close it.
     - high
     - The plan names the fallback: a two-entry skid buffer on the east input, one more cycle in the read round trip and one more FIFO entry, with no change to the report latency. It is built only if the placed and routed timing misses. The grade's layouts closed the path by thresholds and sizing (+19.8 ps at SS into ``u_out.fifo_taps[3]`` in run fast_01), so the RTL is unchanged.
     - the sign-off of ``rfc_fast`` (setup at SS on every ``cir_ready`` end), run fast_01
   * - X2
     - The plan described a stage gate's enable as a valid flop ANDed with the lane mask, about 100 ps of logic, while the class's worst path at 943 ps needed about 500 ps, so the remedy named might not act on the failing path.
     - medium
     - The worst enable paths were read at 833 ps before any remedy. They start at the west and east ports (``cor_valid``, ``cor_first``, ``cir_ready``, ``fp_ready``, +9 to +60 ps) and at ``u_ingest.next_k`` into the antenna gates (+75 ps), not at the reset. The lane-mask path from ``cfg_mask[2]`` to lane 2's constant gate, the +70 ps of 943 ps, crosses the core and now has more than 95 ps. The port paths are closed by the ECO stage's repair with 16 ps of setup margin (Speed grade). ``cor_valid`` into the head gate signed off at +9.1 ps on the first layout and at +16.7 ps with that margin (run fast_01).
     - the sign-off of ``rfc_fast`` (setup at SS on every clock gate enable), run fast_01
   * - X3
     - The plan said the antenna gate enable had more than half a period to spare. It had 116 ps at 943 ps.
     - low
     - The plan gives the measured slack and what remains at 833 ps.
     - run signoff_06, the sign-off of ``rfc_fast``
   * - X4
     - The hold cost of a fast launch was read from the rising output at FF (9 to 14 ps). The falling output binds and costs 9.5 ps (LVT) and 15.4 ps (SLVT), up to 19.8 ps at heavier loads, which leaves a copy across an antenna branch almost nothing after the uncertainty and the 10 ps margin.
     - medium
     - The plan gives the falling-edge figures and relies on the hold repair, which inserts RVT buffers only. The hold buffers are counted by class in the own clock report.
     - the sign-off of ``rfc_fast`` (hold at FF and SS, func and shift), the own clock report
   * - X5
     - The plan let about 160 pipeline stages fit. A stage in the lane, the tap stream or the accumulator costs two report cycles and one cycle of fragment period, read-modify-write stages come in pairs, and the period bounds the stages to 58.
     - low
     - The plan gives the cost of a stage by unit and the period as the bound. No stage is added.
     - the bench's ``test=workload`` and ``test=edges`` figures at 833 ps in the sign-off of ``rfc_fast``
   * - X6
     - The SRAM's 218 ps is its only view, which is typical, not SS. With the 10% derate it is 240 ps.
     - low
     - The plan says so. The read keeps over 500 ps of slack.
     - the sign-off of ``rfc_fast`` (SRAM read ends)
   * - X7
     - The Floorplan section still said static IR drop was not measured, and the grade's SRAM power of 1.7 mW was not tied to the requirements' 1.5 mW.
     - low
     - The plan gives the sign-off's drop and the scaling of 1.5 mW from 943 ps to 833 ps.
     - the sign-off's IR check of each level
   * - X8
     - The plan gave a shorter tree as help for the port paths, but the port budgets count from the mean register arrival, so the tree's length cancels apart from its derate.
     - low
     - The plan says that the gate's lead on the mean, not the tree's length, sets what a port path into a clock gate loses.
     - the own clock report of ``rfc_fast``
