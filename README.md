# Sonneberg-PSCH

`psch` is the receiver-driven pull scheduler and the sender request queues of one 400 GbE NIC port. Data headers from the receive parser become pull tokens, one per packet, shared between 384 sources by deficit round robin, paced to the line rate by a token clock, with repulls for trimmed packets ahead of every source. Posted transmit descriptors wait in eight class rings and leave one for each pull that a remote receiver sends. Every SRAM word carries a Hsiao SEC-DED code. The block is one flat ASAP7 hard macro with ten SRAM macros, to close at 800 MHz at SS on a yield-approved cell list, and the NIC carries two of them.

![Final layout of psch, run r13-eco](runs/psch_r13_eco_final.png)

The picture is r13-eco's final layout, of the RTL of 89ea3f3, with every cell coloured by its unit and the macros in slate blue. A gate takes the unit of the nearest register or SRAM that it feeds, and the legend gives each unit's cell area. Grey holds only what belongs to no unit: the clock tree, the `scan_en` tree and the few cells that feed only ports. `flow/psch/picture.tcl` and `flow/psch/picture.py` draw it from the database (`make -C flow picture`); `runs/psch_r10_eco_final.png` has the layout before the pull queue's bank LFSR.

## Targets and results

The design is not signed off. Three misses stand in `signoff/pending`:

- `rates`: an order of data headers built from the pull queue's bank LFSR keeps each list in one PQ bank, and `make rates` (`+test=bank_order`) takes only 872 headers per 1,000 cycles at 128 sources, 742 at 256 and 575 at 384, against one header a cycle. The bank of each entry's write is fixed by the list's previous enqueue, so no depth of write pool is enough, and a mend needs the list engine to choose the bank when the entry is written (design review, finding L25).
- `psch:rebuilt`: the committed views are r13-eco's, and every layout of the current RTL differs from them in all 11 views (r17).
- `make_signoff`: the current RTL has no layout that passed `make signoff`. It refills each PQ bank's prefetch queue (now four slots) with two free words a cycle, the lowest even and the lowest odd, so that a pull queue near full no longer lowers `hdr_ready` through its banks (`+test=fill`), and holds the last new list's HEAD write beside the last commit's in a HEAD write buffer of 14 entries (`+test=sustained`, reverse index order). Run r15 of 45404bc (16 HEAD buffer entries, a search for the highest free word) was stopped in detailed routing at -96.26 ps after global route on the HEAD macro's read into PQ1's write data (`runs/flow_r15.rst`). Run r16 laid out the RTL of 8671168 (14 entries, even and odd searches) with the SRAM clocks moved toward their setup slack after the first repair. It read -17.84 ps (TNS -87.69 ps) after global route on the same kind of path, routed clean, and its ECO read -10.1 ps of setup and +6.1 ps of hold by its own extraction after its first route; the session ended in the ECO's first round, before views and sign-off. It read 63.1% utilization by `scripts/check_targets.tcl` against our bound of 62% (`runs/flow_r16.rst`). The RTL starts 1.9 points above r14's in the frozen outline, so it must give back about 2,500 cells before any layout can pass that check. Since r16's synthesis, each bank's pool word and data no longer wait for G2's bank (62c1845), which takes the decode of the HEAD read out of that path, and each half of a bank's free bitmap is cleared from its own search (97da3b3). The flow's synthesis of 97da3b3 (`make -C flow synth RTL_COMMIT=97da3b3 THREADS=1`) gives 73,000 cells and 14,211 um2 with the macros, against 75,053 cells and 14,396 um2 for 8671168 and 13,939 um2 for 89ea3f3. Run r17 laid out 115c10a (the RTL of 97da3b3) from 60.3% at the start (`runs/flow_r17.rst`). Its routed database read 24 pins over the 320 ps slew limit at SS by our extraction, up to 358.9 ps, where global routing had read none, and the ECO now splits such nets and repairs slew in every pass. With the ECO's first pass of 747e59c and its rounds of 2d5f2f4, run by hand, its sign-off run failed on `rebuilt` alone (28 passed): electrical passed in both modes (worst slew 0.2818 ns at SS), setup +0.081 ps at SS (estimate) and hold +9.99 ps at FF. It ended at 62.2% utilization, which fails our bound of 62% in the floorplan and target checks. A trial placement with the HEAD write buffer also holding bare pointers (not in the RTL) started at 59.5% and met setup after the tree's first repair by placement estimates (`runs/flow_r16.rst`, trial t17).

At 97da3b3 the function checks of CI (`signoff run signoff/psch.toml --only lock,design,bench,coverage,mutants -j 3`, 2026-12-28) passed: bench 16 of 16 items, 99.08% of lines and 99.15% of branches, mutants 30 of 30 (one proved equivalent) and 20 of 20. The two mutants that survived the draw at 8671168 (`pool_slot[55]` stuck at 0 in PQ3's drain choice, and `~any_odd` stuck at 1 in PQ3's choice of which found word comes first) were emulated in copies of that RTL, and each now fails one bench run: `errors` follows 20 lists after a core reset, and `sustained` ends with one window of the `bank_order` stimulus, judged on its tokens.

