include = "signoff/iecc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/iecc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/iecc/base/6_final.odb"
gds = "build/flow/results/asap7/iecc/base/6_final.gds"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/iecc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iecc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# unfixed designs of the review's findings, which the bench must catch
[[fault]]
patch = "tests/faults/gate_without_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ack_cleared_by_core_reset.patch"
fails = "bench"
