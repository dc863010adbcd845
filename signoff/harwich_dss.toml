include = "signoff/harwich_dss.limits.toml"
design = "design.json"
patience = 2

[vars]
build = "build"

[files]
synth = "$build/synth/harwich_dss.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the layout flow; the RTL ties the scan outputs low"

# POWER
[power]
workload = "test=workload"
