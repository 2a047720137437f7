Flow r3: 384 sources, clock tree and SRAM clocks
================================================

Run ``r3`` took the RTL of commit 399ede3, with ``NUM_SOURCES`` at 384, through the whole flow (``make -C flow final VARIANT=r3``, eight threads). It is the first run with the scan chains stitched by the main flow, with the approved list set before every repair, and with a clock tree.

Size
----

At 512 sources the older netlist of r2 had 57,337 synthesized cells and 54,717 placed logic cells. Once the bench's fault at 384 sources was found (a Verilator bug with arrays of queues whose size is not a power of two, worked around in the reference model), the default went to 384, which comes nearer the planned 50,000.

.. list-table::
   :header-rows: 1

   * - figure
     - r3
   * - synthesized cells
     - 54,721
   * - standard cell area at the floorplan, scan flops counted
     - 7,612.2 um2
   * - core, die
     - 193.266 x 129.060 um at 51.9%, 197.586 x 133.380 um
   * - logic cells placed, SLVT share
     - 52,343, 15.7%
   * - scan flops, chains
     - 8,236, eight of 1,029 on clk and one of 4 on token_clk
   * - setup WNS at placement, slow corner, ideal clocks
     - +58.0 ps, no violation
   * - hold buffers at placement, ideal clocks
     - 66

``scripts/check_cells.tcl`` passes on the placed database: the HB4xp67 hold buffers of r1 and r2 are gone, since ``flow/psch/dont_use.tcl`` now sets the approved list before the post-placement repair. ``scripts/scan_shift.sh`` flushed all nine chains of the placed netlist (283 s).

Clock tree
----------

The tree builder put the SRAM clock pins on a macro tree of their own in the r2 trial. ``pre_cts.tcl`` now takes them off before the tree, and ``sram_clocks.tcl`` gives each macro a BUFx12 of its own on the register tree after it. The first tree of r3 aimed each SRAM at the median register (398.5 ps at the slow corner) and repaired hold to a 20 ps margin. The SRAMs came 26 ps late, and hold repair stalled::

   [INFO RSZ-0046] Found 6448 endpoints with hold violations.
        5640 |       0 |    4941 |  ... | -47.304 | -4884.159 | u_pull_queue.u_pq2.u_macro/wd_in[30]

We stopped it and read the path. The PQ write data comes from the shared write pool, whose registers sit behind clock gates and arrived at 178 ps at the fast corner, while PQ2's clock arrived at 248 ps with the late derate, and the SRAM wants 50 ps of hold. Adding that delay would break the path's setup at the slow corner, so the repair could not mend it.

Two changes were tried on copies of the placed database, with the tree built and no repair (hold endpoints below zero at the fast corner, no margin):

.. list-table::
   :header-rows: 1

   * - tree
     - worst hold
     - hold endpoints
     - worst setup
   * - SRAMs at the median register
     - -71.2 ps
     - 1,434
     - -116.4 ps
   * - clock gates swapped to LVT, SRAMs 30 ps early
     - -87.0 ps
     - 1,246
     - -80.0 ps
   * - SRAMs 10 ps before their own writers
     - -70.6 ps
     - 1,229
     - -116.4 ps

The LVT clock gates widened the spread of the gated registers (10th to 90th percentile 358 to 436 ps, against 367 to 422 ps with RVT), so the flow keeps the RTL's gates. Aiming each SRAM at the median clock of the registers that drive its inputs (364 ps for the PQs, whose writers are gated) moved the worst hold off the SRAMs onto scan inputs and port registers, which a buffer mends without harm to setup. The worst setup in both is a clock gate's enable in the write pool, which the repair mends by sizing. The flow now aims 10 ps before the writers and repairs hold to a 10 ps margin. With that, the tree's repair found 2,630 hold endpoints and closed them::

   [INFO RSZ-0046] Found 2630 endpoints with hold violations.
       final |       0 |    4130 |            0 |    +2.3% |  10.000 |   0.000 | u_tx_queue.g_skid[0].entry[37]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 4130 hold buffers.

