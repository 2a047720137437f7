Sign-off of r9-eco
==================

r9-eco is the final layout of run r9, the ``make signoff VARIANT=r9`` of commit 29f8a50, whose RTL (64ee6c4) carries the overlapping deficit rounds and the write pool of twelve. The sign-off inside that run failed only on ``gatesim`` (``make_signoff.rst``). A second sign-off of the same files ran from a clean clone of commit 7007f41, with ``build/`` linked to r9's build, on 2026-12-27::

   signoff run signoff/psch.toml -D variant=r9-eco -j 12 --out build/signoff/r9b

7007f41 differs from 29f8a50 in the bench (the HEAD buffer phase of ``lists``, the paced window of ``control``), the committed views of r9-eco with their ``[[rebuilt]]`` entries, ``runs/signoff.csv`` as r9's own sign-off recorded it, and documents. Its verdict::

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  gatesim      24 of 24 items passed, 573 s
   PASS  mutants      2 of 2 items passed, 683 s
   PASS  drc          3 of 3 items passed, 694 s
           note: the deck ran on 56 of the die's 280 windows; --seed draws others
           note: 22019 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 1228 s
           note: not a full proof: 342 of 30580 compare points rest on 20000 random cycles (u_pull_queue.e2_word[57], u_pull_queue.e2_word[60], u_pull_queue.e2_word[61] and 339 more)
   PASS  record       49 of 49 items passed, 0 s
   SIGNOFF PASS psch: 30 passed; not applicable: frozen, antenna, levels, faults

Every other check passed as well: lock, placement, size, design, structure, grid, bench, macros, crossings, coverage, equiv, parasitics, electrical, slack, corners, lvs, power, routing, exceptions, constrained, clocks, sdc, ir and goals. This is not a whole ``make signoff`` at one commit, and our own utilization checks and the hold margin stay open (``signoff/pending``), so the design is not signed off.

.. list-table:: Figures of r9-eco against r8-eco, from sign-off
   :header-rows: 1

   * - figure
     - r9-eco
     - r8-eco
   * - setup at SS
     - +3.32 ps
     - +2.20 ps
   * - hold at FF, TT, SS (both modes)
     - +2.77, +15.46, +28.37 ps
     - +8.20, +16.94, +30.18 ps
   * - clock arrival at SS, skew, port skew, clock slew
     - 309.1, 99.4, 52.8, 36.0 ps
     - 323.0, 90.4, 46.4, 39.1 ps
   * - cells synthesized, placed, registers
     - 73,136, 74,990, 9,732
     - 58,668, 60,239, 8,919
   * - cell area, utilization
     - 10,218 um2, 62.9%
     - 8,532 um2, 56.1%
   * - wire length
     - 618,043 um
     - 462,985 um
   * - power on the workload, leakage (estimate)
     - 63.4 mW, 1.49 mW
     - 60.9 mW, 1.43 mW
   * - static IR drop (estimate)
     - 2.93%
     - 2.93%
   * - timed endpoints
     - 51,408
     - 47,331

Every slack figure whose path touches an SRAM, the power and the IR drop rest on the typical-only SRAM views and are estimates. The worst hold path at FF ends at ``u_source_table.u_tail.u_macro/wdata_in[61]``, an SRAM data input. Sign-off reads the utilization as 62.9% and our checks as 62.4%. The two are computed by different tools, and we have not compared their definitions. The four further drc draws of ``make_signoff.rst`` passed too.
