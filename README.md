# Sonneberg-PSCH

`psch` is the receiver-driven pull scheduler and the sender request queues of one 400 GbE NIC port. Data headers from the receive parser become pull tokens, one per packet, shared between 384 sources by deficit round robin, paced to the line rate by a token clock, with repulls for trimmed packets ahead of every source. Posted transmit descriptors wait in eight class rings and leave one for each pull that a remote receiver sends. Every SRAM word carries a Hsiao SEC-DED code. The block is one flat ASAP7 hard macro with ten SRAM macros, to close at 800 MHz at SS on a yield-approved cell list, and the NIC carries two of them.

![Final layout of psch, run r13-eco](runs/psch_r13_eco_final.png)

The picture is r13-eco's final layout, of the RTL of 89ea3f3, with every cell coloured by its unit and the macros in slate blue. A gate takes the unit of the nearest register or SRAM that it feeds, and the legend gives each unit's cell area. Grey holds only what belongs to no unit: the clock tree, the `scan_en` tree and the few cells that feed only ports. `flow/psch/picture.tcl` and `flow/psch/picture.py` draw it from the database (`make -C flow picture`); `runs/psch_r10_eco_final.png` has the layout before the pull queue's bank LFSR.

## Targets and results

The design is not signed off, and no layout of the current RTL has passed `make signoff`. Three misses stand in `signoff/pending`:

- `rates`: an order of data headers built from the pull queue's bank LFSR keeps each list in one PQ bank, and `make rates` (`+test=bank_order`) takes only 872 headers per 1,000 cycles at 128 sources, 742 at 256 and 575 at 384, against one header a cycle. The bank of each entry's write is fixed by the list's previous enqueue, so no depth of write pool is enough. A mend needs the list engine to choose the bank when the entry is written, with the link kept outside the entry (design review, finding L25).
- `make_signoff`: run r19, `make signoff` of 4b71291 from a clean clone, was stopped in the repair after global route. Its refill took the second word of a one-kind bank from one search shared by the four banks, and after the clock tree 1,458 endpoints failed setup (r17: 23), so the repair there took 70 minutes, and global route read -170.5 ps against -128.1 ps on r17 (`runs/flow_r19.rst`). The current RTL keeps that search inside each bank. It starts at 61.0% in the frozen outline against 60.3% for r17, whose final utilization of 62.2% already failed our bound of 62% in the floorplan and target checks, so the RTL must give back area before any layout can pass them.
- `psch:rebuilt`: the committed views are r13-eco's, the layout of the RTL of 89ea3f3, and every layout of the current RTL differs from them.

At c8f67a0 all twelve bench runs pass with the RTL's assertions (`scripts/run_bench.sh`, 17.1 s). At c8f67a0 CI from a fresh clone with an empty HOME (`.ci/run`, 2026-12-30) passed in 659 s, beside two placement runs: its function checks (`signoff run signoff/psch.toml --only lock,design,bench,coverage,mutants -j 6`) covered 99.09% of lines and 99.16% of branches and caught every drawn mutant, and the flow through global placement passed its own checks and `signoff run --early`.

The table below gives r13-eco, the layout of the RTL of 89ea3f3 and the last that passed `make signoff` (r14 at 270d0bc, `SIGNOFF PASS psch: 29 passed`, every own check passing; `runs/make_signoff.rst`). Its RTL has none of the changes after 89ea3f3 listed under RTL below, so its figures are not those of the current RTL.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.25 ns | setup +1.18 ps, on an SRAM path, estimated | r13-eco, sign-off |
| hold at every corner and mode | no violation, +6 ps for the chip's flat timing | +6.73 ps at FF, +16.97 ps at TT, +27.63 ps at SS, the same in shift mode | r13-eco, sign-off |
| clock slew at TT | 60 ps | 33.8 ps | r13-eco, sign-off |
| port skew of clk at SS | 62.5 ps | 43.3 ps | r13-eco, sign-off |
| static IR drop per rail | 3% | 2.93% on VSS, 1.97% on VDD (estimates) | r13-eco, sign-off |
| power on the workload at TT | none set | 63.1 mW (estimate) | r13-eco, sign-off |
| DRC, LVS, routing | clean | no judged marker in sign-off's drawn windows, 0 routing violations, no open or short | r13-eco, sign-off |
| cells | about 50,000 | 69,661 synthesized, 70,807 logic instances placed with the tree and repair buffers (384 sources) | r13-eco, sign-off and `scripts/check_cells.tcl` |
| SRAM macros | 10 to 12 | 10 | r13-eco |
| outline and starting utilization | 1.5 to 1, 52%, die at most 26,400 um2 | core 193.27 x 129.06 um, die 197.59 x 133.38 um (26,354 um2), 59.2% at the start, 60.9% final | r13-eco, sign-off goals and `scripts/check_targets.tcl` |
| stream rate, all four streams, sustained | 1,000 per 1,000 cycles | 1,000 in every window of the workload; 872 headers at 128 sources for an order built from the bank LFSR (a miss) | sign-off bench, `+test=workload`; `make rates` at 8671168 |
| two backlogged sources of equal quanta across a round change | one token a cycle | 1,000 per 1,000, no cycle lost | bench, `+test=rates` |
| trimmed header to repull token | 10 cycles at most | 8 | sign-off bench, `+test=latency` |
| pull header to transmit descriptor | 8 cycles at most | 4 | sign-off bench, `+test=latency` |
| coverage, lines and branches | 90% | 99.1%, 99.1% | sign-off coverage |
| mutants caught | 85% and 70% | 30 of 30 and 20 of 20 | sign-off mutants |
| SLVT share of instances | 32% at most | 14.2% (10,070 of 70,807) | r13-eco final, `scripts/check_cells.tcl` |
| instances outside the approved list | 0 | 0 | r13-eco final, `scripts/check_cells.tcl` |