The table below still gives r13-eco, the layout of the RTL of 89ea3f3, which `make signoff` of r14 at 270d0bc signed off (`SIGNOFF PASS psch: 29 passed`, every own check passing; `runs/make_signoff.rst`). Its figures are not those of the current RTL.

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

## RTL freeze

The RTL freeze is commit 5828ae6. It is the RTL of 399ede3, which runs r3 to r5 took, with the six changes that the review of the signed-off design asked for (rows L1 to L6 of `doc/design_review.rst`): an emptying commit ends its source's round, a pull costs at least one unit, writes that would stop grants are refused, the quantum and deficit in force are capped by `DEFICIT_LIMIT`, and the token reset rule is stated as the block behaves. Each change was committed with the bench run that failed before it. Its synthesized netlist has 55,607 cells (886 more than 399ede3) of 6,959 um2 of standard cells, 7,669 um2 once the flops are scan flops, and the ten macros take 5,337 um2. The outline stays the one frozen with 399ede3, a core of 193.266 x 129.060 um and a die of 197.586 x 133.380 um (26,354 um2, the goal on `die_area_um2` is 26,400 um2), which this netlist fills to 52.1% at the start. The floorplan takes that outline as a setting, and our floorplan check fails on any other.

One RTL change came after the freeze, at 6e9e410, with the bench run that failed before it (row L12): the paced FIFO grew from 8 to 16 entries and the HEAD write buffer from 8 to 12, busy from 9 instead of 5. The workload run had lost 11 token slots at a round change and 3 header cycles at the HEAD buffer's busy mark in its 1,200-cycle window, which gave 990 per 1,000. The change adds 3,071 cells (58,678 at synthesis) and fills the frozen outline to 54.1% at the start, 2.1 points above the 52% of the requirements. The outline stays the locked one, so our floorplan and target checks now ask for at least 51% at the start (3e0f3d8) rather than 52% within a point.

