# Pika-RFC

Pika-RFC is the ranging fragment combiner of an 802.15.4ab UWB transceiver. In multi-millisecond ranging it takes the partial channel impulse responses (512 complex taps for each of four antennas) that the correlator delivers for each fragment of a session, aligns every fragment to the running sum in delay and phase, accumulates the fragments in one SRAM per antenna, and then streams the combined CIR east and reports the first path. It is one flat ASAP7 hard macro closed at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, with eight 256x128 single-port SRAMs and about 60,600 synthesized cells.

![Routed layout](doc/layout.png)

The routed block is 247.4 x 155.5 um. The SRAMs stand in one row across the middle in face-to-face pairs, ingest sits in the west column, the output and detector in the east column, and the lanes in the strips above and below the row (run closure_02).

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

Every figure below names the run that produced it. The design is flat, so the sign-off's own timing is its flat timing. The RTL was frozen at commit cf7d881; the changes since then are the reset bypass, the input buffer gating and the lane-count check, each with its reason in `runs/`.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS, func, 943 ps with 28 ps uncertainty and 5% OCV | >= 0 ps | +26.8 ps | signoff_03 |
| setup at SS, shift, 10 ns | >= 0 ps | +743 ps | signoff_03 |
| hold at FF, func and shift (8 ps uncertainty, 5% OCV) | >= 0 ps | +14.0 ps | signoff_03 |
| hold at SS, func and shift | >= 0 ps | +17.0 ps | signoff_03 |
| SLVT cells | <= 28% | 6.4% | signoff_03 (own checks) |
| static IR drop per rail, SRAMs at 1.5 mW | <= 2% | 0.52% (3.6 mV) | signoff_03 |
| idle standard-cell power against four-lane full load | <= 15% | 11.3% | signoff_03 (own checks) |
| two active lanes against four-lane full load | <= 60% | 59.0% | signoff_03 (own checks) |
| flops behind clock gates | >= 90% | 97.2% | signoff_03 (own checks) |
| first-path report after the final fragment's last tap | <= 850 cycles | 373 (workload), 559 (worst bench case) | signoff_03 (bench) |
| sustained fragment period at four lanes | <= 700 cycles | 642 | signoff_03 (bench) |
| synthesized cells (planned 50,000, locked ceiling 100,000) | <= 100,000 | 60,590 | signoff_03 |
| router and DRC violations, LVS | none | 0, 0, clean | signoff_03 |
| RTL line and branch coverage | >= 90% | 99.9%, 99.7% | signoff_03 |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 26 of 30 (27 with the gating watch), 18 of 20 | release_1.0 (signoff_03) |
| die, utilization at the floorplan and final | 1.6:1, 54% | 247.4 x 155.5 um, 54%, 58.3% | signoff_03 |

## Open items

- The two-lane power ratio is 59.0% against 60%, one point of margin where three were aimed at. The masked antennas draw about 0.2 mW; the rest is the clock tree above the gates, the two active lanes and the shared units (`runs/power_01.rst`).
- Hold buffers vary by several hundred from one layout to the next (2,104 and 2,882 in runs closure_01 and closure_02).
- Static IR is fed over all the block's M9 straps; the chip's bump pitch is not modelled.
- Five mutant survivors are reachable by no port-level test, with the reasons in `tb/README.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the unit testbenches, the sign-off's function checks (`signoff run signoff/rfc.toml --only lock,design,bench,coverage,mutants`), the layout through global placement with its constraint checks, the equivalence check of that netlist against the RTL, the early sign-off on the placed DEF, and the floorplan and scan check on the legalized placement. It took 18 minutes on 8 cores from a clean clone of the release commit.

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
