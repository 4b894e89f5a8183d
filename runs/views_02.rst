Hand-off views that time as the sign-off does
=============================================

Run views_01 read the views of release 1.0 back and timed one lane path
(``u_lane1.coef_held[1]`` to ``u_lane1.u_interp.g_tap[0].held_q[22]``) at -2.5 ps of
setup at SS, where the flow's own session gave +20.6 ps and the sign-off +26.8 ps (run
signoff_03). We compared that path cell by cell in the three sessions, found two causes,
and changed the views and the read-back so that the read-back gives the sign-off's
figures. ``make views-check`` now compares them.

Sessions compared
-----------------

.. list-table::
   :header-rows: 1

   * - session
     - design
     - parasitics
     - constraints
     - corners
   * - read-back of views_01
     - ``rfc_top.v`` linked against the 15 SS cell libraries and the SRAM
     - ``rfc_top.spef``, the layout tool's extraction (``6_final.spef``)
     - ``sdc/rfc_func.sdc``
     - SS
   * - flow, set up as its final report and giving its +20.6 ps
     - ``6_final.odb``
     - the same SPEF, read for each corner
     - ``6_final.sdc``, written by the layout tool
     - SS and FF
   * - sign-off
     - the DEF of the eco variant
     - its own OpenROAD extraction
     - ``constraints/rfc_func.sdc``
     - SS

The three sessions agree on everything but the timer and the parasitics:

- Every cell on the path has the same master and comes from the same Liberty file
  (for the OA331, ``asap7sc7p5t_OA_LVT_SS_nldm_211120``). The sign-off reads a copy of
  the SEQ libraries that differs only in the ``when`` of the ICG arcs.
- All three derate cells and nets by 5%, use the default delay calculator, have no wire
  load model and put the same ``set_load`` and ``set_driving_cell`` on the ports.
- The netlist has no ``assign``, and its escaped names and bus bits match the SPEF.
  ``read_spef`` gives no message, and ``report_parasitic_annotation`` leaves 108 drivers
  unannotated in both SPEF files, all full-adder outputs with no net. The sign-off's
  extraction also leaves out the unread inputs ``cor_drift[2:0]``, which have no wire.
- At the OA331 the read-back and the flow see the same input slew (17.1 ps), load
  (1.89 fF) and effective capacitance (1.867 fF), and ``report_dcalc`` reads the same
  table value (41.2 ps for C1 rising to Y rising).

Path, cell by cell
------------------

Delays are from the previous output pin and include the wire, in ps. Slews are at the
cell's input in the read-back and the flow, loads are the read-back's (the flow's are the
same) and the sign-off's, in fF. The last column is the read-back of the new views.

