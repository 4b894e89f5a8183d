# Pika-RFC

Pika-RFC is the ranging fragment combiner of an 802.15.4ab UWB transceiver. In multi-millisecond ranging it takes the partial channel impulse responses (512 complex taps for each of four antennas) that the correlator delivers for each fragment of a session, aligns every fragment to the running sum in delay and phase, accumulates the fragments in one SRAM per antenna, and then streams the combined CIR east and reports the first path. The main block, `rfc_top`, is one flat ASAP7 hard macro with four correction lanes, closed at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, with eight 256x128 single-port SRAMs and about 62,800 synthesized cells. The same RTL also builds as `rfc_lanes2`, a smaller hard macro with two lanes that serve two antennas each, and as `rfc_fast`, a speed grade of the four-lane block at 833 ps (1.2 GHz) for the same place in the chip, both described below.

![Routed layout with the spare cell clusters in white](doc/layout.png)

The routed four-lane block is 247.4 x 155.5 um. The SRAMs stand in one row across the middle in face-to-face pairs, ingest sits in the west column, the output and detector in the east column, and the lanes in the strips above and below the row. The white boxes are the clusters of spare cells (run signoff_07).

## After release 1.6: core reset mend

The core reset now has one release order. One synchronizer releases the logic on the second clk_core edge after `rst_core_n` rises, and a flop that follows it opens `cor_ready`, `fp_valid` and `cir_valid` one edge later, so no handshake port opens while the logic behind it is held. The input buffer takes a beat only when it transfers (valid and `cor_ready` both high). The unit bench `make unit-reset` holds a fragment 0 on the bus through a core reset and releases the pin 100 ps before an edge with each flop of the release one edge late in turn; it fails on the previous RTL and passes now (run reset_01). The mend is in the shared RTL, so the four-lane block, its revision 2, the two-lane build and the speed grade all carry it.

Every mask of the four-lane layout changed with it, so revision 2 is no longer a metal-only change of that layout. It is laid out in full from the patched RTL with the four-lane flow (`make rev2-layout`), and its flops are on the scan chains. The scripts of the metal-only ECO of release 1.5 stay in the tree, outside the build and CI, and run at commit 49e51f2 (run reset_01). The own power-ratio check fails a power run that crashes, is killed or leaves an incomplete log, and counts a ratio as open only when the run's log is complete and the ratio is listed (run checks_02).

**These layouts are not a release.** From a clean checkout of commit bf7e514 with `build/` empty and an empty HOME, `make signoff SIGNOFF_ARGS=--record` rebuilt the three levels and revision 2 from synthesis to GDS in 7 minutes, and the four sign-off runs gave SIGNOFF PASS (four lanes 29 passed, two lanes 29, speed grade 29, revision 2 29) with `runs/signoff.csv` renewed; every own check passed, the two-lane workload ratio as listed in `signoff/pending`, and the run ended with status 0 after 71 minutes (run signoff_07). The views of all four layouts read back within 0.1 ps of their sign-off. The release bars were not run: by the sign-off's own count the bench alone catches 25 of the 30 mutants on every level, one short of the release bar, and the missing one changes no output (Open items).

| figure | four lanes | revision 2 | two lanes | speed grade (833 ps) | bound |
|---|---|---|---|---|---|
| setup at SS, func; hold at FF and SS | +23.1; +10.4, +20.1 ps | +30.0; +10.6, +14.3 ps | +30.4; +11.7, +16.7 ps | +16.2; +10.8, +15.9 ps | setup at least +10 ps, hold at least +3 ps |
| synthesized cells; cells (own count, free spares left out), SLVT share | 62,763; 68,084, 6.1% | 61,867; 67,321, 6.8% | 51,248; 56,643, 5.5% | 63,990; 68,793, 6.8% | SLVT at most 28% |
| standard cells at full load, two-lane run, idle (TT) | 19.93 mW, 56.1%, 7.7% | 19.78 mW, 56.2%, 7.3% | 12.50 mW (62.7% of four lanes), 8.6% idle | 22.84 mW, 56.6%, 8.4% | two lanes at most 60%, idle at most 15% |
| whole block at the workload, clock power, IR drop | 53.9, 3.53 mW, 0.54% | 53.8, 3.42 mW, 0.49% | 42.1, 2.29 mW, 0.50% | 61.0, 4.14 mW, 0.45% | IR at most 2% |
| clk_core latency, skew, port skew at SS (sign-off) | 382.3, 57.6, 28.3 ps | 338.0, 51.6, 29.1 ps | 389.6, 77.6, 47.0 ps | 346.9, 41.2, 20.9 ps | |
| clk_core insertion at SS, every flop and SRAM pin (own clock report) | 286 to 447 ps | 255 to 384 ps | 324 to 475 ps | 273 to 395 ps | aim 420 ps |
| router and DRC violations, LVS | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean | none |
| final DEF, sha256 | 304127e8… | bb1f2384… | 7988a7eb… | 81e21f40… | |