All 4,130 are BUFx2 RVT. The last buffer of a chain drives a scan input in 2,066 cases, against 138 register data inputs and 136 SRAM inputs (the rest drive logic gates). Chains stitched by place join registers of different clock branches, gated and free, and their short scan paths take most of the repair. Stitching that keeps each clock gate's registers together would save most of these buffers, and is not done yet.

Global route
------------

Global routing found no overflow (``congestion.rpt``), with M2 the busiest layer at 41% of its capacity::

   M2              534902        221085           41.33%             0 /  0 /  0
   Total          3339381        726137           21.74%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 527944 um

The repair with global-route parasitics found 32 setup endpoints, the worst a clock gate enable in the HEAD write buffer at -47.7 ps, and mended them by sizing (worst slack +0.01 ps after it). It then added 247 hold buffers for 249 endpoints. The antenna repair that follows ran past 15 minutes without a result on a kit whose LEF has no antenna rules, so we stopped the stage and now skip it (``SKIP_ANTENNA_REPAIR``). The stage took 17 minutes without it.

Sign-off's logic checks ran on the global-route database as a trial, since detailed routing changes no connection (``signoff run`` with a copy of the configuration that names ``5_1_grt.odb``, ``--only structure,crossings,gatesim,equiv,rtl``). Structure, crossings and equivalence passed, and gate-level simulation failed one item of 24::

   PASS  structure    7 of 7 items passed, 53 s
   PASS  crossings    5 of 5 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 119 s
   FAIL  gatesim      23 of 24 items passed, 314 s
           fail synth/test=reset: fails from seed2: BENCH FAIL reset: 21 paced tokens left during a token reset of 400 cycles (cycle 6524)

The synthesized netlist fails the reset run from one random start, while the scan netlist, which equivalence holds equal to it, passes from all four starts, as does the RTL. So the outcome depends on a state that the random start leaves and the resets do not settle, in the design or in the bench's bound.

Detailed route
--------------

Detailed routing began with 21,006 violations after its first pass, most of them on M2 (end-of-line keep-out, spacing and shorts around the cell pins), and reached none after the seventh::

   [INFO DRT-0199]   Number of violations = 21006.
   [INFO DRT-0199]   Number of violations = 2533.
   [INFO DRT-0199]   Number of violations = 1573.
   [INFO DRT-0199]   Number of violations = 47.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 14:44:37, elapsed time = 02:01:53, memory = 20715.61 (MB), peak = 22984.5
   Total wire length = 423560 um.
   Total number of vias = 680036.

It took 2 h 2 min on eight threads and 23 GB, twice the time we expected, partly because ``make signoff`` shared the machine for its first 40 minutes. ORFS then runs ``check_antennas`` before it writes the routed database, and that check took 40 minutes on a kit without antenna rules before it found nothing (``Found 0 net violations``, ``Found 0 pin violations``). The flow now writes the database in ``POST_DETAIL_ROUTE_TCL`` (``flow/psch/post_route.tcl``), ahead of that check. The routed design takes 13,544 um2, 54% of the core.

``scripts/check_cells.tcl`` passes on the global-route database: 57,821 logic instances, 14.3% SLVT, 1,169 tree buffers, all from the approved list. ``scripts/scan_shift.sh`` flushed all nine chains of the global-route netlist, hold buffers on the scan paths included (``SCAN PASS 3111 cycles``, 338 s).

Final report
------------

The flow's own final report (``6_report``, both corners, its own extraction read once) gives::

   tns max 0.00
   worst slack max 5.26
   max slew violation count 8388
   setup violation count 0
   hold violation count 7

Of the slew misses, 8,382 are SE pins, of the 8,236 scan flops and the 146 clock gates, at up to 207,569 ps against the 320 ps limit::

   u_ingress.i1_header[40]$_DFF_P_/SE    320.00 207568.75 -207248.75 (VIOLATED)

