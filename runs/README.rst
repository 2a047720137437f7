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

Bench runs are recorded in ``doc/verification.rst``. The last whole bench, coverage and mutant run (``signoff run signoff/psch.toml --only lock,design,bench,coverage,mutants`` at commit fa7766a) passed all twelve runs, coverage and mutants, with five surviving mutants noted in ``doc/verification.rst``.

The RTL has changed since r2 (the transmit queue's skid write, the repull count in the arbiter and the Icarus rewrites), so r2's figures are those of the older netlist. The next flow run takes the current RTL.

``psch_placement.png`` is the detailed placement of r2, drawn by ``flow/psch/picture.tcl`` and ``flow/psch/picture.py``.