Figures that rest on the typical-only SRAM views (every slack figure whose path touches an SRAM, the power and the IR drop) are estimates. `runs/README.rst` has the table of runs.

## Release

Release 1.1 is the layout r13-eco with the RTL of 89ea3f3, with its views committed under `views/` at 7bb8445 and the figures of `runs/signoff.csv` at a965356. The release run of sign-off, `signoff run signoff/psch.toml -D variant=r13-eco --release -j 12 --out build/signoff/release` at a965356 (which allows nothing open), gave `SIGNOFF PASS psch: 30 passed`, with `record` holding 60 of 60 figures, and the `make signoff` of r14 from a clean checkout at 270d0bc rebuilt the same views. The same release command on r14's build folder, at 270d0bc, gave `SIGNOFF PASS psch: 30 passed` again, with `record` holding 60 of 60, in 34 minutes. Release 1.0 was the layout r10-eco with the RTL of babf971. `make release VARIANT=NAME` packs the views with a manifest, which builds them again first. GDS, netlists and SPEF stay in `build/` and are not committed.

## RTL

The RTL freeze is commit 5828ae6, the RTL of 399ede3 with the changes of rows L1 to L6 of `doc/design_review.rst`. These changes came after it, each with the bench run that failed before it:

| commits | change | review rows |
|---|---|---|
| 6e9e410 | paced FIFO of 16 entries, HEAD write buffer of 12 | L12 |
| 64ee6c4 | overlapping deficit rounds, write pool of twelve entries | L13 to L15 |
| babf971 | a grant in flight chosen among the three picks in G2 to G4 | |
| c080ad4, 89ea3f3 | each enqueue's slots start at a bank drawn from a 16-bit LFSR | L18 to L21 |
| 02b2cff to 97da3b3 | prefetch queues of four slots, refilled with the lowest free even and odd words, and a HEAD write buffer of 14 entries | L22 to L24 |
| 94ad638, c8f67a0 | a bank whose free words are all even or all odd refills two slots a cycle, its idle search running over the other kind reversed | L26 |
| 4b71291 | the HEAD write buffer holds bare slots and encodes them on the drain | |

The outline stays the one frozen with 399ede3, a core of 193.266 x 129.060 um and a die of 197.586 x 133.380 um (26,354 um2, the goal on `die_area_um2` is 26,400 um2). Our floorplan and target checks ask for at least 51% at the start and at most 62% at the end. The flow's synthesis of c8f67a0 gives 74,033 cells and 14,409 um2 with the macros, and its floorplan 61.0% at the start (2026-12-30).

## Open points

