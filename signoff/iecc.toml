include = ["signoff/iecc.limits.toml", "signoff/iecc_design.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/iecc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/iecc/eco/6_final.odb"
gds = "build/flow/results/asap7/iecc/eco/6_final.gds"
