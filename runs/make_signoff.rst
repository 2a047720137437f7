make signoff from a clean checkout
==================================

We cloned the repository at commit 0dc3d70 into an empty folder and ran ``make signoff THREADS=6 SIGNOFF_JOBS=4`` there, so that the flow ran beside run r3 on the same machine. Before its flow reached global routing we pulled commit 4dc0a9d into the clone, which skips the antenna repair (see ``flow_r3.rst``). The two commits differ in that setting, sign-off's patience and a run record only. Its results are the variant ``base`` of that clone.

The first attempt stopped in synthesis after 255 s with ``ERROR: ABC failed with status F``, an ABC process ended from outside while several runs shared the machine. The second attempt started from the empty build folder again.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - note
   * - synthesis
     - 8 min 34 s
     - 1_1 to 1_synth
   * - floorplan
     - 4 min 22 s
     - macros, taps, power grid
   * - placement
     - 22 min 30 s
     - global placement 13 min 55 s, with the scan chains stitched after it
   * - repair after placement
     - 2 min 59 s
     - the side step ``3_6``, for the placed figures
   * - clock tree
     - 17 min 23 s
     - 4,459 hold buffers, hold at +10.000 ps after repair

We paused the run 14 minutes into global routing and then ended it, to give the detailed routing and the sign-off run of r3 the machine's cores and memory (r3's router alone held 21 GB). So this run gives no figure for routing, the GDS or sign-off, and no total time. Up to the clock tree it took 56 minutes on six threads. Its hold repair after the tree added 4,459 buffers, against 4,130 in r3 on eight threads, since the thread count changes global placement.

Second clean run, r4
--------------------

We cloned commit 2089f20 into an empty folder and ran ``make signoff VARIANT=r4 THREADS=6`` there on 2026-12-25 from 10:03. It is the first run with the flow's own SDC, which leaves ``scan_en`` free (``constraints/psch_flow.sdc``), with a buffer at every scan port, and with far clock leaves split after the tree (``flow/psch/electrical.tcl``). An earlier start from commit 6875ebb was stopped in its clock tree step, because ``scan_en``'s paths into the token_clk scan flops then read -547 ps, which no repair could meet; the flow SDC now declares them false (its comment gives the reason).

The run shared the machine with r3's ECO, whose detailed router held up to 22 GB. So that the two routers would not meet in memory, a watcher stopped r4 when its detailed route began, 105 minutes after the start, at 11:48. At 14:17 we pulled commit 608a4be into the clone, whose flow files are those of 2089f20, and ran ``make -C flow final VARIANT=r4 THREADS=8``, which started again from the saved global-route database. The rest of ``make signoff`` then ran as its own steps: the sign-off run on r4 itself (``signoff_r4.rst``) and our own checks beside the ECO (``flow_r4.rst``).

.. list-table:: Stage times of r4, from the flow's logs
   :header-rows: 1

   * - stage
     - time
     - note
   * - synthesis
     - 8 min 38 s
     - 1_1 to 1_synth
   * - floorplan
     - 4 min 0 s
     - macros, taps, power grid
   * - placement
     - 25 min 12 s
     - global placement 16 min 0 s with the scan chains stitched and 18 scan ports buffered after it; resizing, detailed placement
   * - repair after placement
     - 3 min 24 s
     - the side step ``3_6``
   * - clock tree
     - 17 min 28 s
     - 38 leaf nets split with 56 BUFx8, 4,513 hold buffers
   * - global route
     - 21 min 15 s
     - no overflow (M2 at 41.4%), setup repaired to +1.88 ps, 190 hold buffers to a 10 ps margin

Figures of r4 after global routing, each an estimate (placement or global-route parasitics, typical-only SRAM views). The flow's global-route report gives setup +1.88 ps and hold +10.01 ps at the slow corner. A session of our own on ``5_1_grt.odb`` (slow corner, the functional SDC, placement parasitics) found no max slew violation and a worst register clock pin slew of 48.3 ps. ``scripts/scan_shift.sh`` passed on its netlist (``SCAN PASS 3111 cycles``, nine chains of 1,029 x 8 and 4 flops).

.. list-table:: Stage times of r4 after the restart, eight threads, from the flow's logs
   :header-rows: 1

   * - stage
     - time
     - note
   * - detailed route
     - 1 h 49 min 45 s
     - 0 violations at the end, 23.5 GB peak memory; 13,464 violations after the first pass, 1,348 after the third
   * - fill cells, metal fill, GDS merge
     - 1 min 17 s
     - ``5_3``, ``6_1``
   * - final report
     - 10 min 4 s
     - setup +10.09 ps at the slow corner, no max slew, capacitance or fanout violator (worst slew slack 2.5 ps)

From the start to the GDS r4 took 105 minutes on six threads up to global routing and 2 h 6 min on eight from the restart at 14:17 to the GDS at 16:23, so about 3 h 51 min of run time, with the 2 h 29 min pause left out. Its final layout has 148,923 instances with fill (24,121 um2), 13,603 um2 of cells and macros, 55% of the core by the flow's report.


Third clean run, r5, uninterrupted
----------------------------------

We cloned commit 30f2cdb into an empty folder, with ``build/`` an empty folder, and ran ``make signoff VARIANT=r5 THREADS=8 SIGNOFF_JOBS=8`` there on 2026-12-25 from 20:50:10 to 01:03:31, with nothing else routing on the machine. It ran through without a stop or a hand step: the flow to GDS, the scripted ECO on the routed database (the variant ``r5-eco``), the sign-off run on the ECO's results and our own checks. ``make`` exited 0 after 4 h 13 min 20 s (``real 253m20.442s``). Its last lines::

   SIGNOFF PASS psch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN PASS 3111 cycles
   XPROP PASS 4010 cycles
   CHECK CELLS PASS
   check_floorplan: passed
   check_targets: passed

