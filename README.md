# Sonneberg-PSCH

`psch` is the receiver-driven pull scheduler and the sender request queues of one 400 GbE NIC port. Data headers from the receive parser become pull tokens, one per packet, shared between 384 sources by deficit round robin, paced to the line rate by a token clock, with repulls for trimmed packets ahead of every source. Posted transmit descriptors wait in eight class rings and leave one for each pull that a remote receiver sends. Every SRAM word carries a Hsiao SEC-DED code. The block is one flat ASAP7 hard macro with ten SRAM macros, to close at 800 MHz at SS on a yield-approved cell list, and the NIC carries two of them.

![Final layout of psch, run r6-eco](runs/psch_r6_eco_final.png)

The picture is the closing run's final layout (r6-eco), with every cell coloured by its unit and the macros in slate blue. A gate takes the unit of the nearest register or SRAM that it feeds, and the legend gives each unit's cell area. Grey holds only what belongs to no unit: the clock tree, the `scan_en` tree and the few cells that feed only ports. `flow/psch/picture.tcl` and `flow/psch/picture.py` draw it from the database (`make -C flow picture`); `runs/psch_r5_eco_final.png` has run r5-eco without the legend.

## Targets and results

The design is not signed off at the frozen RTL of 5828ae6 yet. The closing run, one uninterrupted `make signoff VARIANT=r6 THREADS=10 SIGNOFF_JOBS=10` from a clean checkout of commit 88d4ff3, built the layout from the RTL to GDS at the frozen outline in 2 h 33 min, ran the scripted ECO on it (the variant r6-eco, 55 hold buffers) and then sign-off and our own checks (`runs/make_signoff.rst`). Sign-off's verdict was `SIGNOFF FAIL psch (not signed off): 26 passed; failed: crossings, goals, record` (`runs/signoff_r6_eco.rst`):

- crossings: three reset crossings in shift mode had no entry, because the shift mode now leaves `scan_en` free. The entry was extended at 7ca0fd9.
- goals: the workload's stream rate was 990 per 1,000 cycles against 1,000 (`signoff/pending`).
- record: `runs/signoff.csv` still held r5-eco's figures, which a second run with `--record` replaced.

Our own checks passed on r6-eco in the same run: the scan shift simulation (`SCAN PASS 3141 cycles`), the four-state check on eight seeds, the approved-cell and SLVT check, and the floorplan and target checks. `make` exited 2 after 3 h 59 min, because sign-off failed.

