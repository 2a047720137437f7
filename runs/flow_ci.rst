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

CI time at the L12 RTL
----------------------

At stop 14 (commit b1a126e) CI took 1,458 s on the landing's machine, over the 20 minutes that it must stay under. Here, from a fresh clone with an empty HOME, it took 1,152 s at 3e0f3d8 beside the closing run r7 on twelve threads. Its longest chain is the flow: in that run synthesis 380 s (ABC 264 s), the floorplan's four steps and the two placement steps before global placement about 50 s each, global placement 248 s, and the checks with the early sign-off run about 100 s.

Global placement spent 162 s of its 248 s in the hook after it, the scan chain script. A session that repeats CI's placement step (``global_place.tcl`` of the flow with CI's settings, on CI's ``3_2_place_iop.odb``, with the script timed section by section) spent 121 s in the scan enable check alone: that check walks from each of about 8,400 SE pins back to ``scan_en``, and on scan_en's unbuffered net each step looks for the driver among all its loads. The script now keeps each net's answer (87301e1), and the hook took 16 s in the same session. On one globally placed database the script before and after the change gave the same chain order file and the same netlist, byte for byte (``write_verilog`` after each, 2026-12-26). In the flow's own runs the hook took 17 to 24 s before the change, since there the loads of scan_en's net list its driver early.

The two placement steps before global placement wrote the floorplan's database unchanged in CI (same checksum), since the footprint places every pin. CI now copies the floorplan's database for them, which saves two sessions of about 50 s each; the floorplan check fails on a pin that is not placed.

With both changes, CI from a fresh clone with an empty HOME took 1,121 s at 87301e1, beside the closing run r8 on twelve threads: synthesis 545 s (ABC 417 s, slower beside r8), the netlist read and the floorplan 294 s, global placement with its hook 151 s, the checks 130 s. Everything after synthesis took 576 s, against 772 s before. The function checks now run at a lower priority (``nice``), since they shared the cores with synthesis, the head of the longest chain.

At a089c03, with the function checks at the lower priority, CI took 1,048 s beside r8's detailed route (ABC 333 s), and at 0c27fb5 744 s with only a views run of three two-thread sessions beside it (ABC 253 s, global placement 35 s, the scan chain hook 13 s, the early sign-off run 84 s). At b96f1e7, with nothing else on the machine, it took 662 s.
