Unity-gain ECO on release 1.0 (run eco_gain_01)
===============================================

The coefficient table's rows 1, 2, 14 and 15 now sum to 64 (run gain_01 gives the rows and
the tests). The change went into release 1.0's routed layout as the ``gain`` variant, with
``make signoff SIGNOFF_ARGS=--record`` in this checkout at commit bd8d2d3, which rebuilt the
patched copy, its synthesis and the ECO stage, then ran both sign-off configurations side by
side and the own checks on the ECO layout.

The plan compares the layout's netlist with a synthesis of the patched RTL over the 32
coefficient registers (``u_seq.lane_coef``), whose next state depends on five register
outputs (``u_seq.delay[7:3]``). Truth tables over those five name 18 registers whose next
state changes. Their new logic reuses every net of the layout that already has the needed
function, and the gates left without a load are removed.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - ECO
   * - cells added
     - 44 (new table's logic for the 18 registers)
     - 23
   * - cells removed
     - 46 (old table's logic for them)
     - 12
   * - cells resized or moved
     - 0
     - 0
   * - nets rerouted (sign-off's count)
     - 118
     - 72

The new cells sit beside the coefficient registers, at x 90 to 93 um and y 26 to 38 um, but
one XOR2 of two delay bits, at y 54 um, between its drivers and its loads. Every other cell
was locked during legalization. Detailed routing of the changed nets ended with no
violation.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (same run)
     - ECO
   * - setup, func SS
     - +26.8 ps
     - +26.8 ps
   * - hold, FF
     - +14.0 ps
     - +14.0 ps
   * - slack at the 18 changed registers (flow's estimate)
     - +179.6 ps setup, +109.1 ps hold
     - +139.6 ps setup, +126.2 ps hold
   * - power
     - 54.5 mW
     - 54.6 mW
   * - two-lane and idle power ratios
     - 59.0%, 11.3%
     - 59.0%, 11.3%
   * - wire length
     - 427,939 um
     - 428,144 um

Sign-off lines::

    SIGNOFF PASS rfc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  frozen       7 of 7 items passed, 514 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       4 of 4 items passed, 292 s
    SIGNOFF PASS rfc_gain: 30 passed; not applicable: antenna, rebuilt, levels, record

The record check was not compared, since this run wrote ``runs/signoff.csv``. The own checks
passed on the ECO layout, run in the patched copy: scan shift through 16 chains, four-state
reset (four runs), SLVT 6.4% of 67,620 cells, 11,308 of 11,632 flops gated (97.2%), power
ratios 59.0% and 11.3%, and the final netlist equivalent to the patched RTL. The views built
from the ECO layout read back within 0.8 ps of this sign-off (``make views-check``, func FF
setup 245.3 against 244.6 ps).

Not done: a clean-checkout ``make signoff`` with ``--release`` on both configurations.
