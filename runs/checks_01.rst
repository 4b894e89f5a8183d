checks_01: the project's own checks on the first routed layout
================================================================

The project's own checks (``make -k own-checks``) ran on the final netlist, DEF and extracted parasitics of run route_01. Five passed. The clock report failed in shift mode, for a reason in the timer and the constraints, not in the layout.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
     - result
   * - scan shift through every chain
     - 16 chains, 769 or 770 flops on chains 0 to 14, 77 clk_cfg flops on chain 15, 11,622 scan flops, every ``scan_out`` as expected
     - every chain shifts
     - pass
   * - four-state reset (reset_both and workload, also from a random start)
     - 0 unknown control outputs after reset
     - none
     - pass
   * - SLVT share
     - 6.4% of 71,282 cells (RVT 72.0%, LVT 21.6%)
     - at most 28%
     - pass
   * - clock-gated flops
     - 11,308 of 11,628 (97.2%)
     - at least 90%
     - pass
   * - two-lane standard-cell power
     - 11.71 of 19.78 mW (59.2%)
     - at most 60%
     - pass
   * - idle standard-cell power
     - 2.09 of 19.78 mW (10.6%)
     - at most 15%
     - pass
   * - clock skew and latency, func, SS, FF and TT
     - clk_core latency 313 to 413 ps at SS (spread 100 ps), 164 to 229 ps at FF
     - report
     - pass
   * - clock skew and latency, shift
     - no clock arrival at 11,237 clk_core and 71 clk_cfg registers
     - report
     - fail

Power comes from three activity runs of the top-level bench on the final netlist (workload for the four-lane full load, two_lane and idle), at the typical corner with the extracted parasitics, with the SRAM macros' own power taken out. The two-lane ratio has less than one point of margin. On the synthesized netlist without parasitics the same runs gave 54.9% and 3.8%, so wiring and the clock tree, which do not scale with the lane mask, cost about four points.

The shift-mode failure: the shift constraints hold ``scan_en`` at one by case analysis, and the timer then passes no rising edge through a clock gate whose test enable is held at one. The registers behind the gates get no clock arrival in the project's own report. The sign-off's shift timing times them, so this is a gap of the own report only. It stays open in ``signoff/pending`` under ``clock_report_shift``.

Not run: clock-pin slew, because the constraints set no clock-path slew limit, and the sign-off's clocks check already holds clock-pin slew at the typical corner.
