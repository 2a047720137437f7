Runs of psch
============

One row a run that decided something, newest last. Slack is setup at the slow corner (SS, 0.63 V, 100 C) with both corners loaded for repair, ideal clocks and estimated wires, so every figure before the clock tree rests on the typical-only SRAM views and is an estimate. Hold was not timed before the clock tree, and the counts are of the hold buffers that the repair added. Area is the core, 52% of it taken by standard cells and macros at the start.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - base
     - working tree before the list engine landed
     - detailed placement failed (277, then 317 cells)
     - not read
     - not read
     - not read
     - 0.19 (placement)
     - not run
     - 25,405 um2
     - ``flow_trial.rst``
   * - r1
     - 8862379
     - placement with repair, global route probe
     - +33.1 ps
     - 0
     - 84 buffers
     - 0
     - not run
     - 194.94 x 130.14 um
     - ``flow_r1.rst``
   * - r2
     - 8862379
     - placement with repair, global route probe
     - +29.6 ps
     - 0
     - 78 buffers
     - 0
     - not run
     - 194.94 x 130.14 um
     - ``flow_r2.rst``

   * - r3
     - 399ede3
     - GDS; whole sign-off run FAIL on slack, clocks and electrical (``signoff_r3.rst``)
     - +0.01 ps
     - 0
     - 4,130 buffers after the tree, 247 at global route
     - 0 (global route)
     - 0 (router)
     - 193.27 x 129.06 um
     - ``flow_r3.rst``
   * - r3-eco
     - 399ede3
     - ECO repair of r3; detailed routing stopped three times on DRT-1231, no layout
     - +5.3 ps (repair's estimate)
     - 0
     - 70 buffers, +5.1 ps at the fast corner (estimate)
     - not read
     - 7,885 after the first pass of the last attempt
     - 193.27 x 129.06 um
     - ``flow_r3.rst``
   * - r4
     - 399ede3
     - global route (clean checkout, flow SDC with ``scan_en`` free, stopped at detailed routing)
     - +1.88 ps
     - 0
     - 4,513 buffers after the tree, 190 at global route
     - 0 (global route)
     - not run
     - 193.27 x 129.06 um
     - ``make_signoff.rst``

Bench runs are recorded in ``doc/verification.rst``. The last run of sign-off's function checks (``signoff run signoff/psch.toml -D variant=r3 --only lock,design,bench,coverage,mutants,size`` at commit 71e270a) passed all six, with lines at 99.0%, branches at 99.1% and 30 of 30 and 19 of 20 mutants caught, the one survivor being the pull-queue rotation reset.

The RTL changed after r2 (the transmit queue's skid write, the repull count in the arbiter, the Icarus rewrites and 384 sources), so r1 and r2 are figures of the older netlist. From r3 on the slack column is after the clock tree, with propagated clocks.

``psch_placement.png`` is r3 after global routing, drawn by ``flow/psch/picture.tcl`` and ``flow/psch/picture.py``. ``make_signoff.rst`` records ``make signoff`` from a clean checkout.
