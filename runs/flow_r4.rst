ECO on r4
=========

``make -C flow eco VARIANT=r4 THREADS=12`` in the clean clone that ran r4, at commit d06dda2, on r4's routed database. A first start on four threads, beside r4's sign-off run, reached the first pass of its detailed route and was stopped at 17:07 so that the router could have twelve threads once the sign-off run had ended; the second start made the same patch.

Figures in ps from the ECO's own sessions: ``before`` from our extraction of r4's final database, ``estimate`` from the repair session (extracted parasitics on unchanged nets, global routes on changed ones).

.. list-table::
   :header-rows: 1

   * - figures
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - before, extracted
     - +10.1
     - +21.1
     - +316.0
     - +0.3
   * - after the repair, estimated
     - +10.1
     - +25.0
     - +316.0
     - +5.1
   * - after routing, extracted (second try)
     - +10.1
     - +25.0
     - +316.0
     - +5.1

The repair (``ECO cells: 10 added, 0 resized, 0 moved, 89 rewired, 0 removed``): no port needed a buffer and ``scan_en`` already had its tree from the flow, so neither edit added a cell; ``repair_design`` found one slew violation and put a BUFx24 (``load_slew13868``) on ``net8100``, taking 89 of its 100 loads, the net whose pins sign-off's fast corner put at up to 327.4 ps (``signoff_r4.rst``); no clock leaf was over 45 ps, so none was split; no setup path failed; nine hold endpoints under the 5 ps margin got a BUFx2 each. The patch has 109 lines.

Routing, first try (without the rule cleared)
---------------------------------------------

The routing session (``flow/psch/eco/route.tcl`` as of commit d06dda2) ran from about 17:20 to 18:47 on twelve threads and failed::

   Error: route.tcl, 142 ECO: detailed routing left 797 violations, see .../build/eco/r4-eco/route_drc.rpt

- Its first pass ended with 822 violations. The third pass stopped on ``[ERROR DRT-1231] Pin u_tx_queue.g_fifo\[2\].entry\[3\]$_DFF_P_/D does not have access point``. That flop stands at (136.5, 9.2) um, 28 um from the nearest new cell (the BUFx24 at 132.2, 37.0), so the pins that lose their access are not only those next to new cells, as the six of r3's ECO had been. The script destroyed that pin's wires and started the router again, as it is written to.
- The second start passed its third pass and then made 64 passes, the last 60 of them at 797 violations.
- Of the 797 markers, 796 are ``Metal Spacing`` on M1 or M2 and one is a short (``_37051_`` against ``net13871``, the net of a new hold buffer). A clock net is one side of 792 markers, and VDD or VSS the other side of 704. The clock nets are gated clocks' root nets (``clknet_0_*``) and gates' output nets, among the 306 nets that carry the tree builder's non-default rule ``CTS_NDR_0``. The flow's own detailed routing of the same nets had ended with 0 violations, and sign-off's routing check on r4 found none, since it holds those nets to the LEF's spacing.

The routing session now clears the non-default rule on every net before the router starts (``ECO: non-default rule cleared on 306 nets``), so that the wires the flow laid are judged as sign-off judges them. Its second try ran the routing session and the steps after it by hand, from the patch of the first (the repair is repeatable: the second start of the repair wrote the same patch as the first).

Routing, second try
-------------------

With the rule cleared (``ECO: non-default rule cleared on 306 nets``, ``ECO: 10 net wires destroyed``), the router's first pass ended with 17 violations, the second with 1, the third with 1 and the fourth with 0; the session ran from 18:50 to 19:13 on twelve threads, 14 min 54 s of it in the router. No pin lost its access point. The final report and GDS of ``r4-eco`` followed from the flow's own targets, and our extraction of the result gave the figures in the last row of the table above, equal to the repair's estimate.
