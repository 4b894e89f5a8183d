# Pika-RFC

Pika-RFC is the ranging fragment combiner of an 802.15.4ab UWB transceiver. In multi-millisecond ranging it takes the partial channel impulse responses (512 complex taps for each of four antennas) that the correlator delivers for each fragment of a session, aligns every fragment to the running sum in delay and phase, accumulates the fragments in one SRAM per antenna, and then streams the combined CIR east and reports the first path. It is one flat ASAP7 hard macro closed at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, with eight 256x128 single-port SRAMs and about 60,600 synthesized cells.

![Routed layout](doc/layout.png)

The routed block is 247.4 x 155.5 um. The SRAMs stand in one row across the middle in face-to-face pairs, ingest sits in the west column, the output and detector in the east column, and the lanes in the strips above and below the row (run signoff_04).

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

Every figure below names the run that produced it. The design is flat, so the sign-off's own timing is its flat timing. The RTL was frozen at commit cf7d881; the changes since then are the reset bypass, the input buffer gating, the lane-count check, the unity-gain table and the antenna clock gates, each with its reason in `runs/`.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS, func, 943 ps with 28 ps uncertainty and 5% OCV | >= 0 ps | +21.1 ps | signoff_04 |
| setup at SS, shift, 10 ns | >= 0 ps | +733 ps | signoff_04 |
| hold at FF, func and shift (8 ps uncertainty, 5% OCV) | >= 0 ps | +10.2 ps | signoff_04 |
| hold at SS, func and shift | >= 0 ps | +21.3 ps | signoff_04 |
| SLVT cells | <= 28% | 7.3% of 67,898 | signoff_04 (own checks) |
| static IR drop per rail, SRAMs at 1.5 mW | <= 2% | 0.51% (3.6 mV) | signoff_04 |
| idle standard-cell power against four-lane full load | <= 15% | 8.1% | signoff_04 (own checks) |
| two active lanes against four-lane full load | <= 60% | 57.0% | signoff_04 (own checks) |
| flops behind clock gates | >= 90% | 98.0% | signoff_04 (own checks) |
| first-path report after the final fragment's last tap | <= 850 cycles | 373 (workload), 559 (worst bench case) | signoff_04 (bench) |
| sustained fragment period at four lanes | <= 700 cycles | 642 | signoff_04 (bench) |
| synthesized cells (planned 50,000, locked ceiling 100,000) | <= 100,000 | 60,836 | signoff_04 |
| router and DRC violations, LVS | none | 0, 0, clean | signoff_04 |
| RTL line and branch coverage | >= 90% | 99.9%, 99.7% | signoff_04 |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 26 of 30 (27 with the gating watch), 18 of 20 | signoff_04 |
| die, utilization at the floorplan and final | 1.6:1, 54% | 247.4 x 155.5 um, 54%, 58.3% | signoff_04 |

## Open items

- The two-lane ratio is 57.04% against the aim of 57% (the limit is 60%). The layout of release 1.2 has 3,324 hold buffers, of which 2,461 sit between flops under two different gates; a layout of the same design with 2,439 gave 56.3% (run cts_03). The hold buffers cost about 0.17 mW at full load.
- Four-lane standard-cell power is 20.16 mW, 0.23 mW above release 1.1. A layout of the release 1.1 design in the same flow already gives 20.00 mW, and the antenna branches add a gate level for lanes 1 to 3.
- clk_core insertion at SS rose to 365 to 464 ps (434.9 ps mean, own clock report), because lanes and accumulators 1 to 3 sit behind a second gate and the tree is balanced to them. Setup at SS fell from +26.8 to +21.1 ps.
- Hold buffers vary by more than a thousand from one layout to the next of nearly the same netlist (1,693 to 3,324 in run cts_03), and settings that bound the tree's skew raised them. The cause is not found.
- The antenna gates follow the mask snapshot, and the gating watch follows the mask at the port: a watched run that masks an antenna used by the session before it, with the new fragment 0 waiting, would see the gate open in between (design review U7 and the plan, Antenna clocks). The watch's run has no such pair of sessions.
- The SRAM clocks of ACC0, FB0 and FB2 lead their flops by 58, 48 and 52 ps at SS after the tree, short of the planned 60 ps, because no net of their branches arrives nearer. Sign-off slack passes at every corner.
- Static IR is fed over all the block's M9 straps; the chip's bump pitch is not modelled.
- Five mutants survive (three of all, with the gating watch, and two of control). The survivors of earlier releases have their reasons in `tb/README.rst`; this release's list (`build/signoff/rfc/mutants`) was not compared with it.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the unit testbenches, the sign-off's function checks (`signoff run signoff/rfc.toml --only lock,design,bench,coverage,mutants`), the layout through global placement with its constraint checks, the equivalence check of that netlist against the RTL, the early sign-off on the placed DEF, and the floorplan and scan check on the legalized placement. It took about 30 minutes on four cores, beside a release run, from a clean clone of commit 45df0d1 with an empty HOME (run release_1.2).

| target | what it builds |
|---|---|
| `make synth` | the synthesized netlist |
| `make place` | floorplan, SRAM placement, power grid, scan swap and stitching, placement with repair |
| `make final` | clock tree, routing, fill, extraction and the GDS |
| `make views` | the hand-off views: GDS, LEF, SS and FF Liberty, scan-inserted netlist with its chains, SPEF, SDC by mode, port budget comparison |
| `make views-check` | reads the views back together and fails if any will not read or link |
| `make signoff` | the layout to GDS, then the whole sign-off run and the project's own checks (`make own-checks`) |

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
| `flow/` | the flow settings and the floorplan, power grid, scan, clock tree and ECO scripts |
| `scripts/` | the project's own checks: scan shift, four-state reset, SLVT share, clock gating, power ratios and breakdown, clock report, floorplan, view scripts |
| `signoff/` | the locked limits, the sign-off configuration and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
