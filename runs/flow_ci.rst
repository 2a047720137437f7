Flow CI: run time of the CI target
==================================

``make -C flow ci VARIANT=citest`` ran the CI target from an empty build folder on the RTL of the working tree at the time, beside two other runs on the machine. It passed every check (both modes' constraint checks, the floorplan check and ``signoff run signoff/psch.toml --early``, SIGNOFF PARTIAL), but took 56 minutes against the 20 that CI aims at.

.. list-table::
   :header-rows: 1

   * - step
     - timing-driven (citest)
     - not timing-driven (cifast)
   * - synthesis
     - 10.8 min
     - (same)
   * - floorplan
     - 3.8 min
     - (same)
   * - global placement
     - 20.1 min
     - 3.9 min
   * - checks and early sign-off
     - about 10 min
     - 6.3 min, two runs at once

Nearly all of global placement goes into the resizer runs inside timing-driven placement. CI judges constraints, legality, supplies and the floorplan, and no timing, so the CI target now places without timing-driven mode and without the stage metrics. On the r2 floorplan (run ``cifast``) global placement took 3.9 minutes, and the checks passed after one fix: with port buffers left in place, the floorplan check took outputs tied to zero through a buffer for outputs without a register. It now traces a tie cell through buffers.

The CI target then ran again from an empty build folder (``make -C flow ci VARIANT=ci2``) and passed every check in 23.1 minutes: synthesis 9.8, floorplan 1.9, global placement 1.5 (with its two steps before it, 2.3) and the checks with the early sign-off run about 9. Synthesis is now the largest step.
