Hand-off views with a reference register for each corner
=========================================================

On the release 1.5 layouts the read-back of the four-lane views missed its 2 ps bound on
func setup, by 2.5 ps at SS and 2.1 ps at FF, while the two-lane views and those of
revision 2 passed (run signoff_06). The views' SDC counted every port delay of a clock
from one register, chosen with both corners loaded, where the sign-off chooses one for
each corner. We measured the clock arrivals of these registers, found that the launch
clock of the port paths makes the whole difference, and now write the SDC for each mode
and corner.

Arrivals at the reference registers
-----------------------------------

The arrivals were read in OpenROAD sessions set up as the sign-off's timing step: its
libraries, its layout database and extraction, the sign-off's procedure file ``/opt/signoff/sdc.tcl`` and
``constraints/rfc_func.sdc``, with one corner loaded. The midpoint is the procedure's measure,
the mean of early and late arrival. Its mean over the 11,553 registers of clk_core was
372.2 ps at SS and 193.8 ps at FF, and over the 79 registers of clk_cfg 114.8 ps and
56.0 ps. Arrivals in ps, the midpoint's distance from the mean in parentheses:

.. list-table::
   :header-rows: 1

   * - register (``/CLK``)
     - named by
     - SS midpoint
     - SS early / late
     - FF midpoint
     - FF early / late
   * - ``u_lane2.u_interp.g_tap[3].held_i[21]``
     - views, both corners
     - 372.0 (-0.25)
     - 340.6 / 403.3
     - 194.0 (+0.15)
     - 178.5 / 209.4
   * - ``u_fb.u_fb0.rdata_lo_q[44]``
     - sign-off at SS
     - 372.2 (0.00)
     - 343.6 / 400.9
     - 197.3 (+3.45)
     - 183.0 / 211.5
   * - ``u_est.g_corr[1].u_corr.acc_re[17]``
     - sign-off at FF
     - 365.4 (-6.80)
     - 338.6 / 392.2
     - 193.8 (0.00)
     - 180.3 / 207.4
   * - ``u_cfg.cfg_rdata[0]``
     - views, both corners; sign-off at SS
     - 114.8 (-0.07)
     - 102.8 / 126.7
     - 56.1 (+0.07)
     - 50.7 / 61.5
   * - ``u_cfg.cfg_rdata[6]``
     - sign-off at FF
     - 114.7 (-0.17)
     - 102.7 / 126.6
     - 56.0 (-0.04)
     - 50.6 / 61.3

The worst setup path at SS runs from ``scan_in[3]`` into ``u_lane2.coef_held[22]/SI``.
The read-back and the sign-off agree on its data path (371.8 ps) and its capture clock
(1298.3 and 1298.4 ps). The launch differs, since the input delay counts from the late
arrival of the reference register. The read-back's report of the path begins::

   403.3  403.3   clock network delay (propagated)
   470.0  873.3 v input external delay

and the sign-off's, in ns::

   0.0346    0.0010    0.4009 ^ u_fb.u_fb0.rdata_lo_q[44]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_R)
                       0.4700    0.8709 v input external delay

That is the 2.5 ps. At FF the worst setup path runs from ``cir_ready`` into
``u_out.read_tap[7]``, launched at 209.5 ps in the views against 207.4 ps, which is the
2.1 ps. The worst hold path at FF (from ``cor_data[87]``) launched at the early arrival
of 178.5 ps against 180.3 ps, and the worst hold read 1.4 ps under the sign-off's. The
clk_cfg register differed only at FF and by 0.1 ps. The same comparison explains the
passing levels: the views' register of the two-lane build launched 1.45 ps early at FF
(read-back +1.4 ps), and that of revision 2 1.4 ps late at SS and FF (-1.4 ps).

Cause
-----

The procedure picks the register whose midpoint lies nearest the mean at every corner in
the session. With both corners loaded it took the one with the smallest larger gap,
``held_i[21]``, 0.25 ps off at SS and 0.15 ps at FF. Its early-late spread at SS is
62.7 ps against 57.3 ps for the sign-off's pick, so its late arrival stands 2.5 ps
later although its midpoint is only 0.25 ps away. The midpoint does not bound the late
arrival:

.. list-table::
   :header-rows: 1

   * - corner
     - registers of clk_core within 0.05 ps of the mean
     - their late arrivals, ps
     - within 0.25 ps
     - their late arrivals, ps
   * - SS
     - 48
     - 399.1 to 402.6
     - 309
     - 398.1 to 403.8
   * - FF
     - 79
     - 207.1 to 209.8
     - 464
     - 206.6 to 209.8

So the port paths time as in the sign-off only with the sign-off's own register.

Two further trials showed where that register can be found:

- The layout tool with one corner loaded counted 11,561 registers of clk_core, read
  midpoints a few hundredths of a ps from OpenROAD's, and picked
  ``u_ingest.g_slice[1].slice_even[19]`` at SS and
  ``u_lane0.u_rotate.g_stage[2].held_x[2]`` at FF. The read-back then gave -0.4 ps at
  SS and -0.5 ps at FF, within the bound but not by construction.
- OpenROAD with the kit's libraries passes no rising edge through the clock gates when
  ``scan_en`` is held at 1. In shift at SS it counted 223 registers of clk_core and 8 of
  clk_cfg, and picked ``u_regs.access`` and ``u_rst_cfg.stage2``. The sign-off reads a
  copy of the SEQ libraries that lets the edge pass, and picks the same registers in shift
  as in func on all three layouts.