.. list-table::
   :header-rows: 1

   * - output pin (``u_lane1.u_interp.`` left out)
     - cell
     - input slew
     - load
     - read-back
     - flow
     - sign-off
     - new read-back
   * - ``u_lane1.coef_held[1]$_DFF_P_/QN``
     - SDFHx2_ASAP7_75t_SL
     - 32.1 / 32.1
     - 8.77 / 8.57
     - 78.2
     - 78.2
     - 77.6
     - 77.6
   * - ``_3532_/Y``
     - AO21x1_ASAP7_75t_SL
     - 57.2 / 57.2
     - 2.32 / 2.29
     - 38.1
     - 38.1
     - 37.9
     - 37.9
   * - ``_3539_/Y``
     - AO21x1_ASAP7_75t_SL
     - 24.4 / 24.4
     - 2.81 / 2.76
     - 32.4
     - 32.4
     - 32.1
     - 32.2
   * - ``_3565_/Y``
     - XOR2x2_ASAP7_75t_SL
     - 28.7 / 27.4
     - 4.60 / 4.50
     - 44.1
     - 37.9
     - 37.6
     - 37.6
   * - ``rebuffer5422/Y``
     - INVx1_ASAP7_75t_SL
     - 29.1 / 28.2
     - 11.85 / 11.56
     - 61.7
     - 61.4
     - 60.0
     - 60.0
   * - ``_3915_/Y``
     - OR2x2_ASAP7_75t_R
     - 128.2 / 128.1
     - 0.71 / 0.69
     - 59.4
     - 59.4
     - 58.8
     - 58.7
   * - ``_3916_/Y``
     - OA331x1_ASAP7_75t_L
     - 17.1 / 17.1
     - 1.89 / 1.81
     - 57.0
     - 43.3
     - 42.8
     - 42.8
   * - ``_3917_/SN``
     - FAx1_ASAP7_75t_L
     - 34.2 / 34.0
     - 1.61 / 1.58
     - 74.8
     - 71.9
     - 70.7
     - 70.7
   * - ``_3918_/CON``
     - FAx1_ASAP7_75t_L
     - 63.3 / 62.8
     - 3.66 / 3.61
     - 69.7
     - 69.6
     - 68.7
     - 68.8
   * - ``_3918_/SN``
     - FAx1_ASAP7_75t_L
     - as above
     - 1.81 / 1.77
     - 36.5
     - 36.5
     - 36.0
     - 36.0
   * - ``_3949_/CON``
     - FAx1_ASAP7_75t_R
     - 71.2 / 71.1
     - 1.59 / 1.57
     - 61.0
     - 61.0
     - 60.4
     - 60.4
   * - ``_3957_/Y``
     - OAI21x1_ASAP7_75t_L
     - 81.8 / 81.8
     - 1.41 / 1.37
     - 19.8
     - 19.8
     - 19.6
     - 19.6
   * - ``_3961_/Y``
     - AO21x1_ASAP7_75t_L
     - 30.2 / 30.2
     - 1.08 / 1.06
     - 30.4
     - 30.4
     - 30.3
     - 30.3
   * - ``_3962_/Y``
     - AOI22x1_ASAP7_75t_L
     - 16.0 / 16.0
     - 1.67 / 1.65
     - 22.1
     - 22.1
     - 22.0
     - 22.0
   * - ``_3964_/Y``
     - AOI21x1_ASAP7_75t_L
     - 53.8 / 53.8
     - 1.17 / 1.15
     - 16.4
     - 16.4
     - 16.3
     - 16.3
   * - ``_3966_/Y``
     - OA22x2_ASAP7_75t_L
     - 25.3 / 25.3
     - 2.12 / 2.10
     - 35.3
     - 35.3
     - 35.2
     - 35.2
   * - ``_3967_/Y``
     - MAJx2_ASAP7_75t_L
     - 22.5 / 22.5
     - 1.86 / 1.84
     - 36.5
     - 36.5
     - 36.4
     - 36.5
   * - ``_3968_/Y``
     - AO32x1_ASAP7_75t_L
     - 21.5 / 21.5
     - 1.22 / 1.21
     - 41.3
     - 41.4
     - 41.2
     - 41.2
   * - ``_4570_/Y``
     - MAJx2_ASAP7_75t_L
     - 21.1 / 21.1
     - 1.26 / 1.23
     - 34.2
     - 34.2
     - 34.1
     - 34.0
   * - ``_4571_/Y``
     - AO21x1_ASAP7_75t_SL
     - 15.6 / 15.5
     - 0.58 / 0.56
     - 20.8
     - 20.8
     - 20.6
     - 20.6
   * - data path
     -
     -
     -
     - 869.7
     - 846.6
     - 838.3
     - 838.4

Four cells make the 23 ps between the read-back and the flow: the OA331 (13.7 ps), the
XOR2 (6.2 ps), the first FA (2.9 ps) and the inverter behind the XOR2 (0.3 ps). The
remaining 8 ps to the sign-off are spread over the cells, whose loads are 2 to 4% smaller
in the sign-off's extraction.

Cause
-----

The layout tool's timer counts inputs of one gate that carry one signal as switching
together, and adds a delay for it. This is its default, and OpenSTA, which the sign-off
runs, has no such term. ``report_dcalc`` in the read-back shows it at the OA331 as
13.0 ps on top of the 41.2 ps table value, so (41.2 + 13.0) x 1.05 = 56.9 ps. The flow's
session shows no such term there. The term appears only when ``scan_en`` is held at 0 by
case analysis, which the mode SDC does and the flow's SDC does not:

.. list-table::
   :header-rows: 1

   * - constraints in the read-back
     - slack of the path
   * - ``sdc/rfc_func.sdc``
     - -2.5 ps
   * - the same without the case analysis of ``scan_en``
     - +20.6 ps
   * - the same without the case analysis of ``test_mode``
     - -2.5 ps
   * - no case analysis, ``cfg_write`` held at 0 instead
     - +20.6 ps
   * - ``6_final.sdc`` of the flow
     - +20.6 ps
   * - ``sdc/rfc_func.sdc``, the term turned off
     - +20.8 ps

The netlist or the database, one corner or two, made no difference. With the term turned
off the flow's session also gives +20.8 ps.

The remaining 6 ps come from the extraction. The views carried the layout tool's SPEF,
which holds 70.4 pF of wire capacitance against 63.9 pF in the sign-off's. It reads
setup at SS 6.0 ps worse than the sign-off but hold at SS 5.7 ps better (22.7 against
17.0 ps), so a chip timed from those views would also see hold margin that the block
does not have.

Fix
---

- ``flow/views_spef.tcl`` extracts ``rfc_top.spef`` from the layout's DEF with OpenROAD,
  the platform's rules and its via resistances (``setRC.tcl``), as the sign-off does.
  On release 1.0 its body is identical to the sign-off's ``SS.spef``. The rules have one
  corner, so the sign-off's SS, TT and FF files are equal too, and one SPEF serves both
  corners. The DEF's checksum is kept in ``timing/layout.sha256``.
