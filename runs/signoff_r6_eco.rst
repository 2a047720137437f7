Sign-off of r6-eco
==================

r6-eco is the closing run's final layout: the frozen RTL of 5828ae6 at the frozen outline, with the chains stitched by clock-gate group, ``scan_en`` timed in shift mode and the ECO's hold margin of 7 ps. ``make signoff VARIANT=r6 THREADS=10 SIGNOFF_JOBS=10`` ran sign-off on it from the clean checkout of 88d4ff3 from 07:44 to 08:20 on 2026-12-26 (signoff 1.6d). Its lines, with the notes on scan inputs left out::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 57 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    7 of 7 items passed, 83 s
           note: constant outputs that are listed: 20
           note: unread inputs that are listed: 77
   PASS  grid         7 of 7 items passed, 84 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  bench        16 of 16 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 214 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
   FAIL  crossings    6 of 7 items passed, 217 s
           fail unlisted/shift: 5 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_core_reset.u_stage_1 (clk), token_rst_n (asynchronous) to u_pacer.u_token_reset.u_stage_1 (token_clk), token_rst_n (asynchron
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 262 s
   PASS  parasitics   3 of 3 items passed, 334 s
   PASS  electrical   13 of 13 items passed, 334 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        42 of 42 items passed, 344 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 347 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  macros       11 of 11 items passed, 365 s
   PASS  lvs          7 of 7 items passed, 408 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  power        4 of 4 items passed, 616 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  routing      5 of 5 items passed, 798 s
   PASS  gatesim      24 of 24 items passed, 991 s
   PASS  ir           2 of 2 items passed, 994 s
           note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 9 pin shapes on M9
   PASS  drc          3 of 3 items passed, 1134 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 56 of the die's 280 windows; --seed draws others
           note: 21201 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1148 s
   PASS  exceptions   3 of 3 items passed, 1169 s
   PASS  constrained  19 of 19 items passed, 1171 s
           note: timed by set_max_delay alone, with no port budget: rst_n, token_rst_n
   PASS  clocks       16 of 16 items passed, 1171 s
   PASS  sdc          23 of 23 items passed, 1171 s
   PASS  rtl          7 of 7 items passed, 2096 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
           note: not a full proof: 346 of 26120 compare points rest on 20000 random cycles (u_pull_queue.e2_word[57], u_pull_queue.e2_word[60], u_pull_queue.e2_word[61] and 343 more)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        3 of 4 items passed, 0 s
           fail bench_stream_rate_permille: 990 (at least 1000)
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       26 of 30 items passed, 0 s
           fail listed: 14 figures are not in runs/signoff.csv (--record writes them): bench_limits_lowered_burst_units, bench_limits_lowered_share_error_permille, bench_limits_paced_rate_permille, bench
           fail bench_paced_rate_permille: 987, recorded as 1021 (within 20.4)
           fail exceptions: 13, recorded as 14 (within 0.02)
           fail timed_endpoints: 43924, recorded as 35482 (within 710)
   SIGNOFF FAIL psch (not signed off): 26 passed; failed: crossings, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

What failed
-----------

crossings
   With ``scan_en`` free in the shift mode (design review L7), sign-off searches the resets' paths into their two-stage synchronizers in that mode too, and our reset entry named the functional mode only. The trial of the shift SDC on r5-eco's files ran the timing checks alone, so it did not see this. The entry now names both modes (7ca0fd9), since the synchronizers stay off the scan chains and the crossings are the same. ``signoff run signoff/psch.toml -D variant=r6-eco --only crossings --out build/signoff/crossings-r6`` then passed.

goals
   The workload run's stream rate is 990 per 1,000 cycles against the goal of 1,000. Each grant that sends nothing and each round change leave an empty slot in the token stream. The workload's quanta had to fall from 2,047 to 1,024, the largest that the register rules now accept, which doubles its sources' rounds (995 with the RTL of 399ede3), and an emptying commit now ends its source's round, which puts one more round change in the window (990). The item stands in ``signoff/pending``.

record
   ``runs/signoff.csv`` held r5-eco's figures. The second run below wrote r6-eco's with ``--record``.

Hold at the fast corner is +4.16 ps, at ``u_pull_queue.u_pq1.u_macro/wd_in[51]``, under the +6 ps that we leave for a chip's flat timing, and every other endpoint has +7.1 ps or more. The ECO estimated +7.1 ps after its repair, and its own extraction after routing read +4.2 ps, as sign-off did. The launching pool-entry register's clock arrives 155 ps after the edge at FF and the macro's 208 ps, so this SRAM input needs about 100 ps of data delay. The item stands in ``signoff/pending``.

Second run
----------

``signoff run signoff/psch.toml -D variant=r6-eco -j 8 --record`` ran again on the same files (hard links of r6-eco's results) from the project's checkout at 7ca0fd9, with the crossing entry for the shift mode, from 07:58 to 08:33 on 2026-12-26. Every check but goals passed, crossings among them, and it wrote r6-eco's figures to ``runs/signoff.csv``::

   PASS  crossings    7 of 7 items passed, 214 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail bench_stream_rate_permille: 990 (at least 1000)
   N/A   record       42 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL psch (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The row for the stream rate in ``signoff/pending`` was written while this run was going, and the run judged goals as failed. Whether a run that starts with the row in place gives ``SIGNOFF OPEN`` has not been seen.