``scan_en`` reaches every SE pin through no buffer. The flow's SDC is the func mode's, which holds ``scan_en`` at 0, so repair saw a constant net and left it alone. The flow must time a free ``scan_en`` so that repair builds its tree, while sign-off's modes keep their case analysis. The seven hold misses are for the ECO stage. The GDS merge then wrote ``6_final.gds`` (87 MB) with the SRAM cells empty, since the kit ships no layout for them (``LEF Cell 'fakeram_256x64' ignored. Matches GDS_ALLOW_EMPTY.``). Sign-off itself has not run on this layout.

ECO
---

The last timing misses after routing are mended by a scripted ECO on the routed database, ``make -C flow eco VARIANT=r3``, which writes the variant ``r3-eco``. A first session reads r3's ``6_final.odb`` with both corners, the functional SDC as after the tree, the approved list as dont-use and the parasitics of the routed wires. These come from our own extraction with the platform's rules, or from sign-off's ``slow.spef`` and ``fast.spef`` when ``ECO_SPEF_DIR`` names their folder. Setup is repaired first and hold after it, with margins of 0 and 5 ps (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``), and the new and resized cells are legalized with every other cell locked. The session writes a patch that gives each new or changed cell with its master, place and connections, and names each removed one. A second session applies the patch to the routed database, destroys the wires of every net whose pins changed, routes those nets globally and in detail, and places the fillers again. The flow's own final report and GDS merge then run for ``r3-eco``, and the netlist and scan chains are copied from r3, so that ``signoff run signoff/psch.toml -D variant=r3-eco`` finds its files. The worst setup and hold slack of each corner are extracted before and after, and the changed cells are listed in ``build/eco/r3-eco/changes.txt``.

The repair runs apart from the routing because of how OpenROAD treats a routed database. There ``repair_timing`` estimates the nets it changes from the global routes that the database keeps as guides, and those don't always reach every pin. On the flow's gcd example it stopped with RSZ-0074 after a few pin swaps, and without an open incremental router it crashed. The repair session writes no database, so it drops every wire and routes globally afresh. We set the parasitics source to global routing by hand, without an estimate, so that every net the repair leaves alone keeps its extracted parasitics.

The stage fails on a missing input, and when the router leaves any violation or an unrouted net. Tried on gcd with a 1,060 ps clock and 25 ps of hold uncertainty, the stage added 22 hold buffers and resized one cell, and the router ended clean::

   [INFO RSZ-0032] Inserted 22 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

.. list-table:: ECO trial on gcd, slow corner, extracted
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup slack
     - -35.6 ps
     - -35.1 ps
   * - worst hold slack
     - -36.6 ps
     - +8.0 ps

The setup miss is a path to an output port, which sizing did not mend. With the router stopped after its first pass, the same run failed on its 5 remaining violations, as it should. The repair session also ran on r3's global route, with parasitics estimated from the global routes in place of extraction and margins of 20 and 15 ps to give it work. It took 17 minutes on four threads, added 1,620 hold buffers and resized 44 cells, and its patch applied to the database gave every one of the 63,745 cells exactly the master, place and connections of the repaired session.

ECO on r3
---------

Sign-off's whole run on r3 (``signoff_r3.rst``) failed on the unbuffered ``scan_en``, on ten scan ports that meet logic with no buffer, on 105 register clock pins over the 60 ps slew limit, and on one fast-corner hold path, short by 0.04 ps. The ECO stage now mends the first three before its timing repair (``flow/psch/electrical.tcl``):

