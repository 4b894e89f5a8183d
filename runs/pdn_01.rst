Power grid against static IR drop
=================================

The first grid (M5 at 5.4 um, M8 and M9 at 21.6 um from a 4 um offset) was
analysed on the placed design of RTL 5f4f665, with each SRAM at 1.5 mW and the
standard cells at the timer's default activity. That puts 136 mW into the block,
which is far above what a gated workload will draw, so these figures are a bound
and not the sign-off value. The sources are the M9 straps.

The worst drop sat in the top rows. With a 4 um offset the last M8 strap lay 21 um
below the top edge of the core, so the top strip was fed through M7 alone. The
M8 and M9 straps are now centred in the core, so both edge strips lie about 12 um
from a strap. The remaining drop was mostly in the M1 and M2 rails between M5
straps, so M5 went from 5.4 to 2.7 um.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - first grid
     - 4.54%
     - 5.42%
   * - M8 and M9 centred
     - 3.15%
     - 3.17%
   * - centred, M5 at 2.7 um (kept)
     - 2.02%
     - 2.15%
   * - as above, M7 at 5.4 um
     - 2.47%
     - 2.59%

On the next placement (RTL c35aeb0, 131 mW at default activity) the kept grid
gave 1.95% on VDD and 2.06% on VSS.

Denser M7 did not help, so it stays at 10.8 um. The kept grid is just over the
2% target at this pessimistic power. The target will be judged by sign-off on the
routed design with the workload's activity, and a denser M6 is the next step if
that run misses it.
