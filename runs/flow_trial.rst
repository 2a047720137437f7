Flow trial: detailed placement fails in the macro channels
==========================================================

Run ``base`` (``make -C flow synth floorplan place``) took the RTL as it stood in the working tree before the list engine landed, 57,823 cells. It was the first time the full design reached placement.

Global placement ran routability-driven. Its loop never reached the congestion target and reverted to its best snapshot, which left the placement at an overflow of 0.19 instead of the usual 0.1::

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-0101]    Iter: 1331, overflow: 0.193, keep resizer changes at: 1, HPWL: 290029916

Detailed placement then failed on 277 cells, all in the upper part of the channels between facing macros (PQ0 and PQ1, PQ2 and PQ3, HEAD and TAIL)::

   [INFO DPL-0034] Detailed placement failed on the following 277 instances:
   [ERROR DPL-0036] Detailed placement failed.

We turned routability-driven placement off first. Placement then converged, but detailed placement still failed, on 317 cells. The cells in the channels covered only a quarter of each channel (130 um2 of 487 um2 between PQ0 and PQ1), so space was not the cause. Each channel carries a placement blockage at 50% density to keep room for hold buffers, and detailed placement takes a hard blockage as full whatever its density. With the blockages made soft, detailed placement of the same database succeeded with a largest move of 17.3 um.

.. list-table::
   :header-rows: 1

   * - change
     - global placement
     - detailed placement
   * - routability on, hard blockages
     - overflow 0.19, 1,378 iterations
     - 277 cells unplaced
   * - routability off, hard blockages
     - converged, 433 iterations
     - 317 cells unplaced
   * - routability off, soft blockages
     - (same database)
     - legal, largest move 17.3 um

The flow keeps routability-driven placement off and makes the channel blockages soft. Global routing of run r1 later showed no overflow without it. Timing was not read in this run.
