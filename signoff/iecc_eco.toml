include = ["signoff/iecc.limits.toml", "signoff/iecc_design.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/iecc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/iecc/eco/6_final.odb"
gds = "build/flow/results/asap7/iecc/eco/6_final.gds"

# The timing ECO resizes cells, adds hold buffers, moves port registers to
# other clock leaves and reroutes the nets that it changed, then swaps
# threshold voltages on the routed result, so placement, the clock leaves
# and the wires may differ from the flow's routed database.
[frozen]
start = "build/flow/results/asap7/iecc/base/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the ECO is a timing repair on the routed database of the flow, and may change nothing but sizes, buffers and the clock leaf of a register"
