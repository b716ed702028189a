# Coosa-BRC sign-off configuration

include = "signoff/coosa_brc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/coosa_brc.v"
def = "build/detail_place/coosa_brc.def"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["model/macros/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# Scan ports in functional mode, which the specification leaves free; the
# flow times them at 40% of the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

# Functional ports during shift, which the tester holds or ignores; timed at
# 40% of the shift period
[[timing.port]]
name = "band*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "quiet"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "out_data"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
