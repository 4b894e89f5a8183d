checks_02: the power-ratio check on a run that dies
======================================================

The own power-ratio check (``make power-ratios``, part of ``make own-checks``) measures the two-lane and idle ratios from three activity runs and one timing-tool session that prints a figure for each run and a line for each ratio. Its recipe counted any non-zero exit without a line that begins with ``Error`` as failed ratios, and looked each ``FAIL RUN`` line up in ``signoff/pending``. When the session died on a signal, was killed or left an empty log, there was no such line to look up, so the recipe printed "OPEN every failed ratio is listed in signoff/pending", exited 0, and ``make own-checks`` printed PASS for the check. This held on the four-lane level too, which has no power row in ``signoff/pending``.

The mend
--------

- ``scripts/power_ratios.tcl`` now ends with a closing line, ``ratios: N failed``, printed after every ratio and before its own exit.
- The recipe keeps the session's exit status and counts the run only when its log holds the three run figures (workload, two_lane, idle), both limited ratios and the closing line with the same count as the ``FAIL`` lines, each of which must parse as a ratio of a named run. It then passes on exit 0 with no failure, and is open on exit 1 only when every failed ratio stands in ``signoff/pending``. Any other end fails: a missing log, an incomplete one, a closing count that differs, an unlisted failure, or an exit other than 0 or 1.
- The other own checks were read for the same fault. The scan-shift and four-state runs need their own PASS line and a zero exit, and the SLVT, gating, spares and clock checks pass only on a zero exit of a script that judges its own figures. A Tcl error in such a script gave exit 1 and a signal gave exit 139 (both tried on the timing tool), so a crash fails them. The final-netlist proof passes only on exit 0 of the proof. None of them needed a change.

Seen to fail on a copy
----------------------

A scratch copy of the repository replaced the activity step by a stub and the timing tool by small scripts with a chosen end. The same seven ends ran through the recipe before and after the mend (four-lane level unless named):

.. list-table::
   :header-rows: 1

   * - end of the timing session
     - recipe before
     - recipe after
   * - ``Signal 11 received`` and a stack trace, exit 139
     - exit 0, printed as open
     - fails: log incomplete
   * - same, exit 1
     - exit 0, printed as open
     - fails: log incomplete
   * - killed, empty log, exit 137
     - exit 0, printed as open
     - fails: log incomplete
   * - log removed, exit 1
     - exit 0, printed as open
     - fails: no log
   * - three figures and one ``FAIL`` line, then a crash with exit 1
     - fails
     - fails: no closing count
   * - complete log, both ratios pass, exit 0
     - passes
     - passes
   * - complete log, two-lane ratio fails, exit 1
     - fails
     - fails: not listed in ``signoff/pending``
   * - two-lane level: crash, exit 139
     - exit 0, printed as open
     - fails: log incomplete
   * - two-lane level: complete log, workload ratio fails and is listed, exit 1
     - open
     - open

The copy and its stubs were not kept; no test of the build scripts is committed.

The check again on the release 1.6 layouts
-------------------------------------------

The four layouts of release 1.6 were rebuilt from commit 8cc0f5d (their final DEFs equal the release's, sha256 0cd1aeaa…, e7cfbd96…, a57b756b… and 456ca781…), and the mended check ran on each:

.. list-table::
   :header-rows: 1

   * - level
     - full load (TT)
     - two-lane run
     - idle
     - result
   * - four lanes
     - 19.802 mW
     - 11.152 mW, 56.3%
     - 1.584 mW, 8.0%
     - pass, closing line ``ratios: 0 failed``
   * - two lanes
     - 12.469 mW, 63.0% of the four-lane block's
     - 11.356 mW (recorded)
     - 1.274 mW, 10.2% of its own full load
     - open: the workload ratio fails and stands in ``signoff/pending``
   * - speed grade
     - 22.877 mW
     - 12.850 mW, 56.2%
     - 1.650 mW, 7.2%
     - pass
   * - revision 2
     - 19.846 mW
     - 11.182 mW, 56.3%
     - 1.605 mW, 8.1%
     - pass

These equal the figures that release 1.6 recorded. The same check on the layouts of the core reset mend is in run reset_01.
