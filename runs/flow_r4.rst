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

The repair (``ECO cells: 10 added, 0 resized, 0 moved, 89 rewired, 0 removed``): no port needed a buffer and ``scan_en`` already had its tree from the flow, so neither edit added a cell; ``repair_design`` found one slew violation and put a BUFx24 (``load_slew13868``) on ``net8100``, taking 89 of its 100 loads, the net whose pins sign-off's fast corner put at up to 327.4 ps (``signoff_r4.rst``); no clock leaf was over 45 ps, so none was split; no setup path failed; nine hold endpoints under the 5 ps margin got a BUFx2 each. The patch has 109 lines.
