Sign-off run on r3
==================

``signoff run signoff/psch.toml -D variant=r3 -j 8`` (signoff 1.6d) at commit d052e15, on run r3's GDS, routed database and synthesized netlist (RTL 399ede3). It ran from 05:44 to 06:40 on 2026-12-25, 56 minutes by its folder's times, and every check ran. Verdict::

   SIGNOFF FAIL

Three checks failed, each with items that no pending row listed; the other 25 that judged passed, and six had nothing to judge (frozen, antenna, rebuilt, levels, faults, record). Paths that touch the SRAMs rest on their typical-only views, so the slack figures below are estimates.

.. list-table:: Checks, with their seconds as the report gives them
   :header-rows: 1

   * - check
     - result
     - seconds
     - check
     - result
     - seconds
   * - lock
     - pass
     - 0
     - routing
     - pass
     - 1,273
   * - design
     - pass
     - 102
     - antenna
     - n/a (the kit has no antenna rules)
     - 31
   * - bench
     - pass
     - 951
     - power
     - pass
     - 1,208
   * - coverage
     - pass
     - 420
     - ir
     - pass
     - 1,627
   * - mutants
     - pass
     - 1,811
     - drc
     - pass
     - 1,714
   * - gatesim
     - pass
     - 1,664
     - lvs
     - pass
     - 385
   * - size
     - pass
     - 67
     - corners
     - pass
     - 326
   * - equiv
     - pass
     - 922
     - parasitics
     - pass
     - 321
   * - rtl
     - pass
     - 3,336
     - slack
     - **fail**
     - 325
   * - structure
     - pass
     - 76
     - clocks
     - **fail**
     - 890
   * - crossings
     - pass
     - 520
     - electrical
     - **fail**
     - 324
   * - placement
     - pass
     - 59
     - sdc
     - pass
     - 891
   * - macros
     - pass
     - 948
     - constrained
     - pass
     - 890
   * - grid
     - pass
     - 78
     - exceptions
     - pass
     - 889
   * - goals
     - pass
     - 0
     -
     -
     -

The failing items, in the report's own words::

   slack       fail hold/func/FF -3.8e-05 ns (at least 0), u_pull_queue.g_pool_entry[3].stored_word[53]$_DFF_P_/QN to u_pull_queue.u_pq2.u_macro/wd_in[53]; 1 of 17616 endpoints miss, by 3.8e-05 ns in all
   slack       fail hold/shift/FF -3.8e-05 ns (at least 0), (the same path)
   clocks      fail slew/func/TT 96.5 ps (at most 60), u_pull_queue.g_pool_entry[7].stored_word[59]$_DFF_P_/CLK; 105 of 8240 pins over
   clocks      fail slew/shift/TT 96.5 ps (at most 60), (the same pin)
   electrical  fail slew/func/SS 8388 pins over; worst u_ingress.i1_header[4]$_DFF_P_/SE 207.6 ns (at most 0.32), ...
   electrical  fail slew/func/TT, slew/func/FF, slew/shift/SS, slew/shift/TT, slew/shift/FF: 8,383 to 8,388 pins over, 207.6 to 217.9 ns
   electrical  fail port_buffers 10 ports meet logic with no buffer or pad between: scan_in[8], scan_out[0], scan_out[1], scan_out[2], scan_out[3] and 5 more

Figures it measured, some of them::

   setup/func/SS    +0.005256 ns   u_source_table.u_head.u_macro/rdata_out[16] to u_pull_queue.u_pq2.u_macro/wd_in[0]
   hold/func/SS     +0.011375 ns   hold/func/TT +0.006248 ns
   port_skew/func/SS/clk  0.022354 ns (at most 0.0625)
   clock_latency_ns 0.3498   clock_skew_ns 0.0796
   power total      60.23 mW on the run test=workload, mode func, corner TT
   ir drop/VDD      1.8699 % (at most 3)   drop/VSS 2.932 % (at most 3)
   routing          0 of 58721 signal nets open, 0 violations, 0 shorts
   drc deck         ran 258 rules, no marker
   lvs              0 of 58723 nets open, 0 shorts
   rtl              132 of 132 outputs proved equal to the RTL

The run also wrote ``runs/signoff.csv`` (its ``record`` of 28 figures); that file is sign-off's output and is replaced by each recorded run.

What the failures came from
---------------------------

Read from the run's own reports (``timing/func/TT/sta.tsv``) and from r3's database:

- **Scan enable.** The flow's SDC was the functional mode's, which holds ``scan_en`` at 0 by case analysis, so neither ``buffer_ports`` nor ``repair_design`` touched the net: the port drove all 8,382 SE pins (8,236 scan flops and 146 clock gates) directly. 8,383 to 8,388 pins over the 320 ps limit at each corner and mode are these pins.
- **Scan ports.** The chains are stitched after global placement, after the flow's ``buffer_ports``. ``scan_in[8]`` then meets the first flop of the token-clock chain, and each ``scan_out`` the QN of its chain's last flop, which also feeds functional logic.
- **Clock slew.** The 105 pins over 60 ps hang on 13 leaf nets of the clock gates of the pull queue's pool entries 2 to 7 and of the ingress stage ``i1``. On the worst net (pool entry 7, 12 sinks) the sinks lie within 9 x 11 um, but the tree builder placed its leaf buffer 60 um away, at (78, 87) against (15 to 24, 112 to 123), already in ``4_1_cts.odb``; the wire to the sinks set the slew, 96 to 97 ps at all three corners alike.
- **Hold.** One fast-corner path into the pull queue's pool SRAM misses by 0.04 ps, inside the flow's 10 ps hold margin as the flow estimated it.

The fixes, in the flow for later runs and in the scripted ECO for r3, are recorded in ``flow_r3.rst`` (section ECO) and ``README.rst``.
