include = ["signoff/bpr_top_b_ghz.limits.toml", "signoff/bpr_top.power.toml"]
design = "designs/bpr_top_b_ghz.json"
patience = 3

# The base's routed top after its hold ECO, before fill, with the stepping-B slice views.
# The slice's outline, pins and clock pin are frozen, so the top keeps its ports, logic,
# clock tree, placement, pins and outline. Only fill is added, by the final stage.
[frozen]
start = "build/bpr_top/9_eco.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "stepping B changes only the slices' internal admission decision, so the top is taken over from the base"

[files]
synth = "build/bpr_top_b/synth/bpr_top.v"
def = "build/bpr_top_b/final.def"
gds = "build/bpr_top_b/final.gds"


# Two runs are named after the workload; the plain one gives the activity for power,
# as in the base.
[power]
workload = "test=workload,period_ns=0.996"

[[mode]]
name = "func"
sdc = ["constraints/bpr_top_ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpr_top.shift.sdc"]

# Port budgets that the specification's limits leave open
# Scan ports and test_mode get 40% of their chain's clock period in the functional
# mode, as in the partitions, and the tester's 3.0 ns in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"

# Clock and reset pins are driven like every other input.
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_L"

# Functional ports keep their budgets while the tester shifts.
[[timing.port]]
name = "adm_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rel_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "d2d_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeregfile_64x64"
model = ["models/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/macros/fakeram7_64x28.v"]

[[macro]]
name = "bpr_slice"
report = "build/signoff/bpr_slice_b_ghz/report.json"
lef = "build/bpr_slice_b/abstract/bpr_slice.lef"
gds = "build/bpr_slice_b/final.gds"
lib = { slow = "build/bpr_slice_b/abstract/bpr_slice_slow.lib", fast = "build/bpr_slice_b/abstract/bpr_slice_fast.lib", typical = "build/bpr_slice_b/abstract/bpr_slice_typical.lib" }

[[macro]]
name = "bpr_lease"
report = "build/signoff/bpr_lease_ghz/report.json"
lef = "build/bpr_lease/abstract/bpr_lease.lef"
gds = "build/bpr_lease/final.gds"
lib = { slow = "build/bpr_lease/abstract/bpr_lease_slow.lib", fast = "build/bpr_lease/abstract/bpr_lease_fast.lib", typical = "build/bpr_lease/abstract/bpr_lease_typical.lib" }

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_gateway.link_up_q", "u_gateway.u_rx_fifo.read_gray_q", "u_gateway.u_rx_fifo.write_gray_q", "u_gateway.u_tx_fifo.read_gray_q", "u_gateway.u_tx_fifo.write_gray_q", "u_reg_port.done_q", "u_reg_port.req_q"]
reason = "Gray pointers of the two link FIFOs, the link-up level and the register port's request and done levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_gateway_n", "rst_d2d_stage_q", "rst_reg_stage_q"]
reason = "each domain's synchronized reset enters the other side of the gateway and the register port through a two-flop synchronizer, so that both halves of a FIFO reset together"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata_core_q", "u_reg_port.write_q", "u_reg_port.wdata_q", "u_reg_port.addr_q"]
reason = "held by the four-phase handshake and sampled only when the synchronized request or done level rises"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q", "rst_core_stage_q"]
stages = 3
reason = "the core reset pin, asserted asynchronously and released through its synchronizer and one more stage before it fans out"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_d2d_n"]
to = ["u_d2d_reset_sync.stage1_q", "u_d2d_reset_sync.stage2_q"]
reason = "the link reset pin, asserted asynchronously and released through its synchronizer, whose only load is one more stage before it fans out"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.stage1_q", "u_reg_reset_sync.stage2_q"]
reason = "the register port reset pin, asserted asynchronously and released through its synchronizer, whose only load is one more stage before it fans out"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
reason = "shift data, which every scan flop ignores while scan_en is held at 0 in functional mode"

# Scan is stitched after placement, so the RTL carries the ports alone
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