The figures are those of run signoff_07, with the own checks' power and clock figures. Synthesis of the mended RTL maps the four-lane block to 62,763 cells (60,836 before) on another course of its layout estimate, and the speed grade to 63,990 (65,816).

## Release 1.6

Release 1.6 adds a speed grade of the four-lane block, `rfc_fast`, with clk_core at 833 ps (1.2 GHz) instead of 943 ps. It has the RTL of the four-lane block at revision 1, its ports, pin sides, outline, SRAM row and spare cells, and the same port budgets in absolute terms, so the block's side of every port has 110 ps less. The plan (Speed grade) derives the 833 ps budgets by path class from the 943 ps sign-off, and the design review (Eighth review) lists what a reading of it found. Synthesis at 833 ps and the four-lane flow closed every class by thresholds, sizing and placement, so no pipeline stage was added and the RTL is unchanged. Two settings of the grade's flow differ (run fast_01): the reset inputs get a port buffer, and the ECO stage repairs setup to 16 ps, because the port paths into the input buffer's clock gates signed off 3.3 ps below the layout's view.

![Routed layout of the speed grade](doc/layout_fast.png)

The speed grade's routed layout keeps the four-lane floorplan, SRAM row and spare clusters (white), with 70,758 cells on the same outline (run fast_01).

The release also closes two open items of release 1.5. The own equivalence proof of revision 2 is conclusive: the spare flops of the gate plan take the names that synthesis of the patched RTL gives their registers, and the proof fails on a planted wrong gate. The hand-off views write the SDC of each mode for each corner, evaluated with that corner alone, and every level's views read back within 0.1 ps of the sign-off (run views_03). `make signoff` builds and signs off the four configurations, runs the own checks of each, writes a summary of every verdict after all have ended, and ends with status 0 when every item passes or stands in `signoff/pending`.

**Release 1.6 is commit 49e51f2.** From a clean checkout with `build/` empty and an empty HOME, `make signoff SIGNOFF_ARGS=--release` rebuilt the three levels from synthesis to GDS and revision 2 by the metal ECO, and the four sign-off runs gave SIGNOFF PASS with the release bars and the record compared (four lanes 30 passed, two lanes 30, speed grade 30, revision 2 31). Every own check passed on each of the four layouts, the two-lane workload ratio as listed in `signoff/pending` (Open items), and the run ended with status 0 after 78 minutes (run release_1.6). The synthesized netlists and final DEFs of the three release 1.5 layouts equal release 1.5's, and the speed grade's equal those of run fast_01. The commits after it up to 8cc0f5d change only documents and run records.

| figure | speed grade (833 ps) | four lanes (943 ps) | bound |
|---|---|---|---|
| setup at SS, func | +16.7 ps | +16.2 ps | at least +10 ps |
| hold at SS and FF, func and shift | +13.9, +10.1 ps | +14.5, +10.3 ps | at least +3 ps |
| cells (own count, spares left out), LVT, SLVT | 70,758, 28.1%, 9.3% | 66,309, 22.3%, 6.6% | SLVT at most 28% |
| hold buffers: between gates, from ports, other | 740: 448, 241, 51 | 1,465: 1,032, 338, 95 | |
| clk_core insertion at SS, every flop and SRAM pin | 304 to 409 ps | 298 to 422 ps | |
| clk_core latency, skew, port skew at SS (sign-off), clock power at the workload | 353.1, 49.8, 29.7 ps, 3.85 mW | 372.2, 45.1, 23.1 ps, 3.53 mW | |
| standard cells at full load, two-lane run, idle (TT) | 22.88 mW, 56.2%, 7.2% | 19.80 mW, 56.3%, 8.0% | two lanes at most 60%, idle at most 15% |
| whole block at the workload, IR drop | 60.9 mW (SRAMs at 1.7 mW), 0.47% | 53.8 mW (SRAMs at 1.5 mW), 0.47% | IR at most 2% |
| leakage of the whole block at TT | 1.13 mW | 1.10 mW | |
| router and DRC violations, LVS | 0, 0, clean | 0, 0, clean | none |