.. list-table:: Stage times of r5, from the file times and the flow's logs
   :header-rows: 1

   * - stage
     - time
     - note
   * - synthesis
     - 6 min 25 s
     - with the cell lists; ABC 231 s
   * - floorplan
     - 4 min 17 s
     - macros, taps, power grid
   * - placement
     - 18 min 47 s
     - global placement 9 min 51 s, with the scan chains stitched after it
   * - repair after placement
     - 3 min 23 s
     - the side step ``3_6``
   * - clock tree
     - 15 min 13 s
     - 4,325 hold buffers
   * - global route
     - 16 min 35 s
     - no overflow, 180 hold buffers, setup +5.90 ps at the slow corner (estimate)
   * - detailed route
     - 1 h 35 min 13 s
     - 0 violations after seven passes (20,726, 2,440, 1,359, 35, 3, 3, 0), 23.7 GB peak memory
   * - fill cells, metal fill, final report, GDS merge
     - 11 min 29 s
     - setup +22.32 ps at the slow corner
   * - ECO
     - 48 min 29 s
     - one hold buffer on ``scan_in[7]`` (fast-corner hold +3.3 to +5.5 ps by its own estimate); its detailed route 17 min 38 s, three passes (55, 9, 0)
   * - sign-off run
     - 28 min
     - ``SIGNOFF PASS``, ``signoff_r5_eco.rst``
   * - own checks
     - 5 min 12 s
     - scan shift, four-state, cells, floorplan and targets

From the start to the GDS r5 took 2 h 51 min 22 s. The thread count changes global placement, so r5's layout differs from r4's: 4,325 hold buffers after the tree against 4,513, and 22.3 ps of setup slack at sign-off against 10.1 ps.

Closing run, r6, uninterrupted
------------------------------

r6 is the closing run of the frozen RTL of 5828ae6 at the frozen outline, with the scan chains stitched by clock-gate group, ``scan_en`` timed in shift mode, the ECO's hold margin of 7 ps and its router restarts. We cloned commit 88d4ff3 into an empty folder, with ``build/`` an empty folder under ``/var/cache``, and ran ``make signoff VARIANT=r6 THREADS=10 SIGNOFF_JOBS=10`` there on 2026-12-26 from 04:30:41. A first start from ce31151 at 04:16 was stopped by hand during synthesis, before the ECO's routing session learned to restart on markers (``eco_l8.rst``), so that the closing run would carry that change. Nothing else ran a router on the machine during r6, though timing and view runs of up to eight threads shared it.

.. list-table:: Stage times of r6, from the flow's logs
   :header-rows: 1

   * - stage
     - time
     - note
   * - synthesis
     - 5 min 59 s
     - 55,607 cells
   * - floorplan
     - 3 min 17 s
     - the frozen outline, 52.1% starting utilization
   * - placement
     - 17 min 32 s
     - global placement 11 min 4 s, with the chains stitched after it
   * - repair after placement
     - 2 min 43 s
     - the side step ``3_6``
   * - clock tree
     - 9 min 46 s
     - 1,962 hold buffers (4,325 in r5)
   * - global route
     - 11 min 43 s
     - no overflow, 259 hold buffers, setup +3.52 ps at the slow corner (estimate)
   * - detailed route
     - 1 h 22 min 9 s
     - 0 violations after five passes (20,532, 2,634, 1,804, 18, 0), 24.4 GB peak memory
   * - fill cells, metal fill, final report, GDS merge
     - 8 min 9 s
     - setup +11.70 ps at the slow corner
   * - ECO
     - 40 min
     - 55 hold buffers (fast-corner hold +0.1 ps before, +7.1 ps by its estimate, +4.2 ps by its own extraction after routing); its detailed route 15 min 30 s, four passes (53, 5, 5, 0), no restart
   * - sign-off run
     - 36 min
     - ``SIGNOFF FAIL``, failed crossings, goals and record (``signoff_r6_eco.rst``)
   * - own checks
     - 10 min
     - scan shift (388 s), four-state, cells, floorplan and targets, all passed

``make`` exited 2 after 3 h 59 min 16 s (``real 239m16.339s``), on the failed sign-off. Its last lines::

   SIGNOFF FAIL psch (not signed off): 26 passed; failed: crossings, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN PASS 3141 cycles
   XPROP PASS 4010 cycles
   CHECK CELLS PASS
   check_floorplan: passed
   check_targets: passed

From the start to the GDS r6 took 2 h 33 min 20 s, 18 minutes less than r5, on ten threads against eight and with 1,962 hold buffers after the tree against 4,325. Setup at sign-off is +11.66 ps against r5-eco's +22.27 ps. The starting utilization is 52.1%, and SLVT is 13.3% of 56,756 logic instances.

Closing run r7: stopped at the ECO
----------------------------------

r7 was to be the closing run of the RTL with the paced FIFO of 16 entries and the HEAD write buffer of 12 (design review L12), the ECO's hold margin of 10 ps (L8) and the utilization rule of the frozen outline. We cloned commit 3e0f3d8 into an empty folder, with ``build/`` an empty folder under ``/var/cache``, and ran ``make signoff VARIANT=r7 THREADS=12 SIGNOFF_JOBS=12`` there on 2026-12-26 from 10:25:41. A first start from 581a570 at 10:02 was stopped by hand during placement, because CI's floorplan check then still held the starting utilization to 52% within a point, which the larger netlist (54.1%) fails. CI, a bench run and the trial l12 shared the machine for parts of the run.

