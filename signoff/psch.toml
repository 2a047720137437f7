# Sign-off configuration of psch
include = "signoff/psch.limits.toml"
design = "design.json"

# a flat block of 56,000 cells: every tool gets three times its usual time
patience = 3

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

# The shift mode leaves scan_en free, so the resets' paths into the synchronizers are searched there too.
[[crossing]]
scheme = "reset"
from = ["rst_n", "token_rst_n"]
modes = ["func", "shift"]
reason = "asynchronous assertion, release through a two-stage reset synchronizer in each clock domain; the synchronizers stay off the scan chains, so shift mode has the same crossings"

# ports that the formats leave unused
[[allow]]
what = "constant_output"
names = ["tok_data[53]", "tok_data[55]", "tok_data[56]", "tok_data[57]", "tok_data[58]", "tok_data[59]", "tok_data[61]", "tok_data[63]",
  "txd_data[52]", "txd_data[53]", "txd_data[54]", "txd_data[55]", "txd_data[56]", "txd_data[57]", "txd_data[58]", "txd_data[59]", "txd_data[60]", "txd_data[61]", "txd_data[62]", "txd_data[63]"]
reason = "bits that the interface's token and transmit descriptor formats define as zero: no token kind uses tok_data 53, 55 to 59, 61 and 63, and txd_data 63:52 are zero"

[[allow]]
what = "unread_input"
names = ["desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]",
  "hdr_data[64]", "hdr_data[65]", "hdr_data[66]", "hdr_data[67]", "hdr_data[68]", "hdr_data[69]", "hdr_data[70]", "hdr_data[71]", "hdr_data[72]", "hdr_data[73]", "hdr_data[74]", "hdr_data[75]", "hdr_data[76]", "hdr_data[77]", "hdr_data[78]", "hdr_data[79]", "hdr_data[80]", "hdr_data[81]", "hdr_data[82]", "hdr_data[83]", "hdr_data[84]", "hdr_data[85]", "hdr_data[86]", "hdr_data[87]", "hdr_data[88]", "hdr_data[89]", "hdr_data[90]", "hdr_data[91]", "hdr_data[92]", "hdr_data[93]", "hdr_data[94]", "hdr_data[95]", "hdr_data[96]", "hdr_data[97]", "hdr_data[98]", "hdr_data[99]", "hdr_data[100]", "hdr_data[101]", "hdr_data[102]", "hdr_data[103]", "hdr_data[104]", "hdr_data[105]", "hdr_data[106]", "hdr_data[107]", "hdr_data[108]", "hdr_data[109]", "hdr_data[110]", "hdr_data[111]", "hdr_data[112]", "hdr_data[113]", "hdr_data[114]", "hdr_data[115]", "hdr_data[116]", "hdr_data[117]", "hdr_data[118]", "hdr_data[119]", "hdr_data[120]", "hdr_data[121]", "hdr_data[122]", "hdr_data[123]", "hdr_data[124]", "hdr_data[125]", "hdr_data[126]", "hdr_data[127]"]
reason = "bits that the interface's formats leave ignored: desc_data 63:51 and hdr_data 127:64"

# Hand-off views committed from the closing run's final layout (make -C flow views-update), each held
# to the views that make signoff builds of the same variant
[[rebuilt]]
committed = "views/psch.lef"
built = "build/views/$variant/psch.lef"

[[rebuilt]]
committed = "views/psch.sdc"
built = "build/views/$variant/psch.sdc"

[[rebuilt]]
committed = "views/psch_pins.txt"
built = "build/views/$variant/psch_pins.txt"

[[rebuilt]]
committed = "views/psch_scan_chains.txt"
built = "build/views/$variant/psch_scan_chains.txt"

[[rebuilt]]
committed = "views/approved_cells.txt"
built = "build/views/$variant/approved_cells.txt"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/$variant/*.lib"
