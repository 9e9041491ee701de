include = "signoff/bpr_slice.limits.toml"
design = "designs/bpr_slice.json"

[files]
synth = "build/bpr_slice/synth/bpr_slice.v"
def = "build/bpr_slice/final.def"
gds = "build/bpr_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpr_slice.func.sdc"]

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

# Scan is stitched after placement, so the RTL carries the ports alone
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