.. list-table:: Stage times of r7, from the flow's logs and file times
   :header-rows: 1

   * - stage
     - time
     - note
   * - synthesis
     - 6 min 30 s
     - 58,678 cells
   * - floorplan
     - 3 min 20 s
     - the frozen outline, 54.1% starting utilization
   * - placement
     - 20 min 48 s
     - global placement 15 min 36 s
   * - detailed placement, repair after placement, clock tree
     - 22 min 46 s
     - 2,223 hold buffers after the tree, setup +19.8 ps at the slow corner (estimate)
   * - global route
     - 15 min 12 s
     - no overflow, 188 hold buffers, setup +0.85 ps (estimate)
   * - detailed route
     - 1 h 26 min 16 s
     - 0 violations after seven passes (22,481, 2,799, 1,849, 26, 1, 1, 0), 25.4 GB peak memory
   * - fill cells, metal fill, final report, GDS merge
     - 14 min 55 s
     - setup -5.87 ps (``u_pull_queue.g4_next_low[26]`` to ``free_slots[926]``) and hold -5.74 ps in the flow's final report
   * - ECO
     - 8 min
     - stopped: ``Error: repair.tcl, 66 invalid command name "NULL"``

``make`` exited 2 after 2 h 58 min 17 s (``real 178m17.292s``), when the ECO stopped. The ECO's timing before its repair, from its own extraction, read setup -5.9 ps (TNS -11.6 ps) at the slow corner and hold -3.2 ps (TNS -4.3 ps) at the fast corner.

The ECO splits clock leaf nets whose register clock pins see more than 45 ps of slew, and on r7 it found one, where r6 had none. It named the new buffer ``psch_leaf_split_0_0``, which the split after the tree had already used, so ``odb::dbNet_create`` returned NULL and the next call on it stopped the session (found by running the ECO again with the call in a ``catch``: ``"$leaf setSigType CLOCK" (procedure "psch_split_clock_leaves" line 62)``). The split now takes the first free name (2257e0c). r7 is not a closing run any more, and a whole ``make signoff`` at a commit with the fix has not run.

The ECO was then run again by hand in r7's clone, with the fixed split copied in (``make -C flow eco VARIANT=r7 THREADS=12``, from 14:00). Its repair split two clock leaves (3 buffers, worst leaf slew 48.9 ps) and added 8 hold buffers for 291 endpoints, and its detailed route ended with 0 violations after three passes (25, 16, 0). Its figures in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - setup before, extracted
     - setup, repair's estimate
     - hold before, extracted
     - hold, repair's estimate
   * - slow
     - -5.9 (TNS -11.6)
     - +66.2
     - +5.9
     - +25.8
   * - fast
     - +315.0
     - +348.5
     - -3.2 (TNS -4.3)
     - +10.0

The flow's final report of r7-eco then read setup -54.25 ps (TNS -408.8 ps) at the slow corner, on ``u_source_table.u_head.u_macro`` to ``u_pull_queue.u_pq3.u_macro/wd_in[1]``, and -11.50 ps on a second path. The repair estimated setup 72 ps better than the extraction that it starts from, so it found no setup path to mend and lengthened some with hold buffers. On r6 the two setup figures agreed (+11.7 ps). The cause of the difference on r7 is not found yet, and the ECO's own extraction after routing (``after.txt``) and sign-off were not run on r7-eco before this record was written.

Cause of r7-eco's setup miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A session of our own on r7's routed database (``6_final.odb`` of r7, with the ECO's own extraction of it, the functional SDC, six threads) ran the repair's first steps one at a time and read the worst slacks after each, in ps:

.. list-table::
   :header-rows: 1

   * - after
     - setup, slow
     - hold, fast
     - wire capacitance of one sample net (``place8011/Y``)
   * - the extraction and the SDC are read
     - -5.87
     - -3.15
     - 17.55 fF
   * - fill cells removed, every signal wire destroyed
     - -5.87
     - -3.15
     - 17.55 fF
   * - ``global_route``
     - +87.36
     - -48.76
     - 0
   * - ``est::set_parasitics_src global_routing``
     - +87.36
     - -48.76
     - 0
   * - the extraction read again
     - -5.87
     - -3.15
     - 17.55 fF
   * - the clock leaf split, with incremental global routing
     - -5.87
     - -3.15
     - 17.55 fF

``global_route`` deletes the parasitics of every net, so the repair on r7 timed a layout with no wire load at all: no setup path to mend, and hold misses at the SRAM inputs that the extraction does not show (-48.8 ps at ``u_source_table.u_tail.u_macro/raddr_in[5]``, whose wires were then free). The ECO script had assumed that setting the source by hand kept the extracted parasitics on unchanged nets, which r6's ECO seemed to bear out (its repair started from hold +0.055 ps against +0.1 ps extracted); we did not find why r6 kept them. Since 1cbe154 the repair reads the extraction again after ``global_route``, and stops unless its timer then agrees with the figures before the ECO within 0.1 ps (``eco_check_agreement``). ``make -C flow eco-check-case`` runs the repair's first steps without the second reading and must stop; by hand on r7 it stopped with ``the repair's timing differs from the extraction before the ECO by 93.26 ps``.

The fixed repair session, run by hand on r7's database on three threads (not routed, since r8's router was due on the machine), agreed with the extraction (setup -5.87 against -5.9, hold -3.15 against -3.2), added one buffer on a slew miss, split no clock leaf, mended the six setup endpoints by resizing two cells (setup +5.2 ps by its estimate), and added 51 hold buffers for 50 endpoints (hold +10.0 ps at the fast corner by its estimate).

Run r8: the first whole make signoff of the L12 RTL
---------------------------------------------------

r8 carries the L12 RTL, the ECO's hold margin of 10 ps, the leaf split with free names and the ECO's second reading of the extraction with its agreement check. We cloned commit 1cbe154 into an empty folder, with ``build/`` an empty folder under ``/var/cache``, and ran ``make signoff VARIANT=r8 THREADS=12 SIGNOFF_JOBS=12`` there on 2026-12-26 from 15:36:26. CI runs, bench runs on four threads and two repair sessions of our own on r7's database (three and four threads) shared the machine during parts of it, and no other router ran.

