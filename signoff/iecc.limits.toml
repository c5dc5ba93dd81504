kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram7_64x256 = 2.0
fakeram_256x64 = 2.0
fakeram7_64x28 = 0.4

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["clk", "reg_clk"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "sch_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_read_gbps"
min = 35.2

[[goal]]
figure = "bench_write_gbps"
min = 35.2

[[goal]]
figure = "bench_remap_latency_cycles"
max = 5

# outline at RTL freeze: 134.730 x 267.300 um, 52% starting utilization on a 2:1 rectangle
[[goal]]
figure = "die_area_um2"
max = 36014
