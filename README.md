# Sonneberg-PSCH

`psch` is the receiver-driven pull scheduler and the sender request queues of one 400 GbE NIC port. Data headers from the receive parser become pull tokens, one per packet, shared between 384 sources by deficit round robin, paced to the line rate by a token clock, with repulls for trimmed packets ahead of every source. Posted transmit descriptors wait in eight class rings and leave one for each pull that a remote receiver sends. Every SRAM word carries a Hsiao SEC-DED code. The block is one flat ASAP7 hard macro with ten SRAM macros, to close at 800 MHz at SS on a yield-approved cell list, and the NIC carries two of them.

![Final layout of psch, run r4](runs/psch_r4_final.png)

The picture is run r4's final layout, coloured by unit, with the macros in grey and the clock and repair buffers in light grey (`runs/psch_placement.png` has run r3 after global routing). `flow/psch/picture.tcl` and `flow/psch/picture.py` draw it from the database (`make -C flow picture`).

## Targets and results

The design is signed off: sign-off's whole run on r4-eco ended `SIGNOFF PASS psch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record` with nothing pending (`runs/signoff_r4_eco.rst`). r4-eco is the scripted ECO (`make -C flow eco VARIANT=r4`, `runs/flow_r4.rst`) on run r4, the flow from a clean checkout (`runs/make_signoff.rst`). The ECO added one BUFx24 on the only net that r4's own sign-off run had found over the slew limit (18 pins at the fast corner, worst 327.4 ps against 320, `runs/signoff_r4.rst`) and nine hold buffers, and routed them clean. That run was made in the clean clone, where the `lock` check has nothing to compare; a second whole run from the project's checkout, on the same files, gave `SIGNOFF PASS psch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with the lock and the record passing.

The earlier run r3 (`runs/signoff_r3.rst`) failed slack, clock slew and electrical checks, and its ECO did not route (`runs/flow_r3.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.25 ns | setup +10.09 ps, SRAM paths estimated | r4-eco, sign-off |
| hold at every corner and mode | no violation | +5.09 ps at FF, +13.0 ps at TT, +25.0 ps at SS | r4-eco, sign-off |
| clock slew at TT | 60 ps | 36.6 ps (0 of 8,240 pins over) | r4-eco, sign-off |
| slew at every pin | 320 ps | 301.1 ps at SS, 295.1 ps at TT, 308.8 ps at FF | r4-eco, sign-off |
| port skew of clk at SS | 62.5 ps | 29.2 ps | r4-eco, sign-off |
| static IR drop per rail | 3% | VDD 1.93%, VSS 2.93% (estimate) | r4-eco, sign-off |
| power on the workload at TT | none set | 60.2 mW | r4-eco, sign-off |
| DRC, LVS, routing | clean | 258 rules with no marker, no open or short | r4-eco, sign-off |
| cells | about 50,000 | 54,721 synthesized, 52,343 placed logic cells (384 sources) | r3 |
| SRAM macros | 10 to 12 | 10 | r3 |
| outline and starting utilization | 1.5 to 1, 52% | core 193.27 x 129.06 um, die 197.59 x 133.38 um, 51.9% | r3 |
| stream rate, all four streams | 1,000 per 1,000 cycles | 1,000 | sign-off bench, `+test=workload`, r4-eco's run |
| trimmed header to repull token | 10 cycles at most | 8 | sign-off bench, `+test=latency`, r4-eco's run |
| pull header to transmit descriptor | 8 cycles at most | 4 | sign-off bench, `+test=latency`, r4-eco's run |
| coverage, lines and branches | 90% | 99.0%, 99.1% | sign-off coverage, r3's run (passed again in r4's and r4-eco's) |
| mutants caught | 85% and 70% | 30 of 30, 20 of 20 | sign-off mutants, on d0837ea (19 of 20 in r3's, r4's and r4-eco's runs) |
| SLVT share of instances | 32% at most | 14.1% | r4-eco final, `scripts/check_cells.tcl` |
| instances outside the approved list | 0 | 0 | r4-eco final, `scripts/check_cells.tcl` |

Figures that rest on the typical-only SRAM views (every slack figure whose path touches an SRAM, the power and the IR drop) are estimates. `runs/README.rst` has the table of runs.

## RTL freeze

We propose commit 399ede3 as the RTL freeze. It is the RTL that run r3 took from synthesis through detailed routing, and no file under `rtl/` has changed since. Its synthesized netlist has 54,721 cells of 6,903 um2 of standard cells (7,612 um2 once the 8,236 flops are scan flops), and the ten macros take 5,337 um2. At 52% starting utilization, macros and scan flops included, and 1.5 to 1, that gives a core of 193.27 x 129.06 um (24,943 um2) and a die of 197.59 x 133.38 um (26,354 um2), with 2.16 um of margin on every side. That die area is the outline we propose as the goal on `die_area_um2`. Later RTL changes need a reason from a report, a review or a failing test, written in the commit.

## What is closed and what is open

Closed: the specification and interface, the two Murphi models (`make model`), the full RTL at 384 sources, the self-checking testbench with its reference model (all twelve runs pass with the RTL's assertions, 99% of lines and branches covered, 30 of 30 and 20 of 20 mutants caught), the four-state check, the approved cell list with its check, both constraint files, scan chains stitched by the flow with the shift simulation passing, clock trees from the approved clock cells with the SRAM clock pins on the register tree, global and detailed routing without overflow or violation, the GDS, the scripted ECO, and whole sign-off runs on r3, r4 and r4-eco, the last of them SIGNOFF PASS. Our own checks passed on r4's and r4-eco's final layouts, and the hand-off views of r4-eco were written and read back.

`signoff/pending` is empty. What is still open:

- `make signoff` has run from a clean checkout to a signed-off layout, but in pieces: r4's flow was paused at detailed routing for 2 h 29 min and restarted from the saved global route, and the sign-off runs, our own checks and the ECO then ran as separate commands, the ECO's routing a second time by hand after its fix (`runs/make_signoff.rst`, `runs/flow_r4.rst`). One uninterrupted `make signoff` has not run.
- The ECO's first routing of r4 ended with 797 markers, most of them the tree's clock nets against the rails under the tree builder's non-default rule; the routing session now clears that rule first, and then routed clean in four passes. It also stopped once on a pin without an access point (DRT-1231) 28 um from any new cell, so the padding that the repair puts around new `scan_en` tree buffers, written after r3's ECO, does not address that stop; the second try had none.
- Hold at the fast corner is +5.09 ps on r4-eco, and was +0.25 ps on r4 before the ECO's nine hold buffers.
- Hold repair after the tree took 4,130 buffers in r3 and 4,513 in r4, most of them on scan inputs, because the chains are stitched by place across clock gate branches. Stitching that keeps a gate's registers together is not written yet.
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
