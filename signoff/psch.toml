# Sign-off configuration of psch
include = "signoff/psch.limits.toml"
design = "design.json"

[files]
synth = "build/psch/synth.v"
odb = "build/psch/final.odb"
gds = "build/psch/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psch_shift.sdc"]

# macro models with the bench's fault injection
[[macro]]
name = "fakeram_256x64"
model = ["tb/psch_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
