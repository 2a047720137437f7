Run r17: pins over the slew limit after routing, and the ECO's electrical repair
================================================================================

A ``make signoff`` of 115c10a (the RTL of 97da3b3) at eight threads failed sign-off's electrical check at SS in both modes on two pins over the 320 ps slew limit, ``_072451_/A2`` at 346.5 ps and its driver ``_072447_/Y`` at 338.1 ps. Run r17 laid out the same commit to find where such pins come from, and then took the ECO of the commits that followed.

How it ran
----------

A clean clone of 115c10a with an empty build folder. ``make -C flow grt VARIANT=base THREADS=8`` from 2026-12-29 14:32 to 15:24, the same thread count as ``make signoff``'s default, then ``make -C flow final VARIANT=base THREADS=14`` from the saved global-route database (detailed routing, fill, final report, GDS) until 16:14. Detailed routing at 14 threads may not give the routes that eight threads give, so r17's routed database need not equal the one behind the two pins above, and those two pins are not among r17's.

The ECO ran three times on r17's routed database, each time with the scripts of the commit named:

- 9818c98 (electrical figures in every extraction, ``repair_design`` at the end of every pass): stopped during its first round, after its first routing had read eight pins over the limit.
- 747e59c (nets above 90% of the limit split, the split buffers kept by ``set_dont_touch``): its first pass and routing, then stopped in its first round because of setup, see below.
- 2d5f2f4 (the split buffers sized like any other cell, setup repair without buffer removal): ``make -C flow eco-rounds VARIANT=base THREADS=14`` on the routed result that 747e59c's first pass left, then the views and, side by side, the sign-off run, our layout checks, the views' checks and ``make rates`` (the steps of ``make signoff`` after the ECO, run by hand).

So the result below has the first pass of 747e59c and the rounds of 2d5f2f4. No single commit's ``make signoff`` has made it.

Stage times from the flow's logs: synthesis 3 min 29 s, floorplan 1 min 1 s, global placement 8 min 4 s, clock tree 18 min 18 s, global route 11 min 21 s (eight threads); detailed routing 41 min 32 s and the final report 4 min 52 s (14 threads). Detailed routing ended with no violation.

Where the slow pins come from
-----------------------------

- Floorplan: 60.3% starting utilization in the frozen core of 193.266 x 129.060 um.
- After global route (the flow's report, global-route parasitics): setup -11.23 ps (TNS -40.37 ps), no max slew, capacitance or fanout violation, worst slew slack +5.24 ps, 62.6% utilization by the flow's measure.
- The routed database by our extraction, before the ECO: setup -32.0 ps (TNS -863.9 ps) at the slow corner, hold +1.7 ps at the fast corner, and 24 pins over the slew limit in each mode, the worst ``_073755_/B1`` at 358.9 ps.

So detailed routing took the worst slew from 5.2 ps inside the limit to 38.9 ps over it, and the flow has no step after detailed routing that reads slews. The ECO's ``repair_design`` at 9818c98 found 20 nets over 90% of the limit and inserted 18 buffers, but after its first routing eight pins still read 334 to 342 ps, all loads of ``net8526``, a BUFx3 (``place8530``) driving 11 loads over about 58 um. Its last ``repair_design`` of that pass had found four such nets and changed none: its own wire estimate puts them under the limit. The ECO since 747e59c therefore splits each net that the extraction reads above 90% of the limit with a buffer half way between its driver and its slow loads.

With the split buffers kept by ``set_dont_touch`` (747e59c), the first pass split 15 nets (88 pins above 288 ps), and its routed result read no pin over any limit and a worst slew slack of +38.2 ps, but setup -64.3 ps (TNS -970.0 ps): the worst path ran through a split BUFx4f driving 16 loads at 96 ps, which the setup repair could not size. From 2d5f2f4 the split buffers are sized like any other cell, and the setup repair runs without buffer removal so that it does not undo the split. The first round of 2d5f2f4 on that routed result split no further net (no pin above 288 ps), resized 35 cells and estimated setup +6.0 ps and hold +10.0 ps.

Results
-------

The rounds of 2d5f2f4 (``make -C flow eco-rounds VARIANT=base THREADS=14``) printed::

   after routing 1, extracted:
   slow       -64.3     -970.0       26.3        0.0
   fast       370.9        0.0       10.0        0.0
   func          0            0        0            38.2
   shift         0            0        0            38.2
   after round 1, estimated on changed nets:
   slow         6.0        0.0       26.3        0.0
   fast       370.7        0.0       10.0        0.0
   ECO cells: 3 added, 33 resized, 0 moved, 14 rewired, 0 removed
   after routing 2, extracted:
   slow         0.1        0.0       26.3        0.0
   fast       370.9        0.0       10.0        0.0
   func          0            0        0            38.2
   shift         0            0        0            38.2

Setup +0.1 ps is not below the floor of 0.1 ps, so no second round ran, and the final extraction read the same. The round's routing was clean after six passes (956, 66, 26, 1, 1 and 0 violations), the first pass's after four.

The sign-off run on ``base-eco`` (``signoff run signoff/psch.toml -D variant=base-eco -j 12 --record``) ended ``SIGNOFF FAIL psch (not signed off): 28 passed; failed: rebuilt``:

- electrical: passed in both modes at every corner; worst slew 0.2818 ns at SS (``place9290/A``), 0.2664 ns at TT and 0.2753 ns at FF against 0.32 ns; worst capacitance 18.09 fF at SS against 23.04 fF.
- slack: passed. Setup +0.081 ps at SS, from ``u_arbiter.g1_position[15]`` to the HEAD macro's ``wdata_in[32]``, an estimate on the typical-only SRAM views. Hold +9.99 ps at FF, +16.6 ps at TT and +26.3 ps at SS, the same in shift mode.
- rebuilt: failed on all 11 views, since the committed views are still those of r13-eco (area 15,077.4 um2 there against 15,404.3 um2 here).
- ``runs/signoff.csv`` of the clone was rewritten (``--record``) and is not committed: wire 574,638 um, cell area 10,177.7 um2, power 63.49 mW (estimate), 72,990 cells at synthesis.

Our own checks beside it: the scan shift simulation (``SCAN PASS 3792 cycles``), the four-state check (``XPROP PASS 4010 cycles``), the cell check (``CHECK CELLS PASS``, 9.2% SLVT) and the views' checks passed. The floorplan check and ``scripts/check_targets.tcl`` failed on one item each, the final utilization of 62.2% against our bound of 62%; every other item passed. ``make rates`` failed on ``bank_order`` as listed in ``signoff/pending`` (872 headers in the least window at 128 sources).

The planted case of the electrical figures, ``make -C flow eco-electrical-case VARIANT=base`` on r17's routed database, counted 229,561 pins over a max transition of 20 ps in each mode and stopped the parse of a row cut short.

``psch_r17_eco_final.png`` is the final layout of ``base-eco``, drawn by ``make -C flow picture VARIANT=base-eco PLACED=.../base-eco/6_final.odb`` in the clone.
