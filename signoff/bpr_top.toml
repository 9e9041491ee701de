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

# Bump feed points: each bump feeds its net along the M9 straps under its pad, as the
# power grid stage places them, with one line for each strap under a pad.
[power]
sources.VDD = [
  ["M9", 15.002, 2.140], ["M9", 15.002, 4.140], ["M9", 15.002, 6.140], ["M9", 15.002, 8.140], ["M9", 15.002, 10.140], ["M9", 15.002, 12.140], ["M9", 15.002, 14.140], ["M9", 15.002, 16.140],
  ["M9", 55.002, 2.140], ["M9", 55.002, 4.140], ["M9", 55.002, 6.140], ["M9", 55.002, 8.140], ["M9", 55.002, 10.140], ["M9", 55.002, 12.140], ["M9", 55.002, 14.140], ["M9", 55.002, 16.140],
  ["M9", 95.002, 2.140], ["M9", 95.002, 4.140], ["M9", 95.002, 6.140], ["M9", 95.002, 8.140], ["M9", 95.002, 10.140], ["M9", 95.002, 12.140], ["M9", 95.002, 14.140], ["M9", 95.002, 16.140],
  ["M9", 135.002, 2.140], ["M9", 135.002, 4.140], ["M9", 135.002, 6.140], ["M9", 135.002, 8.140], ["M9", 135.002, 10.140], ["M9", 135.002, 12.140], ["M9", 135.002, 14.140], ["M9", 135.002, 16.140],
  ["M9", 175.002, 2.140], ["M9", 175.002, 4.140], ["M9", 175.002, 6.140], ["M9", 175.002, 8.140], ["M9", 175.002, 10.140], ["M9", 175.002, 12.140], ["M9", 175.002, 14.140], ["M9", 175.002, 16.140],
  ["M9", 215.002, 2.140], ["M9", 215.002, 4.140], ["M9", 215.002, 6.140], ["M9", 215.002, 8.140], ["M9", 215.002, 10.140], ["M9", 215.002, 12.140], ["M9", 215.002, 14.140], ["M9", 215.002, 16.140],
  ["M9", 255.002, 2.140], ["M9", 255.002, 4.140], ["M9", 255.002, 6.140], ["M9", 255.002, 8.140], ["M9", 255.002, 10.140], ["M9", 255.002, 12.140], ["M9", 255.002, 14.140], ["M9", 255.002, 16.140],
  ["M9", 295.002, 2.140], ["M9", 295.002, 4.140], ["M9", 295.002, 6.140], ["M9", 295.002, 8.140], ["M9", 295.002, 10.140], ["M9", 295.002, 12.140], ["M9", 295.002, 14.140], ["M9", 295.002, 16.140],
  ["M9", 335.002, 2.140], ["M9", 335.002, 4.140], ["M9", 335.002, 6.140], ["M9", 335.002, 8.140], ["M9", 335.002, 10.140], ["M9", 335.002, 12.140], ["M9", 335.002, 14.140], ["M9", 335.002, 16.140],
  ["M9", 375.002, 2.140], ["M9", 375.002, 4.140], ["M9", 375.002, 6.140], ["M9", 375.002, 8.140], ["M9", 375.002, 10.140], ["M9", 375.002, 12.140], ["M9", 375.002, 14.140], ["M9", 375.002, 16.140],
  ["M9", 415.002, 2.140], ["M9", 415.002, 4.140], ["M9", 415.002, 6.140], ["M9", 415.002, 8.140], ["M9", 415.002, 10.140], ["M9", 415.002, 12.140], ["M9", 415.002, 14.140], ["M9", 415.002, 16.140],
  ["M9", 455.002, 2.140], ["M9", 455.002, 4.140], ["M9", 455.002, 6.140], ["M9", 455.002, 8.140], ["M9", 455.002, 10.140], ["M9", 455.002, 12.140], ["M9", 455.002, 14.140], ["M9", 455.002, 16.140],
  ["M9", 495.002, 2.140], ["M9", 495.002, 4.140], ["M9", 495.002, 6.140], ["M9", 495.002, 8.140], ["M9", 495.002, 10.140], ["M9", 495.002, 12.140], ["M9", 495.002, 14.140], ["M9", 495.002, 16.140],
  ["M9", 535.002, 2.140], ["M9", 535.002, 4.140], ["M9", 535.002, 6.140], ["M9", 535.002, 8.140], ["M9", 535.002, 10.140], ["M9", 535.002, 12.140], ["M9", 535.002, 14.140], ["M9", 535.002, 16.140],
  ["M9", 575.002, 2.140], ["M9", 575.002, 4.140], ["M9", 575.002, 6.140], ["M9", 575.002, 8.140], ["M9", 575.002, 10.140], ["M9", 575.002, 12.140], ["M9", 575.002, 14.140], ["M9", 575.002, 16.140],
  ["M9", 31.002, 22.140], ["M9", 31.002, 24.140], ["M9", 31.002, 26.140], ["M9", 31.002, 28.140], ["M9", 31.002, 30.140], ["M9", 31.002, 32.140], ["M9", 31.002, 34.140], ["M9", 31.002, 36.140],
  ["M9", 39.002, 22.140], ["M9", 39.002, 24.140], ["M9", 39.002, 26.140], ["M9", 39.002, 28.140], ["M9", 39.002, 30.140], ["M9", 39.002, 32.140], ["M9", 39.002, 34.140], ["M9", 39.002, 36.140],
  ["M9", 71.002, 22.140], ["M9", 71.002, 24.140], ["M9", 71.002, 26.140], ["M9", 71.002, 28.140], ["M9", 71.002, 30.140], ["M9", 71.002, 32.140], ["M9", 71.002, 34.140], ["M9", 71.002, 36.140],
  ["M9", 79.002, 22.140], ["M9", 79.002, 24.140], ["M9", 79.002, 26.140], ["M9", 79.002, 28.140], ["M9", 79.002, 30.140], ["M9", 79.002, 32.140], ["M9", 79.002, 34.140], ["M9", 79.002, 36.140],
  ["M9", 111.002, 22.140], ["M9", 111.002, 24.140], ["M9", 111.002, 26.140], ["M9", 111.002, 28.140], ["M9", 111.002, 30.140], ["M9", 111.002, 32.140], ["M9", 111.002, 34.140], ["M9", 111.002, 36.140],
  ["M9", 119.002, 22.140], ["M9", 119.002, 24.140], ["M9", 119.002, 26.140], ["M9", 119.002, 28.140], ["M9", 119.002, 30.140], ["M9", 119.002, 32.140], ["M9", 119.002, 34.140], ["M9", 119.002, 36.140],
  ["M9", 151.002, 22.140], ["M9", 151.002, 24.140], ["M9", 151.002, 26.140], ["M9", 151.002, 28.140], ["M9", 151.002, 30.140], ["M9", 151.002, 32.140], ["M9", 151.002, 34.140], ["M9", 151.002, 36.140],
  ["M9", 159.002, 22.140], ["M9", 159.002, 24.140], ["M9", 159.002, 26.140], ["M9", 159.002, 28.140], ["M9", 159.002, 30.140], ["M9", 159.002, 32.140], ["M9", 159.002, 34.140], ["M9", 159.002, 36.140],
  ["M9", 191.002, 22.140], ["M9", 191.002, 24.140], ["M9", 191.002, 26.140], ["M9", 191.002, 28.140], ["M9", 191.002, 30.140], ["M9", 191.002, 32.140], ["M9", 191.002, 34.140], ["M9", 191.002, 36.140],
  ["M9", 199.002, 22.140], ["M9", 199.002, 24.140], ["M9", 199.002, 26.140], ["M9", 199.002, 28.140], ["M9", 199.002, 30.140], ["M9", 199.002, 32.140], ["M9", 199.002, 34.140], ["M9", 199.002, 36.140],
  ["M9", 231.002, 22.140], ["M9", 231.002, 24.140], ["M9", 231.002, 26.140], ["M9", 231.002, 28.140], ["M9", 231.002, 30.140], ["M9", 231.002, 32.140], ["M9", 231.002, 34.140], ["M9", 231.002, 36.140],
  ["M9", 239.002, 22.140], ["M9", 239.002, 24.140], ["M9", 239.002, 26.140], ["M9", 239.002, 28.140], ["M9", 239.002, 30.140], ["M9", 239.002, 32.140], ["M9", 239.002, 34.140], ["M9", 239.002, 36.140],
  ["M9", 271.002, 22.140], ["M9", 271.002, 24.140], ["M9", 271.002, 26.140], ["M9", 271.002, 28.140], ["M9", 271.002, 30.140], ["M9", 271.002, 32.140], ["M9", 271.002, 34.140], ["M9", 271.002, 36.140],
  ["M9", 279.002, 22.140], ["M9", 279.002, 24.140], ["M9", 279.002, 26.140], ["M9", 279.002, 28.140], ["M9", 279.002, 30.140], ["M9", 279.002, 32.140], ["M9", 279.002, 34.140], ["M9", 279.002, 36.140],
  ["M9", 311.002, 22.140], ["M9", 311.002, 24.140], ["M9", 311.002, 26.140], ["M9", 311.002, 28.140], ["M9", 311.002, 30.140], ["M9", 311.002, 32.140], ["M9", 311.002, 34.140], ["M9", 311.002, 36.140],
  ["M9", 319.002, 22.140], ["M9", 319.002, 24.140], ["M9", 319.002, 26.140], ["M9", 319.002, 28.140], ["M9", 319.002, 30.140], ["M9", 319.002, 32.140], ["M9", 319.002, 34.140], ["M9", 319.002, 36.140],
  ["M9", 351.002, 22.140], ["M9", 351.002, 24.140], ["M9", 351.002, 26.140], ["M9", 351.002, 28.140], ["M9", 351.002, 30.140], ["M9", 351.002, 32.140], ["M9", 351.002, 34.140], ["M9", 351.002, 36.140],
  ["M9", 359.002, 22.140], ["M9", 359.002, 24.140], ["M9", 359.002, 26.140], ["M9", 359.002, 28.140], ["M9", 359.002, 30.140], ["M9", 359.002, 32.140], ["M9", 359.002, 34.140], ["M9", 359.002, 36.140],
  ["M9", 391.002, 22.140], ["M9", 391.002, 24.140], ["M9", 391.002, 26.140], ["M9", 391.002, 28.140], ["M9", 391.002, 30.140], ["M9", 391.002, 32.140], ["M9", 391.002, 34.140], ["M9", 391.002, 36.140],
  ["M9", 399.002, 22.140], ["M9", 399.002, 24.140], ["M9", 399.002, 26.140], ["M9", 399.002, 28.140], ["M9", 399.002, 30.140], ["M9", 399.002, 32.140], ["M9", 399.002, 34.140], ["M9", 399.002, 36.140],
  ["M9", 431.002, 22.140], ["M9", 431.002, 24.140], ["M9", 431.002, 26.140], ["M9", 431.002, 28.140], ["M9", 431.002, 30.140], ["M9", 431.002, 32.140], ["M9", 431.002, 34.140], ["M9", 431.002, 36.140],
  ["M9", 439.002, 22.140], ["M9", 439.002, 24.140], ["M9", 439.002, 26.140], ["M9", 439.002, 28.140], ["M9", 439.002, 30.140], ["M9", 439.002, 32.140], ["M9", 439.002, 34.140], ["M9", 439.002, 36.140],
  ["M9", 471.002, 22.140], ["M9", 471.002, 24.140], ["M9", 471.002, 26.140], ["M9", 471.002, 28.140], ["M9", 471.002, 30.140], ["M9", 471.002, 32.140], ["M9", 471.002, 34.140], ["M9", 471.002, 36.140],
  ["M9", 479.002, 22.140], ["M9", 479.002, 24.140], ["M9", 479.002, 26.140], ["M9", 479.002, 28.140], ["M9", 479.002, 30.140], ["M9", 479.002, 32.140], ["M9", 479.002, 34.140], ["M9", 479.002, 36.140],
  ["M9", 511.002, 22.140], ["M9", 511.002, 24.140], ["M9", 511.002, 26.140], ["M9", 511.002, 28.140], ["M9", 511.002, 30.140], ["M9", 511.002, 32.140], ["M9", 511.002, 34.140], ["M9", 511.002, 36.140],
  ["M9", 519.002, 22.140], ["M9", 519.002, 24.140], ["M9", 519.002, 26.140], ["M9", 519.002, 28.140], ["M9", 519.002, 30.140], ["M9", 519.002, 32.140], ["M9", 519.002, 34.140], ["M9", 519.002, 36.140],
  ["M9", 551.002, 22.140], ["M9", 551.002, 24.140], ["M9", 551.002, 26.140], ["M9", 551.002, 28.140], ["M9", 551.002, 30.140], ["M9", 551.002, 32.140], ["M9", 551.002, 34.140], ["M9", 551.002, 36.140],
  ["M9", 559.002, 22.140], ["M9", 559.002, 24.140], ["M9", 559.002, 26.140], ["M9", 559.002, 28.140], ["M9", 559.002, 30.140], ["M9", 559.002, 32.140], ["M9", 559.002, 34.140], ["M9", 559.002, 36.140],
  ["M9", 15.002, 42.140], ["M9", 15.002, 44.140], ["M9", 15.002, 46.140], ["M9", 15.002, 48.140], ["M9", 15.002, 50.140], ["M9", 15.002, 52.140], ["M9", 15.002, 54.140], ["M9", 15.002, 56.140],
  ["M9", 55.002, 42.140], ["M9", 55.002, 44.140], ["M9", 55.002, 46.140], ["M9", 55.002, 48.140], ["M9", 55.002, 50.140], ["M9", 55.002, 52.140], ["M9", 55.002, 54.140], ["M9", 55.002, 56.140],
  ["M9", 95.002, 42.140], ["M9", 95.002, 44.140], ["M9", 95.002, 46.140], ["M9", 95.002, 48.140], ["M9", 95.002, 50.140], ["M9", 95.002, 52.140], ["M9", 95.002, 54.140], ["M9", 95.002, 56.140],
  ["M9", 135.002, 42.140], ["M9", 135.002, 44.140], ["M9", 135.002, 46.140], ["M9", 135.002, 48.140], ["M9", 135.002, 50.140], ["M9", 135.002, 52.140], ["M9", 135.002, 54.140], ["M9", 135.002, 56.140],
  ["M9", 175.002, 42.140], ["M9", 175.002, 44.140], ["M9", 175.002, 46.140], ["M9", 175.002, 48.140], ["M9", 175.002, 50.140], ["M9", 175.002, 52.140], ["M9", 175.002, 54.140], ["M9", 175.002, 56.140],
  ["M9", 215.002, 42.140], ["M9", 215.002, 44.140], ["M9", 215.002, 46.140], ["M9", 215.002, 48.140], ["M9", 215.002, 50.140], ["M9", 215.002, 52.140], ["M9", 215.002, 54.140], ["M9", 215.002, 56.140],
  ["M9", 255.002, 42.140], ["M9", 255.002, 44.140], ["M9", 255.002, 46.140], ["M9", 255.002, 48.140], ["M9", 255.002, 50.140], ["M9", 255.002, 52.140], ["M9", 255.002, 54.140], ["M9", 255.002, 56.140],
  ["M9", 295.002, 42.140], ["M9", 295.002, 44.140], ["M9", 295.002, 46.140], ["M9", 295.002, 48.140], ["M9", 295.002, 50.140], ["M9", 295.002, 52.140], ["M9", 295.002, 54.140], ["M9", 295.002, 56.140],
  ["M9", 335.002, 42.140], ["M9", 335.002, 44.140], ["M9", 335.002, 46.140], ["M9", 335.002, 48.140], ["M9", 335.002, 50.140], ["M9", 335.002, 52.140], ["M9", 335.002, 54.140], ["M9", 335.002, 56.140],
  ["M9", 375.002, 42.140], ["M9", 375.002, 44.140], ["M9", 375.002, 46.140], ["M9", 375.002, 48.140], ["M9", 375.002, 50.140], ["M9", 375.002, 52.140], ["M9", 375.002, 54.140], ["M9", 375.002, 56.140],
  ["M9", 415.002, 42.140], ["M9", 415.002, 44.140], ["M9", 415.002, 46.140], ["M9", 415.002, 48.140], ["M9", 415.002, 50.140], ["M9", 415.002, 52.140], ["M9", 415.002, 54.140], ["M9", 415.002, 56.140],
  ["M9", 455.002, 42.140], ["M9", 455.002, 44.140], ["M9", 455.002, 46.140], ["M9", 455.002, 48.140], ["M9", 455.002, 50.140], ["M9", 455.002, 52.140], ["M9", 455.002, 54.140], ["M9", 455.002, 56.140],
  ["M9", 495.002, 42.140], ["M9", 495.002, 44.140], ["M9", 495.002, 46.140], ["M9", 495.002, 48.140], ["M9", 495.002, 50.140], ["M9", 495.002, 52.140], ["M9", 495.002, 54.140], ["M9", 495.002, 56.140],
  ["M9", 535.002, 42.140], ["M9", 535.002, 44.140], ["M9", 535.002, 46.140], ["M9", 535.002, 48.140], ["M9", 535.002, 50.140], ["M9", 535.002, 52.140], ["M9", 535.002, 54.140], ["M9", 535.002, 56.140],
  ["M9", 575.002, 42.140], ["M9", 575.002, 44.140], ["M9", 575.002, 46.140], ["M9", 575.002, 48.140], ["M9", 575.002, 50.140], ["M9", 575.002, 52.140], ["M9", 575.002, 54.140], ["M9", 575.002, 56.140],
  ["M9", 31.002, 62.140], ["M9", 31.002, 64.140], ["M9", 31.002, 66.140], ["M9", 31.002, 68.140], ["M9", 31.002, 70.140], ["M9", 31.002, 72.140], ["M9", 31.002, 74.140], ["M9", 31.002, 76.140],
  ["M9", 39.002, 62.140], ["M9", 39.002, 64.140], ["M9", 39.002, 66.140], ["M9", 39.002, 68.140], ["M9", 39.002, 70.140], ["M9", 39.002, 72.140], ["M9", 39.002, 74.140], ["M9", 39.002, 76.140],
  ["M9", 71.002, 62.140], ["M9", 71.002, 64.140], ["M9", 71.002, 66.140], ["M9", 71.002, 68.140], ["M9", 71.002, 70.140], ["M9", 71.002, 72.140], ["M9", 71.002, 74.140], ["M9", 71.002, 76.140],
  ["M9", 79.002, 62.140], ["M9", 79.002, 64.140], ["M9", 79.002, 66.140], ["M9", 79.002, 68.140], ["M9", 79.002, 70.140], ["M9", 79.002, 72.140], ["M9", 79.002, 74.140], ["M9", 79.002, 76.140],
  ["M9", 111.002, 62.140], ["M9", 111.002, 64.140], ["M9", 111.002, 66.140], ["M9", 111.002, 68.140], ["M9", 111.002, 70.140], ["M9", 111.002, 72.140], ["M9", 111.002, 74.140], ["M9", 111.002, 76.140],
  ["M9", 119.002, 62.140], ["M9", 119.002, 64.140], ["M9", 119.002, 66.140], ["M9", 119.002, 68.140], ["M9", 119.002, 70.140], ["M9", 119.002, 72.140], ["M9", 119.002, 74.140], ["M9", 119.002, 76.140],
  ["M9", 151.002, 62.140], ["M9", 151.002, 64.140], ["M9", 151.002, 66.140], ["M9", 151.002, 68.140], ["M9", 151.002, 70.140], ["M9", 151.002, 72.140], ["M9", 151.002, 74.140], ["M9", 151.002, 76.140],
  ["M9", 159.002, 62.140], ["M9", 159.002, 64.140], ["M9", 159.002, 66.140], ["M9", 159.002, 68.140], ["M9", 159.002, 70.140], ["M9", 159.002, 72.140], ["M9", 159.002, 74.140], ["M9", 159.002, 76.140],
  ["M9", 191.002, 62.140], ["M9", 191.002, 64.140], ["M9", 191.002, 66.140], ["M9", 191.002, 68.140], ["M9", 191.002, 70.140], ["M9", 191.002, 72.140], ["M9", 191.002, 74.140], ["M9", 191.002, 76.140],
  ["M9", 199.002, 62.140], ["M9", 199.002, 64.140], ["M9", 199.002, 66.140], ["M9", 199.002, 68.140], ["M9", 199.002, 70.140], ["M9", 199.002, 72.140], ["M9", 199.002, 74.140], ["M9", 199.002, 76.140],
  ["M9", 231.002, 62.140], ["M9", 231.002, 64.140], ["M9", 231.002, 66.140], ["M9", 231.002, 68.140], ["M9", 231.002, 70.140], ["M9", 231.002, 72.140], ["M9", 231.002, 74.140], ["M9", 231.002, 76.140],
  ["M9", 239.002, 62.140], ["M9", 239.002, 64.140], ["M9", 239.002, 66.140], ["M9", 239.002, 68.140], ["M9", 239.002, 70.140], ["M9", 239.002, 72.140], ["M9", 239.002, 74.140], ["M9", 239.002, 76.140],
  ["M9", 271.002, 62.140], ["M9", 271.002, 64.140], ["M9", 271.002, 66.140], ["M9", 271.002, 68.140], ["M9", 271.002, 70.140], ["M9", 271.002, 72.140], ["M9", 271.002, 74.140], ["M9", 271.002, 76.140],
  ["M9", 279.002, 62.140], ["M9", 279.002, 64.140], ["M9", 279.002, 66.140], ["M9", 279.002, 68.140], ["M9", 279.002, 70.140], ["M9", 279.002, 72.140], ["M9", 279.002, 74.140], ["M9", 279.002, 76.140],
  ["M9", 311.002, 62.140], ["M9", 311.002, 64.140], ["M9", 311.002, 66.140], ["M9", 311.002, 68.140], ["M9", 311.002, 70.140], ["M9", 311.002, 72.140], ["M9", 311.002, 74.140], ["M9", 311.002, 76.140],
  ["M9", 319.002, 62.140], ["M9", 319.002, 64.140], ["M9", 319.002, 66.140], ["M9", 319.002, 68.140], ["M9", 319.002, 70.140], ["M9", 319.002, 72.140], ["M9", 319.002, 74.140], ["M9", 319.002, 76.140],
  ["M9", 351.002, 62.140], ["M9", 351.002, 64.140], ["M9", 351.002, 66.140], ["M9", 351.002, 68.140], ["M9", 351.002, 70.140], ["M9", 351.002, 72.140], ["M9", 351.002, 74.140], ["M9", 351.002, 76.140],
  ["M9", 359.002, 62.140], ["M9", 359.002, 64.140], ["M9", 359.002, 66.140], ["M9", 359.002, 68.140], ["M9", 359.002, 70.140], ["M9", 359.002, 72.140], ["M9", 359.002, 74.140], ["M9", 359.002, 76.140],
  ["M9", 391.002, 62.140], ["M9", 391.002, 64.140], ["M9", 391.002, 66.140], ["M9", 391.002, 68.140], ["M9", 391.002, 70.140], ["M9", 391.002, 72.140], ["M9", 391.002, 74.140], ["M9", 391.002, 76.140],
  ["M9", 399.002, 62.140], ["M9", 399.002, 64.140], ["M9", 399.002, 66.140], ["M9", 399.002, 68.140], ["M9", 399.002, 70.140], ["M9", 399.002, 72.140], ["M9", 399.002, 74.140], ["M9", 399.002, 76.140],
  ["M9", 431.002, 62.140], ["M9", 431.002, 64.140], ["M9", 431.002, 66.140], ["M9", 431.002, 68.140], ["M9", 431.002, 70.140], ["M9", 431.002, 72.140], ["M9", 431.002, 74.140], ["M9", 431.002, 76.140],
  ["M9", 439.002, 62.140], ["M9", 439.002, 64.140], ["M9", 439.002, 66.140], ["M9", 439.002, 68.140], ["M9", 439.002, 70.140], ["M9", 439.002, 72.140], ["M9", 439.002, 74.140], ["M9", 439.002, 76.140],
  ["M9", 471.002, 62.140], ["M9", 471.002, 64.140], ["M9", 471.002, 66.140], ["M9", 471.002, 68.140], ["M9", 471.002, 70.140], ["M9", 471.002, 72.140], ["M9", 471.002, 74.140], ["M9", 471.002, 76.140],
  ["M9", 479.002, 62.140], ["M9", 479.002, 64.140], ["M9", 479.002, 66.140], ["M9", 479.002, 68.140], ["M9", 479.002, 70.140], ["M9", 479.002, 72.140], ["M9", 479.002, 74.140], ["M9", 479.002, 76.140],
  ["M9", 511.002, 62.140], ["M9", 511.002, 64.140], ["M9", 511.002, 66.140], ["M9", 511.002, 68.140], ["M9", 511.002, 70.140], ["M9", 511.002, 72.140], ["M9", 511.002, 74.140], ["M9", 511.002, 76.140],
  ["M9", 519.002, 62.140], ["M9", 519.002, 64.140], ["M9", 519.002, 66.140], ["M9", 519.002, 68.140], ["M9", 519.002, 70.140], ["M9", 519.002, 72.140], ["M9", 519.002, 74.140], ["M9", 519.002, 76.140],
  ["M9", 551.002, 62.140], ["M9", 551.002, 64.140], ["M9", 551.002, 66.140], ["M9", 551.002, 68.140], ["M9", 551.002, 70.140], ["M9", 551.002, 72.140], ["M9", 551.002, 74.140], ["M9", 551.002, 76.140],
  ["M9", 559.002, 62.140], ["M9", 559.002, 64.140], ["M9", 559.002, 66.140], ["M9", 559.002, 68.140], ["M9", 559.002, 70.140], ["M9", 559.002, 72.140], ["M9", 559.002, 74.140], ["M9", 559.002, 76.140],
  ["M9", 15.002, 82.140], ["M9", 15.002, 84.140], ["M9", 15.002, 86.140], ["M9", 15.002, 88.140], ["M9", 15.002, 90.140], ["M9", 15.002, 92.140], ["M9", 15.002, 94.140], ["M9", 15.002, 96.140],
  ["M9", 55.002, 82.140], ["M9", 55.002, 84.140], ["M9", 55.002, 86.140], ["M9", 55.002, 88.140], ["M9", 55.002, 90.140], ["M9", 55.002, 92.140], ["M9", 55.002, 94.140], ["M9", 55.002, 96.140],
  ["M9", 95.002, 82.140], ["M9", 95.002, 84.140], ["M9", 95.002, 86.140], ["M9", 95.002, 88.140], ["M9", 95.002, 90.140], ["M9", 95.002, 92.140], ["M9", 95.002, 94.140], ["M9", 95.002, 96.140],
  ["M9", 135.002, 82.140], ["M9", 135.002, 84.140], ["M9", 135.002, 86.140], ["M9", 135.002, 88.140], ["M9", 135.002, 90.140], ["M9", 135.002, 92.140], ["M9", 135.002, 94.140], ["M9", 135.002, 96.140],
  ["M9", 175.002, 82.140], ["M9", 175.002, 84.140], ["M9", 175.002, 86.140], ["M9", 175.002, 88.140], ["M9", 175.002, 90.140], ["M9", 175.002, 92.140], ["M9", 175.002, 94.140], ["M9", 175.002, 96.140],
  ["M9", 215.002, 82.140], ["M9", 215.002, 84.140], ["M9", 215.002, 86.140], ["M9", 215.002, 88.140], ["M9", 215.002, 90.140], ["M9", 215.002, 92.140], ["M9", 215.002, 94.140], ["M9", 215.002, 96.140],
  ["M9", 255.002, 82.140], ["M9", 255.002, 84.140], ["M9", 255.002, 86.140], ["M9", 255.002, 88.140], ["M9", 255.002, 90.140], ["M9", 255.002, 92.140], ["M9", 255.002, 94.140], ["M9", 255.002, 96.140],
  ["M9", 295.002, 82.140], ["M9", 295.002, 84.140], ["M9", 295.002, 86.140], ["M9", 295.002, 88.140], ["M9", 295.002, 90.140], ["M9", 295.002, 92.140], ["M9", 295.002, 94.140], ["M9", 295.002, 96.140],
  ["M9", 335.002, 82.140], ["M9", 335.002, 84.140], ["M9", 335.002, 86.140], ["M9", 335.002, 88.140], ["M9", 335.002, 90.140], ["M9", 335.002, 92.140], ["M9", 335.002, 94.140], ["M9", 335.002, 96.140],
  ["M9", 375.002, 82.140], ["M9", 375.002, 84.140], ["M9", 375.002, 86.140], ["M9", 375.002, 88.140], ["M9", 375.002, 90.140], ["M9", 375.002, 92.140], ["M9", 375.002, 94.140], ["M9", 375.002, 96.140],
  ["M9", 415.002, 82.140], ["M9", 415.002, 84.140], ["M9", 415.002, 86.140], ["M9", 415.002, 88.140], ["M9", 415.002, 90.140], ["M9", 415.002, 92.140], ["M9", 415.002, 94.140], ["M9", 415.002, 96.140],
  ["M9", 455.002, 82.140], ["M9", 455.002, 84.140], ["M9", 455.002, 86.140], ["M9", 455.002, 88.140], ["M9", 455.002, 90.140], ["M9", 455.002, 92.140], ["M9", 455.002, 94.140], ["M9", 455.002, 96.140],
  ["M9", 495.002, 82.140], ["M9", 495.002, 84.140], ["M9", 495.002, 86.140], ["M9", 495.002, 88.140], ["M9", 495.002, 90.140], ["M9", 495.002, 92.140], ["M9", 495.002, 94.140], ["M9", 495.002, 96.140],
  ["M9", 535.002, 82.140], ["M9", 535.002, 84.140], ["M9", 535.002, 86.140], ["M9", 535.002, 88.140], ["M9", 535.002, 90.140], ["M9", 535.002, 92.140], ["M9", 535.002, 94.140], ["M9", 535.002, 96.140],
  ["M9", 575.002, 82.140], ["M9", 575.002, 84.140], ["M9", 575.002, 86.140], ["M9", 575.002, 88.140], ["M9", 575.002, 90.140], ["M9", 575.002, 92.140], ["M9", 575.002, 94.140], ["M9", 575.002, 96.140],
]
sources.VSS = [
  ["M9", 35.002, 2.140], ["M9", 35.002, 4.140], ["M9", 35.002, 6.140], ["M9", 35.002, 8.140], ["M9", 35.002, 10.140], ["M9", 35.002, 12.140], ["M9", 35.002, 14.140], ["M9", 35.002, 16.140],
  ["M9", 75.002, 2.140], ["M9", 75.002, 4.140], ["M9", 75.002, 6.140], ["M9", 75.002, 8.140], ["M9", 75.002, 10.140], ["M9", 75.002, 12.140], ["M9", 75.002, 14.140], ["M9", 75.002, 16.140],
  ["M9", 115.002, 2.140], ["M9", 115.002, 4.140], ["M9", 115.002, 6.140], ["M9", 115.002, 8.140], ["M9", 115.002, 10.140], ["M9", 115.002, 12.140], ["M9", 115.002, 14.140], ["M9", 115.002, 16.140],
  ["M9", 155.002, 2.140], ["M9", 155.002, 4.140], ["M9", 155.002, 6.140], ["M9", 155.002, 8.140], ["M9", 155.002, 10.140], ["M9", 155.002, 12.140], ["M9", 155.002, 14.140], ["M9", 155.002, 16.140],
  ["M9", 195.002, 2.140], ["M9", 195.002, 4.140], ["M9", 195.002, 6.140], ["M9", 195.002, 8.140], ["M9", 195.002, 10.140], ["M9", 195.002, 12.140], ["M9", 195.002, 14.140], ["M9", 195.002, 16.140],
  ["M9", 235.002, 2.140], ["M9", 235.002, 4.140], ["M9", 235.002, 6.140], ["M9", 235.002, 8.140], ["M9", 235.002, 10.140], ["M9", 235.002, 12.140], ["M9", 235.002, 14.140], ["M9", 235.002, 16.140],
  ["M9", 275.002, 2.140], ["M9", 275.002, 4.140], ["M9", 275.002, 6.140], ["M9", 275.002, 8.140], ["M9", 275.002, 10.140], ["M9", 275.002, 12.140], ["M9", 275.002, 14.140], ["M9", 275.002, 16.140],
  ["M9", 315.002, 2.140], ["M9", 315.002, 4.140], ["M9", 315.002, 6.140], ["M9", 315.002, 8.140], ["M9", 315.002, 10.140], ["M9", 315.002, 12.140], ["M9", 315.002, 14.140], ["M9", 315.002, 16.140],
  ["M9", 355.002, 2.140], ["M9", 355.002, 4.140], ["M9", 355.002, 6.140], ["M9", 355.002, 8.140], ["M9", 355.002, 10.140], ["M9", 355.002, 12.140], ["M9", 355.002, 14.140], ["M9", 355.002, 16.140],
  ["M9", 395.002, 2.140], ["M9", 395.002, 4.140], ["M9", 395.002, 6.140], ["M9", 395.002, 8.140], ["M9", 395.002, 10.140], ["M9", 395.002, 12.140], ["M9", 395.002, 14.140], ["M9", 395.002, 16.140],
  ["M9", 435.002, 2.140], ["M9", 435.002, 4.140], ["M9", 435.002, 6.140], ["M9", 435.002, 8.140], ["M9", 435.002, 10.140], ["M9", 435.002, 12.140], ["M9", 435.002, 14.140], ["M9", 435.002, 16.140],
  ["M9", 475.002, 2.140], ["M9", 475.002, 4.140], ["M9", 475.002, 6.140], ["M9", 475.002, 8.140], ["M9", 475.002, 10.140], ["M9", 475.002, 12.140], ["M9", 475.002, 14.140], ["M9", 475.002, 16.140],
  ["M9", 515.002, 2.140], ["M9", 515.002, 4.140], ["M9", 515.002, 6.140], ["M9", 515.002, 8.140], ["M9", 515.002, 10.140], ["M9", 515.002, 12.140], ["M9", 515.002, 14.140], ["M9", 515.002, 16.140],
  ["M9", 555.002, 2.140], ["M9", 555.002, 4.140], ["M9", 555.002, 6.140], ["M9", 555.002, 8.140], ["M9", 555.002, 10.140], ["M9", 555.002, 12.140], ["M9", 555.002, 14.140], ["M9", 555.002, 16.140],
  ["M9", 11.002, 22.140], ["M9", 11.002, 24.140], ["M9", 11.002, 26.140], ["M9", 11.002, 28.140], ["M9", 11.002, 30.140], ["M9", 11.002, 32.140], ["M9", 11.002, 34.140], ["M9", 11.002, 36.140],
  ["M9", 19.002, 22.140], ["M9", 19.002, 24.140], ["M9", 19.002, 26.140], ["M9", 19.002, 28.140], ["M9", 19.002, 30.140], ["M9", 19.002, 32.140], ["M9", 19.002, 34.140], ["M9", 19.002, 36.140],
  ["M9", 51.002, 22.140], ["M9", 51.002, 24.140], ["M9", 51.002, 26.140], ["M9", 51.002, 28.140], ["M9", 51.002, 30.140], ["M9", 51.002, 32.140], ["M9", 51.002, 34.140], ["M9", 51.002, 36.140],
  ["M9", 59.002, 22.140], ["M9", 59.002, 24.140], ["M9", 59.002, 26.140], ["M9", 59.002, 28.140], ["M9", 59.002, 30.140], ["M9", 59.002, 32.140], ["M9", 59.002, 34.140], ["M9", 59.002, 36.140],
  ["M9", 91.002, 22.140], ["M9", 91.002, 24.140], ["M9", 91.002, 26.140], ["M9", 91.002, 28.140], ["M9", 91.002, 30.140], ["M9", 91.002, 32.140], ["M9", 91.002, 34.140], ["M9", 91.002, 36.140],
  ["M9", 99.002, 22.140], ["M9", 99.002, 24.140], ["M9", 99.002, 26.140], ["M9", 99.002, 28.140], ["M9", 99.002, 30.140], ["M9", 99.002, 32.140], ["M9", 99.002, 34.140], ["M9", 99.002, 36.140],
  ["M9", 131.002, 22.140], ["M9", 131.002, 24.140], ["M9", 131.002, 26.140], ["M9", 131.002, 28.140], ["M9", 131.002, 30.140], ["M9", 131.002, 32.140], ["M9", 131.002, 34.140], ["M9", 131.002, 36.140],
  ["M9", 139.002, 22.140], ["M9", 139.002, 24.140], ["M9", 139.002, 26.140], ["M9", 139.002, 28.140], ["M9", 139.002, 30.140], ["M9", 139.002, 32.140], ["M9", 139.002, 34.140], ["M9", 139.002, 36.140],
  ["M9", 171.002, 22.140], ["M9", 171.002, 24.140], ["M9", 171.002, 26.140], ["M9", 171.002, 28.140], ["M9", 171.002, 30.140], ["M9", 171.002, 32.140], ["M9", 171.002, 34.140], ["M9", 171.002, 36.140],
  ["M9", 179.002, 22.140], ["M9", 179.002, 24.140], ["M9", 179.002, 26.140], ["M9", 179.002, 28.140], ["M9", 179.002, 30.140], ["M9", 179.002, 32.140], ["M9", 179.002, 34.140], ["M9", 179.002, 36.140],
  ["M9", 211.002, 22.140], ["M9", 211.002, 24.140], ["M9", 211.002, 26.140], ["M9", 211.002, 28.140], ["M9", 211.002, 30.140], ["M9", 211.002, 32.140], ["M9", 211.002, 34.140], ["M9", 211.002, 36.140],
  ["M9", 219.002, 22.140], ["M9", 219.002, 24.140], ["M9", 219.002, 26.140], ["M9", 219.002, 28.140], ["M9", 219.002, 30.140], ["M9", 219.002, 32.140], ["M9", 219.002, 34.140], ["M9", 219.002, 36.140],
  ["M9", 251.002, 22.140], ["M9", 251.002, 24.140], ["M9", 251.002, 26.140], ["M9", 251.002, 28.140], ["M9", 251.002, 30.140], ["M9", 251.002, 32.140], ["M9", 251.002, 34.140], ["M9", 251.002, 36.140],
  ["M9", 259.002, 22.140], ["M9", 259.002, 24.140], ["M9", 259.002, 26.140], ["M9", 259.002, 28.140], ["M9", 259.002, 30.140], ["M9", 259.002, 32.140], ["M9", 259.002, 34.140], ["M9", 259.002, 36.140],
  ["M9", 291.002, 22.140], ["M9", 291.002, 24.140], ["M9", 291.002, 26.140], ["M9", 291.002, 28.140], ["M9", 291.002, 30.140], ["M9", 291.002, 32.140], ["M9", 291.002, 34.140], ["M9", 291.002, 36.140],
  ["M9", 299.002, 22.140], ["M9", 299.002, 24.140], ["M9", 299.002, 26.140], ["M9", 299.002, 28.140], ["M9", 299.002, 30.140], ["M9", 299.002, 32.140], ["M9", 299.002, 34.140], ["M9", 299.002, 36.140],
  ["M9", 331.002, 22.140], ["M9", 331.002, 24.140], ["M9", 331.002, 26.140], ["M9", 331.002, 28.140], ["M9", 331.002, 30.140], ["M9", 331.002, 32.140], ["M9", 331.002, 34.140], ["M9", 331.002, 36.140],
  ["M9", 339.002, 22.140], ["M9", 339.002, 24.140], ["M9", 339.002, 26.140], ["M9", 339.002, 28.140], ["M9", 339.002, 30.140], ["M9", 339.002, 32.140], ["M9", 339.002, 34.140], ["M9", 339.002, 36.140],
  ["M9", 371.002, 22.140], ["M9", 371.002, 24.140], ["M9", 371.002, 26.140], ["M9", 371.002, 28.140], ["M9", 371.002, 30.140], ["M9", 371.002, 32.140], ["M9", 371.002, 34.140], ["M9", 371.002, 36.140],
  ["M9", 379.002, 22.140], ["M9", 379.002, 24.140], ["M9", 379.002, 26.140], ["M9", 379.002, 28.140], ["M9", 379.002, 30.140], ["M9", 379.002, 32.140], ["M9", 379.002, 34.140], ["M9", 379.002, 36.140],
  ["M9", 411.002, 22.140], ["M9", 411.002, 24.140], ["M9", 411.002, 26.140], ["M9", 411.002, 28.140], ["M9", 411.002, 30.140], ["M9", 411.002, 32.140], ["M9", 411.002, 34.140], ["M9", 411.002, 36.140],
  ["M9", 419.002, 22.140], ["M9", 419.002, 24.140], ["M9", 419.002, 26.140], ["M9", 419.002, 28.140], ["M9", 419.002, 30.140], ["M9", 419.002, 32.140], ["M9", 419.002, 34.140], ["M9", 419.002, 36.140],
  ["M9", 451.002, 22.140], ["M9", 451.002, 24.140], ["M9", 451.002, 26.140], ["M9", 451.002, 28.140], ["M9", 451.002, 30.140], ["M9", 451.002, 32.140], ["M9", 451.002, 34.140], ["M9", 451.002, 36.140],
  ["M9", 459.002, 22.140], ["M9", 459.002, 24.140], ["M9", 459.002, 26.140], ["M9", 459.002, 28.140], ["M9", 459.002, 30.140], ["M9", 459.002, 32.140], ["M9", 459.002, 34.140], ["M9", 459.002, 36.140],
  ["M9", 491.002, 22.140], ["M9", 491.002, 24.140], ["M9", 491.002, 26.140], ["M9", 491.002, 28.140], ["M9", 491.002, 30.140], ["M9", 491.002, 32.140], ["M9", 491.002, 34.140], ["M9", 491.002, 36.140],
  ["M9", 499.002, 22.140], ["M9", 499.002, 24.140], ["M9", 499.002, 26.140], ["M9", 499.002, 28.140], ["M9", 499.002, 30.140], ["M9", 499.002, 32.140], ["M9", 499.002, 34.140], ["M9", 499.002, 36.140],
  ["M9", 531.002, 22.140], ["M9", 531.002, 24.140], ["M9", 531.002, 26.140], ["M9", 531.002, 28.140], ["M9", 531.002, 30.140], ["M9", 531.002, 32.140], ["M9", 531.002, 34.140], ["M9", 531.002, 36.140],
  ["M9", 539.002, 22.140], ["M9", 539.002, 24.140], ["M9", 539.002, 26.140], ["M9", 539.002, 28.140], ["M9", 539.002, 30.140], ["M9", 539.002, 32.140], ["M9", 539.002, 34.140], ["M9", 539.002, 36.140],
  ["M9", 571.002, 22.140], ["M9", 571.002, 24.140], ["M9", 571.002, 26.140], ["M9", 571.002, 28.140], ["M9", 571.002, 30.140], ["M9", 571.002, 32.140], ["M9", 571.002, 34.140], ["M9", 571.002, 36.140],
  ["M9", 579.002, 22.140], ["M9", 579.002, 24.140], ["M9", 579.002, 26.140], ["M9", 579.002, 28.140], ["M9", 579.002, 30.140], ["M9", 579.002, 32.140], ["M9", 579.002, 34.140], ["M9", 579.002, 36.140],
  ["M9", 35.002, 42.140], ["M9", 35.002, 44.140], ["M9", 35.002, 46.140], ["M9", 35.002, 48.140], ["M9", 35.002, 50.140], ["M9", 35.002, 52.140], ["M9", 35.002, 54.140], ["M9", 35.002, 56.140],
  ["M9", 75.002, 42.140], ["M9", 75.002, 44.140], ["M9", 75.002, 46.140], ["M9", 75.002, 48.140], ["M9", 75.002, 50.140], ["M9", 75.002, 52.140], ["M9", 75.002, 54.140], ["M9", 75.002, 56.140],
  ["M9", 115.002, 42.140], ["M9", 115.002, 44.140], ["M9", 115.002, 46.140], ["M9", 115.002, 48.140], ["M9", 115.002, 50.140], ["M9", 115.002, 52.140], ["M9", 115.002, 54.140], ["M9", 115.002, 56.140],
  ["M9", 155.002, 42.140], ["M9", 155.002, 44.140], ["M9", 155.002, 46.140], ["M9", 155.002, 48.140], ["M9", 155.002, 50.140], ["M9", 155.002, 52.140], ["M9", 155.002, 54.140], ["M9", 155.002, 56.140],
  ["M9", 195.002, 42.140], ["M9", 195.002, 44.140], ["M9", 195.002, 46.140], ["M9", 195.002, 48.140], ["M9", 195.002, 50.140], ["M9", 195.002, 52.140], ["M9", 195.002, 54.140], ["M9", 195.002, 56.140],
  ["M9", 235.002, 42.140], ["M9", 235.002, 44.140], ["M9", 235.002, 46.140], ["M9", 235.002, 48.140], ["M9", 235.002, 50.140], ["M9", 235.002, 52.140], ["M9", 235.002, 54.140], ["M9", 235.002, 56.140],
  ["M9", 275.002, 42.140], ["M9", 275.002, 44.140], ["M9", 275.002, 46.140], ["M9", 275.002, 48.140], ["M9", 275.002, 50.140], ["M9", 275.002, 52.140], ["M9", 275.002, 54.140], ["M9", 275.002, 56.140],
  ["M9", 315.002, 42.140], ["M9", 315.002, 44.140], ["M9", 315.002, 46.140], ["M9", 315.002, 48.140], ["M9", 315.002, 50.140], ["M9", 315.002, 52.140], ["M9", 315.002, 54.140], ["M9", 315.002, 56.140],
  ["M9", 355.002, 42.140], ["M9", 355.002, 44.140], ["M9", 355.002, 46.140], ["M9", 355.002, 48.140], ["M9", 355.002, 50.140], ["M9", 355.002, 52.140], ["M9", 355.002, 54.140], ["M9", 355.002, 56.140],
  ["M9", 395.002, 42.140], ["M9", 395.002, 44.140], ["M9", 395.002, 46.140], ["M9", 395.002, 48.140], ["M9", 395.002, 50.140], ["M9", 395.002, 52.140], ["M9", 395.002, 54.140], ["M9", 395.002, 56.140],
  ["M9", 435.002, 42.140], ["M9", 435.002, 44.140], ["M9", 435.002, 46.140], ["M9", 435.002, 48.140], ["M9", 435.002, 50.140], ["M9", 435.002, 52.140], ["M9", 435.002, 54.140], ["M9", 435.002, 56.140],
  ["M9", 475.002, 42.140], ["M9", 475.002, 44.140], ["M9", 475.002, 46.140], ["M9", 475.002, 48.140], ["M9", 475.002, 50.140], ["M9", 475.002, 52.140], ["M9", 475.002, 54.140], ["M9", 475.002, 56.140],
  ["M9", 515.002, 42.140], ["M9", 515.002, 44.140], ["M9", 515.002, 46.140], ["M9", 515.002, 48.140], ["M9", 515.002, 50.140], ["M9", 515.002, 52.140], ["M9", 515.002, 54.140], ["M9", 515.002, 56.140],
  ["M9", 555.002, 42.140], ["M9", 555.002, 44.140], ["M9", 555.002, 46.140], ["M9", 555.002, 48.140], ["M9", 555.002, 50.140], ["M9", 555.002, 52.140], ["M9", 555.002, 54.140], ["M9", 555.002, 56.140],
  ["M9", 11.002, 62.140], ["M9", 11.002, 64.140], ["M9", 11.002, 66.140], ["M9", 11.002, 68.140], ["M9", 11.002, 70.140], ["M9", 11.002, 72.140], ["M9", 11.002, 74.140], ["M9", 11.002, 76.140],
  ["M9", 19.002, 62.140], ["M9", 19.002, 64.140], ["M9", 19.002, 66.140], ["M9", 19.002, 68.140], ["M9", 19.002, 70.140], ["M9", 19.002, 72.140], ["M9", 19.002, 74.140], ["M9", 19.002, 76.140],
  ["M9", 51.002, 62.140], ["M9", 51.002, 64.140], ["M9", 51.002, 66.140], ["M9", 51.002, 68.140], ["M9", 51.002, 70.140], ["M9", 51.002, 72.140], ["M9", 51.002, 74.140], ["M9", 51.002, 76.140],
  ["M9", 59.002, 62.140], ["M9", 59.002, 64.140], ["M9", 59.002, 66.140], ["M9", 59.002, 68.140], ["M9", 59.002, 70.140], ["M9", 59.002, 72.140], ["M9", 59.002, 74.140], ["M9", 59.002, 76.140],
  ["M9", 91.002, 62.140], ["M9", 91.002, 64.140], ["M9", 91.002, 66.140], ["M9", 91.002, 68.140], ["M9", 91.002, 70.140], ["M9", 91.002, 72.140], ["M9", 91.002, 74.140], ["M9", 91.002, 76.140],
  ["M9", 99.002, 62.140], ["M9", 99.002, 64.140], ["M9", 99.002, 66.140], ["M9", 99.002, 68.140], ["M9", 99.002, 70.140], ["M9", 99.002, 72.140], ["M9", 99.002, 74.140], ["M9", 99.002, 76.140],
  ["M9", 131.002, 62.140], ["M9", 131.002, 64.140], ["M9", 131.002, 66.140], ["M9", 131.002, 68.140], ["M9", 131.002, 70.140], ["M9", 131.002, 72.140], ["M9", 131.002, 74.140], ["M9", 131.002, 76.140],
  ["M9", 139.002, 62.140], ["M9", 139.002, 64.140], ["M9", 139.002, 66.140], ["M9", 139.002, 68.140], ["M9", 139.002, 70.140], ["M9", 139.002, 72.140], ["M9", 139.002, 74.140], ["M9", 139.002, 76.140],
  ["M9", 171.002, 62.140], ["M9", 171.002, 64.140], ["M9", 171.002, 66.140], ["M9", 171.002, 68.140], ["M9", 171.002, 70.140], ["M9", 171.002, 72.140], ["M9", 171.002, 74.140], ["M9", 171.002, 76.140],
  ["M9", 179.002, 62.140], ["M9", 179.002, 64.140], ["M9", 179.002, 66.140], ["M9", 179.002, 68.140], ["M9", 179.002, 70.140], ["M9", 179.002, 72.140], ["M9", 179.002, 74.140], ["M9", 179.002, 76.140],
  ["M9", 211.002, 62.140], ["M9", 211.002, 64.140], ["M9", 211.002, 66.140], ["M9", 211.002, 68.140], ["M9", 211.002, 70.140], ["M9", 211.002, 72.140], ["M9", 211.002, 74.140], ["M9", 211.002, 76.140],
  ["M9", 219.002, 62.140], ["M9", 219.002, 64.140], ["M9", 219.002, 66.140], ["M9", 219.002, 68.140], ["M9", 219.002, 70.140], ["M9", 219.002, 72.140], ["M9", 219.002, 74.140], ["M9", 219.002, 76.140],
  ["M9", 251.002, 62.140], ["M9", 251.002, 64.140], ["M9", 251.002, 66.140], ["M9", 251.002, 68.140], ["M9", 251.002, 70.140], ["M9", 251.002, 72.140], ["M9", 251.002, 74.140], ["M9", 251.002, 76.140],
  ["M9", 259.002, 62.140], ["M9", 259.002, 64.140], ["M9", 259.002, 66.140], ["M9", 259.002, 68.140], ["M9", 259.002, 70.140], ["M9", 259.002, 72.140], ["M9", 259.002, 74.140], ["M9", 259.002, 76.140],
  ["M9", 291.002, 62.140], ["M9", 291.002, 64.140], ["M9", 291.002, 66.140], ["M9", 291.002, 68.140], ["M9", 291.002, 70.140], ["M9", 291.002, 72.140], ["M9", 291.002, 74.140], ["M9", 291.002, 76.140],
  ["M9", 299.002, 62.140], ["M9", 299.002, 64.140], ["M9", 299.002, 66.140], ["M9", 299.002, 68.140], ["M9", 299.002, 70.140], ["M9", 299.002, 72.140], ["M9", 299.002, 74.140], ["M9", 299.002, 76.140],
  ["M9", 331.002, 62.140], ["M9", 331.002, 64.140], ["M9", 331.002, 66.140], ["M9", 331.002, 68.140], ["M9", 331.002, 70.140], ["M9", 331.002, 72.140], ["M9", 331.002, 74.140], ["M9", 331.002, 76.140],
  ["M9", 339.002, 62.140], ["M9", 339.002, 64.140], ["M9", 339.002, 66.140], ["M9", 339.002, 68.140], ["M9", 339.002, 70.140], ["M9", 339.002, 72.140], ["M9", 339.002, 74.140], ["M9", 339.002, 76.140],
  ["M9", 371.002, 62.140], ["M9", 371.002, 64.140], ["M9", 371.002, 66.140], ["M9", 371.002, 68.140], ["M9", 371.002, 70.140], ["M9", 371.002, 72.140], ["M9", 371.002, 74.140], ["M9", 371.002, 76.140],
  ["M9", 379.002, 62.140], ["M9", 379.002, 64.140], ["M9", 379.002, 66.140], ["M9", 379.002, 68.140], ["M9", 379.002, 70.140], ["M9", 379.002, 72.140], ["M9", 379.002, 74.140], ["M9", 379.002, 76.140],
  ["M9", 411.002, 62.140], ["M9", 411.002, 64.140], ["M9", 411.002, 66.140], ["M9", 411.002, 68.140], ["M9", 411.002, 70.140], ["M9", 411.002, 72.140], ["M9", 411.002, 74.140], ["M9", 411.002, 76.140],
  ["M9", 419.002, 62.140], ["M9", 419.002, 64.140], ["M9", 419.002, 66.140], ["M9", 419.002, 68.140], ["M9", 419.002, 70.140], ["M9", 419.002, 72.140], ["M9", 419.002, 74.140], ["M9", 419.002, 76.140],
  ["M9", 451.002, 62.140], ["M9", 451.002, 64.140], ["M9", 451.002, 66.140], ["M9", 451.002, 68.140], ["M9", 451.002, 70.140], ["M9", 451.002, 72.140], ["M9", 451.002, 74.140], ["M9", 451.002, 76.140],
  ["M9", 459.002, 62.140], ["M9", 459.002, 64.140], ["M9", 459.002, 66.140], ["M9", 459.002, 68.140], ["M9", 459.002, 70.140], ["M9", 459.002, 72.140], ["M9", 459.002, 74.140], ["M9", 459.002, 76.140],
  ["M9", 491.002, 62.140], ["M9", 491.002, 64.140], ["M9", 491.002, 66.140], ["M9", 491.002, 68.140], ["M9", 491.002, 70.140], ["M9", 491.002, 72.140], ["M9", 491.002, 74.140], ["M9", 491.002, 76.140],
  ["M9", 499.002, 62.140], ["M9", 499.002, 64.140], ["M9", 499.002, 66.140], ["M9", 499.002, 68.140], ["M9", 499.002, 70.140], ["M9", 499.002, 72.140], ["M9", 499.002, 74.140], ["M9", 499.002, 76.140],
  ["M9", 531.002, 62.140], ["M9", 531.002, 64.140], ["M9", 531.002, 66.140], ["M9", 531.002, 68.140], ["M9", 531.002, 70.140], ["M9", 531.002, 72.140], ["M9", 531.002, 74.140], ["M9", 531.002, 76.140],
  ["M9", 539.002, 62.140], ["M9", 539.002, 64.140], ["M9", 539.002, 66.140], ["M9", 539.002, 68.140], ["M9", 539.002, 70.140], ["M9", 539.002, 72.140], ["M9", 539.002, 74.140], ["M9", 539.002, 76.140],
  ["M9", 571.002, 62.140], ["M9", 571.002, 64.140], ["M9", 571.002, 66.140], ["M9", 571.002, 68.140], ["M9", 571.002, 70.140], ["M9", 571.002, 72.140], ["M9", 571.002, 74.140], ["M9", 571.002, 76.140],
  ["M9", 579.002, 62.140], ["M9", 579.002, 64.140], ["M9", 579.002, 66.140], ["M9", 579.002, 68.140], ["M9", 579.002, 70.140], ["M9", 579.002, 72.140], ["M9", 579.002, 74.140], ["M9", 579.002, 76.140],
  ["M9", 35.002, 82.140], ["M9", 35.002, 84.140], ["M9", 35.002, 86.140], ["M9", 35.002, 88.140], ["M9", 35.002, 90.140], ["M9", 35.002, 92.140], ["M9", 35.002, 94.140], ["M9", 35.002, 96.140],
  ["M9", 75.002, 82.140], ["M9", 75.002, 84.140], ["M9", 75.002, 86.140], ["M9", 75.002, 88.140], ["M9", 75.002, 90.140], ["M9", 75.002, 92.140], ["M9", 75.002, 94.140], ["M9", 75.002, 96.140],
  ["M9", 115.002, 82.140], ["M9", 115.002, 84.140], ["M9", 115.002, 86.140], ["M9", 115.002, 88.140], ["M9", 115.002, 90.140], ["M9", 115.002, 92.140], ["M9", 115.002, 94.140], ["M9", 115.002, 96.140],
  ["M9", 155.002, 82.140], ["M9", 155.002, 84.140], ["M9", 155.002, 86.140], ["M9", 155.002, 88.140], ["M9", 155.002, 90.140], ["M9", 155.002, 92.140], ["M9", 155.002, 94.140], ["M9", 155.002, 96.140],
  ["M9", 195.002, 82.140], ["M9", 195.002, 84.140], ["M9", 195.002, 86.140], ["M9", 195.002, 88.140], ["M9", 195.002, 90.140], ["M9", 195.002, 92.140], ["M9", 195.002, 94.140], ["M9", 195.002, 96.140],
  ["M9", 235.002, 82.140], ["M9", 235.002, 84.140], ["M9", 235.002, 86.140], ["M9", 235.002, 88.140], ["M9", 235.002, 90.140], ["M9", 235.002, 92.140], ["M9", 235.002, 94.140], ["M9", 235.002, 96.140],
  ["M9", 275.002, 82.140], ["M9", 275.002, 84.140], ["M9", 275.002, 86.140], ["M9", 275.002, 88.140], ["M9", 275.002, 90.140], ["M9", 275.002, 92.140], ["M9", 275.002, 94.140], ["M9", 275.002, 96.140],
  ["M9", 315.002, 82.140], ["M9", 315.002, 84.140], ["M9", 315.002, 86.140], ["M9", 315.002, 88.140], ["M9", 315.002, 90.140], ["M9", 315.002, 92.140], ["M9", 315.002, 94.140], ["M9", 315.002, 96.140],
  ["M9", 355.002, 82.140], ["M9", 355.002, 84.140], ["M9", 355.002, 86.140], ["M9", 355.002, 88.140], ["M9", 355.002, 90.140], ["M9", 355.002, 92.140], ["M9", 355.002, 94.140], ["M9", 355.002, 96.140],
  ["M9", 395.002, 82.140], ["M9", 395.002, 84.140], ["M9", 395.002, 86.140], ["M9", 395.002, 88.140], ["M9", 395.002, 90.140], ["M9", 395.002, 92.140], ["M9", 395.002, 94.140], ["M9", 395.002, 96.140],
  ["M9", 435.002, 82.140], ["M9", 435.002, 84.140], ["M9", 435.002, 86.140], ["M9", 435.002, 88.140], ["M9", 435.002, 90.140], ["M9", 435.002, 92.140], ["M9", 435.002, 94.140], ["M9", 435.002, 96.140],
  ["M9", 475.002, 82.140], ["M9", 475.002, 84.140], ["M9", 475.002, 86.140], ["M9", 475.002, 88.140], ["M9", 475.002, 90.140], ["M9", 475.002, 92.140], ["M9", 475.002, 94.140], ["M9", 475.002, 96.140],
  ["M9", 515.002, 82.140], ["M9", 515.002, 84.140], ["M9", 515.002, 86.140], ["M9", 515.002, 88.140], ["M9", 515.002, 90.140], ["M9", 515.002, 92.140], ["M9", 515.002, 94.140], ["M9", 515.002, 96.140],
  ["M9", 555.002, 82.140], ["M9", 555.002, 84.140], ["M9", 555.002, 86.140], ["M9", 555.002, 88.140], ["M9", 555.002, 90.140], ["M9", 555.002, 92.140], ["M9", 555.002, 94.140], ["M9", 555.002, 96.140],
]
