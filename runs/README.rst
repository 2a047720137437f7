Runs of psch
============

One row a run that decided something, newest last. Slack is setup at the slow corner (SS, 0.63 V, 100 C) with both corners loaded for repair, ideal clocks and estimated wires, so every figure before the clock tree rests on the typical-only SRAM views and is an estimate. Hold was not timed before the clock tree, and the counts are of the hold buffers that the repair added. Area is the core, 52% of it taken by standard cells and macros at the start.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - base
     - working tree before the list engine landed
     - detailed placement failed (277, then 317 cells)
     - not read
     - not read
     - not read
     - 0.19 (placement)
     - not run
     - 25,405 um2
     - ``flow_trial.rst``
   * - r1
     - 8862379
     - placement with repair, global route probe
     - +33.1 ps
     - 0
     - 84 buffers
     - 0
     - not run
     - 194.94 x 130.14 um
     - ``flow_r1.rst``
   * - r2
     - 8862379
     - placement with repair, global route probe
     - +29.6 ps
     - 0
     - 78 buffers
     - 0
     - not run
     - 194.94 x 130.14 um
     - ``flow_r2.rst``

   * - r3
     - 399ede3
     - GDS; whole sign-off run FAIL on slack, clocks and electrical (``signoff_r3.rst``)
     - +0.01 ps
     - 0
     - 4,130 buffers after the tree, 247 at global route
     - 0 (global route)
     - 0 (router)
     - 193.27 x 129.06 um
     - ``flow_r3.rst``
   * - r3-eco
     - 399ede3
     - ECO repair of r3; detailed routing stopped three times on DRT-1231, no layout
     - +5.3 ps (repair's estimate)
     - 0
     - 70 buffers, +5.1 ps at the fast corner (estimate)
     - not read
     - 7,885 after the first pass of the last attempt
     - 193.27 x 129.06 um
     - ``flow_r3.rst``
   * - r4
     - 399ede3
     - GDS from a clean checkout (flow SDC with ``scan_en`` free); whole sign-off run FAIL on the fast-corner slew of one net only (``signoff_r4.rst``)
     - +10.09 ps (sign-off)
     - 0
     - 4,513 buffers after the tree, 190 at global route; +0.25 ps at FF (sign-off)
     - 0 (global route)
     - 0 (router)
     - 193.27 x 129.06 um
     - ``make_signoff.rst``
   * - r4-eco
     - 399ede3
     - ECO of r4 (one BUFx24 on the net over the slew limit, nine hold buffers), routed clean on the second try; whole sign-off run PASS (``signoff_r4_eco.rst``)
     - +10.09 ps (sign-off)
     - 0
     - 9 buffers; +5.09 ps at FF (sign-off)
     - not read
     - 0 (router, second try)
     - 193.27 x 129.06 um
     - ``flow_r4.rst``
   * - r5
     - 399ede3
     - GDS from a clean checkout of 30f2cdb, in one uninterrupted ``make signoff`` that went on through the ECO, sign-off and our own checks (``make_signoff.rst``)
     - +22.32 ps (flow's final report)
     - 0
     - 4,325 buffers after the tree, 180 at global route
     - 0 (global route)
     - 0 (router)
     - 193.27 x 129.06 um
     - ``make_signoff.rst``
   * - r5-eco
     - 399ede3
     - ECO of r5 (one hold buffer), routed clean in three passes; whole sign-off run PASS (``signoff_r5_eco.rst``)
     - +22.27 ps (sign-off)
     - 0
     - 1 buffer; +5.43 ps at FF (sign-off)
     - not read
     - 0 (router)
     - 193.27 x 129.06 um
     - ``make_signoff.rst``
   * - l7
     - 399ede3
     - sign-off's timing checks on r5-eco's files with ``scan_en`` free in the shift mode
     - +22.27 ps (sign-off)
     - 0
     - +5.43 ps at FF; ``scan_en`` to SE pins +15.6 ps at FF (sign-off)
     - not read
     - not read
     - 193.27 x 129.06 um
     - ``signoff_l7_scan_en.rst``
   * - l9
     - 399ede3
     - r5's floorplan, global placement again (4 threads) with chains stitched by clock-gate group, clock tree
     - -1.87 ps after the tree (own STA, placement parasitics)
     - not read
     - 1,593 buffers against 4,412 with the old order (l9-base) and 4,325 in r5; +8.60 ps after the tree
     - not read
     - not read
     - 193.27 x 129.06 um
     - ``flow_l9_scan_groups.rst``
   * - l8-eco
     - 399ede3
     - ECO of r5 with a hold margin of 7 ps (12 hold buffers), first route failed on 7 markers, second routed clean by hand with those nets' wires destroyed; sign-off's timing checks
     - +22.27 ps (sign-off)
     - 0
     - 12 buffers; +7.30 ps at FF, +14.24 at TT, +24.56 at SS, both modes (sign-off)
     - not read
     - 0 (router, second try)
     - 193.27 x 129.06 um
     - ``eco_l8.rst``
   * - r6
     - 5828ae6
     - uninterrupted ``make signoff`` from a clean checkout of 88d4ff3: the flow to GDS at the frozen outline (2 h 33 min)
     - +11.70 ps (final report, estimate)
     - 0
     - 1,962 buffers after the tree, 259 at global route
     - 0
     - 0 (router)
     - 193.27 x 129.06 um
     - ``make_signoff.rst``
   * - r6-eco
     - 5828ae6
     - ECO of r6 (55 hold buffers), routed clean in four passes; sign-off FAIL on crossings in shift mode, then a second sign-off run with the entry mended (``signoff_r6_eco.rst``)
     - +11.66 ps (sign-off)
     - 0
     - 55 buffers; +4.2 ps at FF, +14.6 ps at TT, +26.0 ps at SS (sign-off)
     - not read
     - 0 (router)
     - 193.27 x 129.06 um
     - ``make_signoff.rst``
   * - l12
     - 6f41db1 with the paced FIFO of 16 and the HEAD write buffer of 12 (then 6e9e410)
     - global route, stopped during its hold repair once the closing run r7 began; a trial of the L12 netlist's timing (58,678 cells, 54.1% at the start)
     - +1.69 ps after the tree, +0.37 ps at global route (estimates)
     - 0
     - 2,042 buffers after the tree (margin 10 ps)
     - not read
     - not run
     - 193.27 x 129.06 um
     - ``make_signoff.rst``
   * - r7
     - 6e9e410 (clone of 3e0f3d8)
     - GDS; the ECO stopped on a name clash of a clock leaf split (fixed at 2257e0c)
     - -5.87 ps in the flow's final report, -5.9 ps by the ECO's extraction
     - -11.6 ps (ECO's extraction)
     - 2,223 buffers after the tree, 188 at global route; -3.2 ps at FF before the ECO
     - 0
     - 0 (router)
     - 193.27 x 129.06 um
     - ``make_signoff.rst``
   * - r7-eco
     - 6e9e410
     - ECO of r7 run by hand with the split fix (3 split buffers, 8 hold buffers), routed clean in three passes; not signed off
     - -54.25 ps in the flow's final report (repair's estimate +66.2 ps)
     - -408.8 ps (flow's final report)
     - +10.0 ps at FF by the repair's estimate; not read after routing
     - not read
     - 0 (router)
     - 193.27 x 129.06 um
     - ``make_signoff.rst``
   * - r8
     - 6e9e410
     - ``make signoff VARIANT=r8 THREADS=12`` from a clean clone of 1cbe154, GDS in 2 h 44 min, then its ECO, views and sign-off (4 h 8 min in all)
     - -10.51 ps in the flow's final report
     - -56.84 ps (flow's final report)
     - -3.03 ps (flow's final report), 2,223 buffers after the tree, 194 at global route
     - none
     - 0 (router, seven passes)
     - 193.27 x 129.06 um
     - ``make_signoff.rst``
   * - r8-eco
     - 6e9e410
     - r8's scripted ECO (101 hold buffers, 6 cells resized), routed clean in four passes; sign-off from 1cbe154 failed only on record, and from a089c03 with ``--record`` gave SIGNOFF PASS
     - +2.20 ps (sign-off)
     - 0
     - +8.20 ps at FF (sign-off)
     - none
     - 0 on 56 of 280 windows (sign-off)
     - 193.27 x 129.06 um
     - ``make_signoff.rst``, ``signoff_r8_eco.rst``
   * - r9t
     - working tree of 64ee6c4, first without and then with the search over sources without a grant in flight
     - placement trial, stopped after resizing; 66,386 and then 71,859 cells, 57.7% and 60.1% at the start
     - -29.2 ps after resizing (``3_4``, placement parasitics), the source table to a PQ address
     - -110.9 ps
     - not read
     - not read
     - not run
     - 193.27 x 129.06 um
     - ``bench_sustained.rst``
   * - r9
     - 64ee6c4
     - ``make signoff VARIANT=r9 THREADS=12`` from a clean clone of 29f8a50, GDS in 1 h 57 min, then its ECO, views and sign-off (3 h 2 min in all)
     - -20.04 ps in the flow's final report
     - -103.95 ps (flow's final report)
     - +2.8 ps at FF by the ECO's extraction, 2,181 buffers after the tree, 217 at global route
     - none
     - 0 (router, five passes)
     - 193.27 x 129.06 um
     - ``make_signoff.rst``
   * - r9-eco
     - 64ee6c4
     - r9's scripted ECO (47 hold buffers, 16 leaf splits, 19 cells resized), routed clean in six passes; sign-off FAIL on gatesim only (a bench window since mended), our utilization checks over 62%
     - +3.32 ps (sign-off)
     - 0
     - +2.77 ps at FF (sign-off, under the +6 ps margin)
     - none
     - 0 on 56 of 280 windows in each of five draws (sign-off)
     - 193.27 x 129.06 um
     - ``make_signoff.rst``, ``signoff_r9_eco.rst``
   * - r10
     - babf971
     - ``make -C flow final VARIANT=r10 THREADS=10`` from a clean clone of babf971, GDS in 2 h 17 min, then ``make signoff`` at b6523e2 in the same folder, stopped in its ECO when routing left setup at -2.8 ps
     - -31.22 ps in the flow's final report
     - -254.94 ps (flow's final report)
     - +2.4 ps at FF by the ECO's extraction, 1,571 buffers after the tree, 91 at global route
     - none
     - 0 (router, six passes)
     - 193.27 x 129.06 um
     - ``make_signoff.rst``
   * - r10-eco
     - babf971
     - r10's ECO (67 hold buffers, one leaf split, 15 cells resized) and one round on its routed result at f369e57 (four cells resized, four hold buffers), ``make -C flow eco-rounds``; views, then sign-off and our own checks at 78d8ceb: SIGNOFF PASS
     - +7.37 ps (sign-off)
     - 0
     - +10.03 ps at FF, +16.26 at TT, +27.88 at SS, the same in shift mode (sign-off)
     - none
     - 0 (sign-off)
     - 193.27 x 129.06 um
     - ``make_signoff.rst``
   * - r11
     - c080ad4
     - ``make signoff VARIANT=r11 THREADS=12`` from a clean clone of c080ad4, stopped after global placement when a review found the bank LFSR outside a clock gate (mended in 89ea3f3)
     - not read
     - not read
     - not read
     - not read
     - not run
     - 193.27 x 129.06 um
     - ``bench_bank_order.rst``
   * - r12
     - 89ea3f3
     - ``make signoff VARIANT=r12 THREADS=12 SIGNOFF_JOBS=12`` from a clean clone of 89ea3f3: GDS in 2 h 05 min (1,696 hold buffers after the tree, 238 at global route, 691,541 um of wire, detailed route at 0 violations), stopped at the start of its ECO when the machine shut down, with its build folder lost
     - not read
     - not read
     - not read
     - none (M2 52.9%)
     - 0 (router)
     - 193.27 x 129.06 um
     - none
   * - r13
     - 89ea3f3
     - ``make signoff VARIANT=r13 THREADS=12 SIGNOFF_JOBS=12`` from a clean clone of 513913b: GDS in 3 h 40 min (1,696 hold buffers after the tree and 238 at global route, 691,541 um of global-route wire, as in r12; detailed route at 0 violations after seven passes), then the ECO; stopped during its views
     - -14.41 ps in the flow's final report
     - -47.26 ps (flow's final report)
     - -5.8 ps at FF by the ECO's extraction before its repair
     - none (M2 52.9%)
     - 0 (router)
     - 193.27 x 129.06 um
     - ``make_signoff.rst``
   * - r13-eco
     - 89ea3f3
     - r13's ECO under ``make signoff`` (81 hold buffers, six leaf-split buffers, 25 cells resized), routed clean in six passes, no round needed; views by ``make views VARIANT=r13-eco`` at 513913b, committed at 7bb8445; then ``make signoff VARIANT=r13`` at 7bb8445 in the same folder, with the flow's stages up to date: the same ECO figures, the same views, SIGNOFF PASS and every own check passing
     - +1.18 ps (sign-off, SRAM path, estimate)
     - 0
     - +6.73 ps at FF, +16.97 at TT, +27.63 at SS, the same in shift mode (sign-off)
     - none
     - 0 (sign-off)
     - 193.27 x 129.06 um
     - ``make_signoff.rst``
   * - r14
     - 89ea3f3
     - ``make signoff VARIANT=r13 THREADS=12 SIGNOFF_JOBS=12`` from a clean clone of 270d0bc and an empty build folder: GDS in 3 h 16 min with every flow figure compared equal to r13's, the ECO's files equal to r13's byte for byte, views equal to the committed ones, SIGNOFF PASS (29 passed) and every own check passing, make exit 0 after 5 h 11 min; ``runs/signoff.csv`` unchanged
     - +1.18 ps (sign-off, SRAM path, estimate)
     - 0
     - +6.73 ps at FF, +16.97 at TT, +27.63 at SS, the same in shift mode (sign-off)
     - none (M2 52.90%)
     - 0 (sign-off)
     - 193.27 x 129.06 um
     - ``make_signoff.rst``
   * - r15
     - 45404bc
     - detailed routing, stopped in its third pass
     - -96.26 ps (global route)
     - -10,031 ps
     - 3,113 buffers after the tree, 444 at global route
     - extra iterations needed (global route)
     - not read
     - 193.27 x 129.06 um, 65%
     - ``flow_r15.rst``
   * - r16
     - 8671168 (clone of ae47d27, at 01d1a09 from the clock tree on)
     - ``make signoff VARIANT=r16 THREADS=12 SIGNOFF_JOBS=12`` from a clean clone, with the SRAM clocks moved toward their setup slack after the first repair; GDS, then the ECO (-10.1 ps and hold +6.1 ps by its extraction after its first route), ended in its first round at the end of the session
     - -17.84 ps (global route)
     - -87.69 ps
     - 3,066 buffers after the tree (1,611 and 1,455 in its two repairs), 283 at global route
     - none (global route)
     - 0 (router, seven passes; ECO route three passes)
     - 193.27 x 129.06 um, 63.1% after global route
     - ``flow_r16.rst``
   * - t17
     - 97da3b3 with the HEAD write buffer holding bare pointers (not committed)
     - ``make -C flow grt VARIANT=t17 THREADS=4``, trial of the area; ended in the clock tree step's balance
     - +0.88 ps after the first repair after the tree (estimate)
     - 0
     - 1,288 buffers in the first repair after the tree
     - not reached
     - not run
     - 193.27 x 129.06 um, 59.5% at the start
     - ``flow_r16.rst``
   * - r17
     - 97da3b3 (clone of 115c10a; ECO first pass at 747e59c, rounds at 2d5f2f4)
     - ``make -C flow grt THREADS=8``, then ``final`` at 14 threads, the ECO, views and the sign-off run by hand; SIGNOFF FAIL on ``rebuilt`` alone (28 passed), electrical passed
     - +0.081 ps (sign-off, SRAM path, estimate)
     - 0
     - 2,807 buffers after the tree (1,667 and 1,140), 257 at global route
     - none (global route)
     - 0 (router; ECO routes clean)
     - 193.27 x 129.06 um, 60.3% at the start, 62.2% final
     - ``flow_r17.rst``
   * - r19
     - 4b71291 (``make signoff`` from a clean clone, eight threads)
     - stopped in the repair after global route; after the tree the repair took 70 minutes from -262.4 ps on 1,458 endpoints
     - -170.5 ps at global route, before its repair (-72.6 ps when stopped)
     - -163,733 ps at global route
     - 2,097 buffers after the tree (1,520 and 577)
     - none (global route)
     - not run
     - 193.27 x 129.06 um, 60.4% at the start
     - ``flow_r19.rst``
