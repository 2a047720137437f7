Run r19: the shared second-word search after the clock tree
============================================================

Run r19 was ``make signoff`` of 4b71291 from a clean clone with an empty build folder, at the default eight threads, started on 2026-12-29 at 22:07. Its RTL carries the refill of 94ad638, in which a bank whose free words are all of one kind takes its second slot from one search shared by the four banks, and the HEAD write buffer with bare slots. It was stopped on 2026-12-30 at 00:57 during the timing repair after global routing, because that repair and the one after the clock tree had run far longer than on r17 and the result could not finish before the session ended.

What it read
------------

- Synthesis: 74,284 cells and 14,250 um2 with the macros (r17: 73,000 and 14,211), 6 min 53 s.
- Floorplan: 60.4% at the start in the frozen core (r17: 60.3%).
- Global placement 15 min 9 s, with 3,685 buffers in 937 nets from its timing-driven repair (r17: 3,476 in 911).
- Clock tree: 1 h 41 min (r17: 18 min). The design area after the tree was 15,638 um2 against 15,369 um2 on r17 at the same point.
- Repair after the tree: 1,458 endpoints failed setup at first (r17: 23), and the repair took 4,229 s from -262.4 ps to +0.014 ps. The worst endpoint at the end was ``u_pull_queue.enq_ready``. Hold repair added 1,520 and then 577 buffers.
- Global route: no overflow, 801,914 um of wire (r17: 716,591 um). The repair after it found 1,915 endpoints failing setup, with -170.5 ps at the start (r17: 239 endpoints, -128.1 ps), and had reached -72.6 ps after 120 moves when the run was stopped.

The repair's log after the tree starts::

   0* | ... | -262.446 |  -125538.4 |   -60387.4 |   1458 | u_pull_queue.g_pool_entry\[10\].u_gate.u_gate/ENA
   ...
   final | ... |    0.014 |   -68776.9 |        0.0 |      0 | u_pull_queue.enq_ready$_SDFF_PN0_/D

Cause
-----

In 94ad638 the take of the shared word waited for the choice of its bank, the highest-word search over that bank's half and a compare with the lowest word, so the prefetch count and ``enq_ready`` lay behind two searches in series. A generic mapping of the refill logic alone put 59 gate levels on that path against 32 to 34 before. The search also gathers the bitmaps of four banks that stand around four different macros, and its index goes back to the clear logic of all four, which adds wire. Both show in the endpoint counts and in the 12% more wire.

What followed
-------------

cdf4f94 takes the count and ``enq_ready`` off the highest-word search, with a tree of pairs that tells whether a kind holds two free words. Run r20 lays out that RTL (f41712f) through global routing. A second variant keeps the whole refill inside each bank: a search whose own kind has no free word runs over the other kind's words in reverse order and finds the highest, and a trial run of it (r21) runs beside r20.

What was not run
----------------

Detailed routing, the ECO, the views, sign-off and our own layout checks did not run on r19, so it gives no answer on the electrical check, setup or hold after routing, or the final utilization.

Trials after r19
----------------

Three layouts of the later variants ran through placement and the clock tree on 2026-12-30 and were stopped when the session ended, before global routing had finished:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - start
     - repair after placement
     - after the tree
     - design area after the tree
   * - r20
     - f41712f, shared search, count from trees of pairs
     - 61.7%
     - -12.1 ps on 9 endpoints at the start
     - not reached
     - not reached
   * - r21
     - per-bank reversed search, count from trees of pairs (working tree, not committed)
     - 61.6%
     - no setup violation
     - -160.2 ps on 39 endpoints, repaired to +0.66 ps in one pass; 1,367 and 1,397 hold buffers; tree stage 32 min
     - 15,644 um2
   * - t22
     - c8f67a0, per-bank reversed search with a 7-bit compare
     - 61.0%
     - not read
     - not read
     - 15,545 um2

r17 had 23 endpoints at -125.8 ps after its tree and 15,369 um2. The per-bank search brings timing back near r17, and the area stays about 180 um2 above it.
