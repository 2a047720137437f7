Sign-off of r8-eco
==================

r8-eco is the layout of the first whole ``make signoff`` of the L12 RTL (``make_signoff.rst``). That run's own sign-off, from 1cbe154, failed only on ``record``, since ``runs/signoff.csv`` still held r6-eco's figures. A second sign-off of the same files ran from a clone of commit a089c03 (the bench with the ring write phase of ``limits``), with ``build/`` pointing at r8's build folder, as ``signoff run signoff/psch.toml -D variant=r8-eco --record -j 6 --out build/signoff/r8-record``, on 2026-12-26 from 19:06 to 19:45 (signoff 1.6d), beside r8's own views and sign-off. Its lines, with most notes left out::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  crossings    7 of 7 items passed, 263 s
   PASS  lvs          7 of 7 items passed, 308 s
   PASS  equiv        6 of 6 items passed, 331 s
   PASS  electrical   13 of 13 items passed, 384 s
   PASS  parasitics   3 of 3 items passed, 387 s
   PASS  slack        42 of 42 items passed, 389 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 389 s
   PASS  macros       11 of 11 items passed, 440 s
   PASS  power        4 of 4 items passed, 680 s
   PASS  coverage     3 of 3 items passed, 744 s
   PASS  ir           2 of 2 items passed, 1050 s
           note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 9 pin shapes on M9
   PASS  bench        16 of 16 items passed, 1075 s
   PASS  exceptions   3 of 3 items passed, 1204 s
   PASS  constrained  19 of 19 items passed, 1204 s
   PASS  clocks       16 of 16 items passed, 1204 s
   PASS  sdc          23 of 23 items passed, 1204 s
   PASS  routing      5 of 5 items passed, 1336 s
   PASS  gatesim      24 of 24 items passed, 1499 s
   PASS  drc          3 of 3 items passed, 1619 s
           note: the deck ran on 56 of the die's 280 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1660 s
   PASS  rtl          7 of 7 items passed, 2340 s
           note: not a full proof: 346 of 28137 compare points rest on 20000 random cycles (u_pull_queue.e2_word[59], u_pull_queue.e2_word[60], u_pull_queue.e2_word[61] and 343 more)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       42 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS psch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures, each from this run:

.. list-table::
   :header-rows: 1

   * - figure
     - r8-eco
     - r6-eco
   * - setup slack, func, SS
     - +2.20 ps
     - +11.66 ps
   * - hold slack, func, FF / TT / SS
     - +8.20 / +16.94 / +30.18 ps
     - +4.16 / +14.58 / +27.36 ps
   * - hold slack, shift, FF
     - +8.20 ps
     - +4.16 ps
   * - clock latency and skew of ``clk``, SS
     - 323.0 ps, 90.4 ps
     - 307.3 ps, 84.5 ps
   * - port skew of ``clk``, clock slew
     - 46.4 ps, 39.1 ps
     - 46.1 ps, 33.0 ps
   * - synthesized cells, placed cells, registers
     - 58,668, 60,239, 8,919
     - 55,597, 56,806, 8,252
   * - cell area, utilization
     - 8,532 um2, 56.1%
     - 7,999 um2, 54.0%
   * - wire length
     - 462,985 um
     - 432,392 um
   * - power on the workload, leakage (estimate)
     - 60.9 mW, 1.43 mW
     - 60.0 mW, 1.41 mW
   * - static IR drop (estimate)
     - 2.93%
     - 2.93%
   * - timed endpoints
     - 47,331
     - 43,924

Every slack figure whose path touches an SRAM, the power and the IR drop rest on the typical-only SRAM views and are estimates. The drc check judged 56 of the die's 280 windows, as in every earlier run.
