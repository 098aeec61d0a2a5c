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

# the analysis figures of 5 mW and 2 mW per macro, scaled with the clock
# from 800 to 900 MHz
[power]
macro_mw.fakeram_256x128 = 5.625
macro_mw.fakeregfile_128x64 = 2.25
macro_mw.fakeregfile_64x64 = 2.25
macro_mw.fakeram7_256x32 = 2.25

# the faster speed grade: core clock 900 MHz, fabric clock unchanged
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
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

# core-clock port budgets keep the base's share of the period
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_pct = [0.0, 44.0]
output_pct = [0.0, 44.0]

[[timing.port]]
name = ["qm_*"]
modes = ["func"]
input_pct = [0.0, 52.0]
output_pct = [0.0, 52.0]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# 256 bits a cycle at 900 MHz
[[goal]]
figure = "bench_ingress_gbps"
min = 230.4

[[goal]]
figure = "bench_readout_gbps"
min = 230.4

[[goal]]
figure = "bench_meta_mpps"
min = 900.0

[[goal]]
figure = "bench_desc_latency_cycles"
max = 7

# the base's outline: chip integration holds the footprint
[[goal]]
figure = "die_area_um2"
max = 62100
