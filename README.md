# Sonneberg-PSCH

`psch` is the receiver-driven pull scheduler and the sender request queues of one 400 GbE NIC port. Data headers from the receive parser become pull tokens, one per packet, shared between 384 sources by deficit round robin, paced to the line rate by a token clock, with repulls for trimmed packets ahead of every source. Posted transmit descriptors wait in eight class rings and leave one for each pull that a remote receiver sends. Every SRAM word carries a Hsiao SEC-DED code. The block is one flat ASAP7 hard macro with ten SRAM macros, to close at 800 MHz at SS on a yield-approved cell list, and the NIC carries two of them.

![Placement of psch, run r3](runs/psch_placement.png)

The picture is run r3 after global routing, coloured by unit, with the macros in grey and the clock and repair buffers in light grey. `flow/psch/picture.tcl` and `flow/psch/picture.py` draw it from the database (`make -C flow picture`).

## Targets and results

The design is not signed off. Run r3 took the RTL at 384 sources through placement, the clock tree and global routing with timing repaired at both corners, its detailed route reached no violations after seven passes, and its GDS is written (`6_final.gds`). The whole sign-off run on it, the hand-off views and the ECO stage come next.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.25 ns | setup +0.01 ps, hold 0 violations at a 10 ps margin, both corners, propagated clocks, global-route parasitics, estimate | r3, global route |
| cells | about 50,000 | 54,721 synthesized, 52,343 placed logic cells (384 sources) | r3 |
| SRAM macros | 10 to 12 | 10 | r3 |
| outline and starting utilization | 1.5 to 1, 52% | core 193.27 x 129.06 um, die 197.59 x 133.38 um, 51.9% | r3 |
| stream rate, all four streams | 1,000 per 1,000 cycles | 1,000 | sign-off bench, `+test=workload`, commit 71e270a |
| trimmed header to repull token | 10 cycles at most | 8 | sign-off bench, `+test=latency`, commit 71e270a |
| pull header to transmit descriptor | 8 cycles at most | 4 | sign-off bench, `+test=latency`, commit 71e270a |
| coverage, lines and branches | 90% | 99.0%, 99.1% | sign-off coverage, commit 71e270a |
| mutants caught | 85% and 70% | 30 of 30, 19 of 20 | sign-off mutants, commit 71e270a |
| SLVT share of instances | 32% at most | 14.3% | r3 global route, `scripts/check_cells.tcl` |
| instances outside the approved list | 0 | 0 (the HB4xp67 hold buffers of r1 and r2 are gone) | r3 global route, `scripts/check_cells.tcl` |
| static IR drop per rail | 3% | not measured yet |  |
| setup and hold at every corner and mode | no violation | not measured yet (needs sign-off's run on the routed layout) |  |

Figures before sign-off's own extraction rest on the flow's estimates and on the typical-only SRAM views, and are estimates. `runs/README.rst` has the table of runs.

## RTL freeze

We propose commit 399ede3 as the RTL freeze. It is the RTL that run r3 took from synthesis through detailed routing, and no file under `rtl/` has changed since. Its synthesized netlist has 54,721 cells of 6,903 um2 of standard cells (7,612 um2 once the 8,236 flops are scan flops), and the ten macros take 5,337 um2. At 52% starting utilization, macros and scan flops included, and 1.5 to 1, that gives a core of 193.27 x 129.06 um (24,943 um2) and a die of 197.59 x 133.38 um (26,354 um2), with 2.16 um of margin on every side. That die area is the outline we propose as the goal on `die_area_um2`. Later RTL changes need a reason from a report, a review or a failing test, written in the commit.

## What is closed and what is open

Closed: the specification and interface, the two Murphi models (`make model`), the full RTL at 384 sources, the self-checking testbench with its reference model (all twelve runs pass with the RTL's assertions, 99% of lines and branches covered, 30 of 30 and 19 of 20 mutants caught), the four-state check, the approved cell list with its check, both constraint files, scan chains stitched by the flow with the shift simulation passing on the placed netlist, clock trees from the approved clock cells with the SRAM clock pins on the register tree, and global routing without overflow with timing repaired.

Known misses stand in `signoff/pending` with their figures. The open work:

- The whole sign-off run of r3's GDS has not run, and the hand-off views have been tried only on the placed database of r2. Sign-off's logic checks ran as a trial on r3's global-route netlist, where structure, crossings, equivalence and the RTL comparison passed (the RTL comparison rests on 20,000 random cycles for 346 of 26,083 compare points).
- The flow's final report on r3 (both corners, its own extraction) gives setup +5.26 ps, 7 hold violations and 8,388 slew violations. The slew misses are the scan enable: `scan_en` drives all 8,382 SE pins (8,236 scan flops and 146 clock gates) unbuffered (207 ns of slew), because the flow's SDC holds `scan_en` at 0 and repair leaves a constant net alone. The flow must time a free `scan_en` so that repair builds its tree.
- `make signoff` from a clean checkout ran through the clock tree (`runs/make_signoff.rst`) and was stopped at global routing to give run r3 the machine.
- Hold repair after the tree took 4,130 buffers, most of them on scan inputs, because the chains are stitched by place across clock gate branches. Stitching that keeps a gate's registers together is not written yet.
- The deficit rounds allow two sources whose lists empty and refill in turn to hold a round open, so that backlogged sources which have used their deficit wait (about 190 cycles in the reset run). The interface allows it, and no test bounds that wait.
- CI took 26 minutes at commit a2109c3 against the 20 we aim at, and has not been timed since the move to 384 sources.
- The four-state check uses one seed, and Icarus skips the RTL's concurrent assertions.

## Running

The test command is `make ci`, which `.ci/run` calls on every landing. It runs `signoff run signoff/psch.toml --only lock,design,bench,coverage,mutants`, beside the flow through global placement with its own checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections, the floorplan and scan targets), and `signoff run --early` on the placed database.

| command | does |
|---|---|
| `make ci` | the CI checks above |
| `make signoff` | the flow from RTL to GDS (`VARIANT`, default `base`, `THREADS`, default 8), `signoff run` on its results, then our own checks on the final layout: the scan shift simulation through every chain, the four-state simulation from reset, the approved-cell and SLVT check, and the floorplan and target checks |
| `make -C flow final VARIANT=NAME` | the flow alone, into `build/flow` |
| `make -C flow eco VARIANT=NAME` | the scripted ECO on the routed database, into the variant `NAME-eco` |
| `make -C flow views VARIANT=NAME` | the hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC, pin order, approved cells) into `build/views/NAME` |
| `make bench` | every bench run with Verilator and the RTL's assertions, outside sign-off |
| `make model` | both Murphi models (needs the `rumur` package) |
| `make xprop`, `make scan` | the four-state check of the RTL, and the scan shift test of the placed netlist |

psch is one flat block with no hardened partition inside, so the flat timing of a hierarchy reduces to the block's own timing, which `signoff run` judges. There is no separate flat-timing script.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS signs the design off. It also uses OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with its built-in slang front end, Verilator, Icarus Verilog and KLayout, and rumur from Debian's packages for the protocol models.

## Documents

`doc/specification.rst` is the specification with its unit sections, `doc/interface.rst` the ports, formats, registers and ordering rules, `doc/integration.rst` the notes for the chip team with the hand-off views, `doc/verification.rst` the test plan with our own checks and `doc/design_review.rst` the review table. `runs/` holds the table of runs and a record of each run that decided something.