The grade's figures are from run fast_01 and the four-lane block's from run signoff_06. Standard-cell power at full load is 1.156 times the 943 ps block's: the clock gives 943/833 = 1.132, and the rest comes from about 6% more cells and their faster thresholds. The grade's idle and two-lane figures are held against its own full load.

## Release 1.5

Release 1.5 prepares both blocks for a late change in the metal masks alone, and makes one. Both base layouts now hold spare cells: clusters of RVT gates, one scan flop and a tie cell on a grid over every standard-cell region, weighted by the logic of each region, placed after the power grid and fixed before global placement (83 clusters and 1,743 cells on the four-lane block, 61 and 1,281 on the two-lane build). The ECO stage of the base flow now repairs setup and hold on the extracted layout with 12 ps and 13 ps of margin, derived from the per-end gap between the layout's views and the sign-off on the release 1.4 layouts, with the port budgets counted from the same register as the sign-off's (run headroom_01). The same stage gives a clock gate's far loads to a buffer beside the gate, after an SRAM clock hung on antenna 2's gate had put that branch 150 ps behind the others. Revision 2 of the four-lane block (`STATUS` bit 11 `SATURATED` and `ID` 0x52460204) is then built into the four-lane base layout on spare cells and wires alone: 301 gates in two stages of one cycle, 66 spare buffers on long wires and 9 spare flops, with 571 nets rerouted and no cell added, moved or resized (run metal_eco_01). Its RTL, model, testbench and interface change live as a patch in `eco/`, which make applies to a copy of the repository. The two-lane build keeps revision 1. The plan (Spare cells and metal ECOs) derives the spares, the ECO flow and the margins, and the design review (Seventh review) lists what a reading of it found.

**Release 1.5 is commit dddb1cb.** From a clean checkout with `build/` empty, `make signoff SIGNOFF_ARGS=--release` rebuilt both base levels and revision 2 from synthesis to GDS, and the three sign-off runs gave SIGNOFF PASS with the release bars and the record compared (four-lane base 30 passed, two-lane base 30, revision 2 31) on layouts whose DEFs equal those of run signoff_06 (run release_1.5). On the same layouts the own checks passed, except the final-netlist equivalence of revision 2, whose proof was inconclusive (made conclusive in release 1.6); the release run's own checks were still running when it was recorded. Later commits change only documents and run records.

| figure | four lanes 1.4 | four lanes 1.5 | revision 2 | two lanes 1.4 | two lanes 1.5 | bound |
|---|---|---|---|---|---|---|
| setup at SS, func | +5.1 ps | +16.2 ps | +14.7 ps | +27.9 ps | +24.4 ps | base at least +10 ps, revision 2 at least 0 |
| hold at SS and FF, func and shift | +0.45, +2.5 ps | +14.5, +10.3 ps | +14.4, +10.0 ps | +2.0, +2.0 ps | +16.6, +11.1 ps | base at least +3 ps, revision 2 at least 0 |
| hold buffers | 1,375 | 1,465 | 1,465 | 546 | 846 | at most 1,660 and 1,336 |
| spare cells (clusters) | | 1,743 (83) | 1,368 left (74 flops) | | 1,281 (61) | |
| spares' share of cells, of cell area, leakage at TT | | 2.4%, 1.8%, 0.18 uW | | | 2.1%, 1.6%, 0.13 uW | |
| core utilization with and without spares | | 58.4%, 57.9% | | | 58.3%, 57.8% | |
| standard cells at full load, two-lane run, idle (TT) | 19.75 mW, 56.5%, 7.7% | 19.80 mW, 56.3%, 8.0% | | 12.55 mW, 63.5% | 12.47 mW, 63.0% | four lanes not above 20.16 mW, 57.04% and 8.1% |
| clk_core insertion at SS, every flop and SRAM pin | 350 to 405 ps | 298 to 422 ps | | 416 to 470 ps | 342 to 425 ps | |
| router and DRC violations, LVS, antennas | 0, 0, clean | 0, 0, clean | 0, 0, clean, 0 | 0, 0, clean | 0, 0, clean | none |

