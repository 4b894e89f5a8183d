include = "signoff/rfc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/rfc_top.v"
def = "build/flow/orfs/results/asap7/rfc/base/6_final.def"
gds = "build/flow/orfs/results/asap7/rfc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
