include = "signoff/thurso_rbu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/thurso_rbu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/thurso_rbu/base/6_final.odb"
gds = "build/flow/results/asap7/thurso_rbu/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Scan chain ends are timed in func too, at the core ports' budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
