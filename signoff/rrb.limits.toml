kind = "block"
kit = "asap7"
# planned size from the requirements; the size check allows 1.5 times it,
# 78,000 cells
cells = 52000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram7_256x32 = 2.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["qm_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[goal]]
figure = "bench_ingress_gbps"
min = 204.8

[[goal]]
figure = "bench_meta_mpps"
min = 800.0

[[goal]]
figure = "bench_desc_latency_cycles"
max = 7

# outline of the frozen RTL at the starting utilization of 52%
[[goal]]
figure = "die_area_um2"
max = 62100
