# Sonneberg-PSCH

`psch` is the receiver-driven pull scheduler and the sender request queues of one 400 GbE NIC port. Data headers from the receive parser become pull tokens, one per packet, shared between up to 512 sources by deficit round robin, paced to the line rate by a token clock, with repulls for trimmed packets ahead of every source. Posted transmit descriptors wait in eight class rings and leave one for each pull that a remote receiver sends. Every SRAM word carries a Hsiao SEC-DED code. The block is one flat ASAP7 hard macro with ten SRAM macros, to close at 800 MHz at SS on a yield-approved cell list, and the NIC carries two of them.

![Placement of psch, run r2](runs/psch_placement.png)

The picture is the detailed placement of run r2, coloured by unit, with the macros in grey. `flow/psch/picture.tcl` and `flow/psch/picture.py` draw it from the placed database.

## Targets and results

The design is not signed off. It has reached detailed placement with timing repair; clock tree, routing, GDS and a whole sign-off run are the next step. Figures from placement rest on the typical-only SRAM views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.25 ns | setup slack +29.6 ps, TNS 0 | r2, placement with repair, estimate |
| cells | about 50,000 | 54,717 placed, 57,337 synthesized (512 sources) | r2 |
| SRAM macros | 10 to 12 | 10 | r2 |
| outline and starting utilization | 1.5 to 1, 52% | core 194.94 x 130.14 um, die 199.26 x 134.46 um, 51.9% | r2 |
| stream rate, all four streams | 1,000 per 1,000 cycles | 1,000 | bench, `+test=workload`, commit fa7766a |
| trimmed header to repull token | 10 cycles at most | 8 | bench, `+test=latency`, commit fa7766a |
| pull header to transmit descriptor | 8 cycles at most | 4 | bench, `+test=latency`, commit fa7766a |
| SLVT share of instances | 32% at most | 15.5% | r2, `scripts/check_cells.tcl` |
| instances outside the approved list | 0 | 78 (HB4xp67 hold buffers), a miss | r2, `scripts/check_cells.tcl` |
| static IR drop per rail | 3% | not measured yet | |
| setup and hold at every corner and mode | no violation | not measured yet (needs the routed layout) | |

## What is closed and what is open

Closed: the specification and interface, the two Murphi models (`make model`), the full RTL at 512 sources, the self-checking testbench with its reference model (all twelve runs pass, with line and branch coverage and the mutant bars met), the four-state check and the scan shift test, the approved cell list with its check, both constraint files, and the flow through detailed placement on a floorplan designed from the data flow, with `signoff run --early` passing on the placed database.

Open items stand in `signoff/pending` with their figures. The main ones are the clock tree, routing and GDS, the whole sign-off run, and the RTL freeze. The placed runs r1 and r2 took the RTL of commit 8862379, before the last fixes to the transmit queue and the arbiter, so they must be repeated on the current RTL. The scan chain script (`flow/psch/scan_chains.tcl`) was run and its shift test passed on a stitched copy of the placement, but the main flow does not call it yet. The hold repair of both runs used a fractional-drive hold buffer that the approved list excludes. `NUM_SOURCES` stays at 512: at 384 the synthesized netlist is only 3,100 cells smaller (54,207 cells), and the bench fails at 384 with stale pull tokens, a fault that is still open. The four-state check is one seed, and Icarus skips the RTL's concurrent assertions.

CI takes longer than the 20 minutes we aim at: `.ci/run` took 26 minutes from an empty build folder at commit a2109c3, most of it in full-size synthesis (about 11 minutes) and the early sign-off run. The sign-off checks run beside the flow, and global placement in CI is not timing-driven, since CI judges no timing.

## Running

The test command is `make ci`, which `.ci/run` calls on every landing. It runs `signoff run signoff/psch.toml --only lock,design,bench`, then the flow through global placement with its own checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections, the floorplan and scan targets), and `signoff run --early` on the placed database.

| command | does |
|---|---|
| `make ci` | the CI checks above |
| `make bench` | every bench run with Verilator, outside sign-off |
| `make model` | both Murphi models (needs the `rumur` package) |
| `make place` | synthesis, floorplan and placement with timing repair, into `build/flow` |
| `make xprop`, `make scan` | the four-state check of the RTL, and the scan shift test of the placed netlist |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS signs the design off. It also uses OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with its built-in slang front end, Verilator, Icarus Verilog and KLayout, and rumur from Debian's packages for the protocol models.

## Documents

`doc/specification.rst` is the specification with its unit sections, `doc/interface.rst` the ports, formats, registers and ordering rules, `doc/integration.rst` the notes for the chip team, `doc/verification.rst` the test plan and `doc/design_review.rst` the review table. `runs/` holds the table of runs and a record of each run that decided something.