Fix
---

- ``flow/views_sdc.tcl`` runs in OpenROAD, as the sign-off reads the constraints, in one
  session a corner with only that corner's libraries, the layout's DEF and the views'
  SPEF. It takes the reference registers from the first mode's constraints (func) and
  writes the SDC of every mode with them, ``sdc/rfc_func_ss.sdc``, ``rfc_func_ff.sdc``,
  ``rfc_shift_ss.sdc`` and ``rfc_shift_ff.sdc``, with the model copies in ``timing/``.
  The names follow the level's constraint files, so a level with other constraints gets
  its own.
- Each Liberty view is written from the functional SDC of its corner, and
  ``scripts/views_budgets.py`` judges each view against that SDC.
  ``scripts/views_scan.py`` reads the test controls of every SDC and fails if the
  corners of a mode disagree.
- ``make views-check`` reads back each mode at each corner with that corner's SDC.
  ``scripts/views_slack.py`` lists the views' reference registers beside those of the
  sign-off, from ``timing/MODE/CORNER/effective.sdc`` beside its report, for information.
  It also finds the timed DEF of a report made in another checkout, which the release
  report of revision 2 is: before, the check stopped there with "lists 2 DEFs".

The bound stays at 2 ps. With the same register the read-back and the sign-off now
differ by the timers and rounding alone.

Results
-------

The views of the three release 1.5 layouts were built and read back with 4 threads, for
the four-lane block with::

   make LEVEL=rfc NUM_CORES=4 views views-check \
     VIEW_RESULTS=<release>/flow/orfs/results/asap7/rfc/eco VIEWS_DIR=<views> \
     VIEWS_CHECK_DIR=<check> VIEWS_CHECK_REPORT=<release>/signoff/rfc/report.json

and alike for the two-lane block (``LEVEL=rfc_lanes2``) and revision 2 (``LEVEL=rfc``,
``VIEW_VARIANT=rev2`` and its results). Each took between 4 and 6 min, most of it in the
two OpenROAD sessions of the SDC. The LEF, the pins, the links, the SPEF and every SDC
read without fault, and ``port_budgets.txt`` passed. Every reference register equals the
sign-off's, for example on the four-lane block::

   func   SS     clk_core  same     u_fb.u_fb0.rdata_lo_q[44]$_DFF_P_/CLK
   func   FF     clk_core  same     u_est.g_corr[1].u_corr.acc_re[17]$_DFF_P_/CLK
   pass: every figure within 2 ps of the sign-off's, none negative

Read-back minus sign-off in ps, before with the views of run signoff_06 and after with
the new ones. The rows left out (shift setup, shift hold at SS, which equals func) differ
by at most 0.1 ps before and after on every level:

.. list-table::
   :header-rows: 1

   * - level
     - mode and corner
     - setup before
     - setup after
     - hold before
     - hold after
     - sign-off setup / hold
   * - four lanes
     - func SS
     - -2.5
     - 0.0
     - -0.1
     - -0.1
     - 16.2 / 14.5
   * - four lanes
     - func FF
     - -2.1
     - 0.0
     - -1.4
     - 0.0
     - 229.3 / 10.3
   * - four lanes
     - shift FF
     - 0.0
     - 0.0
     - -1.4
     - 0.0
     - 849.0 / 10.3
   * - two lanes
     - func SS
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 24.4 / 16.6
   * - two lanes
     - func FF
     - 1.4
     - -0.1
     - 0.0
     - 0.0
     - 215.3 / 11.1
   * - revision 2
     - func SS
     - -1.4
     - 0.1
     - -0.1
     - -0.1
     - 14.7 / 14.4
   * - revision 2
     - func FF
     - -1.4
     - 0.0
     - -1.0
     - 0.0
     - 228.5 / 10.0
   * - revision 2
     - shift FF
     - 0.0
     - 0.0
     - -1.0
     - 0.0
     - 849.0 / 10.0

Failing on bad inputs
---------------------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - four-lane views of run signoff_06
     - func SS setup 2.5 ps and func FF setup 2.1 ps from the sign-off
   * - new four-lane views with the SS and FF files swapped (``VIEWS_CHECK_SDC_DIR``)
     - func SS setup 8.7 ps and func FF setup 4.2 ps from the sign-off, every register
       listed as different
   * - new four-lane views against the report of revision 2
     - another layout
   * - views' SDC named after no corner (``sdc/rfc_func.sdc``)
     - not named after a mode and a corner
   * - func SS and FF files that hold ``scan_en`` at different values
     - the scan description fails
   * - a Liberty view without its SDC
     - the budget comparison stops with its usage

Open
----

- The shift SDC takes the functional mode's registers. That holds while no mode changes
  the clock tree, and the read-back compares shift too.
- The reference table of the read-back does not fail on a different register, since the
  slack bound is the requirement.
- The integration notes still describe one SDC a mode and one register for both corners.
- The views in ``build/views``, ``build/views_lanes2`` and ``build/views_rev2`` are those
  of run signoff_06, in the old names, until ``make views`` rebuilds them.
- The sign-off also times TT, for which no view is written. The views of the 1.2 GHz
  level were not built, and the chip's own timing with the new SDC was not run.
