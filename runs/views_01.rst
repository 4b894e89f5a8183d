Hand-off views of release 1.0
=============================

``make views`` wrote the hand-off views from the final layout of run closure_02, whose
DEF equals that of release 1.0, and ``make views-check`` read them back. The check
passed: the LEF read among the kit's with both Liberty views and matching pins, and the
netlist linked at SS with the SPEF and each mode's SDC, with no fault::

   rfc_top: 433 signal pins, VDD and VSS on M8 and M9, 2 Liberty views
   abstract: 0 faults
   rfc_func.sdc: 0 faults
   rfc_shift.sdc: 0 faults
   pass: every port arc agrees with the timer and meets its setup budget

The scan description (``rfc_top_scan.txt``) traced 16 chains and all 11,626 scan flops,
and the port budget comparison (``port_budgets.txt``) passed for both corners.

Setup slack in the read-back
----------------------------

The read-back times the netlist with the handed-over SPEF, which is the flow's own
extraction, in a session with only SS loaded. It gave a worst setup slack of -2.5 ps
on one lane path (``u_lane1.coef_held[1]`` to
``u_lane1.u_interp.g_tap[0].held_q[22]``), and +22.7 ps of hold. The sign-off, with its
own extraction, gives +26.8 ps on the same path (run signoff_03). The clock paths agree
within 2 ps, and the data path differs:

.. list-table::
   :header-rows: 1

   * - session
     - data path from the launching clock pin
     - OA331 cell on the path
   * - read-back: netlist, SPEF, SS alone
     - 869.7 ps
     - 57.0 ps
   * - flow database, same SPEF read for SS and FF, both corners loaded
     - 846.6 ps
     - 43.3 ps
   * - sign-off, its own extraction at SS
     - 838.3 ps
     - 42.8 ps

The SPEF annotates every driven net in the read-back (the 108 drivers that it reports
unannotated are full-adder carry outputs with no net), so the extraction itself is not
the cause. We have not found why the single-corner session of the netlist times this
path 23 ps slower than the flow's session with the same parasitics. The check does not
judge slack, so it passed.

A chip team that times the block flat from ``rfc_top.v``, ``rfc_top.spef`` and
``sdc/rfc_func.sdc`` in such a session will see this path about 2.5 ps short at SS,
although the block signs off. This stays open. Run views_02 gives the cause and the fix.
