Flow r2: stream port registers at their pins
============================================

Run ``r2`` repeated r1 on the same netlist (commit 8862379) with the stream port registers fixed beside their pins for global placement (``flow/psch/port_registers.tcl``) and released for detailed placement (``release_registers.tcl``). 232 registers were traced from the 231 stream ports that carry a signal.

.. list-table::
   :header-rows: 1

   * - figure
     - r1
     - r2
   * - farthest stream port register
     - 89.2 um
     - 10.0 um
   * - floorplan check
     - 66 failures
     - passed
   * - setup WNS, slow corner, placed
     - +33.1 ps
     - +29.6 ps
   * - setup TNS
     - 0
     - 0
   * - hold endpoints repaired, buffers
     - 52, 84
     - 43, 78
   * - logic cells placed, SLVT share
     - 54,670, 15.5%
     - 54,717, 15.5%
   * - global route overflow
     - 0
     - 0
   * - wire length at global route
     - 484,150 um
     - 484,158 um

Setup lost 3.5 ps. The worst path now runs from the HEAD read (240 ps clock to output with the SRAM derate) through the (16,11) decode and the head forwarding to the address of PQ2, 1,140 ps of arrival against 1,170 ps required::

   u_source_table.u_head.u_macro/rdata_out[10] (fakeregfile_128x64)   239.8
   place6437/Y (BUFx5_ASAP7_75t_L)                                     877.4
   u_pull_queue.u_pq2.u_macro/addr_in[7] (fakeram_256x64)             1140.4
   slack (MET)                                                           29.6

The floorplan check, both modes' constraint checks (``flow/psch/ci_checks.tcl``) and ``signoff run signoff/psch.toml --early`` on ``3_6_place_repair_timing.odb`` pass (SIGNOFF PARTIAL, the best verdict of an early run). Not run: the clock tree, routing and everything after, so the figures rest on ideal clocks, estimated wires and the typical-only SRAM views, and are estimates.

The floorplan check was also run on a copy of this database with PQ1 turned by 180 degrees (``make -C flow check-floorplan-case``, ``tests/cases/rotated_macro.tcl``), and failed as it must::

   FAIL: u_pull_queue.u_pq1.u_macro is R180, expected R0
   FAIL: u_pull_queue.u_pq1.u_macro is 42.012 um off the north core edge
   FAIL: row ROW_167 enters the keep-out of u_pull_queue.u_pq1.u_macro
   FAIL: u_pull_queue.u_pq1.u_macro has no partial blockage in front of its pins
   check_floorplan: 4 failures
