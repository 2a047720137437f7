# Sign-off configuration of psch
include = "signoff/psch.limits.toml"
design = "design.json"

# the flow's results of one variant (make signoff VARIANT=...)
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/psch/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/psch/$variant/6_final.odb"
gds = "build/flow/results/asap7/psch/$variant/6_final.gds"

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

# clock domain crossings: the token clock's Gray count and the two resets
[[crossing]]
scheme = "synchroniser"
from = ["u_pacer.tick_gray*"]
to = ["u_pacer.u_tick_sync.*"]
stages = 2
reason = "the token clock's edge count in Gray code, one bit changing per token_clk edge, so a sample taken mid-change is the old or the new count"

[[crossing]]
scheme = "synchroniser"
from = ["token_rst_n"]
to = ["u_pacer.u_token_reset_sync.*"]
stages = 2
modes = ["func"]
reason = "the raw token reset, seen by the core clock as a level that tells whether the token clock's counter runs"

[[crossing]]
scheme = "reset"
from = ["rst_n", "token_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage reset synchronizer in each clock domain"