The second RTL change after the freeze, at 64ee6c4, carries one token and one header a cycle in sustained traffic (rows L13 and L14). The workload run had measured its 1,000 per 1,000 while the paced FIFO drained a preload made with the east readies low (row L15). In sustained traffic two backlogged sources gave 0.955 token a cycle, with a 7-cycle gap at each round change, 128 sources 982 to 999 tokens per 1,000 cycles, and bank conflicts lowered `hdr_ready` in up to 5 cycles of 1,000. Deficit rounds now overlap: a visit whose deficit is short refills and sends at once and ends the source's round, a done source may be granted for its next round in a slot that no eligible source can use, and G0 passes over sources with a grant still in the pipeline while another can be taken. The write pool of the pull queue has twelve entries, ready up to eight. Each change came with the bench runs that failed before it. Synthesis gives 73,136 cells in run r9 by the sign-off's count (14,468 more than the L12 RTL; a generic synthesis of the two changed units alone, at 512 sources, puts six in seven of the added gates in the arbiter's added searches and per-source state), which fill the frozen outline to 60.5% at the start. At babf971 the arbiter chooses a source with a grant in flight among the three picks in G2 to G4, which carry their own copy of the source's round bits, instead of searching all sources a second time. The picks are the same, cycle for cycle, on 99 bench runs, and synthesis gives 69,694 cells (`runs/bench_sustained.rst`). The third change, at c080ad4 with its clock gate at 89ea3f3, starts each enqueue's slots at a bank drawn from a 16-bit LFSR (rows L18 and L19), with the bench phase that failed before it, and synthesis gives 69,661 cells by the sign-off's count in r13.

## What is closed and what is open

Closed: the specification and interface with the round and register rules of the last reviews (rows L1 to L17 of `doc/design_review.rst`), the two Murphi models with the overlapping rounds (`make model`), the full RTL at 384 sources frozen at 5828ae6 with the L12 buffers, the overlapping rounds and the choice among grants in flight since, the self-checking testbench with its reference model (all twelve runs pass with the RTL's assertions, every stream at one transfer a cycle in sustained traffic, 99% of lines and branches covered, 30 of 30 and 20 of 20 mutants caught), the four-state check, the approved cell list with its check, constraints by mode with `scan_en` timed in shift mode and in the flow against both clocks, the frozen outline, scan chains stitched by clock-gate group with the shift simulation reading every flop at every cycle, clock trees from the approved clock cells with the SRAM clock pins on the register tree and the tree's nets above the leaves on M5 to M7, global and detailed routing without overflow or violation, the GDS, the scripted ECO with bounded router restarts, its agreement with the extraction, its rounds on the routed result and its check of the shift mode's `scan_en` hold, the hand-off views of r13-eco committed under `views/` with their checks passing (`rebuilt` holds them to each build), and one `make signoff` from a clean checkout that passed (r14) on the RTL of 89ea3f3. Three misses stand in `signoff/pending`, as listed above.

What is still open:

- Detailed routing took the worst slew of r17 from 5.2 ps inside the 320 ps limit (global-route estimate) to 38.9 ps over it (extraction). The flow's repair before routing runs with no slew margin, so only the ECO mends such nets, and a net that the ECO's last round changes is checked by the final extraction but not mended again. The ECO's buffer for a split net is a BUFx4f half way between the driver and the slow loads, chosen without timing; on r17 one such buffer first set the worst path (-64.3 ps), which the next round sized away.
- Routing after the ECO's repair took 6.0 ps of setup back on r10 (+3.2 ps estimated, -2.8 ps extracted), against 0.2 and 0.3 ps on r9 and r8 and 1.0 ps on r13 (+2.2 estimated, +1.2 extracted). The rounds now catch it, with a setup repair to 6 ps on the extraction, but the cause of that gap was not traced. Each round routes the whole die again (15 minutes with ten threads and 24.7 GB on r10), so an ECO cannot share the machine with another router.
- After the ECO's hold repair, a net that the repair tried and left as it was can stay timed from its global route (on r9 7.0 fF against 3.9 fF extracted). The rounds buffer hold endpoints directly for that reason. That the repair takes such a buffer out again is our reading of the tool, not traced in it.
- `make -C flow picture` and `check-final` rewrite the variant's `vars.sh`, and a session that reads it at that moment fails (the first `make views` of r10-eco stopped on `RCX_RULES`). `make signoff` runs `check-final` beside `views-check`.
- The HEAD write buffer of 14 entries carries the bench's random sustained traffic and headers in reverse index order at one header and one token a cycle, but it gives no bound: a longer or denser burst of new lists beside commits to scattered words can still pass its busy mark (`runs/bench_head_buffer.rst`). The pool of the pull queue passes its ready mark in about one cycle in 9 million in random traffic, and an order built from its LFSR keeps lists in one bank (the `rates` miss above).
- The bench runs of the sign-off took 49.6 s together at 45404bc on a machine shared with a layout run, above the 40 s that the sign-off allows, and 22.5 s at 8671168 on a quieter machine; `errors` and `lists,fill` grew most.
- Setup on r13-eco is +1.18 ps, an estimate on the typical-only SRAM views, on the path from the HEAD macro's read data to the write data of the fourth pull-queue macro; no round ran, since the ECO's floor is 0.1 ps. Before the ECO the worst path ran from `g1_position` in the arbiter to the clock gate of a HEAD write buffer field (-14.41 ps in the flow's final report).
- Two global placements with the same inputs and four pinned threads did not give the same placement. On twelve threads r12, r13 and r14, with the same RTL and flow, printed the same hold buffer counts after the tree and at global route and the same global-route wire length, r13 and r14 the same detailed-route passes and final report, and r14's ECO files equal r13's byte for byte; the placements themselves were not compared.
- The repair after placement (`3_6`) is a side step whose result the clock tree step does not read.
- The tree builder leaves leaf buffers of the pull queue's pool-entry clocks far from their sinks, because those registers are placed by bit around the pull queue macros; the split after the tree mends the slew, not the cause. The SRAM clocks are hung on taps of the register tree that land 20 to 40 ps apart, so a macro can arrive up to about 20 ps off its target (HEAD 413.8 ps against 394.9 ps on r16), and a move toward setup slack can find no tap that gains (PQ2 on r16). The second repair after the move placed hold buffers for the later PQ clocks on the shared end of the HEAD-to-PQ path (two on r16's worst path, 64 ps).
- The views' tables are exact at their points, the SDC's loads among them. A top at another load reads straight lines between points, up to about 0.34 ps off the block's own arrival (r8-eco), and the output slew tables keep seven points that nothing checks.
- The scan shift test catches every flop out of place within a chain, and an exchange of flops between chains only through its random run.
- A ring write racing a descriptor or a release of its own class is never driven by the bench. The turns check of the `rounds` group phase holds only at equal quanta and watches four positions of one group at a time.
- CI from a fresh clone with an empty HOME took 1,275 s at 8671168 (2026-12-28, alone on the machine), over the 20 minutes that CI aims at, and 628 s at 6d5059c beside two drc draws of sign-off, 753 s at b6523e2 beside r10's ECO, 662 s at b96f1e7 with nothing else running, and 1,153 s at 5558b98 beside the synthesis and placement of run r13 on twelve threads, of which 577 s in its own synthesis, within 47 s of the 20 minutes that CI may take. Synthesis, mostly ABC on one thread, is the head of its longest chain.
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
