include = "signoff/rfc.limits.toml"
design = "build/rev2_design/design.json"

# The design is the repository copy with the revision 2 patch (make rev2-source), laid out
# in full with the four-lane flow (make rev2-layout).
[files]
synth = "build/rev2/synth/rfc_top.v"
def = "build/flow/orfs/results/asap7/rfc/rev2/6_final.def"
gds = "build/flow/orfs/results/asap7/rfc/rev2/6_final.gds"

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
to = ["u_rst_core.stage1", "u_rst_core.stage2", "u_port_release.port_q"]
modes = ["func"]
reason = "the core reset asserts at once and releases through two flops of clk_core, and the port flop, cleared by the same pin, follows the second of them"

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
build = "sh -c 'patch -p1 --fuzz=0 -d build/rev2/src < tests/faults/late_report.patch'"
fails = "bench:run/test=workload"

[[fault]]
name = "crossed_scan_chains"
build = "python3 tests/faults/scan_netlist.py swap-si build/flow/orfs/results/asap7/rfc/rev2/6_final.v"
command = "make scan-shift RESULTS=build/flow/orfs/results/asap7/rfc/rev2"
says = "reaches scan_in"
needs = ["build/flow/orfs/results/asap7/rfc/rev2/6_final.v"]

[[fault]]
name = "scan_enable_held_low"
build = "python3 tests/faults/scan_netlist.py hold-se build/flow/orfs/results/asap7/rfc/rev2/6_final.v"
command = "make scan-shift RESULTS=build/flow/orfs/results/asap7/rfc/rev2"
says = "SCAN SHIFT FAIL"
needs = ["build/flow/orfs/results/asap7/rfc/rev2/6_final.v"]

[[fault]]
name = "ungated_lane_bank"
build = "python3 tests/faults/ungate_bank.py build/flow/orfs/results/asap7/rfc/rev2/6_final.def u_lane3. u_acc3. 'g_antenna[3].'"
command = "make gated-flops RESULTS=build/flow/orfs/results/asap7/rfc/rev2"
says = "below 90%"
needs = ["build/flow/orfs/results/asap7/rfc/rev2/6_final.def"]

# GATING BENCH
# The bench stays at the ports, so the clock gates of masked antennas are watched from a
# second top around it, by hierarchical reference. It runs the copy's bench on the copy's
# case files.
[[extra_bench]]
top = "rfc_gating_tb"
files = ["build/rev2/src/tb/rfc_tb.sv", "build/rev2/src/tb/rfc_gating_tb.sv"]
defines = { RFC_CASE_DIR = '"build/rev2/src/tests/cases"' }
timescale = "1ns/1ps"
plusargs = ["+test=two_lane", "+test=mask_change"]
