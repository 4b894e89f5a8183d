include = "signoff/rfc.limits.toml"
design = "build/gain_design/design.json"

# The design is the repository copy with the unity-gain patch (make gain-source), and the
# layout the release layout with its ECO stage.
[files]
synth = "build/gain/synth/rfc_top.v"
def = "build/flow/orfs/results/asap7/rfc/gain/6_final.def"
gds = "build/flow/orfs/results/asap7/rfc/gain/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Scan data in functional mode is timed like the east edge, where the tester's pads sit.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["cor_drift[0]", "cor_drift[1]", "cor_drift[2]"]
reason = "the interpolator's fraction ((D & 255) + 8) >> 4 and the lag (Dp + 128) >>> 8 never depend on bits 2:0 of the predicted drift (Pika-RFC block plan, Applied phase and delay and Interpolator)"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test_mode takes the reset synchronizers out in scan, so the reset pins act directly"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.stage1", "u_rst_core.stage2", "u_rst_port.stage1", "u_rst_port.stage2"]
modes = ["func"]
reason = "the core reset asserts at once and releases through two flops of clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_rst_cfg.stage1", "u_rst_cfg.stage2"]
modes = ["func"]
reason = "the register port reset asserts at once and releases through two flops of clk_cfg"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.req_level", "u_regs.ack_level"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.p_write", "u_cfg.p_addr", "u_cfg.p_wdata", "u_regs.rdata_hold"]
reason = "payload and read data are held while the request or acknowledge level is high and sampled only behind its synchronizer"

# FAULTS
# The design reads the RTL of the patched copy, so the late report is planted there.
[[fault]]
name = "late_report"
patch = "tests/faults/late_report_gain.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "crossed_scan_chains"
build = "python3 tests/faults/scan_netlist.py swap-si build/flow/orfs/results/asap7/rfc/gain/6_final.v"
command = "make scan-shift RESULTS=build/flow/orfs/results/asap7/rfc/gain"
says = "reaches scan_in"
needs = ["build/flow/orfs/results/asap7/rfc/gain/6_final.v"]

[[fault]]
name = "scan_enable_held_low"
build = "python3 tests/faults/scan_netlist.py hold-se build/flow/orfs/results/asap7/rfc/gain/6_final.v"
command = "make scan-shift RESULTS=build/flow/orfs/results/asap7/rfc/gain"
says = "SCAN SHIFT FAIL"
needs = ["build/flow/orfs/results/asap7/rfc/gain/6_final.v"]

[[fault]]
name = "ungated_lane_bank"
build = "python3 tests/faults/ungate_bank.py build/flow/orfs/results/asap7/rfc/gain/6_final.def u_lane3. u_acc3."
command = "make gated-flops RESULTS=build/flow/orfs/results/asap7/rfc/gain"
says = "below 90%"
needs = ["build/flow/orfs/results/asap7/rfc/gain/6_final.def"]

# GATING BENCH
# The bench stays at the ports, so the clock gates of masked antennas are watched from a
# second top around it, by hierarchical reference. It reads the copy's case files, because the
# two_lane outputs change with the coefficients.
[[extra_bench]]
top = "rfc_gating_tb"
files = ["build/gain/src/tb/rfc_tb.sv", "build/gain/src/tb/rfc_gating_tb.sv"]
defines = { RFC_CASE_DIR = '"build/gain/src/tests/cases"' }
timescale = "1ns/1ps"
plusargs = ["+test=two_lane"]

# LAYOUT
# The ECO starts from release 1.0's final layout. Only the gates of the old coefficient
# table that drive nothing once the coefficient registers take the new logic are removed.
[frozen]
start = "build/flow/orfs/results/asap7/rfc/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_seq._434_", "u_seq._445_", "u_seq._452_", "u_seq._453_", "u_seq._454_", "u_seq._457_",
  "u_seq._458_", "u_seq._476_", "u_seq._477_", "u_seq._483_", "u_seq._484_", "u_seq._485_"]
reason = "gates of the old coefficient table that the unity-gain ECO leaves without a load"

# ECO BOUNDS
# Synthesis gives the 18 coefficient registers whose next state changes 44 cells from the
# new table and 46 from the old. The ECO may add and remove no more. Rerouting may reach
# twice the 59 nets whose pins change, for neighbours that the router rips up.
[[goal]]
figure = "cells_added"
max = 44

[[goal]]
figure = "cells_removed"
max = 46

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 118
