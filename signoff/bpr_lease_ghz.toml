include = "signoff/bpr_lease_ghz.limits.toml"
design = "designs/bpr_lease_ghz.json"

[files]
synth = "build/bpr_lease/synth/bpr_lease.v"
def = "build/bpr_lease/final.def"
gds = "build/bpr_lease/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpr_lease_ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpr_lease.shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["models/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/macros/fakeram7_64x28.v"]

# Used by the rest of the die in the top's bench
[[macro]]
name = "fakeregfile_128x64"
model = ["models/macros/fakeregfile_128x64.v"]

# Used by the rest of the die in the top's bench
[[macro]]
name = "fakeram7_256x32"
model = ["models/macros/fakeram7_256x32.v"]

# Used by the rest of the die in the top's bench
[[macro]]
name = "fakeregfile_64x64"
model = ["models/macros/fakeregfile_64x64.v"]

# The link's report flit carries type, die, pool and a free level in 18 bits; the
# bits between them are zero by format. A message that reaches the lease is addressed
# to it, so its destination field is not read.
[[allow]]
what = "unread_input"
names = ["gw_rx_flit[18]", "gw_rx_flit[19]", "gw_rx_flit[20]", "gw_rx_flit[21]", "gw_rx_flit[22]", "gw_rx_flit[23]", "gw_rx_flit[24]", "gw_rx_flit[25]", "gw_rx_flit[26]", "gw_rx_flit[27]", "gw_rx_flit[28]", "gw_rx_flit[29]", "gw_rx_flit[30]", "gw_rx_flit[31]", "gw_rx_flit[32]", "gw_rx_flit[33]", "gw_rx_flit[34]", "gw_rx_flit[35]", "gw_rx_flit[36]", "gw_rx_flit[37]", "gw_rx_flit[38]", "gw_rx_flit[39]", "gw_rx_flit[40]", "gw_rx_flit[41]", "gw_rx_flit[42]", "gw_rx_flit[43]", "gw_rx_flit[44]", "gw_rx_flit[45]", "gw_rx_flit[46]", "gw_rx_flit[47]", "gw_rx_flit[48]", "gw_rx_flit[49]", "gw_rx_flit[50]", "gw_rx_flit[51]", "ring_rx_msg[36]", "ring_rx_msg[37]", "ring_rx_msg[38]"]
reason = "bits that the report flit and the ring message formats leave unused"

# Scan is stitched after placement, so the RTL carries the ports alone
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