Revision 2 used 136 NAND2, 147 NOR2, 17 INV, 66 BUFx2 and 9 scan flops of the four-lane block's spares, rerouted 571 nets and added 10,915 um of wire (2.5%) (run metal_eco_01). Its sign-off holds the base layers, pins, outline, ports and the supply layers above M7 unchanged (frozen check), and proves the final netlist equal to a synthesis of the patched RTL.

## Release 1.4

Release 1.4 recovers what the clock tree and the hold repair spent, at the causes that run clock_variance_01 found. The function, the netlists, the outlines and the ports are those of release 1.3. Hold is repaired once, after global routing, and only ends that miss the 10 ps margin get buffers. Each SRAM clock hangs on the tree net chosen by the SRAM's hold at FF and then its setup, instead of a fixed advance of 60 ps. The built tree is tuned once before the SRAM clocks are hung. The plan (Clock tree) derives each remedy, the design review (Sixth review) lists what a reading of it found, and run clock_tree_01 records the steps and the figures below.

**Release 1.4 is commit 638b96d.** From a clean checkout with `build/` empty, `make signoff SIGNOFF_ARGS=--release` rebuilt both levels from synthesis to GDS, signed each off with the release bars and its figures compared with `runs/signoff.csv`, and ran the own checks on each, in 108 minutes (run release_1.4). Both gave SIGNOFF PASS (30 passed, record 24 of 24), and every own check passed, the two-lane power check with its one item open. Both final DEFs equal those of run signoff_05, and the views of both blocks built from them read back within 0.6 ps of the sign-off. Later commits change only documents and run records. The misses are the repeatability of the hold-buffer count, the two-lane full load and the two-lane insertion delay (Open items).

| figure | four lanes 1.3 | four lanes 1.4 | two lanes 1.3 | two lanes 1.4 | bound or aim |
|---|---|---|---|---|---|
| hold buffers, routed | 3,324 | 1,375 | 2,672 | 546 | at most 1,660 and 1,336, met |
| between flops of two gates, into or out of SRAMs, from input ports, other | 1,990, 754, 461, 119 | 889, 142, 287, 57 | 1,000, 1,133, 446, 93 | 214, 1, 312, 19 | |
| hold buffers on a second four-lane placement | | 864, 37% fewer | | | within 20%, missed |
| clock cells | 808 | 808 | 1,083 | 1,083 | |
| clock tree at full load, two-lane run, idle (TT) | 3.51, 2.27, 1.16 mW | 3.38, 2.19, 1.07 mW | 2.49, 2.34, 0.86 mW | 2.46, 2.30, 0.85 mW | not above 1.2 and 1.3, met |
| clk_core insertion at SS, every flop | 410 to 464 ps | 350 to 405 ps | 407 to 516 ps | 416 to 470 ps | at most 420 ps, two lanes missed |
| standard cells at full load | 20.16 mW | 19.75 mW | 12.77 mW, 63.3% | 12.55 mW, 63.5% | two lanes at most 60%, missed |
| two-lane run, idle, against four-lane full load | 57.04%, 8.1% | 56.5%, 7.7% | | | not above 57.04% and 8.1%, met |
| setup at SS, hold (sign-off) | +21.1, +10.2 ps | +5.1, +0.45 ps | +24.6, +9.8 ps | +27.9, +2.0 ps | at least 0, met |

Setup at SS fell to 5.1 ps on the east input `cir_ready` into `u_out.read_tap[7]`. That path carries a hold buffer for the 0 ps minimum input delay, and the capture register now arrives 57 ps before the reference register of the port budgets. Hold fell to 0.45 ps at SS on a scan path from lane 0 to lane 2, because ends now sit near the 10 ps margin and the gap from the global-route estimate to the sign-off reached 12.4 ps on that end (run clock_tree_01).

## Release 1.3