- Utilization: r17 ended at 62.2% against our bound of 62%, 1.9 points above its start. The current RTL starts 0.7 points higher, since the mend of the one-kind refill costs about 260 um2 at synthesis and the bare HEAD buffer slots give back about 60 um2, so about 250 um2 must go before a layout can end under the bound.
- No single commit's `make signoff` has yet run the ECO's slew repair to sign-off. r17 took the first pass of one commit and the rounds of another by hand, and r19 stopped before detailed routing.
- Detailed routing adds slew that global routing does not see (r17: worst slew slack +5.2 ps after global route, 24 pins over the 320 ps limit after detailed routing, up to 358.9 ps). The flow's repair before routing runs with no slew margin, so only the ECO mends such nets, and a net that the ECO's last round changes is checked by the final extraction but not mended again. The ECO's buffer for a split net sits half way between the driver and the slow loads, chosen without timing.
- The ECO stops its rounds at 0.1 ps of setup, so sign-off setup can end within a fraction of a picosecond of zero (r17: +0.081 ps at SS, an estimate on the SRAM views). Routing after the ECO's repair took 6.0 ps of setup back on r10, and each round routes the whole die again.
- After the ECO's hold repair, a net that the repair tried and left as it was can stay timed from its global route (on r9 7.0 fF against 3.9 fF extracted), so the rounds buffer hold endpoints directly.
- `make -C flow picture` and `check-final` rewrite the variant's `vars.sh`, and a session that reads it at that moment fails. `make signoff` runs `check-final` beside `views-check`.
- The HEAD write buffer gives no bound for bursts of new lists beside commits to scattered words longer than the bench's (`runs/bench_head_buffer.rst`), and its bare slots carry no check bits. The write pool passes its ready mark in about one cycle in 9 million in random traffic.
- Two global placements with the same inputs and four pinned threads did not give the same placement, so a `make signoff` on another machine or thread count can route differently from ours.
- The repair after placement (`3_6`) is a side step whose result the clock tree step does not read.
- The tree builder leaves leaf buffers of the pull queue's pool-entry clocks far from their sinks, and the split after the tree mends the slew, not the cause. The SRAM clocks hang on taps of the register tree 20 to 40 ps apart, so a macro can arrive up to about 20 ps off its target.
- The views' tables are exact at their points, the SDC's loads among them. A top at another load reads straight lines between points, up to about 0.34 ps off the block's own arrival (r8-eco).
- The scan shift test catches every flop out of place within a chain, and an exchange of flops between chains only through its random run.
- A ring write racing a descriptor or a release of its own class is never driven by the bench. The turns check of the `rounds` group phase holds only at equal quanta.
- CI from a fresh clone with an empty HOME took 659 s at c8f67a0 and 891 s at 4b71291, each beside layout runs, and 1,275 s at 8671168 alone, against the 20 minutes that CI aims at. Synthesis, mostly ABC on one thread, is the head of its longest chain.
- The four-state check runs eight seeds of random traffic, not a proof over all inputs, and Icarus skips the RTL's concurrent assertions.

## Running

The test command is `make ci`, which `.ci/run` calls on every landing. It runs `signoff run signoff/psch.toml --only lock,design,bench,coverage,mutants`, beside the flow through global placement with its own checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections, the floorplan and scan targets), and `signoff run --early` on the placed database.

| command | does |
|---|---|
| `make ci` | the CI checks above |
| `make signoff` | the flow from RTL to GDS (`VARIANT`, default `base`, `THREADS`, default 8), the scripted ECO on its routed database (the variant `VARIANT-eco`), the hand-off views of the ECO's results, then side by side `signoff run --record` on them (which writes the run's figures to `runs/signoff.csv`, to be committed with the run's record) and our own checks on that final layout: the scan shift simulation through every chain, the four-state simulation from reset, the approved-cell and SLVT check, the floorplan and target checks, and the checks of the views |
| `make -C flow final VARIANT=NAME` | the flow alone, into `build/flow` |
| `make -C flow eco VARIANT=NAME` | the scripted ECO on the routed database, into the variant `NAME-eco`: port buffers, `scan_en`'s tree, far clock leaves split, then setup and hold repair on the extracted layout, the shift mode's hold on `scan_en`, and incremental routing, then up to two rounds on the routed and extracted result while its worst setup is below 0.1 ps, its worst hold below 6.2 ps or any pin over its max slew, capacitance or fanout limit in the functional or the shift mode, each with a setup repair to 6 ps and a buffer ahead of every endpoint under the hold margin (`make -C flow eco-rounds VARIANT=NAME` runs the rounds alone); in every pass, after a first `repair_design`, each net that still reads a slew above 90% of the limit gets a buffer half way between its driver and its slow loads, and the pass ends with `repair_design` to 10% inside the max slew and capacitance limits, and the extracted figures before, between and after the rounds count the pins over each limit in both modes; `make -C flow eco-check-case VARIANT=NAME` is the planted case of its agreement check, `make -C flow eco-electrical-case VARIANT=NAME` that of its electrical figures |
| `make -C flow views VARIANT=NAME` | the hand-off views (GDS, netlists, LEF, late and early Liberty for each corner, SPEF, SDC, pin table, scan chains, approved cells and Vt counts) into `build/views/NAME`; `make release VARIANT=NAME` packs them with a manifest |
| `make bench` | every bench run with Verilator and the RTL's assertions, outside sign-off |
| `make rates` | the header orders that the sign-off bench leaves out (`+test=bank_order`), held to one header and one token a cycle; `make signoff` runs it beside the other own checks, and it fails on the current RTL |
| `make model` | both Murphi models (needs the `rumur` package) |
| `make xprop`, `make scan` | the four-state check of the RTL, and the scan shift test of the placed netlist |

psch is one flat block with no hardened partition inside, so the flat timing of a hierarchy reduces to the block's own timing, which `signoff run` judges. There is no separate flat-timing script.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS signs the design off. It also uses OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with its built-in slang front end, Verilator, Icarus Verilog and KLayout, and rumur from Debian's packages for the protocol models.

## Documents

`doc/specification.rst` is the specification with its unit sections, `doc/interface.rst` the ports, formats, registers and ordering rules, `doc/integration.rst` the notes for the chip team with the hand-off views, `doc/verification.rst` the test plan with our own checks and `doc/design_review.rst` the review table. `runs/` holds the table of runs and a record of each run that decided something.