r8 cannot be the closing run, whatever its verdict: its sign-off compares the run's figures with ``runs/signoff.csv`` of 1cbe154, which still held r6-eco's, and the L12 RTL moves the cell count, the area and the timed endpoints by more than the record check's 2%. ``make signoff`` records the closing run's own figures since a8c7df6.

.. list-table:: Stage times of r8, from the flow's logs and file times
   :header-rows: 1

   * - stage
     - time
     - note
   * - synthesis
     - 9 min 38 s
     - 58,668 cells, ABC beside a CI run
   * - floorplan
     - 4 min 38 s
     - the frozen outline, 54.1% starting utilization
   * - placement
     - 23 min 0 s
     - global placement 14 min 9 s
   * - detailed placement, repair after placement, clock tree
     - 18 min 22 s
     - 2,223 hold buffers after the tree
   * - global route
     - 15 min 6 s
     - no overflow, 194 hold buffers, setup +0.38 ps at the slow corner (estimate)
   * - detailed route
     - 1 h 22 min 37 s
     - 0 violations after seven passes (22,097, 2,775, 1,980, 21, 5, 5, 0), 25.5 GB peak memory
   * - fill cells, metal fill, final report, GDS merge
     - 10 min 53 s
     - setup -10.51 ps (TNS -56.84 ps, ``u_pull_queue.g4_next_low[26]`` to ``free_slots[926]``, as in r7) and hold -3.03 ps in the flow's final report
   * - ECO
     - 40 min
     - 1 slew buffer, 6 cells resized, 101 hold buffers; its detailed route four passes (462, 21, 19, 0)

From the start to the GDS r8 took 2 h 44 min 43 s. The ECO's repair agreed with its extraction before it within 0.05 ps at both corners, and its figures in ps were:

.. list-table::
   :header-rows: 1

   * - corner
     - before, extracted
     - repair's estimate
     - after routing, extracted
   * - slow, setup
     - -10.5 (TNS -56.8)
     - +2.5
     - +2.2
   * - slow, hold
     - +5.2
     - +30.1
     - +30.2
   * - fast, setup
     - +313.7
     - +313.7
     - +313.7
   * - fast, hold
     - -0.6 (TNS -1.1)
     - +10.0
     - +8.2

Routing took 0.3 ps of setup and 1.8 ps of hold back from the repair's estimate, against 2.9 ps of hold on r6. The flow's final report of r8-eco reads setup +2.20 ps.

