Sign-off run on r5-eco
======================

``signoff run signoff/psch.toml -D variant=r5-eco -j 8`` (signoff 1.6d), as the last step but one of ``make signoff VARIANT=r5 THREADS=8 SIGNOFF_JOBS=8`` in a clean clone of commit 30f2cdb (``make_signoff.rst``), on the ECO's GDS and routed database and r5's synthesized netlist (RTL 399ede3). The run started at 00:30 on 2026-12-26 and ended at 00:58. ``signoff/pending`` was empty. Verdict::

   SIGNOFF PASS psch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock was compared (``PASS lock``), and the record was checked against ``runs/signoff.csv`` as committed at 30f2cdb, which held r4-eco's figures (``PASS record``, 30 of 30 within tolerance). The checks with nothing to judge have no entry in this design (frozen, rebuilt, levels, faults) or no rule in the kit (antenna). The mutant check ran the bench of 30f2cdb, whose one survivor the bench of d0837ea kills (see the second run below).

The report's lines, notes included, without its first line, which names the log folder outside the project::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 49 s
           note: the design has 49247 of the 100000 cells planned
   PASS  structure    7 of 7 items passed, 59 s
           note: constant outputs that are listed: 20
           note: unread inputs that are listed: 77
   PASS  grid         7 of 7 items passed, 67 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  crossings    5 of 5 items passed, 129 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  lvs          7 of 7 items passed, 249 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  electrical   13 of 13 items passed, 259 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 259 s
   PASS  slack        42 of 42 items passed, 264 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 266 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  equiv        6 of 6 items passed, 470 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
   PASS  macros       11 of 11 items passed, 471 s
   PASS  bench        16 of 16 items passed, 552 s
   PASS  coverage     3 of 3 items passed, 560 s
   PASS  power        4 of 4 items passed, 636 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  routing      5 of 5 items passed, 660 s
   PASS  constrained  19 of 19 items passed, 739 s
           note: timed by set_max_delay alone, with no port budget: rst_n, token_rst_n
   PASS  exceptions   3 of 3 items passed, 739 s
   PASS  clocks       16 of 16 items passed, 739 s
   PASS  sdc          23 of 23 items passed, 740 s
   PASS  gatesim      24 of 24 items passed, 792 s
   PASS  ir           2 of 2 items passed, 851 s
           note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 9 pin shapes on M9
   PASS  drc          3 of 3 items passed, 956 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 56 of the die's 280 windows; --seed draws others
           note: 20672 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1029 s
           note: survivor 92 (control): rtl/psch_pull_queue.sv:185: bit 1 of the value after 'rotation <= rotation + 2'd1;' inverted in 'rotation <= '0;', in the logic of u_pull_queue.rotation (Yosys's $mux, pin B, bit 1 of 2)
   PASS  rtl          7 of 7 items passed, 1678 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
           note: not a full proof: 344 of 26083 compare points rest on 20000 random cycles (u_pull_queue.e2_word[57], u_pull_queue.e2_word[60], u_pull_queue.e2_word[61] and 341 more)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS psch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Paths that touch the SRAMs, the power and the IR drop rest on the SRAMs' typical-only views, and are estimates.

.. list-table:: Figures from the report, against r4-eco
   :header-rows: 1

   * - item
     - r5-eco
     - r4-eco
   * - setup, func, SS
     - +22.27 ps (``u_arbiter.g2_source[0]`` to ``u_pq0`` ``wd_in[40]``)
     - +10.09 ps
   * - hold, func, FF, TT, SS
     - +5.43, +14.2, +24.6 ps
     - +5.09, +13.0, +25.0 ps
   * - worst slew at SS, TT, FF
     - 298.2, 286.4, 291.2 ps, 0 pins over
     - 301.1, 295.1, 308.8 ps, 0 pins over
   * - register clock slew at TT
     - 29.1 ps
     - 36.6 ps
   * - port skew of clk at SS
     - 22.3 ps (at most 62.5)
     - 29.2 ps
   * - clock latency and skew
     - 332.9 ps, 83.3 ps
     - 347.6 ps, 101.1 ps
   * - power on the workload at TT
     - 60.2 mW
     - 60.2 mW
   * - static IR drop, VDD and VSS
     - 2.00%, 2.93%
     - 1.93%, 2.93%
   * - signal nets, opens, shorts, routing violations
     - 59,127, 0, 0, 0
     - 59,395, 0, 0, 0
   * - cell area, utilization
     - 8,121.7 um2, 54.5%
     - 8,143.7 um2, 54.5%
   * - DRC markers in the rules that stock blocks break too (not judged)
     - 20,672
     - 20,076

Second run, in the project's checkout
-------------------------------------

``signoff run signoff/psch.toml -D variant=r5-eco -j 8 --record`` ran again from the project's own checkout at commit 5279d92, on the same files of r5-eco linked into its ``build/`` folder, from 01:04 to 01:39 on 2026-12-26. That commit has the bench of d0837ea, whose last ``errors`` phase kills the rotation-reset mutant. Verdict::

   SIGNOFF PASS psch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``PASS  lock         2 of 2 items passed, 0 s`` and ``PASS  mutants      2 of 2 items passed, 916 s``, now 30 of 30 and 20 of 20 caught with no survivor. The layout figures equal the first run's. ``record`` wrote its 28 figures to ``runs/signoff.csv`` (``28 figures were written to runs/signoff.csv, not compared``), which is committed with this record and now holds r5-eco's figures in place of r4-eco's.
