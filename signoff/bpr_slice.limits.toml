# Runner-BPR slice partition: limits from the specification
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
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# 781.25 M cells/s plus 15% speedup is 898.4 M decisions/s, 99.83% of 900 MHz cycles
[[goal]]
figure = "bench_admit_rate_pct"
min = 99.83

[[goal]]
figure = "bench_admit_latency_cycles"
max = 8

# Outline fixed at RTL freeze (52% start utilization)
[[goal]]
figure = "die_area_um2"
max = 7891
