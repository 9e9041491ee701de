# Runner-BPR top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 3.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "clk_d2d"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# admission, south edge
[[timing.port]]
name = "adm_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# release, north edge
[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# die-to-die link, west edge
[[timing.port]]
name = "d2d_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# register port, east edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan ports under the tester's shift clock
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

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
max = 57684
