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
own extraction, gives +26.8 ps on the same path (run signoff_03). The data path is 30 ps
slower with the flow's SPEF (the OA331 cell on it alone by 14 ps), and the clock paths
agree. The flow's final report, with both corners loaded and the same SPEF read for
each, gave +20.6 ps. The check does not judge slack, so it passed.

A chip team that times the block flat with ``rfc_top.spef`` will therefore see this
path about 2.5 ps short at SS, although the block signs off. We have not resolved the
difference between the two extractions, and list it as open.
