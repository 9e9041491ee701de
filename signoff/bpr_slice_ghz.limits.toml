# Runner-BPR slice partition, 1.0 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_256x32 = 3.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[goal]]
figure = "bench_admit_rate_pct"
min = 99.0

[[goal]]
figure = "bench_admit_latency_cycles"
max = 8

# One admission and one release per slice per cycle at 1.0 GHz, in millions a second
[[goal]]
figure = "admit_mcells_per_s"
value = "bench_admit_rate_pct * 10.0 / period_ns"
min = 990

[[goal]]
figure = "release_mcells_per_s"
value = "bench_release_rate_pct * 10.0 / period_ns"
min = 990

# Outline of release 1.0 (52% start utilization)
[[goal]]
figure = "die_area_um2"
max = 7891
