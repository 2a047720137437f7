# Sonneberg-PSCH

`psch` is the receiver-driven pull scheduler and the sender request queues of one 400 GbE NIC port. Data headers from the receive parser become pull tokens, one per packet, shared between 384 sources by deficit round robin, paced to the line rate by a token clock, with repulls for trimmed packets ahead of every source. Posted transmit descriptors wait in eight class rings and leave one for each pull that a remote receiver sends. Every SRAM word carries a Hsiao SEC-DED code. The block is one flat ASAP7 hard macro with ten SRAM macros, to close at 800 MHz at SS on a yield-approved cell list, and the NIC carries two of them.

![Final layout of psch, run r5-eco](runs/psch_r5_eco_final.png)

The picture is run r5-eco's final layout, coloured by unit, with the macros in grey and the clock and repair buffers in light grey (`runs/psch_r4_final.png` has run r4, `runs/psch_placement.png` run r3 after global routing). `flow/psch/picture.tcl` and `flow/psch/picture.py` draw it from the database (`make -C flow picture`).

## Targets and results

The design is signed off. One uninterrupted `make signoff VARIANT=r5` from a clean checkout of commit 30f2cdb built the layout from the RTL to GDS, ran the scripted ECO on it (the variant r5-eco, one hold buffer), ran sign-off on the ECO's results and then our own checks, and exited 0 after 4 h 13 min (`runs/make_signoff.rst`). Sign-off's verdict was `SIGNOFF PASS psch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with nothing pending (`runs/signoff_r5_eco.rst`), and every one of our own checks passed. A second whole sign-off run on the same files from the project's checkout at 5279d92, with the newer bench, gave `SIGNOFF PASS psch: 28 passed` (record written, so not compared), with 20 of 20 control mutants caught; `runs/signoff.csv` holds its figures. The figures below are r5-eco's.

The layout signed off before it, r4-eco (`runs/signoff_r4_eco.rst`), came from a clean checkout too, but in pieces: r4's flow was paused at detailed routing and restarted, and its ECO was routed a second time by hand after a fix (`runs/flow_r4.rst`).

The earlier run r3 (`runs/signoff_r3.rst`) failed slack, clock slew and electrical checks, and its ECO did not route (`runs/flow_r3.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.25 ns | setup +22.27 ps, SRAM paths estimated | r5-eco, sign-off |
| hold at every corner and mode | no violation | +5.43 ps at FF, +14.2 ps at TT, +24.6 ps at SS | r5-eco, sign-off |
| clock slew at TT | 60 ps | 29.1 ps (0 of 8,240 pins over) | r5-eco, sign-off |
| slew at every pin | 320 ps | 298.2 ps at SS, 286.4 ps at TT, 291.2 ps at FF | r5-eco, sign-off |
| port skew of clk at SS | 62.5 ps | 22.3 ps | r5-eco, sign-off |
| static IR drop per rail | 3% | VDD 2.00%, VSS 2.93% (estimate) | r5-eco, sign-off |
| power on the workload at TT | none set | 60.2 mW (estimate) | r5-eco, sign-off |
| DRC, LVS, routing | clean | 258 rules with no marker, no open or short | r5-eco, sign-off |
| cells | about 50,000 | 54,711 synthesized, 58,227 logic instances in the final layout with the tree and repair buffers (384 sources) | r5 and r5-eco, sign-off and `scripts/check_cells.tcl` |
| SRAM macros | 10 to 12 | 10 | r5-eco |
| outline and starting utilization | 1.5 to 1, 52% | core 193.27 x 129.06 um, die 197.59 x 133.38 um, 51.9% | r5-eco, `scripts/check_targets.tcl` |
| stream rate, all four streams | 1,000 per 1,000 cycles | 1,000 | sign-off bench, `+test=workload`, r5-eco's run |
| trimmed header to repull token | 10 cycles at most | 8 | sign-off bench, `+test=latency`, r5-eco's run |
| pull header to transmit descriptor | 8 cycles at most | 4 | sign-off bench, `+test=latency`, r5-eco's run |
| coverage, lines and branches | 90% | 99.0%, 99.1% | sign-off coverage, r5-eco's run |
| mutants caught | 85% and 70% | 30 of 30, 20 of 20 | sign-off mutants, r5-eco's second run at 5279d92 (19 of 20 with the bench of 30f2cdb in the first) |
| SLVT share of instances | 32% at most | 14.2% | r5-eco final, `scripts/check_cells.tcl` |
| instances outside the approved list | 0 | 0 | r5-eco final, `scripts/check_cells.tcl` |

Figures that rest on the typical-only SRAM views (every slack figure whose path touches an SRAM, the power and the IR drop) are estimates. `runs/README.rst` has the table of runs.

## RTL freeze

We propose commit 399ede3 as the RTL freeze. It is the RTL that run r3 took from synthesis through detailed routing, and no file under `rtl/` has changed since. Its synthesized netlist has 54,721 cells of 6,903 um2 of standard cells (7,612 um2 once the 8,236 flops are scan flops), and the ten macros take 5,337 um2. At 52% starting utilization, macros and scan flops included, and 1.5 to 1, that gives a core of 193.27 x 129.06 um (24,943 um2) and a die of 197.59 x 133.38 um (26,354 um2), with 2.16 um of margin on every side. That die area is the outline we propose as the goal on `die_area_um2`. Later RTL changes need a reason from a report, a review or a failing test, written in the commit.

