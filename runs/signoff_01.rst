First sign-off of the routed block
==================================

The whole sign-off ran on the routed layout of run route_01 (RTL 2d7f82c), in both
modes at SS, TT and FF, with 8 jobs. It took 29 minutes. The largest single tool
process held 7.7 GB, and the machine's memory in use stayed under about 16 GB
whenever it was read. The project's own checks followed and took another 7 minutes.

The verdict was::

   SIGNOFF FAIL rfc (not signed off): 25 passed; failed: structure, crossings, slack, record

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +18.6 ps
   * - hold slack, func, FF
     - +7.7 ps
   * - hold slack, shift, SS (removal)
     - -25.4 ps
   * - clock latency, skew, slew
     - 370 ps, 41 ps, 26 ps
   * - port skew
     - 20 ps
   * - power (workload, TT)
     - 54.4 mW, 36.1 mW of it in the SRAMs
   * - static IR drop
     - 0.50% (3.5 mV)
   * - router violations, DRC violations
     - 0, 0
   * - utilisation
     - 58.9%

Placement, grid, macros, LVS, DRC, routing, IR drop, power, clocks, the SDC checks,
equivalence, gate-level simulation and the mutants all passed.

Failures
--------

structure::

   fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input":
        cor_drift[0], cor_drift[1], cor_drift[2]

The block plan (Applied phase and delay, Interpolator) takes the fraction of the
delay as ((D & 255) + 8) >> 4 and the lag as (Dp + 128) >>> 8, so the three lowest
bits of the predicted drift reach no result. They are now listed under [[allow]]
with that reason.

crossings::

   fail unlisted/func: 39 crossings with no [[crossing]] entry: rst_cfg_n (asynchronous)
        to u_cfg.u_sync_ack.stage1 (clk_cfg)

Synthesis mapped the test bypass of two reset synchronizers (``u_rst_cfg`` and
``u_rst_port``) as an OA222 with a redundant consensus term, (rst_in_n | stage2).
With test_mode at 0 that term still passes the reset pin straight to the register
port's flops, which is what the check found. The ECO of run eco_01 makes both
cells OA22 without the term.

slack::

   fail removal/shift/SS: -0.025434 ns (at least 0), rst_cfg_n to u_rst_cfg.stage1$_DFF_PN0_/RESETN
   fail removal/shift/TT: -0.021316 ns (at least 0), rst_cfg_n to u_rst_cfg.stage1$_DFF_PN0_/RESETN
   fail removal/shift/FF: -0.017314 ns (at least 0), rst_cfg_n to u_rst_cfg.stage1$_DFF_PN0_/RESETN

In shift mode the reset pins are timed inputs, but the flow constraints cut hold
(removal) at the synchronizer clears, as functional mode does, so the layout never
repaired it. The clk_cfg tree is short (about 60 ps at FF), and the reset reached
the clears 17 ps too early. The ECO of run eco_01 puts one hold cell in front of the
two clears.

record::

   error run: runs/signoff.csv has no row for rfc: run once with --record, and commit it

This was the first full run, so there was no row yet.

Own checks
----------

Scan shift, the four-state reset runs, the SLVT share (6.4%), the gated share
(97.2%) and the power ratios (two lanes 59.2%, idle 10.6%) passed. The clock report
failed in shift mode only, where it found no clock arrival at 11,237 sinks of
clk_core and 71 of clk_cfg. Those sinks lie behind clock gates whose test enable
is held at 1, and the timer passes no rising edge through such a gate, so the
report cannot see them. The sign-off's own clock check passed in both modes.