Release 1.3 adds the two-lane build beside the four-lane block, and both build and sign off from one checkout with one flow. The four-lane block is release 1.2's: its synthesis netlist and its final DEF are byte for byte those of release 1.2 (runs lanes2_01 and release_1.3), and its figures below are release 1.2's, re-recorded from a passing sign-off run.

**Release 1.3 is commit 713dae0.** From a clean checkout with `build/` empty, `make signoff SIGNOFF_ARGS=--release` rebuilt both levels from synthesis to GDS, signed each off with the release bars and its figures compared with `runs/signoff.csv`, and ran the own checks on each, in 94 minutes (run release_1.3). Both gave SIGNOFF PASS (30 passed, record 24 of 24), and every own check passed, the two-lane power check with one item open. The four-lane DEF equals release 1.2's and the two-lane DEF that of its recorded run. The one missed target is the two-lane full load of 63.3% of the four-lane block's, against 60% after three attempts, which stands in `signoff/pending` and is printed as open. The views of both blocks were built from these layouts and read back within 0.8 ps of the sign-off. Later commits change only documents, run records, a model test, analysis scripts and the views' port-budget comparison. An earlier release run, of commit 14598f9, had found a mutant that the two-lane bench missed; commit 0b91f58 fixed the bench.

| figure | four lanes (release 1.2) | two lanes |
|---|---|---|
| setup at SS, hold | +21.1, +10.2 ps | +24.6, +9.8 ps |
| fragment period, worst report | 642, 559 cycles | 1,178, 1,095 cycles (bench); 1,221 at tap 511 derived |
| synthesized cells | 60,836 | 48,743 |
| die | 247.4 x 155.5 um | 236.9 x 148.9 um |
| standard cells at full load, idle | 20.16, 1.63 mW | 12.77, 1.20 mW |
| total with SRAMs, IR drop | 54.1 mW, 0.51% | 42.4 mW, 0.54% |

## Two-lane build

`rfc_lanes2` is the RTL compiled with `RFC_TWO_LANES` defined (`make LEVEL=rfc_lanes2 ...`). It has the four-lane block's ports, pin sides, registers and SRAMs, and gives the same CIR and report for every session; the `ID` register reads 0x52460102. Each lane takes antennas 0 and 1 from the lower SRAM of the fragment buffer in a first pass and antennas 2 and 3 from the upper SRAM in a second pass, which runs only when the session uses antenna 2 or 3. The fragment period is then 1,178 cycles and the report leaves at most 1,221 cycles after the final fragment's last tap (limit 1,400). Lanes, accumulators and the estimator run on clocks gated by their passes. The block plan (Two-lane build) derives the passes, the pacing, the cycle budget, the gating and the outline, and the integration notes give its figures at the ports.

![Routed two-lane layout](doc/layout_lanes2.png)

The outline was fixed at the two-lane RTL freeze (commit 727527a) from 54% starting utilization and a core 1.6 times as wide as tall: the die is 236.882 x 148.861 um (35,262 um2) and the core 234.684 x 146.610 um (run lanes2_01). The SRAM row of the four-lane block fits it unchanged, with 19.2 um columns and 31.3 um strips.

## Release 1.2

Release 1.2 is the block's first power recovery. The lane and accumulator of antennas 1 to 3 now run on a clock gated by the session mask while the block is busy (`g_antenna[N].u_cg_antenna`), so the whole branch of the clock tree that serves a masked antenna stops, with its stage gates, its ungated flops and its SRAM clock. The upper clock tree then serves 178 gates and 223 ungated flops instead of 256 and 316, and its power at the tree step fell from 1.18 to 0.72 mW (runs power_02 and cts_03). On the routed layout the upper tree has 145 buffers and 1.08 mW against 272 and 1.51 mW in release 1.1, while the trees below the gates grew from 1.83 to 2.35 mW at full load, because lanes and accumulators 1 to 3 gained a level (run signoff_04). The layout is new, built by the flow from the same floorplan, with a hold repair margin of 10 ps. The unity-gain coefficient table of release 1.1 is part of the RTL.

**Release 1.2 is commit 7e62f50.** The commits after it change only documents and run records. From a clean checkout of it with `build/` empty, `make signoff SIGNOFF_ARGS=--release` rebuilt the block from synthesis to GDS, ran the whole sign-off with the release bars and compared its figures with `runs/signoff.csv`, then ran the project's own checks (run release_1.2). It gave SIGNOFF PASS with 30 checks passed and the record check passing all 24 figures, every own check passed, and the final DEF equals that of run signoff_04.