The views took 18 minutes with the three corners side by side, and sign-off, our layout checks and the views' checks then ran side by side. ``make`` exited 2 after 4 h 7 min 35 s (``real 247m34.975s``). Its last lines::

   SIGNOFF FAIL psch (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN PASS 3390 cycles
   XPROP PASS on seeds 1 2 3 4 5 6 7 8
   CHECK CELLS PASS
   check_floorplan: 1 failures
   PORT TIMING FAIL: 2 figures

Three of its checks failed:

record
   As expected above: 39 of 44 items passed, with ``synth_cells``, ``cell_area_um2``, ``timed_endpoints`` and ``wire_length_um`` over 2% from r6-eco's record (for example ``wire_length_um: 4.6298e+05, recorded as 4.3239e+05``). A second sign-off run of r8-eco from a089c03 with ``--record`` gave ``SIGNOFF PASS psch: 28 passed`` (``signoff_r8_eco.rst``), and ``runs/signoff.csv`` now holds its figures.

check_floorplan
   ``FAIL: u_arbiter.u_def0.u_macro is PLACED, not fixed``. A hold buffer of the ECO at a DEF0 input rewired the macro, and the ECO's routing session set every cell of its patch to PLACED, the macro too. A rewired cell now keeps its place and status (354dd06); applied to r8-eco's patch by hand, the session leaves all ten macros FIRM. The target check did not run after it, since both were one make target. They are two now, and ``check_targets.tcl`` passed on r8-eco's final database when run by hand (``check_targets: passed``, final utilization 55.6%, 1,347 clock tree cells, 170 clock gates on ``scan_en``).

views-check
   ``txd_data[39] hold@sdc fall: the views give 369.918 ps of slack, the block 369.577 (allowed 365.881 to 369.677)``, and the same for the rising edge, at the slow corner. The SDC loads ``txd_*`` with 10 fF, and the views' clock-to-output tables have points at 5.76 and 11.52 fF, so a top interpolates there, and on this port the early table then reads an arrival 0.34 ps later than the block's own. The fast and typical corners were not checked, since the check stops at the first corner that fails. The tables now carry the SDC's loads of 2 and 10 fF as points (67f237a), and the early tolerance is rounding (0.01 ps) rather than 0.1 ps. r8-eco's views built again with the change pass the check at all three corners, with every output figure within 0.001 ps of the block's, and the planted cases are still caught.


Run r9: the closing run of the overlapping rounds
-------------------------------------------------

r9 carries the RTL of 64ee6c4 (overlapping deficit rounds, the write pool of twelve), the flow's ``scan_en`` timing against ``token_clk``, the ECO's check of the shift mode's ``scan_en`` hold and the clock nets above the leaves on M5 to M7. We cloned commit 29f8a50 into an empty folder, with ``build/`` an empty folder under ``/var/cache``, and ran ``make signoff VARIANT=r9 THREADS=12 SIGNOFF_JOBS=12`` there on 2026-12-27 from 04:40:17. A placement trial (r9t, eight threads) ran beside it for its first ten minutes, a CI run during its placement, and four drc draws of sign-off on r9-eco's GDS during its views and sign-off. No other router ran.

.. list-table:: Stage times of r9, from the flow's logs and file times
   :header-rows: 1

   * - stage
     - time
     - note
   * - synthesis
     - 5 min 23 s
     - 73,136 cells by the sign-off's count
   * - floorplan
     - 2 min 8 s
     - the frozen outline, 60.5% starting utilization
   * - placement
     - 11 min 43 s
     - global placement 11 min 21 s
   * - detailed placement, repair after placement, clock tree
     - 14 min 42 s
     - 2,181 hold buffers after the tree
   * - global route
     - 11 min 42 s
     - no overflow (M2 at 56.6%), 217 hold buffers, setup +0.35 ps at the slow corner (estimate)
   * - detailed route
     - 57 min 23 s
     - 0 violations after five passes (28,619, 4,075, 2,790, 66, 0), 29.5 GB peak memory
   * - fill cells, metal fill, final report, GDS merge
     - 5 min 51 s
     - setup -20.04 ps (TNS -103.95 ps, ``u_arbiter.g1_group[3]`` to the HEAD macro's read address) in the flow's final report
   * - ECO
     - 33 min
     - 3 slew and capacitance buffers, 19 cells resized, 47 hold buffers, 16 clock leaf splits; the shift mode's ``scan_en`` hold +19.2 ps at its worst of 9,902 SE pins, nothing to buffer; its detailed route six passes (727, 25, 15, 1, 1, 0)
   * - views
     - 12 min
     - three corners side by side
   * - sign-off, our layout checks and the views' checks
     - 27 min
     - side by side

From the start to the GDS r9 took 1 h 56 min 40 s, and ``make`` exited 2 after 3 h 1 min 40 s. The ECO's repair agreed with its extraction before it within 0.05 ps, and its figures in ps were:

.. list-table::
   :header-rows: 1

   * - corner
     - before, extracted
     - repair's estimate
     - after routing, extracted
   * - slow, setup
     - -20.0 (TNS -104.0)
     - +3.5
     - +3.3
   * - slow, hold
     - +22.7
     - +29.6
     - +28.4
   * - fast, setup
     - +339.9
     - +339.9
     - +341.8
   * - fast, hold
     - +2.8
     - +10.0
     - +2.8

The fast corner's hold did not move. Its worst endpoint before and after is ``u_source_table.u_tail.u_macro/wdata_in[61]``, a TAIL data input whose macro clock arrives 19.7 ps after the launching register's, through two gates that the ECO did not touch (a session of our own on both databases with the ECO's SPEF, ``report_checks -to``). A copy of the repair script with reports added (run on r9's database with the ECO's SPEF, the same settings, eight threads) read the TAIL input at +2.8 ps after the agreement check, after ``repair_design``, after the leaf splits and after the setup repair, and at +11.0 ps after the hold repair, which changed nothing on that path. The ECO's patch changes no cell on the launching register's ``QN`` net, yet after the hold repair the timer read that net from its global route: 7.0 fF and 46.6 ps of slew at ``QN`` against 3.9 fF and 29.4 ps by extraction, so the register's delay read 44.3 ps instead of 37.6 and the path 8.2 ps slower. We take it that the repair tried a buffer on that net and took it out again, which leaves the net with its estimate, but we have not traced that in the tool. After routing the net is as light as before, and the path reads +2.8 ps again. An earlier version of this record said that the repair had buffered another load of that net, which the patch does not bear out. A hold margin met only through such an estimate is lost in routing, so the ECO now adds hold rounds on its routed and extracted result (commit 4504b7d, closing run r10).

Its last lines::

   SIGNOFF FAIL psch (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN PASS 3696 cycles
   XPROP PASS on seeds 1 2 3 4 5 6 7 8
   CHECK CELLS PASS
   check_floorplan: 1 failures
   check_targets: 1 failures

The views' checks passed at all three corners. Three checks failed:

gatesim
   22 of 24 items passed. The control run failed on the synthesized and on the final netlist with random reset state and seed 1: ``paced traffic used 923 per 1000 of the credited bytes``. Its window of 300 cycles at ``TICK_CREDIT`` 300 and ``BURST_LIMIT`` 2,000 carries about 44 KB of credit, and the bucket's content at the two ends moves the rate by up to about 15%; the other seeds read 980 to 1,012. The bench now measures over 2,000 cycles (0a763cb): on the RTL with random reset state seeds 1 to 10 read 990 to 1,003, and a pacer planted to credit three quarters of ``TICK_CREDIT`` fails at 749.

check_floorplan and check_targets
   ``FAIL: placed utilization 62.4%, expected 51% to 62%`` and ``FAIL  final utilization  at most 62%  62.4%``. The RTL of 64ee6c4 fills the frozen outline to 60.5% at the start, and the tree, the repairs and the ECO add 1.9 points. The rows stand in ``signoff/pending``.

Every other own check passed: the scan shift simulation through all nine chains (1,216, 1,215 and 4 flops), the four-state check on eight seeds, the approved cells with SLVT at 18.1% (13,598 of 74,940 logic instances) and every target of ``scripts/check_targets.tcl`` but the final utilization. The four further drc draws (``signoff run signoff/psch.toml -D variant=r9-eco --only drc --seed N``, N = 2 to 5, each with its own ``--out``) passed, each on 56 of the die's 280 windows with 0 judged markers and 21,030 to 24,898 markers in the rules that stock blocks break too.

Run r10: the closing run of the arbiter's choice among grants in flight
-----------------------------------------------------------------------

r10 carries the RTL of babf971, whose G0 takes a source with a grant in flight from the three picks in G2 to G4 instead of a second search over all sources (``bench_sustained.rst``). We cloned commit babf971 into an empty folder, with ``build/`` an empty folder under ``/var/cache``, and ran ``make -C flow final VARIANT=r10 THREADS=10`` there on 2026-12-27 from 09:16:50. Beside it ran the sign-off's function checks once, bench runs, a CI run during the ECO and, until its detailed route, a trial of the ECO's hold round on r9's database with four threads. When the GDS was written we pulled the clone to b6523e2, which changes only the bench, documents and the ECO's scripts, and ran ``make signoff VARIANT=r10 THREADS=10 SIGNOFF_JOBS=12`` in the same folder. Make found every flow stage up to date and started the ECO.

.. list-table:: Stage times of r10, from the flow's logs
   :header-rows: 1

   * - stage
     - time
     - note
   * - synthesis
     - 6 min 55 s
     - 69,694 cells (``synth_stat.txt``)
   * - floorplan
     - 3 min
     - the frozen outline, 59.9% starting utilization by the flow's count (60.5% in r9)
   * - placement
     - 17 min 4 s in global placement
     - 14,789 um2 of cells after the repair after placement, against 15,151 um2 in r9
   * - detailed placement, repair after placement, clock tree
     - 17 min 36 s
     - 1,571 hold buffers after the tree (2,181 in r9)
   * - global route
     - 12 min 7 s
     - no overflow (M2 at 52.5%), 91 hold buffers, setup +0.44 ps at the slow corner (estimate)
   * - detailed route
     - 1 h 0 min 32 s
     - 0 violations after six passes (26,844, 3,614, 2,601, 58, 1, 1, 0), 27.4 GB peak memory
   * - fill cells, metal fill, final report, GDS merge
     - 6 min 22 s
     - setup -31.22 ps (TNS -254.94 ps, a HEAD write buffer field to a pull-queue pool entry) in the flow's final report

From the start to the GDS r10 took 2 h 17 min 28 s, with ten threads where r9 had twelve.

The ECO's first repair agreed with its extraction within 0.05 ps and estimated setup at +3.2 ps and hold at FF at +10.0 ps, with 67 hold buffers, one clock leaf split, 15 cells resized and two setup buffers. After its routing (six passes: 866, 55, 36, 1, 1, 0) our extraction read setup -2.8 ps (TNS -6.6 ps) and hold at FF +8.5 ps. Routing had taken 6.0 ps of setup back, against 0.2 ps on r9 and 0.3 ps on r8, so the ECO's margin of 2 ps did not cover it, and sign-off would have failed on setup. We stopped the make during the flow's final report of r10-eco. The rounds on the routed result, which had run only for hold, were extended to setup (commit f369e57): a round runs while setup is below 0.1 ps or hold below 6.2 ps, repairs setup to 6 ps and buffers every endpoint below the hold margin. ``make -C flow eco-rounds VARIANT=r10 THREADS=10`` at f369e57 continued from the ECO's routed result in 34 minutes.

.. list-table:: The ECO's figures in ps, worst slack (TNS)
   :header-rows: 1

   * - corner
     - before, extracted
     - first repair, estimate
     - after routing, extracted
     - round 1, estimate
     - after routing round 1, extracted
   * - slow, setup
     - -31.2 (-254.9)
     - +3.2
     - -2.8 (-6.6)
     - +7.4
     - +7.4
   * - slow, hold
     - +23.8
     - +27.9
     - +27.8
     - +27.9
     - +27.9
   * - fast, setup
     - +343.2
     - +343.2
     - +344.0
     - +344.0
     - +344.0
   * - fast, hold
     - +2.4
     - +10.0
     - +8.5
     - +10.0
     - +10.0

Round 1 resized four cells on the setup path and put a buffer ahead of three endpoints below 10 ps, one of them twice, since the first buffer moved it from +9.3 to +8.0 ps in the round's own estimate. Its routing took three passes (158, 5, 0). The shift mode's ``scan_en`` hold read +20.9 ps at its worst of 9,918 SE pins, with nothing to buffer. The round's estimate and the extraction after its routing agree to the tenth of a picosecond.

After the round, ``make views VARIANT=r10-eco`` built the hand-off views in 11 minutes (a first try stopped when ``make -C flow picture``, run beside it, rewrote the variant's ``vars.sh`` under it), and ``make -C flow views-update`` committed them at 8accbf9. At 78d8ceb we ran the last step of ``make signoff`` as its recipe runs it, ``make -k -j3 signoff-run layout-checks views-check VARIANT=r10-eco SIGNOFF_ARGS=--record SIGNOFF_JOBS=12``, in 20 minutes. Every part passed::

   SIGNOFF PASS psch: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SCAN PASS 3702 cycles
   XPROP PASS on seeds 1 2 3 4 5 6 7 8
   CHECK CELLS PASS

Our floorplan and target checks passed in full, with 59.4% at the start and 60.8% final, and the views' checks at all three corners. ``rebuilt`` held the committed views to the ones just built, 11 of 11.

.. list-table:: r10-eco at sign-off, against r9-eco
   :header-rows: 1

   * - figure
     - r9-eco
     - r10-eco
   * - setup at SS
     - +3.32 ps
     - +7.37 ps (``g1_group[5]`` to ``g1_position[22]``, the select loop)
   * - hold at FF, TT, SS (both modes)
     - +2.77, +15.46, +28.37 ps
     - +10.03, +16.26, +27.88 ps
   * - cells synthesized, placed, registers
     - 73,136, 74,990, 9,732
     - 69,684, 70,208, 9,748
   * - cell area, utilization (sign-off's count)
     - 10,218 um2, 62.9%
     - 9,835 um2, 61.3%
   * - utilization at the start and final (our checks)
     - 60.5%, 62.4%
     - 59.4%, 60.8%
   * - wire length
     - 618,043 um
     - 555,179 um
   * - clock skew, port skew of ``clk`` at SS, clock slew at TT
     - 99.4, 52.8, 36.0 ps
     - 105.5, 59.6, 36.5 ps
   * - power on the workload at TT, leakage (estimates)
     - 63.4, 1.49 mW
     - 63.2, 1.46 mW
   * - static IR drop, worst rail (estimate)
     - 2.93%
     - 2.93% (VSS, at the DEF0 macro)
   * - SLVT share of logic instances
     - 18.1%
     - 15.8% (11,088 of 70,158)
   * - DRC markers judged
     - 0
     - 0 (21,582 in the rules that stock blocks break too)

The whole run is not one ``make signoff`` command: the flow to GDS ran at babf971, the ECO's first round at b6523e2, its round at f369e57 and the views, sign-off and own checks at 78d8ceb, all in one build folder, and none of the commits between them changes the RTL or a flow stage before the ECO. A ``make signoff`` at a later commit in this folder would take the flow's stages as they are and run the whole ECO again, rounds included. That was not done.

With the pending rows removed and the run's figures recorded (17b1024), ``signoff run signoff/psch.toml -D variant=r10-eco --release -j 12 --out build/signoff/release`` passed in 20 minutes::

   SIGNOFF PASS psch: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` held all 51 recorded figures to ``runs/signoff.csv``. Two further drc draws (``signoff run signoff/psch.toml -D variant=r10-eco --only drc --seed N``, N = 2 and 3, two jobs each, each with its own ``--out``) passed, each on 56 windows with 0 judged markers and 22,849 and 24,104 markers in the rules that stock blocks break too. Seeds 4 and 5, which r9-eco also had, were not run.

Runs r12 and r13: the layout of the pull queue's bank LFSR
----------------------------------------------------------

r12 and r13 carry the RTL of 89ea3f3, whose pull queue draws each slot's bank from an LFSR (``bench_bank_order.rst``). r12, ``make signoff VARIANT=r12 THREADS=12 SIGNOFF_JOBS=12`` in a clean clone of 89ea3f3, reached the GDS and stopped at the start of its ECO when its machine shut down, and its build folder was lost with the machine. r13 is the same command, ``make signoff VARIANT=r13 THREADS=12 SIGNOFF_JOBS=12``, in a clean clone of 513913b with ``build/`` an empty folder under ``/var/cache``, started on 2026-12-27 at 18:49:53. 513913b differs from 89ea3f3 in the bench and documents only. A CI run shared the machine with r13's synthesis and placement for its first 19 minutes.

.. list-table:: Stage times of r13, from the flow's logs
   :header-rows: 1

   * - stage
     - time
     - note
   * - synthesis
     - 9 min 54 s
     - 69,671 cells (``synth_stat.txt``), beside CI's own synthesis
   * - floorplan
     - 3 min 15 s
     - the frozen outline
   * - placement
     - 22 min 17 s in global placement
     -
   * - resizing, detailed placement, repair after placement, clock tree
     - 26 min 46 s
     - 1,696 hold buffers after the tree
   * - global route
     - 21 min 41 s
     - no overflow (M2 at 52.9%), 691,541 um, 238 hold buffers, setup +0.35 ps at the slow corner (estimate)
   * - detailed route
     - 1 h 53 min 56 s
     - 0 violations after seven passes (27,476, 3,559, 2,735, 22, 4, 4, 0), 28.0 GB peak memory
   * - fill cells, metal fill, final report, GDS merge
     - 9 min 24 s
     - setup -14.41 ps (TNS -47.26 ps) in the flow's final report

From the start to the GDS r13 took 3 h 40 min. Its hold buffer counts and global-route wire length are those that r12 printed at the same stages, so the two runs, at the same flow and thread count, placed and routed alike as far as those figures show; no other figure of r12 was kept.

The ECO began at 22:30 and ended at 23:33. Its first repair added 81 hold buffers and six buffers in four split clock leaves, resized 25 cells, and estimated setup at +2.2 ps and hold at FF at +10.1 ps. Its routing took six passes (1,098, 63, 35, 2, 2, 0) in 21 min 51 s. The extraction after it read setup +1.2 ps and hold at FF +6.7 ps, above the round floors of 0.1 and 6.2 ps, so no round ran.

.. list-table:: The ECO's figures in ps, worst slack (TNS)
   :header-rows: 1

   * - corner
     - before, extracted
     - first repair, estimate
     - after routing, extracted
   * - slow, setup
     - -14.4 (-47.3)
     - +2.2
     - +1.2
   * - slow, hold
     - -1.2 (-1.2)
     - +27.7
     - +27.6
   * - fast, setup
     - +357.9
     - +355.6
     - +358.1
   * - fast, hold
     - -5.8 (-7.2)
     - +10.1
     - +6.7

At 513913b the committed views are r10-eco's, and ``rebuilt`` holds them to the views just built, so sign-off there would fail on that check alone. r13 was therefore to be stopped once its views were built, the views committed, and ``make signoff`` run again at that commit in the same build folder, where make takes the flow's stages as they are and runs the ECO, the views, sign-off and our own checks. The make was stopped at 23:44, during its views, by a watcher of ours that was to stop it once the views were built and matched the views step's own command line, which names the sign-off step that follows it. So r13 did not reach sign-off. ``make views VARIANT=r13-eco`` at 513913b, the command that ``make signoff`` runs, then built the views from an empty folder.

With the views committed at 7bb8445, which changes only views, documents and run records, we pulled the clone to it and ran ``make signoff VARIANT=r13 THREADS=12 SIGNOFF_JOBS=12`` in the same folder from 23:59:24. Make found every flow stage of r13 up to date, but for the GDS merge, whose rule depends on a phony check and which ran again in 14 seconds. The ECO ran whole again, from 00:00 to 00:51: its first repair, its routing and its extraction gave the same figures to the tenth of a picosecond, a change list of the same size (268 lines, 11,613 bytes; the first one's content was not kept to compare), and no round. ``make views`` then built views that equal the committed ones byte for byte, and the last step of the recipe ran sign-off with ``--record`` and our own checks side by side. The make ended by 01:33 without an error from make::

   SIGNOFF PASS psch: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SCAN PASS 3708 cycles
   XPROP PASS on seeds 1 2 3 4 5 6 7 8
   CHECK CELLS PASS
   check_floorplan: passed
   check_targets: passed

``rebuilt`` held the committed views to the new ones, 11 of 11, and the views' checks passed at all three corners. ``record`` wrote 58 figures to ``runs/signoff.csv``, committed at a965356.

.. list-table:: r13-eco at sign-off, against r10-eco
   :header-rows: 1

   * - figure
     - r10-eco
     - r13-eco
   * - setup at SS
     - +7.37 ps
     - +1.18 ps (the HEAD macro's read data to the write data of the fourth pull-queue macro, an estimate)
   * - hold at FF, TT, SS (both modes)
     - +10.03, +16.26, +27.88 ps
     - +6.73, +16.97, +27.63 ps
   * - cells synthesized, logic instances placed
     - 69,684, 70,158
     - 69,661, 70,807
   * - cell area (sign-off's count)
     - 9,835 um2
     - 9,851 um2
   * - utilization at the start and final (our checks)
     - 59.4%, 60.8%
     - 59.2%, 60.9%
   * - wire length
     - 555,179 um
     - 559,502 um
   * - port skew of ``clk`` at SS, clock slew at TT
     - 59.6, 36.5 ps
     - 43.3, 33.8 ps
   * - power on the workload at TT (estimate)
     - 63.2 mW
     - 63.1 mW
   * - static IR drop, worst rail (estimate)
     - 2.93%
     - 2.93% (VSS, at the DEF0 macro)
   * - SLVT share of logic instances
     - 15.8% (11,088 of 70,158)
     - 14.2% (10,070 of 70,807)

So one ``make signoff`` at one commit passed on r13-eco, but it did not build the flow's stages: those came from the run at 513913b in the same folder, from an empty folder, with the same RTL, constraints and flow. No run from an empty folder at one commit has passed for this RTL.

With the figures committed at a965356, ``signoff run signoff/psch.toml -D variant=r13-eco --release -j 12 --out build/signoff/release`` in the same clone passed in 27 minutes::

   SIGNOFF PASS psch: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` held all 60 figures to ``runs/signoff.csv``.

Run r14: make signoff of the bank LFSR RTL from an empty folder
----------------------------------------------------------------

r14 is one ``make signoff`` that builds every stage from a clean checkout, as the requirements define sign-off. We cloned commit 270d0bc into an empty folder, with ``build/`` an empty folder under ``/var/cache``, and ran ``make signoff VARIANT=r13 THREADS=12 SIGNOFF_JOBS=12`` there on 2026-12-28 from 02:17:30. 270d0bc has the RTL, constraints and flow of 513913b and the views of r13-eco committed at 7bb8445. The variant keeps the name r13 because the views carry it in their header lines, and ``rebuilt`` compares them byte for byte. Beside it ran sign-off's function checks on two threads (``signoff run signoff/psch.toml --only lock,design,bench,coverage,mutants -j 2`` at 4eb1ae9, 7 min 18 s), bench runs on two threads and the flow's synthesis and floorplan of a trial RTL on two threads. No other router ran.

.. list-table:: Stage times of r14, from the flow's logs
   :header-rows: 1

   * - stage
     - time
     - note
   * - synthesis
     - 7 min 53 s
     - 69,671 cells (``synth_stat.txt``), as in r13
   * - floorplan
     - 4 min 4 s
     - the frozen outline
   * - placement
     - 15 min 49 s in global placement
     -
   * - resizing, detailed placement, repair after placement, clock tree
     - 24 min 37 s
     - 1,696 hold buffers after the tree, as in r13
   * - global route
     - 17 min 31 s
     - no overflow (M2 at 52.90%), 691,541 um, 238 hold buffers, as in r13
   * - detailed route
     - 1 h 51 min 40 s
     - 0 violations after seven passes (27,476, 3,559, 2,735, 22, 4, 4, 0) as in r13, 27.8 GB peak memory
   * - fill cells, metal fill, final report, GDS merge
     - 12 min 10 s
     - setup -14.41 ps (TNS -47.26 ps) in the flow's final report, as in r13
   * - ECO, to the GDS of r13-eco
     - 58 min 32 s
     - routing in six passes (1,098, 63, 35, 2, 2, 0), no round
   * - views
     - about 18 min
     - equal to the committed views, 11 of 11
   * - sign-off and our own checks, side by side
     - about 33 min
     -

From the start to the GDS r14 took 3 h 16 min 11 s, 24 minutes less than r13, whose synthesis and placement shared the machine with CI. The ECO's extraction before its repair, the repair's estimate, its change list and patch, and its extraction after routing are byte for byte those of r13's ECO (``cmp`` on ``before.txt``, ``estimate.txt``, ``changes.txt``, ``patch.txt`` and ``routed1.txt``): 90 cells added, among them 81 hold buffers and six buffers in four split clock leaves, 25 cells resized, and setup +1.2 ps and hold at FF +6.7 ps after routing, above the round floors. The make exited 0 at 07:28:12, after 5 h 10 min 42 s. Its last lines::

   SIGNOFF PASS psch: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SCAN PASS 3708 cycles
   XPROP PASS on seeds 1 2 3 4 5 6 7 8
   CHECK CELLS PASS
   check_floorplan: passed
   check_targets: passed

``rebuilt`` held the committed views to the new ones, 11 of 11, and the views' checks passed at all three corners. ``record`` wrote 58 figures to ``runs/signoff.csv``, and the file equals the one committed at a965356 from r13-eco, so every figure of r13-eco's table stands for r14 too. The drc check ran on 56 of the die's 280 windows with 21,395 markers in the 16 rules that stock blocks break too, which are not judged. SLVT is 14.2% (10,070 of 70,807 logic instances), and the floorplan check reads 59.2% at the start and 60.9% final.

So the RTL of 89ea3f3, in the layout r13-eco, is signed off by one ``make signoff`` from a clean checkout at one commit.

With the make done, ``signoff run signoff/psch.toml -D variant=r13-eco --release -j 12 --out build/signoff/release`` in the same clone passed in 34 minutes, beside sign-off's function checks on two threads::

   SIGNOFF PASS psch: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` held all 60 figures to ``runs/signoff.csv``.