The second sign-off run on the same files, from the checkout with the crossing entry (7ca0fd9), gave `SIGNOFF FAIL psch (not signed off): 27 passed; failed: goals` and wrote r6-eco's figures to `runs/signoff.csv` (`runs/signoff_r6_eco.rst`). Every slack, slew, skew, drop, DRC, LVS, equivalence, bench, coverage and mutant check passed in both runs. The figures below are r6-eco's.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.25 ns | setup +11.66 ps, SRAM paths estimated | r6-eco, sign-off |
| hold at every corner and mode | no violation | +4.16 ps at FF, +14.6 ps at TT, +26.0 ps at SS (+6 ps wanted for the chip's flat timing, open) | r6-eco, sign-off |
| clock slew at TT | 60 ps | 33.0 ps (0 of 8,252 pins over) | r6-eco, sign-off |
| slew at every pin | 320 ps | 304.1 ps at SS, 294.9 ps at TT, 302.7 ps at FF | r6-eco, sign-off |
| port skew of clk at SS | 62.5 ps | 37.7 ps | r6-eco, sign-off |
| static IR drop per rail | 3% | VDD 2.04%, VSS 2.93% (estimate) | r6-eco, sign-off |
| power on the workload at TT | none set | 60.0 mW (estimate) | r6-eco, sign-off |
| DRC, LVS, routing | clean | 258 rules with no marker on 56 of 280 windows, no open or short | r6-eco, sign-off |
| cells | about 50,000 | 55,597 synthesized, 56,756 logic instances in the final layout with the tree and repair buffers (384 sources) | r6 and r6-eco, sign-off and `scripts/check_cells.tcl` |
| SRAM macros | 10 to 12 | 10 | r6-eco |
| outline and starting utilization | 1.5 to 1, 52%, die at most 26,400 um2 | core 193.27 x 129.06 um, die 197.59 x 133.38 um (26,354 um2), 52.1% | r6-eco, sign-off goals and `scripts/check_floorplan.tcl` |
| stream rate, all four streams | 1,000 per 1,000 cycles | 990 (open) | sign-off bench, `+test=workload`, r6-eco's run |
| trimmed header to repull token | 10 cycles at most | 8 | sign-off bench, `+test=latency`, r6-eco's run |
| pull header to transmit descriptor | 8 cycles at most | 4 | sign-off bench, `+test=latency`, r6-eco's run |
| coverage, lines and branches | 90% | 99.0%, 99.1% | sign-off coverage, r6-eco's run |
| mutants caught | 85% and 70% | 30 of 30, 20 of 20 | sign-off mutants, r6-eco's run |
| SLVT share of instances | 32% at most | 13.3% | r6-eco final, `scripts/check_cells.tcl` |
| instances outside the approved list | 0 | 0 | r6-eco final, `scripts/check_cells.tcl` |

Figures that rest on the typical-only SRAM views (every slack figure whose path touches an SRAM, the power and the IR drop) are estimates. `runs/README.rst` has the table of runs. The last layout signed off, r5-eco at the RTL of 399ede3, is recorded in `runs/signoff_r5_eco.rst`.

## RTL freeze

The RTL freeze is commit 5828ae6. It is the RTL of 399ede3, which runs r3 to r5 took, with the six changes that the review of the signed-off design asked for (rows L1 to L6 of `doc/design_review.rst`): an emptying commit ends its source's round, a pull costs at least one unit, writes that would stop grants are refused, the quantum and deficit in force are capped by `DEFICIT_LIMIT`, and the token reset rule is stated as the block behaves. Each change was committed with the bench run that failed before it. Its synthesized netlist has 55,607 cells (886 more than 399ede3) of 6,959 um2 of standard cells, 7,669 um2 once the flops are scan flops, and the ten macros take 5,337 um2. The outline stays the one frozen with 399ede3, a core of 193.266 x 129.060 um and a die of 197.586 x 133.380 um (26,354 um2, the goal on `die_area_um2` is 26,400 um2), which this netlist fills to 52.1% at the start. The floorplan takes that outline as a setting, and our floorplan check fails on any other.

## What is closed and what is open

Closed: the specification and interface with the round and register rules of the last review, the two Murphi models (`make model`), the full RTL at 384 sources frozen at 5828ae6, the self-checking testbench with its reference model (all twelve runs pass with the RTL's assertions, 99% of lines and branches covered, 30 of 30 and 20 of 20 mutants caught), the four-state check, the approved cell list with its check, constraints by mode with `scan_en` timed in shift mode, the frozen outline, scan chains stitched by clock-gate group with the shift simulation reading every flop at every cycle, clock trees from the approved clock cells with the SRAM clock pins on the register tree, global and detailed routing without overflow or violation, the GDS, the scripted ECO with bounded router restarts, and the hand-off views with their checks (tried on r5-eco). Rows L1 to L11 of `doc/design_review.rst` give the last review's findings with the run or test of each.

What is still open:

- The closing run r6 ran uninterrupted, but its sign-off failed crossings, goals and record. Crossings found three reset crossings in shift mode with no entry, because `scan_en` is now free there; the entry was extended at 7ca0fd9, and the second sign-off run passed crossings. A whole `make signoff` at a commit that carries the entry has not run.
- Hold at the fast corner is +4.2 ps on r6-eco, at one pull queue SRAM data input, under the +6 ps that we leave for a chip's flat timing (`signoff/pending`). The ECO estimated +7.1 ps there and its routing took 2.9 ps back. Most of the ECO's 55 buffers sit on SRAM data inputs, whose macro clocks arrive up to about 50 ps after the registers that launch into them.
- The views of release 1.0 are not written yet: `make signoff` now writes and checks them (since 3706f3f), but no closing run has done so, nothing is committed under `views/`, and `signoff/psch.toml` lists no `[[rebuilt]]` view.
- The stream rate of the workload run is 990 per 1,000 cycles, which fails the goal of 1,000 (`signoff/pending`). An emptying commit now ends its source's round, and one round change falls in the run's window. The same bench gives 995 on the RTL of 399ede3, whose quanta of 2,047 gave 1,000 before they became refused writes.
- Two global placements with the same inputs and four pinned threads did not give the same placement, so figures of runs that differ only by such a repeat differ by a few percent.
- The repair after placement (`3_6`) is a side step whose result the clock tree step does not read.
- The tree builder leaves leaf buffers of the pull queue's pool-entry clocks far from their sinks, because those registers are placed by bit around the pull queue macros; the split after the tree mends the slew, not the cause.
- The scan shift test catches every flop out of place within a chain, and an exchange of flops between chains only through its random run.
- CI from a fresh clone with an empty HOME took 1,225 s here, beside the closing run on ten threads, against the 20 minutes we aim at.
- The four-state check runs eight seeds of random traffic, not a proof over all inputs, and Icarus skips the RTL's concurrent assertions.

## Running

The test command is `make ci`, which `.ci/run` calls on every landing. It runs `signoff run signoff/psch.toml --only lock,design,bench,coverage,mutants`, beside the flow through global placement with its own checks (unconstrained endpoints, constraints that match nothing, macro legality, supply connections, the floorplan and scan targets), and `signoff run --early` on the placed database.

| command | does |
|---|---|
| `make ci` | the CI checks above |
| `make signoff` | the flow from RTL to GDS (`VARIANT`, default `base`, `THREADS`, default 8), the scripted ECO on its routed database (the variant `VARIANT-eco`), the hand-off views of the ECO's results, `signoff run` on them, then our own checks on that final layout: the scan shift simulation through every chain, the four-state simulation from reset, the approved-cell and SLVT check, the floorplan and target checks, and the checks of the views |
| `make -C flow final VARIANT=NAME` | the flow alone, into `build/flow` |
| `make -C flow eco VARIANT=NAME` | the scripted ECO on the routed database, into the variant `NAME-eco`: port buffers, `scan_en`'s tree, far clock leaves split, then setup and hold repair and incremental routing |
| `make -C flow views VARIANT=NAME` | the hand-off views (GDS, netlists, LEF, late and early Liberty for each corner, SPEF, SDC, pin table, scan chains, approved cells and Vt counts) into `build/views/NAME`; `make release VARIANT=NAME` packs them with a manifest |
| `make bench` | every bench run with Verilator and the RTL's assertions, outside sign-off |
| `make model` | both Murphi models (needs the `rumur` package) |
| `make xprop`, `make scan` | the four-state check of the RTL, and the scan shift test of the placed netlist |

psch is one flat block with no hardened partition inside, so the flat timing of a hierarchy reduces to the block's own timing, which `signoff run` judges. There is no separate flat-timing script.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS signs the design off. It also uses OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with its built-in slang front end, Verilator, Icarus Verilog and KLayout, and rumur from Debian's packages for the protocol models.

## Documents

`doc/specification.rst` is the specification with its unit sections, `doc/interface.rst` the ports, formats, registers and ordering rules, `doc/integration.rst` the notes for the chip team with the hand-off views, `doc/verification.rst` the test plan with our own checks and `doc/design_review.rst` the review table. `runs/` holds the table of runs and a record of each run that decided something.
