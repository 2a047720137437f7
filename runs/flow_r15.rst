Run r15: first layout of the two-slot refill and the 16-entry HEAD buffer
=========================================================================

``make signoff VARIANT=r15 THREADS=13 SIGNOFF_JOBS=12`` in a clean clone of 45404bc with an empty build folder, started 2026-12-28 10:54, stopped by hand in the third pass of detailed routing at about 15:00. The RTL refills each PQ bank's prefetch queue of four slots with the lowest and the highest free word, and holds the last new list's HEAD write in a HEAD buffer of 16 entries. An earlier start at 02b2cff, whose refill followed the count after the take, was stopped after global placement once the review had found that path (design review, finding L22).

What the flow printed::

   [INFO FLW-0912] core 193.266 x 129.060 um at 61.7% starting utilization       (02b2cff)
   cts final report_wns   wns max -261.12                                         (r14: -205.13)
   [INFO RSZ-0032] Inserted 3113 hold buffers.                                    (r14: 1,696)
   [INFO GRT-0018] Total wirelength: 805121 um                                    (r14: 691,541)
   [INFO RSZ-0032] Inserted 444 hold buffers.                                     (r14: 238)
   global route report_wns   wns max -96.26
   global route report_tns   tns max -10031.03
   Startpoint: u_source_table.u_head.u_macro   Endpoint: u_pull_queue.u_pq1.u_macro   -96.26 slack (VIOLATED)
   Design area 16275 um^2 65% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - r14 (89ea3f3)
     - r15 (45404bc)
   * - cells at synthesis
     - 69,671
     - about 75,700 (75,730 at 02b2cff)
   * - utilization after global route
     - 61%
     - 65%
   * - setup after global route
     - within the ECO's reach (-14.41 ps in the final report)
     - -96.26 ps, TNS -10,031 ps
   * - global-route wire
     - 691,541 um
     - 805,121 um

Global routing needed its extra iterations against overflow, and the worst path is the HEAD decode into the PQ address of G2, one of the loops that set the clock. The run adds about 6,000 cells to a floorplan that was full at 61%, so the path lengthens with the wire. The next layout needs the area back first: the HEAD buffer's four added entries and the second search of every bank are the largest parts. The congestion map, the layout picture and the per-unit paths were not read, and no ECO, views or sign-off ran.
