# Pika-RFC

Pika-RFC is the ranging fragment combiner of an 802.15.4ab UWB transceiver. In multi-millisecond ranging it takes the partial channel impulse responses (512 complex taps for each of four antennas) that the correlator delivers for each fragment of a session, aligns every fragment to the running sum in delay and phase, accumulates the fragments in one SRAM per antenna, and then streams the combined CIR east and reports the first path. It is one flat ASAP7 hard macro closed at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, with eight 256x128 single-port SRAMs and about 61,000 synthesized cells.

![Routed layout](doc/layout.png)

The routed block is 248.0 x 155.8 um. The SRAMs stand in one row across the middle in face-to-face pairs, ingest sits in the west column, the output and detector in the east column, and the lanes in the strips above and below the row (run route_01).

## Targets and results

The last whole sign-off run (`make signoff`, run signoff_02 in `runs/`) gave SIGNOFF PASS in both modes at SS, TT and FF, on the routed layout after its ECO stage. The project's own checks for the targets that the sign-off command does not measure ran on the same layout (run checks_01 and the clock report of signoff_02). Open items, if any, stand in `signoff/pending`. Each figure below names the run that produced it. The design is flat, so the sign-off's own timing is its flat timing. The RTL is frozen at commit cf7d881 with the die at 247.4 x 155.5 um.

| target (specification) | limit | measured | run |
|---|---|---|---|
| setup at SS, func, 943 ps with 28 ps uncertainty and 5% OCV | >= 0 ps | +18.6 ps | signoff_02 |
| setup at SS, shift, 10 ns | >= 0 ps | +708 ps | signoff_02 |
| hold at FF, func and shift (8 ps uncertainty, 5% OCV) | >= 0 ps | +7.8 ps | signoff_02 |
| hold at SS, func and shift | >= 0 ps | +26.4 ps | signoff_02 |
| SLVT cells | <= 28% | 6.4% | checks_01 |
| static IR drop per rail, SRAMs at 1.5 mW | <= 2% | 0.50% (3.5 mV) | signoff_02 |
| idle standard-cell power against four-lane full load | <= 15% | 10.6% | checks_01 |
| two active lanes against four-lane full load | <= 60% | 59.2% | checks_01 |
| flops behind clock gates | >= 90% | 97.2% | checks_01 |
| first-path report after the final fragment's last tap | <= 850 cycles | 373 (workload), 559 (worst bench case) | signoff_02 (bench) |
| sustained fragment period at four lanes | <= 700 cycles | 642 | signoff_02 (bench) |
| synthesized cells (planned 50,000, locked ceiling 100,000) | <= 100,000 | 62,300 | signoff_02 |
| router and DRC violations, LVS | none | 0, 0, clean | signoff_02 |
| RTL line and branch coverage | >= 90% | 99.9%, 99.4% | signoff_02 |
| mutants caught (all, control) | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | signoff_02 |
| die, utilization at the floorplan and final | 1.6:1, 54% | 247.4 x 155.5 um, 54%, 58.9% | signoff_02 |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the unit testbenches, the sign-off's function checks (`signoff run signoff/rfc.toml --only lock,design,bench,coverage,mutants`), the layout through global placement with its constraint checks, the equivalence check of that netlist against the RTL, the early sign-off on the placed DEF, and the floorplan and scan check on the legalized placement. It took about 21 minutes on 8 cores from a clean clone.

| target | what it builds |
|---|---|
| `make synth` | the synthesized netlist |
| `make place` | floorplan, SRAM placement, power grid, scan swap and stitching, placement with repair |
| `make final` | clock tree, routing, fill, extraction and the GDS |
| `make views` | the hand-off views: GDS, LEF, SS and FF Liberty, scan-inserted netlist, SPEF, SDC by mode |
| `make signoff` | the whole sign-off run and the project's own checks (`make own-checks`) |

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
| `scripts/` | the project's own checks: scan shift, four-state reset, SLVT share, clock gating, power ratios, clock report, floorplan |
| `signoff/` | the locked limits, the sign-off configuration and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