- a BUFx2 at each signal port whose net reaches anything but one buffer or tie cells; clock ports are left to the tree;
- ``scan_en``'s tree, built by place: the 8,382 SE loads are halved along the longer side of their box until each group has at most 32, each group gets a BUFx4f at its centre, and the 446 BUFx4f inputs are grouped again under 16 BUFx8. ``repair_design`` alone ran for over half an hour on the 8,383-load net without an end, so it runs only after the tree, with ``scan_en`` free, for what else it finds. No mode times ``scan_en``, since each holds it constant;
- every clock leaf net whose register clock pins see more than ``ECO_CLOCK_SLEW`` (45 ps at the slow corner, from sign-off's extraction) gets new buffers near its sinks: one BUFx8 where the sinks lie within 30 um, one for each half otherwise, all driven by the old leaf buffer.

The nets that these edits make are routed globally at once. The first attempt left them without global routes, and ``repair_design`` then crashed (signal 11 in ``getPinGridPositions``) on a port buffer's net.

The repair session ran on sign-off's own SPEF (``ECO_SPEF_DIR``). Before it, our timing of r3 agreed with sign-off's: setup +5.3 ps at the slow corner and hold -0.0 ps at the fast corner. It buffered 11 ports (``scan_en``, ``scan_in[8]`` and the nine ``scan_out``), built the 462-buffer tree, and ``repair_design`` then found 3 other slew misses (5 buffers, one resize). It split 22 leaf nets with 30 BUFx8: the worst had sinks within 10 x 10 um and its leaf buffer 60 um away, with 100 ps of slew at the slow corner. Moving those clocks made 90 hold misses into the pull queue's SRAM inputs, which 70 hold buffers mended; setup needed nothing::

   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
   psch_split_clock_leaves: 22 leaf nets, 30 buffers added
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 90 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 70 hold buffers.
   ECO cells: 578 added, 0 resized, 0 moved, 8499 rewired, 0 removed

.. list-table:: Worst slack of r3 before the ECO (sign-off's extraction) and as the repair estimated it
   :header-rows: 1

   * - corner
     - setup before
     - hold before
     - setup estimated
     - hold estimated
   * - slow
     - +5.3 ps
     - +11.4 ps
     - +5.3 ps
     - +20.2 ps
   * - fast
     - +277.2 ps
     - -0.0 ps
     - +277.2 ps
     - +5.1 ps

The routing session first destroyed the wires of every net on each changed cell, 18,732 nets for the 8,499 cells whose SE pin moved, clock nets among them, and its detailed route ran like a new one. We stopped it. It now touches only the nets whose connections change, and the new, resized and moved cells' nets: 101 nets lost their wires, beside the new ones.

Routing the ECO was the slow part. The first pass of the detailed router sweeps the whole block even when few nets are open, and took 29 to 31 minutes each time on eight threads with 20 to 23 GB. The 578 new cells sit in gaps that fill had taken, next to wires laid around that fill, so the router met thousands of violations around them::

   attempt 1: 5,519 violations after the first pass, 1,435 after the second, then DRT-1231 in the third
              (u_pull_queue.free_slots[884]$_SDFF_PN1_/D has no access point)
   attempt 2: 6,772, then 2,684, then DRT-1231 in the third on three SI pins
   attempt 3: 7,885, then 3,786, then DRT-1231 in the third on two pins, and the stage stopped
              (route.tcl allows two restarts): Error: route.tcl, 127 DRT-1231

So the ECO of r3 did not finish: it wrote no routed database, and sign-off has not judged it. The three attempts took about 3 h 50 min, from 09:50 to 13:40. Each DRT-1231 ends the command only at the end of its pass, and ``route.tcl`` then destroys the wires of that cell's nets and starts the router again, from its first pass. The pins that lose their access are on cells that the ECO did not touch, and a separate ``pin_access`` run on the patched database found every pin accessible before routing, so the loss comes from the router's own rip-up. Every one of the six pins lay within 0.9 to 4.3 um of a new BUFx4f of ``scan_en``'s tree (measured on the patch's places). The repair session now legalizes those buffers with two sites of padding on each side; on r3 that legalizes with a largest move of 5.2 um, and a routed ECO with it has not run. Destroying the wires of the nets next to each new cell before routing would be the next step if pins still lose their access.
