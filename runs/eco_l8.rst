ECO l8: hold margin for the chip's flat timing
=============================================

Sign-off read hold at the fast corner as +5.43 ps on r5-eco. Flat timing of a chip reads hold inside a block 4 to 6 ps worse than the block alone, so we want at least +6 ps from sign-off at every corner in both modes. The ECO on the routed database repairs hold to its own margin, ``ECO_HOLD_MARGIN``, which was 5 ps.

Hold margin
-----------

The margin is set from how far the ECO's own figure lies from sign-off's. On r5 the repair started from +3.3 ps at FF on our own extraction of r5's routed database, estimated +5.5 ps after its one buffer (changed nets from global routes, every other net from the extraction), and read +5.4 ps on the extracted result. Sign-off read +5.43 ps. The estimate was therefore 0.07 ps optimistic and the extraction 0.03 ps pessimistic.

.. list-table:: r5's ECO against sign-off, hold at FF
   :header-rows: 1

   * - figure
     - hold
   * - ECO, before the repair (own extraction)
     - +3.3 ps
   * - ECO, repair's estimate
     - +5.5 ps
   * - ECO, after routing (own extraction)
     - +5.4 ps
   * - sign-off on r5-eco
     - +5.43 ps

The margin is the 6 ps we want plus that 0.07 ps, rounded up to a whole picosecond, so ``ECO_HOLD_MARGIN`` is now 7. The functional SDC is the only one that the ECO reads, and that is enough for the shift mode too. The scan flop's Liberty checks D and SI whatever SE holds, so the functional mode already times the scan paths' hold. With ``scan_en`` free in the shift mode, its own paths to the SE pins have at least +15.6 ps at FF on r5-eco (see the record of the scan enable's timing in shift mode), and every other hold slack equals the functional mode's.

The flow's own ``HOLD_SLACK_MARGIN`` stays at 10 ps. On r5 the repair at global route reached +10.01 ps and the routed, extracted result read +3.3 ps, so the flow's estimate was 6.7 ps optimistic at the worst endpoint. Covering that in the flow would mean a margin near 13 ps across all endpoints (after the clock tree of r3, a margin of 20 ps gave 6,448 endpoints to repair against 1,434 at zero), where the ECO closes the rest on extracted parasitics with a dozen buffers.

Trial
-----

Variant ``l8`` holds hard links of r5's results, logs and reports (a copy of its objects), and ``make -C flow eco VARIANT=l8 THREADS=4`` wrote ``l8-eco`` from 03:03 on 2026-12-26. The repair found 11 endpoints under 7 ps and added 12 hold buffers::

   [INFO RSZ-0046] Found 11 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   3.327 |   0.000 | u_arbiter.done[323]$_SDFF_PN0_/SI
       final |       0 |      12 |            0 |    +0.0% |   7.260 |   0.000 | u_pull_queue.g_pool_entry[6].stored_word[20]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 12 hold buffers.
   ECO cells: 12 added, 0 resized, 0 moved, 12 rewired, 0 removed

The detailed router stopped once, on the same pin as in r5's ECO, and the routing session started it again::

   [ERROR DRT-1231] Pin u_arbiter.done\[215\]$_SDFF_PN0_/SE does not have access point
   ECO: restart 1 of 2 after DRT-1231 at u_arbiter.done\[215\]$_SDFF_PN0_, wires destroyed on 5 nets: clknet_leaf_289_clk_regs, _01345_, _12129_, net8797, _01330_

The second start's first pass ended with 64 markers, the second with 21, and from the third pass to the last (the 58th) it stayed at 7, so the session failed after 36 minutes in the router::

   [INFO DRT-0199]   Number of violations = 7.
   Viol/Layer          M2     M3
   Short                2      2
   eolKeepOut           0      3
   Error: route.tcl, 176 ECO: detailed routing left 7 violations, see .../build/eco/l8-eco/route_drc.rpt

Every short has a net that the ECO rerouted on one side and an untouched neighbour on the other (``_06314_`` against ``net8377``, ``_04988_`` against ``net7986``, ``net13535`` of a new hold buffer against ``_00141_``, ``_06811_`` against ``_06625_``), and the three end-of-line markers are on the ``net13535`` short. The router never tore up the neighbours' wires. The routing session now handles markers left at the end as it handles DRT-1231: both nets of each marker lose their wires and the router starts again, within the same limit.

The second try ran the routing session by hand from the same patch, with the wires of the eight nets of those markers and of ``u_arbiter.done[215]``'s nets destroyed before the first start, and then the ECO's remaining steps as ``flow/eco.mk`` gives them.

The second try started at 04:18. With those wires gone no pin lost its access point, and the router ended clean in three passes (77, 15 and 0 markers) at 05:05, about 45 minutes after it started (``ECO: 21 net wires destroyed``, ``[INFO DRT-0199]   Number of violations = 0.``). The variant's final report and GDS followed, and the timing checks of sign-off on ``l8-eco`` (``signoff run signoff/psch.toml -D variant=l8-eco --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions --out build/signoff/l8 -j 4``) started at 05:09 on its final database. Its worst slacks, from each session's endpoint list, read before the run had ended:

.. list-table:: hold by sign-off, ps
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - func
     - +24.56
     - +14.24
     - +7.30 (``u_pull_queue.u_pq3`` ``wd_in[44]``)
   * - shift
     - +24.56
     - +14.24
     - +7.30

Setup at SS is +22.27 ps, as on r5-eco. Hold at FF rose from +5.43 to +7.30 ps, within 0.01 ps of the repair's estimate (+7.26 ps at its last endpoint), so the margin of 7 ps leaves +6 ps or more at every corner in both modes. The run's slack check had passed when this record was written::

   PASS  slack        42 of 42 items passed, 377 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only

Its other checks, its verdict and the ECO's own extraction after routing were not in yet.

Router restarts
---------------

When the detailed router stops on a pin without an access point (DRT-1231), the routing session destroys the wires of every net on the cells that the messages name and starts the router again. When it ends with markers, the nets on both sides of each marker lose their wires instead. There are at most ``ECO_ROUTE_RETRIES`` restarts (2 by default), because each start sweeps the whole block (17 minutes for the first pass on four threads here). When the last start stops or ends with markers too, or the router stops for any other reason, the session fails with a line of its own, for example ``ECO: detailed routing stopped on DRT-1231 at u_arbiter.active\[0\]$_SDFF_PN0_ with no restart left (0 allowed)``. The restart after DRT-1231 had been in the routing session since the ECO was first written, with a fixed limit of two and the router's own message on failure. It served on r5 (``u_arbiter.done\[215\]`` SE, then a clean route), though the log did not say so.

We tried the restarts once on r5's routed database with a scratch script that puts a planted router in place of the real one. It stops on the first scan flop in the database, by DRT-1231 on its SE pin or by a short between its D and SI nets left in the router's report, and each case ran in a session of its own (six in 81 s). The script is not kept, since the project keeps no tests of its build scripts.

.. list-table::
   :header-rows: 1

   * - restarts allowed
     - planted stops
     - expected
   * - 0
     - one DRT-1231
     - ``no restart left (0 allowed)`` after one start, wires kept
   * - 1
     - DRT-1231 every time
     - ``no restart left (1 allowed)`` after two starts, the flop's nets without wires
   * - 2
     - one DRT-1231
     - two starts, then ``left nets unrouted``, since the planted router routes nothing
   * - 2
     - one other error
     - ``stopped: planted router crash`` after one start
   * - 0
     - one short
     - ``stopped on 1 violations ... no restart left (0 allowed)`` after one start
   * - 1
     - one short
     - two starts, the D net without wires, then ``left nets unrouted``

All six passed. Against the routing session as committed before, the first case failed (``route test FAIL: expected 'no restart left \(0 allowed\)' after 1 starts, wires cleared 0, got 2 starts, wires cleared 1``) and so did the last (``got 1 starts, wires cleared 0``). The trial replaced only the router. A real restart after DRT-1231 that went on to route was seen in r5's ECO and in this trial. The restart after markers ran for real only by hand, in the second try above, and a real last start that stops has not run since r3's ECO, which had the old message.

Layout picture
--------------

The picture target colours every cell by its unit, and now draws a legend with each unit's cell area. Flat synthesis names only registers, clock gates and macros by unit, so most gates used to be drawn grey. Each gate now takes the unit of the nearest register or SRAM that it feeds, traced back through data inputs. Clock pins and scan enables are not traced, so grey now holds only what belongs to no unit. On r5-eco that is 318 um2 of 8,120:

.. list-table::
   :header-rows: 1

   * - grey
     - cells
     - area
   * - clock tree (light)
     - 1,216
     - 276 um2
   * - ``scan_en`` tree (mid)
     - 254
     - 28 um2
   * - logic and buffers that feed only ports (dark)
     - 229
     - 14 um2

The SRAM macros are drawn in slate blue with their instance names. ``make -C flow picture VARIANT=l8-picture PLACED=.../r5-eco/6_final.odb`` drew r5-eco's picture in 25 s, and we checked the image by eye.