| figure | release 1.1 | release 1.2 | target of this release |
|---|---|---|---|
| two-lane standard-cell power against four-lane | 59.0% (eco_gain_01) | 57.0% (57.04%, signoff_04) | at most 57%, missed by 0.04 point |
| idle against four-lane | 11.3% (eco_gain_01) | 8.1% (signoff_04) | at most 11.3% |
| four-lane standard-cell power at TT | 19.93 mW (closure_02) | 20.16 mW (signoff_04) | not above, missed by 0.23 mW |
| clock tree power, four-lane | 3.40 mW (power_01) | 3.51 mW; 2.27 mW two-lane, 1.16 mW idle (signoff_04, breakdown) | 3.40 mW or less, missed |
| clk_core insertion delay at SS, min to max | 313 to 420 ps | 389 to 421 ps at the tree step; 365 to 464 ps extracted, SRAM pins included (signoff_04, own clock report) | 390 to 420 ps at the flops (plan), missed once extracted |
| hold buffers | 2,882 | 3,324 (signoff_04) | fewer, missed |
| setup at SS, hold at FF and SS | +26.8, +14.0, +17.0 ps | +21.1, +10.2, +21.3 ps (signoff_04) | met |

The misses are listed under Open items.

## Release 1.0

Release 1.0 is commit d9430eb; the commits after it change only documents and run records. From a clean checkout of that commit with `build/` empty, `make signoff SIGNOFF_ARGS=--release` rebuilt the block from synthesis to GDS, ran the whole sign-off with the release bars and compared its figures with `runs/signoff.csv`, then ran the project's own checks (run release_1.0 in `runs/`). It gave SIGNOFF PASS with 30 checks passed (not applicable: frozen, antenna, rebuilt, levels), the record check passing on all 24 figures, and every own check passing. The final DEF equals that of run signoff_03, so the figures below are the release's.

What the release closes:

- The base layout signs off with no patch: the ECO stage finds nothing to mend and writes the routed layout unchanged. The reset bypass is built from kit cells, and the layout constraints time removal at the reset synchronizer clears (runs closure_01 and signoff_03).
- The outline is fixed in the flow settings at 247.428 x 155.453 um, inside the locked bounds of 38,400 to 38,500 um2.
- The scan chains are reordered by clock leaf after the tree: hold buffers fell from 5,171 to 2,882, and those on scan inputs from 3,821 to 440.
- The hand-off views build and read back (`make views`, `make views-check`).
- The report-bound assertion and the own checks are seen failing on planted faults, and the register write across a core reset is checked exactly (run bench_02).

What stays open is listed under Open items below.

## Releases 1.0 and 1.1

The interpolator's coefficient rows 1, 2, 14 and 15 now sum to 64 in the design itself, so every drift phase adds a fragment with the same gain, and the `unity_gain` model test and bench case are ordinary tests. Release 1.1 put that table into release 1.0's routed layout by a functional ECO: 23 cells added and 12 removed, with no other cell moved and the clock tree, pins and outline kept (run eco_gain_01). The ECO scripts stay in `flow/` (`eco_plan.py`, `eco_netlist.py`, `eco_patch.tcl`) for the next change of that kind.

**Releases 1.0 and 1.1 both build from commit f111d26.** From a clean checkout of it with `build/` linked to an empty folder, `make signoff SIGNOFF_ARGS=--release` builds release 1.0's layout (`make final`, whose DEF equals that of commit d9430eb), applies the unity-gain patch to a copy of the repository under `build/gain/src`, builds the ECO layout from release 1.0's, and signs off both, then runs the own checks on the ECO layout (run release_1.1). `make signoff` on this commit builds and signs off the current design instead.

## Targets and results

Every figure below names the run that produced it. The designs are flat, so the sign-off's own timing is their flat timing. The figures are those of the layouts of the core reset mend (run signoff_07), with the own checks run on them.

