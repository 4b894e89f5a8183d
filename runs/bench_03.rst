Testbench for both builds
=========================

The testbench was locked until release 1.2. For the two-lane build it had to know the lane
count in its waits and in the gating watch, so it was opened, and every change against
release 1.2 (``git diff 7e62f50 -- tb/``: 5 files, 306 lines added and 55 removed, the
fault patches included) is listed here with its reason. Every check of the four-lane runs
stays as it was: the output of all twelve four-lane runs is the same as before the change,
line for line, apart from the simulator's timing lines, and their total run time is 11.5 s
against 11.6 s.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ``rfc_tb.sv``: the DUT is ``rfc_lanes2`` when ``RFC_TWO_LANES`` is defined
     - the two-lane build has a top of its own name
   * - ``rfc_tb.sv``: ``paced(cycles)`` scales the watchdog and the limits of the waits for
       outputs, jobs, fragment transfers and beats by 4 / lanes, with the lane count read
       from ``ID``; the random reset point of ``reset_both`` scales the same way
     - a two-lane fragment takes 1,178 cycles instead of 642, and the 255-fragment session
       of ``test=sessions`` ran past the old limits; fixed delays and the report bound
       (850 + 275 x (4 - lanes), that is 1,400 at two lanes) are unchanged
   * - ``rfc_tb.sv``: each case and output records the mask of its case; a session that
       narrows it expects the case's CIR with the masked antennas' words zero, the report
       that the bench's detector rule finds in that CIR, and the matching ``LAST_FP``
     - the new run below reuses the workload case under other masks
   * - ``rfc_tb.sv``: new run ``test=mask_change``, five 8-fragment sessions back to back
       with masks 1111, 0011, 1011, 0101 and 1001, each ``LANE_MASK`` written after the
       previous session's fragment 0 so that every fragment 0 waits in the input buffer;
       the run fails unless all four waited
     - design review U7: a watched run that masks an antenna used by the session before
   * - ``rfc_gating_tb.sv``: the watch maps each two-lane gate to the antennas it serves
       (``u_lane1``, ``u_cg_lane1`` and ``u_fb.g_lane[1]`` to antennas 1 and 3, index 0 to
       antennas 0 and 2) and flags a gate only while all its antennas are masked
     - in the two-lane build a lane serves two antennas
   * - ``rfc_gating_tb.sv``: the watch's mask follows the snapshot, taken at the edge where
       ``u_ingest.u_cg_snapshot_core`` opens; each fragment 0 must be snapshot after its
       acceptance and before its tap 3, and no snapshot may come without one waiting
     - the gates follow the snapshot, not the port; the register itself has no name in a
       flattened netlist, which the mutant check builds, so its timing is checked instead
       of its value
   * - ``tests/faults/two_lane_wrong_accumulator.patch``, ``two_lane_lane_gate.patch``
     - faults of the two-lane build that its sign-off must catch
   * - ``tb/README.rst``: a section on the two-lane build and the watch
     - documentation

Seen failing
------------

- The watch, on scratch copies of the RTL built for two lanes: ``u_cg_lane1`` enabled by
  ``busy`` alone fails ``mask_change`` ("clock gate of masked antennas 1 and 3 enabled");
  the mask term of ``g_antenna[3]`` forced high fails ``two_lane``; a snapshot on every
  first tap fails both runs ("mask snapshot taken with no fragment 0 waiting for it"); and
  the old watch, with the mask taken at port acceptance, fails ``mask_change`` on the gate
  of antenna 2, which is the review's case.
- ``two_lane_wrong_accumulator`` fails ``test=workload`` (10 errors, first: "report gives
  first path at 196.8906 taps ..., the model first path at 198.0195 taps"), and
  ``two_lane_lane_gate`` fails ``test=two_lane``. Both are [[fault]] entries of
  ``signoff/rfc_lanes2.toml``.

Not covered
-----------

- The reports of the narrowed sessions in ``mask_change`` are checked against the bench's
  own detector rule applied to the case's CIR, not against the reference model, since no
  case file holds masks 1011, 0101 or 1001.
- A lane-gate fault that only stops antenna 3 without antenna 1 is caught only by the
  gating bench's ``mask_change`` run, because the main run list is at its limit of twelve.
