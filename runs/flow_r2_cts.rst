Flow r2, clock tree trial
=========================

We built the clock tree once on the placed database of run r2 (``make -C flow orfs-do-cts VARIANT=r2``) to try ``post_cts.tcl`` ahead of the clock tree stage. It is a trial. Nothing from it is in the flow's figures.

With all 24 buffers of the approved clock class as ``CTS_BUF_LIST``, the tree builder was still characterizing buffers after 25 minutes, and we stopped it::

   [INFO CTS-0049] Characterization buffer is BUFx24_ASAP7_75t_R.

With BUFx4, BUFx8 and BUFx12 in LVT the tree took 37 seconds. The flow now hands the tree builder those three (``flow/psch/cell_lists.py``).

``post_cts.tcl`` then read the SDC again with the tree marked as built and repaired timing. Setup went from -100.6 ps at 68 endpoints to +0.1 ps with 31 resized cells::

   [INFO RSZ-0094] Found 68 endpoints with setup violations.
   final | 1 | 31 | 1 | 0 | 1 | +0.0% | 0.117 | ...

Hold repair found 4,864 endpoints and stalled at -63.9 ps on the TAIL and other register file data inputs after about 3,200 buffers, so we stopped it. The tree builder put the SRAM clock pins and the 146 clock gates on a macro tree of their own (160 sinks) apart from the register tree (4,556 sinks), so the SRAMs are clocked later than the registers that feed them. The clock tree stage must take the SRAM clock pins off the net before the tree is built and hang them on the register tree after it, as the clocking plan says, before hold repair can close. Not checked: skew, latency, clock slew and the tree's cells against the approved list.