| target (specification) | limit | four lanes | revision 2 | two lanes | speed grade (833 ps) |
|---|---|---|---|---|---|
| setup at SS, func, 943 ps with 28 ps uncertainty and 5% OCV | >= 0 ps | +23.1 ps | +30.0 ps | +30.4 ps | +16.2 ps at 833 ps |
| setup at SS, shift, 10 ns | >= 0 ps | +722 ps | +738 ps | +718 ps | +588 ps |
| hold at FF and SS, func and shift (8 ps uncertainty, 5% OCV) | >= 0 ps | +10.4 ps at FF, +20.1 ps at SS | +10.6, +14.3 ps | +11.7, +16.7 ps | +10.8, +15.9 ps |
| static IR drop per rail, SRAMs at 1.5 mW | <= 2% | 0.54% | 0.49% | 0.50% | 0.45%, SRAMs at 1.7 mW |
| SLVT cells (own count, spares left out) | <= 28% | 6.1% of 68,084 | 6.8% of 67,321 | 5.5% of 56,643 | 6.8% of 68,793 |
| flops behind clock gates | >= 90% | 98.0% | 97.9% | 98.3% | 98.0% |
| idle standard-cell power | <= 15% of full load | 7.7% | 7.3% | 8.6% of its own full load | 8.4% of its own full load |
| two active lanes | <= 60% of four-lane full load | 56.1% | 56.2% | | 56.6% of its own full load |
| two-lane full load (four antennas, same workload case) | <= 60% of four-lane full load | | | 12.50 mW, 62.7% of 19.93 mW, missed | |
| first-path report after the final fragment's last tap | <= 850 cycles, 1,400 with two lanes | 373 (workload), 559 (worst bench case) | 373, 559 | 909, 1,095 | 373, 559 |
| sustained fragment period | <= 700 cycles, 1,400 with two lanes | 642 | 642 | 1,178 | 642 |
| synthesized cells | <= 100,000 and 98,000 | 62,763 | 61,867 | 51,248 | 63,990 |
| router and DRC violations, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean |
| RTL line and branch coverage | >= 90% | 99.9%, 99.7% | 99.9%, 99.7% | 99.9%, 99.7% | 99.9%, 99.7% |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 26, 18 (25 by the bench alone) | 26, 18 (25) | 26, 18 (25) | 26, 18 (25) |
| die, utilization at the floorplan | 1.6:1, 54% | 247.4 x 155.5 um, 54% | the four-lane outline | 236.9 x 148.9 um, 54% | the four-lane outline |

The four-lane block's idle figure is against the four-lane full load, as the specification asks. The two-lane build's and the speed grade's are held against their own full load, which for the two-lane build is stricter.

## Open items

- **Release bars: mutants caught by the bench alone, 25 of 30 against 26** (run signoff_07, every level). The sign-off passes with 26 of 30, because mutant 28 (antenna 3's output gate with its mask term stuck at one) is caught only by the gating top, which watches clock gates from inside and does not count at a release. The core reset mend added mutant 25 (`u_port_release.test_mode` stuck at 0 at the kit inverter's input), which changes no output: `port_q` is cleared by the pin, so `(test_mode & pin) | port_q` equals the bypass mux in every reachable state, but the sign-off's proof cuts kit cells out. The other three survivors of every level change no output either: 24 flips bit 11 of a value compared with -32768, which only bits 15 and above decide; 6 lets the pending final flag follow the fragment count between a fragment's end and its pass, which the pacing never lets change; 18 keeps lane 0's oldest window taps from loading in reset, and the window is refilled before use. No bench can catch them, and the design and the draw stay as they are, so these layouts cannot pass the release bars and are not a release.
- **Two-lane full load: 62.7% of the four-lane full load (12.50 mW against 19.93 mW), against 60%** (run signoff_07; 63.0% in release 1.6, 63.5% in release 1.4). Three attempts were made (run lanes2_02): branches open while busy (64.9%), lane 1 and accumulators 1 to 3 by pass (65.7%), and every lane, accumulator and the estimator by pass or run (63.2%). The work scales with the longer workload window by 0.586, and the trees above the stage gates of the shared units, the ungated flops and the fragment buffer's SRAM clocks run in every cycle. The item stands in `signoff/pending`, and the own power check prints it as open.
- **Hold-buffer repeatability: 1,375 on the release 1.4 layout against 864 on a second four-lane placement, 37% apart against 20%** (run clock_tree_01). Release 1.5 has 1,465 on the four-lane base, 128 of them from the repair on the extracted layout, and the speed grade's layout 740 (run fast_01). The register copies between gates carry the spread, because the tree builder's branch offsets fall differently on each placement. The item stands in `signoff/pending`; the layouts of run signoff_07 were not counted.
- **clk_core insertion at SS against the aim of 420 ps: four lanes 286 to 447 ps, two lanes 324 to 475 ps** (own clock report, run signoff_07; 298 to 422 and 342 to 425 ps in release 1.6). Revision 2 (255 to 384 ps) and the speed grade (273 to 395 ps) meet it. The cause of the four-lane block's later branches was not looked into.
- Static IR is fed over all M9 straps of each block; the chip's bump pitch is not modelled.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests and the unit testbenches (among them the reset-release bench of the whole four-lane top), lays out the revision 2 copy and runs its model tests and bench case, then for each of the three levels, side by side on five cores each, the sign-off's function checks (`signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants`), the layout through global placement with its constraint checks, the equivalence check of that netlist against the RTL, the early sign-off on the placed DEF, and the floorplan and scan check on the legalized placement. On a clean clone of commit bf9662e with an empty HOME and nothing else running it passed in 18 minutes (1,082 s). The model tests, unit benches and the revision 2 copy took the first 2 minutes, and the three levels the other 16, of which the sign-off's function checks took about 9 (mutants alone 8 to 9 minutes a level) and the layout through global placement with its checks the rest. On the machine that made the release 1.6 run, a clean clone of commit ea3ec7b with an empty HOME passed in 12 minutes (717 s): about 1.5 minutes before the three levels and 10.5 for them. A clean clone of commit 09c307c, with the reset-release bench, passed in 11 minutes (666 s) on the machine of run signoff_07.

