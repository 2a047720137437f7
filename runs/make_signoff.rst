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
