include = "signoff/bpr_slice_b.limits.toml"
design = "designs/bpr_slice_b.json"

[files]
synth = "build/bpr_slice_b/synth/bpr_slice.v"
def = "build/bpr_slice_b/final.def"
gds = "build/bpr_slice_b/final.gds"

# Stepping B is an ECO on the routed base. Its clock tree, macros, pins and outline stay
# as they are, and every other cell keeps its place unless it is listed here.
[frozen]
start = "build/bpr_slice/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  # flops that stepping B adds to clock leaves, and the two that it retires
  "u_decision.selected_lowered$_SDFF_PP0_", "u_lease_agent.revoke_a3$_SDFF_PP0_",
  "u_lease_agent.reclaim_a3$_SDFF_PP0_", "u_lease_agent.return_lowers_a3$_SDFF_PP0_",
  # gates that the patched netlist no longer needs
  "_21636_", "_21641_", "_21647_", "_21653_", "_21659_", "_21665_", "_21685_", "_21692_",
  "_21693_", "_21765_", "_21766_", "_21798_", "_21799_", "_21813_", "_21814_", "_21816_",
  "_21817_", "_21819_", "_21820_", "_21821_", "_21824_", "_21973_", "_21974_", "_21975_",
  "_23419_", "_23429_", "_23431_", "_23432_", "_23458_", "_23459_", "_24265_", "_24270_",
  "_24283_", "_24288_", "_35490_", "_35504_", "_35505_", "_35506_", "_35519_", "_35520_",
  "rebuffer1199",
  # cells that the repair on extracted wires resizes or shifts to make room
  "_20730_", "_21010_", "_22439_", "_22713_", "_24287_", "_35459_",
]
reason = "Stepping B adds two flops and retires two, which changes the sinks of their clock leaves but no clock cell. The gates that the patched netlist no longer needs are removed, and the repair on extracted wires shifts six cells, three of them resized, to make room."


# Two runs are named after the workload; the plain one gives the activity for power,
# as in the base.
[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/bpr_slice_b.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpr_slice.shift.sdc"]

# Partition budgets: the top's admission and release budgets plus 60 ps for the
# top's port buffer and rim wiring, and 40% of the period for each channel stage
[[timing.port]]
name = "adm_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.51]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.51]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeregfile_128x64"
model = ["models/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/macros/fakeram7_256x32.v"]

# Used by the rest of the die in the top's bench
[[macro]]
name = "fakeram_256x64"
model = ["models/macros/fakeram_256x64.v"]

# Used by the rest of the die in the top's bench
[[macro]]
name = "fakeram7_64x28"
model = ["models/macros/fakeram7_64x28.v"]

# Used by the rest of the die in the top's bench
[[macro]]
name = "fakeregfile_64x64"
model = ["models/macros/fakeregfile_64x64.v"]

# Messages that reach a slice come from the lease engine and are addressed to it, and
# only REPORT carries a value, so a slice reads neither the value nor the source and
# destination fields.
[[allow]]
what = "unread_input"
names = ["ring_rx_msg[0]", "ring_rx_msg[1]", "ring_rx_msg[2]", "ring_rx_msg[3]", "ring_rx_msg[4]", "ring_rx_msg[5]", "ring_rx_msg[6]", "ring_rx_msg[7]", "ring_rx_msg[8]", "ring_rx_msg[9]", "ring_rx_msg[10]", "ring_rx_msg[11]", "ring_rx_msg[12]", "ring_rx_msg[13]", "ring_rx_msg[14]", "ring_rx_msg[15]", "ring_rx_msg[16]", "ring_rx_msg[17]", "ring_rx_msg[18]", "ring_rx_msg[33]", "ring_rx_msg[34]", "ring_rx_msg[35]", "ring_rx_msg[36]", "ring_rx_msg[37]", "ring_rx_msg[38]"]
reason = "fields of the ring message that no message to a slice uses"

# Scan is stitched after placement, so the RTL carries the ports alone
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ECO size
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
