Flow r1: first placement of the full RTL
========================================

Run ``r1`` took the RTL of commit 8862379 (``make -C flow synth place repair VARIANT=r1 RTL_COMMIT=8862379``, the placement steps as ``orfs-do-*`` targets) with soft channel blockages and routability-driven placement off (see ``flow_trial.rst``). Synthesis gave 57,337 cells, 8,364 flops and 146 clock gates, and the core came out at 194.94 x 130.14 um at 51.9%.

Placement met timing at the slow corner with ideal clocks. Repair found no setup violation and mended hold at 52 endpoints with 84 buffers, most of them at the register file inputs::

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 52 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 84 hold buffers.

Global routing of the placed database (``flow/psch/congestion.tcl``) found no overflow on any layer, with M2 at 39.7% and M3 at 28.9% of its resources.

The floorplan check failed on 66 stream ports, which is what this run decided. The header and descriptor inputs were close to their pins, but the transmit descriptor outputs had their registers 53 to 89 um away, next to the transmit queue logic in the south-west, and the token outputs up to 28 um away::

   FAIL: stream port tok_valid has its register 28.5 um away, limit 20 um
   FAIL: stream port txd_ready has its register 89.2 um away, limit 20 um
   FAIL: stream port txd_valid has its register 86.5 um away, limit 20 um
   check_floorplan: 66 failures

The output paths have slack at the 625 ps budget, so the timing-driven placer has no reason to pull these registers to the pins. We now fix every stream port register beside its pin just before global placement and release it afterwards (run r2). Placement regions, tried first, made the global placer diverge (GPL-0307).
