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

Utilization
-----------

``scripts/check_targets.tcl`` on the global-route database read 61.1% at the start and 63.1% after global route, against our bound of 62%. The RTL of 8671168 starts 1.9 points above r14's and the tree and the repairs add 2.0 points, so no flow setting brings this RTL under the bound. The RTL has to give back about 2,500 cells.
