include = "signoff/timd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/timd.v"
odb = "build/flow/final/timd.odb"
gds = "build/flow/final/timd.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/timd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/timd_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement, and the RTL ties scan_out low"