Every target works on one level, chosen by `LEVEL=rfc` (the default, four lanes), `LEVEL=rfc_lanes2` or `LEVEL=rfc_fast`; `make signoff` covers the three and revision 2.

| target | what it builds |
|---|---|
| `make synth` | the synthesized netlist |
| `make place` | floorplan, SRAM placement, power grid, scan swap and stitching, placement with repair |
| `make final` | clock tree, routing, fill, extraction and the GDS |
| `make eco` | the scripted ECO stage on the final layout, the layout that is signed off |
| `make views` | the hand-off views of the level, named after its top: GDS, LEF, SS and FF Liberty, scan-inserted netlist with its chains, SPEF, SDC by mode, port budget comparison |
| `make views-check` | reads the views back together and fails if any will not read or link, or if their slack strays from the sign-off's by more than 2 ps |
| `make own-checks` | the project's own checks on the signed-off layout of the level |
| `make rev2-layout` | revision 2 of the four-lane block, from the patched copy's netlist, with the four-lane flow to its ECO stage |
| `make signoff` | the three levels to GDS with their ECO stages and revision 2, the four sign-off runs side by side, the own checks of each and a summary of every verdict (`build/signoff/summary.txt`) |

Each step restarts from the stage whose inputs changed. `build/` holds every result and is not committed.

## Tools

The flow needs the machine's `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Python 3 with NumPy and pytest, and the synthesis, place-and-route, simulation and equivalence tools listed with their versions in `tools/README.rst`, which also says which tool runs each step.

## Repository

| folder | contents |
|---|---|
| `doc/` | the block plan (`plan.rst`), the interface specification (`interface.rst`), the design review (`design_review.rst`) and the integration notes (`integration.rst`) |
| `model/` | the bit-exact reference model and the generator of the test cases |
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench, its test plan and the SRAM simulation model |
| `tests/` | the model's tests, the unit testbenches and the generated cases |
| `constraints/` | the SDC by mode |
| `flow/` | the flow settings of each level (`config.mk`, `lanes2.mk`, `fast.mk`, shared `common.mk`) and the floorplan, spare cell, power grid, scan, clock tree, ECO and metal ECO scripts |
| `eco/` | revision 2 as a patch of the RTL, model, testbench and interface specification, its make include, and its logic difference as a plan of spare gates for the metal ECO of release 1.5 |
| `scripts/` | the project's own checks: scan shift, four-state reset, SLVT share, clock gating, power ratios and breakdown, clock report, floorplan, view scripts |
| `signoff/` | the locked limits and sign-off configuration of each level, and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
