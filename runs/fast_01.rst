Speed grade at 833 ps: first layouts
====================================

The speed grade ``rfc_fast`` is the four-lane block's RTL and floorplan with clk_core at
833 ps and the port budgets of the four-lane block (Pika-RFC block plan, Speed grade). We
synthesized it at 833 ps with the synthesis script of the 943 ps block, laid it out with the
flow of the four-lane block and judged it at placement, at global routing and at the
sign-off. No RTL change was needed, and two layouts were made.

Attempt 1: the four-lane flow at 833 ps
---------------------------------------

Synthesis at 833 ps gave 65,824 cells (60,844 at 943 ps) and estimated the clock missed by
83 ps, on its own layout estimate, where the same estimate had the 943 ps block 136 ps short
and it closed with +16.2 ps. The layout was built at eight threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at SS, FF
     - worst end
   * - placement, ideal clocks
     - +23.0 ps
     - +20.7, +1.5 ps
     - ``u_est.g_corr[1]`` correlator sum
   * - clock tree
     - -5.3 ps
     - -78.3, -38.4 ps (repaired after global routing)
     - ``cor_valid`` into ``u_ingest.u_buffer.g_slice[0].u_cg_head``
   * - global routing
     - -5.3 ps
     - +15.4, -2.0 ps
     - the same, overflow on one gcell edge
   * - ECO stage, its own extraction
     - +12.4 ps
     - +11.1 ps
     - after 122 cells added and 185 resized
   * - sign-off
     - +9.1 ps
     - +20.5, +11.0 ps
     - ``cor_valid`` into the head gate, then ``cor_first`` (+15.7 ps)

The worst path is the west port into the input buffer's head gate. The input delay of 380 ps
counts from the reference register's late clock arrival (410 ps at the tree step), and the
gate is clocked 144 ps before it, so the enable logic (input buffer, an AND2, an AO332, an
OA21 and two inverters, all SLVT) has about 230 ps. The ECO stage repaired it to its 12 ps
margin, but the layout tool's reference register for the port budgets lies 3.3 ps from the
sign-off's, the same cause as the hand-off views' read-back (run views_03), and the path
signed off at +9.1 ps against the 10 ps target.

The sign-off also failed the port buffer rule on ``rst_core_n``. The tree step's repair
rebuilt the logic behind the pin onto the pin itself (``remap6018``), and the four-lane flow
gives a port buffer only to the data inputs. On the 943 ps layouts a repair buffer had sat
there by chance.

Every other class closed by thresholds and sizing alone: ``cir_ready`` into the output
FIFO at +19.8 ps, the detector at +22.4 ps, the correlators and interpolators from +16.7 ps,
the antenna gate enables at +74.9 ps and the SRAM reads at +534 ps. The whole block drew
61.0 mW at the workload with the SRAMs at 1.7 mW (53.8 mW at 943 ps), and the static drop was
0.49%.

Attempt 2: port buffers on the resets and 16 ps in the ECO stage
----------------------------------------------------------------

Both fixes are settings of the grade (``flow/fast.mk``), so the base levels rebuild as they
were. The reset inputs join the inputs that get a port buffer after global placement, and the
ECO stage repairs setup to 16 ps instead of 12 ps, which covers the 3.3 ps gap on the port
paths into clock gates with room. The layout was built at seven threads, as ``make signoff``
builds it.

The ECO stage started from +4.9 ps of setup and +2.8 ps of hold on its own extraction and
ended at +15.7 and +12.5 ps after one round (90 cells added, 198 resized). Both reset pins
now reach their logic through a buffer (``port_input4269`` on ``rst_core_n``).

Sign-off of the second layout
-----------------------------

``signoff run signoff/rfc_fast.toml --record`` gave SIGNOFF PASS with 29 checks passed,
and the own checks all passed on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - second layout
     - 943 ps block (run signoff_06)
     - target
   * - setup at SS, func
     - +9.1 ps
     - +16.7 ps
     - +16.2 ps
     - at least +10 ps
   * - hold at SS and FF, func and shift
     - +20.5, +11.0 ps
     - +13.9, +10.1 ps
     - +14.5, +10.3 ps
     - at least +3 ps
   * - worst setup ends
     - ``cor_valid`` into the head gate
     - ``cor_valid`` into the head and skid gates (+16.7, +17.8 ps), lane 2's rotation (+19.5 ps), the detector (+21.5 ps)
     - 
     - 
   * - port buffer rule
     - failed on ``rst_core_n``
     - passed
     - passed
     - 
   * - cells (own count, spares left out), SLVT, LVT
     - 70,804, 10.1%, 26.9%
     - 70,758, 9.3%, 28.1%
     - 66,309, 6.6%, 22.3%
     - SLVT at most 28%
   * - hold buffers
     - 
     - 740
     - 1,465
     - 
   * - whole block at the workload, SRAMs at 1.7 mW (1.5 mW at 943 ps), IR drop
     - 61.0 mW, 0.49%
     - 60.9 mW, 0.47%
     - 53.8 mW, 0.47%
     - IR at most 2%
   * - standard cells at full load, two-lane run, idle (TT)
     - 
     - 22.88 mW, 56.2%, 7.2%
     - 19.80 mW, 56.3%, 8.0%
     - two lanes at most 60%, idle at most 15%

The worst ends of the second layout are the west port paths into the input buffer's gates,
now above the target, and paths between registers from +19.5 ps. ``cir_ready`` into the
output's gates had +27.7 ps and ``fp_ready`` into the report gate +26.6 ps. The worst hold
at FF is a scan hop from ``u_lane3.window_old[38]`` into the vectoring CORDIC (+10.1 ps).

Hold buffers by the clock leaves at their two ends (``scripts/hold_leaves.tcl``):

.. list-table::
   :header-rows: 1

   * - ends
     - path
     - 833 ps grade
     - 943 ps block
   * - from a port
     - data, scan
     - 220, 21
     - 256, 82
   * - flops of two different gates
     - data, scan
     - 325, 123
     - 859, 173
   * - other (same leaf, one gate, ungated and gated)
     - data, scan
     - 0, 51
     - 26, 69

The grade has half the hold buffers of the 943 ps block, nearly all of the difference
between flops of two gates. This is the count's known variation from one placement to the
next (open item on the hold-buffer repeatability), which the faster launches did not
outweigh. It was not studied further.

The own clock report gives clk_core 303.6 to 409.4 ps at SS over every flop and SRAM
clock pin (mean 377.8 ps) with 1,029 tree buffers, against 298 to 422 ps on the 943 ps
block. The sign-off gives a clk_core latency of 353.1 ps at SS with 49.8 ps of skew and 29.7 ps
of port skew (372.2, 45.1 and 23.1 ps on the 943 ps block), and 3.85 mW of clock power at
the workload (3.53 mW). Standard-cell power at full load rose from 19.80 to 22.88 mW, 1.156 times. The clock
alone gives 943/833 = 1.132, and the rest comes from about 6% more cells and their faster
thresholds. The sign-off's leakage of the whole block at TT was 1.13 mW against 1.10 mW.

Not checked: the placement and global-route reports of the second layout were not read,
since ``make signoff`` builds it without them; the first layout's ECO stage figures stand
for its progress.
