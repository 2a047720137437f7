Sign-off run on r4
==================

``signoff run signoff/psch.toml -D variant=r4 -j 6`` (signoff 1.6d) in the clean clone that ran r4 (``make_signoff.rst``), at commit d06dda2, on r4's GDS, routed database and synthesized netlist (RTL 399ede3). The flow files that r4 used did not change between 2089f20, where it started, and d06dda2. It ran from 16:24 to about 17:05 on 2026-12-25; its longest check, ``rtl``, took 2,448 s. Verdict::

   SIGNOFF FAIL psch (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

One real miss is left: the slew at the fast corner on one net. The other three failing items are pending rows written for r3 under which nothing fails any more, and which sign-off then asks to remove (``nothing fails under the pending row ...: remove the row``). The ``lock`` check was not applicable in the clone, since it lives outside the folder that holds the locked limits (the report: nothing was compared); the checkout of the project compares them (``LOCK PASS``). Paths that touch the SRAMs rest on their typical-only views, so the slack figures are estimates.

The report's own lines for what failed::

   FAIL  electrical   11 of 14 items passed, 566 s
           fail pending/port_buffers: nothing fails under the pending row psch:electrical:port_buffers: remove the row
           fail slew/func/FF: 18 pins over; worst _72097_/B 0.3274 ns (at most 0.32), _72165_/B 0.3272 ns (at most 0.32)
           fail slew/shift/FF: 18 pins over; worst _72097_/B 0.3274 ns (at most 0.32), _72165_/B 0.3272 ns (at most 0.32)
   FAIL  slack        42 of 43 items passed, 571 s
           fail pending/hold/*/FF: nothing fails under the pending row psch:slack:hold/*/FF: remove the row
   FAIL  clocks       16 of 17 items passed, 1144 s
           fail pending/slew/*/TT: nothing fails under the pending row psch:clocks:slew/*/TT: remove the row

The 18 pins are loads of one net, ``net8100``: a BUFx10 (LVT, ``place8104``) that the flow placed to drive 100 gates of the transmit queues' read address decode in a box of 15 x 15 um. At the slow and typical corners its worst pin is 317.5 and 314.6 ps, under the 320 ps limit. A session of our own with sign-off's fast-corner SPEF and the functional SDC put the same pins at 327.4 ps, and at 324.6 ps with the buffer swapped to SLVT in place, so a swap of threshold alone does not mend it. The ECO on r4 splits the net with a BUFx24 (``flow_r4.rst``).

.. list-table:: Figures from the report
   :header-rows: 1

   * - item
     - r4
     - r3
   * - setup, func, SS
     - +10.09 ps (head SRAM ``rdata_out[16]`` to pool SRAM ``wd_in[25]``)
     - +5.26 ps
   * - hold, func, FF
     - +0.25 ps (transmit skid ``entry[2]`` to transmit SRAM ``wd_in[2]``)
     - -0.04 ps
   * - hold, func, TT and SS
     - +10.1 ps, +21.1 ps
     - +6.2 ps, +11.4 ps
   * - register clock slew at TT
     - 36.6 ps, 0 of 8,240 pins over 60 ps
     - 96.5 ps, 105 over
   * - port skew of clk at SS
     - 29.2 ps (at most 62.5)
     - 22.4 ps
   * - slew at SS, TT, FF
     - 317.5, 314.6, 327.4 ps (18 pins over at FF)
     - 207.6 ns (8,383 to 8,388 pins over)
   * - ports that meet logic with no buffer
     - 0
     - 10
   * - clock latency, skew
     - 347.5 ps, 101.1 ps
     - not compared
   * - power on the workload at TT
     - 60.2 mW (estimate: SRAM power from their typical views)
     - 60.2 mW
   * - static IR drop, VDD and VSS
     - 1.93%, 2.93% (estimate)
     - 1.87%, 2.93%
   * - cells, buffers and ties aside
     - 49,247
     - not compared
   * - utilization
     - 54.5%
     - 53.8% (own check)

Every other check that judged passed: placement, size, structure, grid, design, lvs, parasitics, equiv, corners, routing (0 opens, 0 shorts, 0 violations on 59,385 nets), coverage, macros, crossings, bench, exceptions, constrained, sdc, power, gatesim, ir, drc (258 rules run on 56 of the die's 280 windows; the 20,076 markers in 17 rules that stock blocks break too are not judged), mutants (30 of 30 and 19 of 20; survivor 92 in ``u_pull_queue.rotation``), rtl (344 of 26,083 compare points rest on 20,000 random cycles, not a proof), goals and record.

Our own checks on r4's final layout (``make -k own-checks VARIANT=r4`` in the same clone) all passed: ``SCAN PASS 3111 cycles``, ``XPROP PASS 4010 cycles``, ``CHECK CELLS PASS`` with 8,253 of 58,485 logic instances SLVT (14.1%), ``check_floorplan: passed`` (floorplan 51.9%, placed 54.0%) and ``check_targets: passed`` (18 of 18).
