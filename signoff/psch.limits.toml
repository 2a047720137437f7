# Sonneberg-PSCH sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# each SRAM instance is taken at 1.5 mW for power and static drop
[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

[timing]
max_delay_ns = 1.25

# clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "token_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.075]

# clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west streams: header and descriptor in, ready out
[[timing.port]]
name = ["hdr_*", "desc_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# east streams: pull token and transmit descriptor out, ready in
[[timing.port]]
name = ["tok_*", "txd_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# the transmit builder sits across a channel
[[timing.port]]
name = ["tok_*", "txd_*"]
load_ff = 10.0

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# one header and one descriptor in, one token and one transmit descriptor out, every cycle
[[goal]]
figure = "bench_stream_rate_permille"
min = 1000

# trimmed header at the west input register to its repull token at the east output register
[[goal]]
figure = "bench_repull_latency_cycles"
max = 10

# incoming pull at the west input register to its transmit descriptor at the east output register
[[goal]]
figure = "bench_pull_txd_latency_cycles"
max = 8

# outline at the RTL freeze: 52% starting utilization of standard cells (flops as scan flops) and
# macros, 1.5 wide to 1 high, gives a core of 193.27 x 129.06 um and a die of 197.59 x 133.38 um
# (26,354 um2); the bound is that die, rounded up to the next 100 um2
[[goal]]
figure = "die_area_um2"
max = 26400
