Sign-off run on r4-eco
======================

``signoff run signoff/psch.toml -D variant=r4-eco -j 8 --record`` (signoff 1.6d) in the clean clone that ran r4, at commit 0d0e886 with ``signoff/pending`` emptied, on the ECO's GDS, routed database and r4's synthesized netlist (RTL 399ede3). The ECO is described in ``flow_r4.rst``. The run started at 19:19 on 2026-12-25 and ended at about 19:54. Verdict::

   SIGNOFF PASS psch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check that judged passed, the pending list was empty, and so this is the layout that is signed off. Of the checks with nothing to judge: ``lock`` was not applicable because the clone lives outside the folder that holds the locked limits (the report: nothing was compared); in the project's checkout ``signoff lock`` gave ``LOCK PASS`` the same evening. ``record`` wrote its 28 figures to ``runs/signoff.csv`` (``28 figures were written to runs/signoff.csv, not compared``), which is committed with this record. The others have no entry in this design (frozen, rebuilt, levels, faults) or no rule in the kit (antenna).

The report's lines, notes included; the reason on the lock line names a folder outside the project, and stands here in words of our own in brackets::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no locked limits beside the clone), so nothing was compared
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 58 s
           note: the design has 49247 of the 100000 cells planned
   PASS  structure    7 of 7 items passed, 66 s
           note: constant outputs that are listed: 20
           note: unread inputs that are listed: 77
   PASS  grid         7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 161 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
   PASS  crossings    5 of 5 items passed, 211 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  parasitics   3 of 3 items passed, 236 s
   PASS  electrical   13 of 13 items passed, 236 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        42 of 42 items passed, 242 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 243 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  lvs          7 of 7 items passed, 347 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  routing      5 of 5 items passed, 648 s
   PASS  bench        16 of 16 items passed, 677 s
   PASS  coverage     3 of 3 items passed, 702 s
   PASS  macros       11 of 11 items passed, 761 s
   PASS  exceptions   3 of 3 items passed, 779 s
   PASS  constrained  19 of 19 items passed, 779 s
           note: timed by set_max_delay alone, with no port budget: rst_n, token_rst_n
   PASS  clocks       16 of 16 items passed, 780 s
   PASS  sdc          23 of 23 items passed, 780 s
   PASS  power        4 of 4 items passed, 826 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  gatesim      24 of 24 items passed, 966 s
   PASS  ir           2 of 2 items passed, 1016 s
           note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 9 pin shapes on M9
   PASS  drc          3 of 3 items passed, 1043 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 56 of the die's 280 windows; --seed draws others
           note: 20076 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1111 s
           note: survivor 92 (control): rtl/psch_pull_queue.sv:185: bit 1 of the value after 'rotation <= rotation + 2'd1;' inverted in 'rotation <= '0;', in the logic of u_pull_queue.rotation (Yosys's $mux, pin B, bit 1 of 2)
   PASS  rtl          7 of 7 items passed, 1768 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
           note: not a full proof: 344 of 26083 compare points rest on 20000 random cycles (u_pull_queue.e2_word[57], u_pull_queue.e2_word[60], u_pull_queue.e2_word[61] and 341 more)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS psch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Paths that touch the SRAMs, the power and the IR drop rest on the SRAMs' typical-only views, and are estimates.

.. list-table:: Figures from the report, against r4 before its ECO
   :header-rows: 1

   * - item
     - r4-eco
     - r4
   * - setup, func, SS
     - +10.09 ps
     - +10.09 ps
   * - hold, func, FF, TT, SS
     - +5.09, +13.0, +25.0 ps
     - +0.25, +10.1, +21.1 ps
   * - worst slew at SS, TT, FF
     - 301.1, 295.1, 308.8 ps, 0 pins over
     - 317.5, 314.6, 327.4 ps, 18 pins over at FF
   * - register clock slew at TT
     - 36.6 ps
     - 36.6 ps
   * - port skew of clk at SS
     - 29.2 ps (at most 62.5)
     - 29.2 ps
   * - clock latency and skew
     - 347.6 ps, 101.1 ps
     - 347.5 ps, 101.1 ps
   * - power on the workload at TT
     - 60.2 mW
     - 60.2 mW
   * - static IR drop, VDD and VSS
     - 1.93%, 2.93%
     - 1.93%, 2.93%
   * - signal nets, opens, shorts, routing violations
     - 59,395, 0, 0, 0
     - 59,385, 0, 0, 0
   * - cell area, utilization
     - 8,143.7 um2, 54.5%
     - 8,142.6 um2, 54.5%

Second run, in the project's checkout
-------------------------------------

``signoff run signoff/psch.toml -D variant=r4-eco -j 10`` ran again from the project's own checkout at commit 122fb56 (pending empty, ``runs/signoff.csv`` as recorded above), on the same four files of r4-eco linked into its ``build/`` folder, from about 19:55 to 20:25 on 2026-12-25. There the lock is compared and the record is checked against the file. Verdict::

   SIGNOFF PASS psch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``PASS  lock         2 of 2 items passed, 0 s`` and ``PASS  record       30 of 30 items passed, 0 s``.
