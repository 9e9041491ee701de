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

[[macro]]
name = "fakeregfile_128x64"
model = ["models/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/macros/fakeram7_256x32.v"]

# Scan is stitched after placement, so the RTL carries the ports alone
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