## What is closed and what is open

Closed: the specification and interface, the two Murphi models (`make model`), the full RTL at 384 sources, the self-checking testbench with its reference model (all twelve runs pass with the RTL's assertions, 99% of lines and branches covered, 30 of 30 and 20 of 20 mutants caught), the four-state check, the approved cell list with its check, both constraint files, scan chains stitched by the flow with the shift simulation passing, clock trees from the approved clock cells with the SRAM clock pins on the register tree, global and detailed routing without overflow or violation, the GDS, the scripted ECO, whole sign-off runs on r3, r4, r4-eco and r5-eco, the last two of them SIGNOFF PASS, and one uninterrupted `make signoff` from a clean checkout (r5). Our own checks passed on the final layouts of r4, r4-eco and r5-eco, and the hand-off views of r4-eco and r5-eco were written and read back.

`signoff/pending` is empty. What is still open:

- The uninterrupted `make signoff` ran at commit 30f2cdb. Later commits change the bench, the four-state check (eight seeds), our layout checks' shared procedures, the views' figure table, the picture target and the documents, but none of the flow's steps to GDS, the ECO or the constraints. Sign-off in full and our own checks ran again on r5-eco at the later commits (`runs/signoff_r5_eco.rst`); the whole `make signoff` has not run again since.
- The ECO's first routing of r4 ended with 797 markers, most of them the tree's clock nets against the rails under the tree builder's non-default rule; the routing session now clears that rule first, and then routed clean in four passes. It also stopped once on a pin without an access point (DRT-1231) 28 um from any new cell, so the padding that the repair puts around new `scan_en` tree buffers, written after r3's ECO, does not address that stop; the second try had none, and neither had r5's ECO. The ECO has no scripted retry for that stop.
- Hold at the fast corner is +5.43 ps on r5-eco (+5.09 ps on r4-eco), a thin margin against the 4 to 6 ps by which hold inside a block can read worse in the chip's flat timing.
- Hold repair after the tree took 4,130 buffers in r3, 4,513 in r4 and 4,325 in r5, most of them on scan inputs, because the chains are stitched by place across clock gate branches. Stitching that keeps a gate's registers together is not written yet.
- The tree builder left leaf buffers of the pull queue's gated pool-entry clocks up to 60 um from their sinks in r3; the split after the tree mends the slew, not the cause.
- The deficit rounds allow two sources whose lists empty and refill in turn to hold a round open, so that backlogged sources which have used their deficit wait (about 190 cycles in the reset run). The interface allows it, and no test bounds that wait.
- CI on the landing of commit 30f2cdb took 982 s (16 min 22 s) against the 20 minutes we aim at, and 1,130 s at 608a4be, so the margin has been as small as 70 s. On this machine beside a detailed route on eight threads it took 22 min 43 s at commit ab3a9c8; synthesis alone takes 8 to 9 minutes.
- The four-state check runs eight seeds of random traffic, not a proof over all inputs, and Icarus skips the RTL's concurrent assertions.

## Running

The test command is `make ci`, which `.ci/run` calls on every landing. It runs `signoff run signoff/psch.toml --only lock,design,bench,coverage,mutants`, beside the flow through global placement with its own checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections, the floorplan and scan targets), and `signoff run --early` on the placed database.

| command | does |
|---|---|
| `make ci` | the CI checks above |
| `make signoff` | the flow from RTL to GDS (`VARIANT`, default `base`, `THREADS`, default 8), the scripted ECO on its routed database (the variant `VARIANT-eco`), `signoff run` on the ECO's results, then our own checks on that final layout: the scan shift simulation through every chain, the four-state simulation from reset, the approved-cell and SLVT check, and the floorplan and target checks |
| `make -C flow final VARIANT=NAME` | the flow alone, into `build/flow` |
| `make -C flow eco VARIANT=NAME` | the scripted ECO on the routed database, into the variant `NAME-eco`: port buffers, `scan_en`'s tree, far clock leaves split, then setup and hold repair and incremental routing |
| `make -C flow views VARIANT=NAME` | the hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC, pin order, approved cells) into `build/views/NAME` |
| `make bench` | every bench run with Verilator and the RTL's assertions, outside sign-off |
| `make model` | both Murphi models (needs the `rumur` package) |
| `make xprop`, `make scan` | the four-state check of the RTL, and the scan shift test of the placed netlist |

psch is one flat block with no hardened partition inside, so the flat timing of a hierarchy reduces to the block's own timing, which `signoff run` judges. There is no separate flat-timing script.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS signs the design off. It also uses OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with its built-in slang front end, Verilator, Icarus Verilog and KLayout, and rumur from Debian's packages for the protocol models.

## Documents

`doc/specification.rst` is the specification with its unit sections, `doc/interface.rst` the ports, formats, registers and ordering rules, `doc/integration.rst` the notes for the chip team with the hand-off views, `doc/verification.rst` the test plan with our own checks and `doc/design_review.rst` the review table. `runs/` holds the table of runs and a record of each run that decided something.