- The SDC, Liberty and read-back sessions read that SPEF. The Liberty and read-back
  sessions also read the timer settings that tools.mk names as ``PNR_SIGNOFF_TIMER``,
  which turn the switching-together term off. With the new SPEF, the reference register
  of clk_core in both modes became ``u_acc1.even_i[16]``.
- ``make views-check`` times each mode at SS and at FF in a session of its own and
  compares the worst setup and hold slack with the sign-off report
  (``VIEWS_CHECK_REPORT``, by default ``build/signoff/rfc/report.json``), through
  ``scripts/views_slack.py``. The report must list the DEF that the views were made from.
  A missing or unparsed figure, a negative slack, or a difference of more than 2 ps fails.
- The views take ``VIEW_RESULTS``, ``VIEW_VARIANT`` and ``VIEWS_DIR`` from the command
  line, so ``make views VIEW_RESULTS=build/flow/orfs/results/asap7/rfc/gain
  VIEW_VARIANT=gain`` builds them from another layout. We checked that only with
  ``make -n``.

The bound is 2 ps because the read-back and the sign-off now share the extraction, the
libraries and the constraints. What remains is the reference register of the port delays,
which the views fix for both corners and the sign-off chooses for each corner. That moved
the worst setup at FF, a path from ``cir_ready``, by 0.4 ps.

Results
-------

The views were rebuilt into ``build/views_b`` with ``make views VIEWS_DIR=build/views_b``
in 1 min 49 s with 4 threads (the extraction alone took 73 s in an earlier trial). They
were read back with ``make views-check VIEWS_DIR=build/views_b
VIEWS_CHECK_DIR=build/views-check_b`` in 11 s. Both runs were given the timer settings
through ``VIEW_TIMER``. The LEF, the pins, the links, the SPEF and every SDC
read without fault, and ``port_budgets.txt`` passed. Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, views_01 read-back
     - setup, new read-back
     - setup, sign-off
     - hold, views_01 read-back
     - hold, new read-back
     - hold, sign-off
   * - func SS
     - -2.5
     - 26.8
     - 26.8
     - 22.7
     - 16.9
     - 17.0
   * - func FF
     - 245.9
     - 245.3
     - 245.8
     - 14.5
     - 14.0
     - 14.0
   * - shift SS
     - 739.7
     - 743.2
     - 743.2
     - 22.7
     - 16.9
     - 17.0
   * - shift FF
     - 847.9
     - 848.6
     - 848.6
     - 14.5
     - 14.0
     - 14.0

The check ends with::

   pass: every figure within 2 ps of the sign-off's, none negative

Failing on bad inputs
---------------------

On the views of release 1.0 as they stand in ``build/views``, without timer settings
(``VIEWS_CHECK_TIMER=``), the check failed::

   FAIL no record of the views' layout in build/views/timing/layout.sha256
   FAIL func SS setup: negative slack
   FAIL func SS setup: read-back and sign-off differ by 29.3 ps
   FAIL func SS hold: read-back and sign-off differ by 5.7 ps
   FAIL shift SS setup: read-back and sign-off differ by 3.5 ps
   FAIL shift SS hold: read-back and sign-off differ by 5.7 ps

On the new views it failed in each of these runs:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - no timer settings (``VIEWS_CHECK_TIMER=``)
     - func SS setup +3.9 ps, 22.9 ps from the sign-off
   * - the layout tool's SPEF (``VIEWS_CHECK_SPEF=build/views/rfc_top.spef``)
     - func SS setup 6.0 ps and hold 5.7 ps, shift SS setup 3.5 ps and hold 5.7 ps from
       the sign-off
   * - a partial sign-off report of an older DEF (``build/signoff/bench_dev/report.json``)
     - another layout, and no figure for each of the eight slacks

Open
----

- ``build/views`` still holds the views of run views_01, which have no layout record,
  so ``make views-check`` fails on them until ``make views`` rebuilds them.
- The flow's own timing report still reads the layout tool's extraction, so its hold at
  SS (+22.7 ps) is 5.7 ps better than the sign-off's.
- The views name one reference register for both corners, and the sign-off one for each
  corner. The difference was 0.4 ps here and is not bounded by construction.
- The Liberty views now come from the new SPEF and timer settings. In
  ``port_budgets.txt`` the margins moved by up to 11 ps against views_01 (``cor_data``
  setup at SS), the worst hold bit of ``scan_in`` is now ``scan_in[15]`` on clk_cfg, and
  the comparison still passes. The chip's own timing of the ports was not rerun.
- The views of the gain layout were not built.
