include = "signoff/bpr_top.limits.toml"
design = "designs/bpr_top.json"
patience = 3

[files]
synth = "build/bpr_top/synth/bpr_top.v"
def = "build/bpr_top/final.def"
gds = "build/bpr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpr_top.shift.sdc"]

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
lef = "build/bpr_slice/abstract/bpr_slice.lef"
gds = "build/bpr_slice/final.gds"
lib = { slow = "build/bpr_slice/abstract/bpr_slice_slow.lib", fast = "build/bpr_slice/abstract/bpr_slice_fast.lib", typical = "build/bpr_slice/abstract/bpr_slice_typical.lib" }

[[macro]]
name = "bpr_lease"
lef = "build/bpr_lease/abstract/bpr_lease.lef"
gds = "build/bpr_lease/final.gds"
lib = { slow = "build/bpr_lease/abstract/bpr_lease_slow.lib", fast = "build/bpr_lease/abstract/bpr_lease_fast.lib", typical = "build/bpr_lease/abstract/bpr_lease_typical.lib" }

# Scan is stitched after placement, so the RTL carries the ports alone
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
