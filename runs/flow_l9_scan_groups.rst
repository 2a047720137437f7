Flow l9: scan chains by clock gate
==================================

Run r5 spent 4,325 hold buffers after the clock tree, 7% of its cells. Most of them sat on scan links. The chains were ordered by location alone, in serpentine strips across each column, so a chain crossed from one clock gate's registers to another's about every third flip-flop (3,132 times in all at r5's global placement). The 146 gated clocks arrive up to about 85 ps apart at the fast corner after the tree, and every QN to SI link whose capturing flip-flop is clocked later than the launching one by more than the clock-to-output delay needs hold buffers. Of r5's 4,325 buffers, 2,667 lead to SI pins, and 2,421 of the 2,508 that drive SI pins directly sit on links between two groups.

Change
------

``flow/psch/scan_chains.tcl`` now notes the first clock gate behind each register, and orders each column by clock group. The flip-flops without a gate come first, in the serpentine strips as before. Then the chain takes the flip-flops of each gate as one run, north through the west half of the column and south through the east half, each run entered from the end nearest the flip-flop before. The columns, the balance of 1,029 flip-flops a chain, the south-edge ports, the rule on chain ends and the separate ``token_clk`` chain are unchanged. The ordering is described in the scan unit document, section "Stitching".

Runs
----

The chains are stitched in the hook of global placement, so global placement had to be redone, on four threads where r5 had eight. We copied r5's results up to ``3_2_place_iop`` (``cp -p``) into two variants and ran global placement, resizing, detailed placement and the clock tree step on four threads::

   make -C flow orfs-do-3_3_place_gp orfs-do-3_4_place_resized orfs-do-3_5_place_dp \
     orfs-do-3_place orfs-do-3_place.sdc orfs-do-4_1_cts orfs-do-4_cts VARIANT=l9 THREADS=4

The thread count changes global placement, so l9's placement is not r5's. Variant ``l9-base`` is the control, with the chain script of commit e33f661 on the same inputs and thread count. Both ran from clean clones of e33f661 on 2026-12-26, l9 with the new chain script from 03:11 to 03:40, and l9-base from 02:57 to 03:28 with one more line in its hook that wrote the placement before stitching, for trying the new script on its own. The two global placements did not come out the same even so: the scan flip-flops lie 6.5 um apart on average between them, and only 227 of 8,236 sit at the same place. So a pinned thread count does not make this step repeat, and differences of a few percent between runs are placement noise. The post-placement repair (``3_6_place_repair_timing``) was not run, because the tree step reads ``3_place.odb``, the detailed placement, and never sees that repair's database (the same holds for r5).

Results
-------

Timing after the tree comes from our own STA session on each ``4_cts.odb`` with its ``4_cts.sdc``, propagated clocks and placement parasitics, both corners. The hold buffers are sorted by the pins that their chain of buffers finally reaches through logic.

.. list-table::
   :header-rows: 1

   * - figure
     - r5
     - l9-base
     - l9
   * - threads, chain order
     - 8, by location
     - 4, by location
     - 4, by clock group
   * - chain wire at global placement
     - 14.8 mm
     - 14.6 mm
     - 23.8 mm
   * - changes of clock group along the chains
     - 3,132
     - 3,108
     - 313
   * - hold endpoints to repair after the tree (RSZ-0046)
     - 2,849
     - 2,906
     - 922
   * - worst hold and hold TNS before the repair
     - -57.4 ps, -20,355 ps
     - -71.7 ps, -17,729 ps
     - -46.3 ps, -5,817 ps
   * - hold buffers (RSZ-0032)
     - 4,325
     - 4,412
     - 1,593
   * - of them reaching SI pins
     - 2,667
     - 2,475
     - 311
   * - of them reaching SRAM inputs
     - 979
     - 1,380
     - 806
   * - of them reaching D pins only
     - 679
     - 554
     - 476
   * - cells after the tree
     - 58,095
     - 58,222
     - 55,406
   * - worst setup after the tree
     - +4.99 ps
     - +0.37 ps
     - -1.87 ps (``u_pq0`` ``wd_in[4]``)
   * - worst hold after the tree
     - +8.46 ps
     - +2.76 ps
     - +8.60 ps
   * - ``clk`` skew, setup at SS, hold at FF
     - 237.36 ps, -85.07 ps
     - 241.12 ps, -86.66 ps
     - 242.80 ps, -88.61 ps
   * - leaf nets split after the tree, buffers
     - 39, 58
     - 43, 65
     - 42, 60
   * - clock tree step
     - 14 min 11 s
     - 14 min 33 s
     - 10 min 56 s

The hold buffers fall to 37% of r5's and 36% of l9-base's, and those on scan links from 2,667 to 311. The tree itself did not change, and neither did its skew. From l9's log::

   [INFO FLW-0947] scan chain 5: 1029 flops on clk, 72 clock groups in 72 runs, 3025 um
   [INFO RSZ-0046] Found 922 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1593 hold buffers.

The price is 9 mm more chain wire. A group's flip-flops lie among other groups' flip-flops, so a run through one group spans more ground than a strip through all of them. The pool entries are the worst case (see below). On l9-base's placement, the old order gives 14.6 mm and the new script, run on its own, 24.2 mm.

Hold buffers that remain
------------------------

Of the 311 buffers on scan links, 155 sit at a change of group and 146 between two flip-flops of the same group. Of the latter, 141 are in the group without a gate, whose 4,349 flip-flops hang on many leaves of the main tree, so two neighbours in a strip can still be clocked some picoseconds apart.

About half of the 1,593 (806) lead to SRAM inputs, mostly the write data of the pull queue banks (``wd_in``) and of the register files (``wdata_in``). The SRAM clocks are hung on the register tree after it, and ``u_pq0`` got its clock 25 ps after its target (``FLW-0955 ... arriving at 368.8 ps against a target of 343.6 ps``), so short paths into it need delay. The same part of the hold repair is found in r5 and l9-base, and it is a matter for the SRAM clocks rather than the chains.

Of the 476 that reach D pins only, 296 sit behind input port buffers, on the paths from the input ports to their port registers. The flow SDC counts port budgets from the mean register clock arrival, so a port register clocked later than the mean needs delay on its input. We did not read these paths one by one. Most of the rest are in ``u_ingress`` and ``u_tx_queue``.

The setup miss of -1.87 ps is on ``u_pull_queue.u_pq0.u_macro/wd_in[4]`` after hold repair and legalization. It rests on the typical-only SRAM views and is an estimate. The repair after global routing gets another pass at it, but that step was not run here.

Far leaf buffers
----------------

Each bit of the eight pool entries is placed beside its bank write multiplexers and the read bypass, so the 63 registers behind one entry's gate lie in clusters around the four pull queue SRAMs, from x = 11 to 147 um. The tree builder lays a three-level H-tree over that area, with its eight leaf buffers on a regular grid, and moves those that land on an SRAM to the SRAM's south edge (seen in a tree built without the split in a separate session on l9-base's placement, where one leaf buffer at (93.7, 89.3) um drove eight sinks around (19.3, 116.5) um). In l9, eight pool entry leaf nets reached half perimeters of 99 to 114 um with sinks only 11 to 22 um apart, and an estimated slew of up to 145.6 ps before the split. Of the 42 leaf nets that ``post_cts.tcl`` split, 40 belong to pool entry gates.

The cause is plain, but we found no mend in the flow that costs less than the split. The placement follows the data path, whose multiplexers take one bit of every entry, and the RTL is frozen. We tried giving each cluster a copy of its gate before the tree in a separate session on l9-base's placement. The farthest leaf sink then came within 22 um of its driver (108 um before), but the gates' enable paths, already the worst setup paths before repair, went from -122.56 ps to -215.46 ps. The split stays, and its comment in ``post_cts.tcl`` now gives the cause.

Scan shift
----------

``scripts/scan_shift.sh`` on l9's ``4_cts.odb`` and ``scan_chains.txt``, then on that netlist broken by ``tests/cases/scan_break.py``::

   SCAN PASS 3111 cycles                                                              (330 s)
   cut chain 3 at 500:   SCAN FAIL chain 3: 1029 flops, 539 of 2083 scan_out bits wrong, 268 flops wrong
   swap chain 5 at 700:  SCAN PASS 3111 cycles, exit 0
   swap chain 5 at 702:  SCAN FAIL chain 5: 1029 flops, 0 of 2083 scan_out bits wrong, 2 flops wrong

The planted swap now passes, which is a miss of the test and not of the chains. The flip-flop check reads one random load, so it sees a swap only when the two flip-flops hold different bits. With chains of 1,029 flip-flops, positions 700 and 702 of chain 5 both load a 0 (with 1,044 they loaded 1 and 0). The swap two places further on is caught. In chain 5, 489 of the 1,027 swaps of this kind would pass. The test needs loads that tell every position apart. It is listed as a miss in the scan unit document.

What was not checked
--------------------

Neither run went beyond the clock tree, so routing, extraction and sign-off were not run, and the figures after the tree rest on placement parasitics and the typical-only SRAM views. Shift-mode timing was not run on l9, and the hold buffers that the scan links still need were not checked in shift mode. The chain order was judged on one placement of each script. The two placements differ as described above, so the 64% fewer hold buffers carry a few percent of placement noise. The copies of the gates tried against the far leaf buffers ran in a separate session only, not in the flow.
