Run r16: the SRAM clocks moved toward their setup slack
=======================================================

``make signoff VARIANT=r16 THREADS=12 SIGNOFF_JOBS=12`` in a clean clone of ae47d27 with an empty build folder, started 2026-12-28 16:52. The RTL is that of 8671168 (two-slot refill from the lowest free even and odd words, HEAD write buffer of 14 entries). Before the run reached its clock tree we pulled 01d1a09 into the clone. The two commits differ only in ``flow/psch/sram_clocks.tcl`` and ``flow/psch/post_cts.tcl``, which the clock tree step reads first, so every stage ran the files of 01d1a09.

Cause
-----

Run r15 failed after global route by 96 ps on the HEAD macro's read data into PQ1's write data. Its clock tree step had clocked PQ1 about 100 ps before the HEAD macro. Its log showed why: five macros had hung on the net of one delay buffer (``delaynet_3_clk``), each pick moved the clocks of the others, and the reported arrivals came from three different passes, so the final state had been measured for none of them::

   [INFO FLW-0955] u_pull_queue.u_pq1.u_macro: clock on psch_sram_clkbuf_3 from delaynet_3_clk, arriving at 317.8 ps against a target of 350.6 ps
   [INFO FLW-0955] u_source_table.u_head.u_macro: clock on psch_sram_clkbuf_6 from clknet_6_55__leaf_clk_regs, arriving at 444.6 ps against a target of 392.2 ps

On r15's clock-tree database, after its repair, PQ1 read 398 ps and the worst setup into the four PQ banks was about 0 ps while their read paths had 95 to 126 ps to spare. The worst path into the HEAD macro carried four hold buffers (about 150 ps) that its late clock had needed.

Fix
---

Each macro now gets a tap net of its own, and the taps predicted nearest the target are tried one by one and measured, so the log gives the final arrivals. After the first repair, each macro's clock moves toward its side with more setup slack, by half the difference of the worst setup at its inputs and from its outputs, at most 40 ps aimed and 60 ps measured, and the design is repaired again. On r15's database the move took the PQ banks 40 to 51 ps later, the worst setup into them from about 0 to +58 ps and out of the HEAD macro from -0.9 to +57.6 ps, before any second repair.

What the run printed
--------------------

::

   [INFO FLW-0912] core 193.266 x 129.060 um at 61.1% starting utilization
   [INFO RSZ-0032] Inserted 1611 hold buffers.                              (first repair after the tree)
   [INFO FLW-0958] u_pull_queue.u_pq0.u_macro: clock moved from 333.4 to 376.2 ps against an aim of 373.4 ps, on delaynet_31_clk
   [INFO FLW-0958] u_pull_queue.u_pq1.u_macro: clock moved from 320.6 to 379.4 ps against an aim of 360.6 ps, on clknet_leaf_8_clk
   [INFO FLW-0958] u_pull_queue.u_pq2.u_macro: no tap of the 5 tried gains on 389.7 ps, clock stays on clknet_leaf_6_clk
   [INFO FLW-0958] u_pull_queue.u_pq3.u_macro: clock moved from 336.1 to 367.1 ps against an aim of 376.1 ps, on clknet_leaf_28_clk
   [INFO RSZ-0032] Inserted 1455 hold buffers.                              (second repair)
   [INFO GRT-0018] Total wirelength: 739548 um                               (r15: 805,121, r14: 691,541)
   [INFO RSZ-0032] Inserted 283 hold buffers.                               (global route)
   global route report_wns   wns max -17.84                                  (r15: -96.26)
   global route report_tns   tns max -87.69                                  (r15: -10,031.03)
   Startpoint: u_source_table.u_head.u_macro   Endpoint: u_pull_queue.u_pq0.u_macro   -17.84 slack (VIOLATED)
   Design area 15853 um^2 64% utilization.

After the clock tree step our own read of its database gave setup +0.00 ps and hold +5.70 ps (both corners loaded, placement estimates), with the worst setup out of the HEAD macro at +3.5 ps and into PQ2, whose clock found no better tap, at +3.5 ps. Global routing needed no extra iterations against overflow (``global_route`` took 173 s), and the whole global route step with its repair took 23 min 27 s, against 51 min 57 s in r15. The clock tree step took 39 min 33 s, against 23 min 34 s in r15, since every tap that the two steps try costs one estimate of the parasitics (13 s on twelve threads).

The worst path at global route still runs from the HEAD macro through the decode and the drain choice into PQ0's write data, and it now carries two hold buffers (64 ps) after the write data multiplexer. The second repair put them there for the short paths into PQ0, whose clock the move had made 43 ps later, so part of the move's gain went to hold.

Routing and the ECO
-------------------

Detailed routing took 2 h 36 min on twelve threads (r14: 1 h 52 min) and ended clean after seven passes (28,306, 4,106, 2,919, 56, 7, 7 and 0 violations), with 595,443 um of wire. The flow's final report then read::

   finish report_wns   wns max -18.92
   finish report_tns   tns max -259.16
   Startpoint: u_arbiter.e2_group[0]$_SDFF_PP0_   Endpoint: u_pull_queue.g_pool_entry[9].u_gate.u_gate   -18.92 slack (VIOLATED)
   Design area 15853 um^2 64% utilization.

So after routing the worst path is no longer the HEAD read but the pool's entry allocation into an entry's clock gate enable. The ECO's own extraction before its repair read setup -18.9 ps (TNS -259.2 ps) at the slow corner and hold +2.7 ps at the fast corner, against its hold floor of 6.2 ps.

The ECO's repair (3 buffers, 52 cells resized, 4 hold buffers) estimated setup +2.4 ps and hold +10.0 ps. After its detailed route, clean in three passes (80, 46 and 0 violations), its extraction read setup -10.1 ps (TNS -17.0 ps) at the slow corner and hold +6.1 ps at the fast corner, so routing took 12.5 ps of setup back, and its first round began. The session ended during that round, so the run gave no views, no sign-off run and none of our layout checks on the final database.

Utilization
-----------

``scripts/check_targets.tcl`` on the global-route database read 61.1% at the start and 63.1% after global route, against our bound of 62%. The RTL of 8671168 starts 1.9 points above r14's and the tree and the repairs add 2.0 points, so no flow setting brings this RTL under the bound. The RTL has to give back about 2,500 cells.

Trial t17 of the next RTL
-------------------------

To see whether the RTL can come back under the bound, ``make -C flow grt VARIANT=t17 THREADS=4`` ran on a clone of 1f7b99a (the RTL of 97da3b3) with one change not in the repository: the HEAD write buffer holds bare 10-bit pointers and encodes the drained fields on their way to the macro, which removes 14 x 4 x 6 stored bits and the two input encoders. All twelve bench runs passed with it. Synthesis gave 71,609 cells (14,019 um2 with the macros), and the floorplan read 59.5% at the start, against 61.1% for r16 and 59.2% for r14. After the tree and the first repair (1,288 hold buffers, against 1,611 in r16), the worst setup was +0.88 ps on a pool entry's clock gate enable, and the macros read::

   [INFO FLW-0957] u_pull_queue.u_pq0.u_macro: setup 4.4 ps at the inputs, 208.6 ps from the outputs, clock at 329.1 ps
   [INFO FLW-0957] u_source_table.u_head.u_macro: setup 63.6 ps at the inputs, 58.7 ps from the outputs, clock at 427.2 ps

So the encoder after the drain choice did not make the HEAD writes critical, and the HEAD read no longer sets the worst path into the PQ banks. These are placement estimates before the second repair; the trial did not reach global route before the session ended.
