Scan
----

Every flip-flop of psch is a scan flip-flop except the four stages of the two reset synchronizers (``DFFASRHQNx1``), which need their asynchronous controls and have no scan twin in the kit. The 8,236 scan flip-flops (``SDFHx1`` to ``SDFHx4``) form nine chains. Chains 0 to 7 hold the flip-flops on ``clk``, including those behind clock gates, and chain 8 holds those on ``token_clk``, so no chain changes clock and no lockup latch is needed. The clock gates take ``scan_en`` on their test enable, so every gated register shifts with the rest.

Chains
~~~~~~

The figures below come from global placement in run l9, which took the netlist and floorplan of r5 and ran the chain script as the post-placement hook. The script reports them in FLW-0947.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - clock groups
     - scan_out after n shifts
     - column (um from the die's west edge)
     - chain wire (um)
   * - 0
     - ``clk``
     - 1,029
     - 19
     - inverted
     - 2 to 21
     - 2,385
   * - 1
     - ``clk``
     - 1,029
     - 16
     - inverted
     - 21 to 46
     - 2,788
   * - 2
     - ``clk``
     - 1,029
     - 26
     - inverted
     - 46 to 71
     - 2,612
   * - 3
     - ``clk``
     - 1,029
     - 28
     - inverted
     - 71 to 103
     - 2,982
   * - 4
     - ``clk``
     - 1,029
     - 55
     - inverted
     - 104 to 131
     - 3,308
   * - 5
     - ``clk``
     - 1,029
     - 72
     - inverted
     - 131 to 145
     - 3,025
   * - 6
     - ``clk``
     - 1,029
     - 67
     - inverted
     - 145 to 168
     - 3,320
   * - 7
     - ``clk``
     - 1,029
     - 38
     - inverted
     - 168 to 194
     - 3,162
   * - 8
     - ``token_clk``
     - 4
     - 1
     - as shifted in
     - 118 to 121
     - 187

The kit's scan flip-flop has only an inverting output, so each flip-flop inverts the bit that it passes on. A chain of n flip-flops returns ``scan_in`` inverted n times after n shifts, and chains 0 to 7, with an odd length, therefore return it inverted. A clock group is the set of flip-flops behind one clock gate, or those on the clock without a gate. Chain wire is the Manhattan distance from ``scan_in`` through every flip-flop to ``scan_out`` at global placement, 23.8 mm in all. Chain 8 is short, but its ports are on the south edge and the tick counter sits near the pacer in the middle of the core, so most of its wire is the two port legs.

Stitching
~~~~~~~~~

The flow swaps every plain flip-flop for its scan twin after the floorplan (``flow/psch/scan_flops.tcl``). It ties SE to ``scan_en`` and, until the chains exist, SI to the flip-flop's own QN. ``flow/psch/scan_chains.tcl`` then stitches the chains after global placement, once every cell has a location. In this flow the placement step that skips the I/Os has nothing to do, since the pins are placed with the floorplan, so at its hook no cell is placed yet. The script therefore runs at the end of global placement, and resizing and detailed placement follow it as usual. The script adds no cells and moves none.

The script finds the clock of each register by walking back from its clock pin through buffers, inverters and clock gates to a port, by the cell pins' use in the LEF and the Liberty cell functions. The first gate on the way gives the register's clock group. The script stops with an error on a register that reaches no clock port, one on an inverted clock, or a scan flip-flop whose SE does not come from ``scan_en``.

The registers on ``clk`` are sorted by x and cut into eight columns of equal count, so the chains are balanced within one flip-flop. The columns go from west to east to chains 0 to 7, the order of their ``scan_in`` pins along the south edge. In each column the chain first takes the flip-flops without a gate. They are split into an even number of strips about 1.2 flip-flop pitches wide, and the chain runs north up the first strip, south down the next and so on, so it comes back to the south edge. Then the chain takes the flip-flops of each gate as one run, the groups ordered by their centre: north through the west half of the column and back south through the east half, ending at the south edge where ``scan_out`` is. Inside a group the chain runs the same way in an odd number of strips, and it enters the group at whichever end lies nearest the flip-flop before. Chain 8 is ordered the same way in one column.

We order by group because a chain link between two groups is where hold repair has work to do. After the tree the gated clocks of the 146 gates arrive tens of picoseconds apart, and a QN to SI link whose capturing flip-flop is clocked later than the launching one needs hold buffers, while the flip-flops of one gate share a few nearby leaves. With the order by location alone the chains changed group 3,108 times on the placement of run l9-base. With the order by group they change 313 times in run l9, once between each pair of runs. The price is chain wire, since a group's flip-flops lie among those of other groups: on the placement of l9-base the order by group gives 24.2 mm against 14.6 mm by location alone. The hold buffers and timing after the tree are in the run record "Flow l9: scan chains by clock gate".

A chain must not end on a flip-flop that captures data from the other clock, because ``scan_out`` would then be timed from the first stage of a synchronizer. The script finds such flip-flops by spreading each clock's register outputs forward through the logic to the next registers. On this netlist they are the four first stages of the tick counter's synchronizer. A chain whose last flip-flop is one of them swaps it with the nearest earlier flip-flop that is not.

Stitching connects ``scan_in[n]`` to the first SI, each QN to the next SI and the last QN to ``scan_out[n]``. The RTL ties ``scan_out`` low, so the tie cell of each port is removed, and a buffer or tie cell that the old SI connections leave without loads is removed as well. The script reports each chain's length, clock groups and wire in FLW-0947 and writes the order to ``scan_chains.txt`` in the results folder, one line a flip-flop:

.. code-block:: text

   chain position instance
   0 0 u_tx_queue.input_entry\[21\]$_DFF_P_
   0 1 u_tx_queue.input_entry\[20\]$_DFF_P_

Position 0 is next to ``scan_in``. Instance names are those of the database.

Shift mode
~~~~~~~~~~

The shift constraints are in ``constraints/psch_shift.sdc``. Both clocks run at 10 ns with the functional uncertainties, and ``scan_en`` is held at 1 by case analysis, so every flip-flop takes SI and every clock gate is open. The scan ports get 30% of the period as input and output delay against their chain's clock, ``scan_in[8]`` and ``scan_out[8]`` against ``token_clk`` and the rest against ``clk``, with 2 fF on each ``scan_out``. The Gray tick crossing keeps its bound of one core period in shift mode, because no chain holds flip-flops of both clocks. The functional constraints leave ``scan_en`` free, so the hold repair of the flow sees the short QN to SI paths.

Shift test
~~~~~~~~~~

``scripts/scan_shift.sh`` simulates a stitched netlist in Icarus with ``scan_en`` high and both clocks at 10 ns::

   scripts/scan_shift.sh RESULTS/3_4_place_resized.odb RESULTS/scan_chains.txt

Here RESULTS is the flow's results folder (``build/flow/results/asap7/psch/base``). The script takes a Verilog netlist or a database, from which it writes the netlist with OpenROAD, and the chain order file of the same run. The cells are the kit's own models, compiled a second and third time renamed for LVT and SLVT, and the macros are the models in ``tb/models``. In the copies of the sequential models we drop the gates that only feed timing checks and give each register output 10 ps, so that a flip-flop behind a deeper clock tree or a clock gate cannot take its neighbour's new value in the zero-delay simulation.

The shift has three runs, each as long as the longest chain plus 16 cycles. The first run is a walking one in zeros (the one at cycle 5 + n on chain n), the second a pseudo-random run for each chain, and the third zeros, which shift the random run out. Throughout, each ``scan_out`` must equal the bit applied n shifts earlier, inverted n times, where n is the chain's length in the order file. At every falling edge of the clock, every flip-flop in the order file that has taken a bit of the run must also hold the bit that its position gives: at position p, QN is the bit applied p + 1 shifts earlier, inverted p + 1 times. The first test finds a cut, short, long or inverted chain, and the second a netlist whose chain order differs from the order file. A failing chain is named in a ``SCAN FAIL`` line and the script exits non-zero.

The reads at every cycle make the second test complete within a chain. The walking run is long enough that the one passes the last flip-flop of the longest chain with zeros still behind it. Two flip-flops an odd number of places apart then differ throughout the zeros, because one more inversion lies between them, and two an even number apart differ in the cycle when the one reaches either of them. A flip-flop that is not where the order file puts it therefore reads wrong during the walking run, whatever bits the random run gives it. Loads coded by position would also do it, one for each bit of the position, but for chains of up to 2,047 flip-flops their 11 extra runs of a chain's length would make the shift about four times as long. The reads add about 60% to the run time (below).

The first version of the test read the flip-flops once, when the random run was loaded, and missed a swap of two flip-flops that loaded equal bits. With chains of 1,029 flip-flops, 489 of the 1,027 swaps of positions p and p + 2 in chain 5 went unseen, among them positions 700 and 702. On the clock tree database of run l9 that version passed in 330 s, failed with chain 3 cut at position 500 (``539 of 2083 scan_out bits wrong, 268 flops wrong``) and with positions 702 and 704 of chain 5 swapped (``2 flops wrong``), and passed with positions 700 and 702 swapped. The runs below are on the final database of r5-eco, on 2026-12-26, with the order file of that run or a copy with one fault planted.

.. list-table::
   :header-rows: 1
   :widths: 40 15 10 35

   * - netlist and order file
     - test
     - time
     - result
   * - final database, order file of the run
     - first version
     - 234 s
     - ``SCAN PASS 3111 cycles``
   * - the same
     - every cycle
     - 377 s
     - ``SCAN PASS 3135 cycles``
   * - order file with positions 700 and 702 of chain 5 swapped, which take equal bits of the random run
     - first version
     - 269 s
     - ``SCAN PASS 3111 cycles``, a miss
   * - the same
     - every cycle
     - 389 s
     - ``SCAN FAIL chain 5: 1029 flops, 0 of 2107 scan_out bits wrong, 1093 of 2697009 flop reads wrong``
   * - order file with positions 300 and 301 of chain 2 swapped, which take equal bits of the random run
     - first version
     - 254 s
     - ``SCAN PASS 3111 cycles``, a miss
   * - the same
     - every cycle
     - 378 s
     - ``SCAN FAIL chain 2: 1029 flops, 0 of 2107 scan_out bits wrong, 4637 of 2697009 flop reads wrong``
   * - order file with position 500 of chain 3 left out
     - every cycle
     - 402 s
     - ``SCAN FAIL chain 3: 1028 flops, 1592 of 2108 scan_out bits wrong, 979704 of 2694902 flop reads wrong``
   * - netlist with positions 700 and 702 of chain 5 swapped, order file of the run
     - every cycle
     - 349 s
     - ``SCAN FAIL chain 5: 1029 flops, 0 of 2107 scan_out bits wrong, 1093 of 2697009 flop reads wrong``

The first two rows read the database, and the others the netlist that OpenROAD wrote from it. Each time includes about 10 s for compiling, and the first two also the writing of the netlist. Two runs shared the machine at a time. Each exit status was 1 on ``SCAN FAIL`` and 0 on ``SCAN PASS``. The planted files are made by ``tests/cases/scan_order.py`` and the broken netlist by ``tests/cases/scan_break.py``::

   tests/cases/scan_order.py swap RESULTS/scan_chains.txt 5 700 702 swap.txt
   tests/cases/scan_order.py swap RESULTS/scan_chains.txt 2 300 301 adjacent.txt
   tests/cases/scan_order.py drop RESULTS/scan_chains.txt 3 500 cut.txt
   scripts/scan_shift.sh RESULTS/6_final.odb swap.txt
   tests/cases/scan_break.py swap NETLIST.v RESULTS/scan_chains.txt 5 700 swap.v
   tests/cases/scan_break.py cut NETLIST.v RESULTS/scan_chains.txt 3 500 cut.v

``scan_order.py drop`` moves the later flip-flops of the chain up one place, as a flip-flop cut out of the netlist would leave them. ``scan_break.py swap`` at position p turns p - 1 to p + 3 into p - 1, p + 2, p + 1, p, p + 3, and ``cut`` ties the flip-flop's SI low.

Between chains the walking run is not enough. Two flip-flops exchanged between chains keep both lengths, and if the walking ones reach them in the same cycle and they lie an even number of places apart, only the random run tells them apart. It will almost surely do so, but not by construction.

Reset and unknown values
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/xprop_check.sh`` runs ``tests/xprop/psch_xprop_tb.sv`` on the RTL of ``design.json`` in Icarus, four-state, with the models in ``tb/models`` for the macros and kit cells. Both resets are held for 10 core cycles, and then 4,000 cycles of random traffic follow with every kind of header, descriptors on all classes and random ready on both east ports. Configuration writes go only to ``CONTROL``, ``DEFICIT_LIMIT``, ``QUANTUM_INDEX``, ``QUANTUM_DATA`` and the pacer fields, because rings that overlap while both of their classes hold descriptors, or a zero quantum, would read unwritten SRAM words, which the interface does not allow. From the last reset cycle on, ``hdr_ready``, ``desc_ready``, ``tok_valid`` and ``txd_valid`` must never be unknown, and ``tok_data`` and ``txd_data`` must be known whenever their valid is high. ``scan_out`` is not checked. A run that sends no token or no transmit descriptor fails as well.

Icarus 13.0 does not elaborate the RTL yet (checked at commit a8488eb). It rejects a variable index into a packed array of vectors when a further bit or part select follows, as in ``pool_slot[i][PQ_POINTER_BITS-1:WORD_BITS]``, at these lines:

.. list-table::
   :header-rows: 1

   * - file
     - lines
   * - ``rtl/psch_pull_queue.sv``
     - 166, 169, 416, 423, 543
   * - ``rtl/psch_source_table.sv``
     - 279, 545, 626, 635
   * - ``rtl/psch_arbiter.sv``
     - 653

Until they are rewritten, the check fails at compilation. With ``--slang`` the script runs the same bench on the design as elaborated by yosys-slang, the front end of synthesis. That form expresses every branch as a multiplexer, so an unknown select gives an unknown result where the RTL would take the else branch. It is therefore more pessimistic than the RTL in its branches, and an unknown that the RTL would hide in an ``if`` shows up there::

   scripts/xprop_check.sh --slang
   scripts/xprop_check.sh --slang tests/cases/xprop_unreset_valid.patch

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - run
     - time
     - result
   * - RTL in Icarus
     - 1 s
     - fails at compilation on the lines above
   * - ``--slang``, seed 1
     - 64 s
     - ``XPROP PASS 4010 cycles``, 2,346 headers and 684 descriptors in, 1,555 tokens and 296 descriptors out
   * - ``--slang`` with the token output's valid register left without reset
     - 60 s
     - ``tok_valid unknown at cycle 12`` to 14, ``XPROP FAIL: 3 unknown outputs``, exit 1

All three runs used the RTL of commit a8488eb. The patch in ``tests/cases/xprop_unreset_valid.patch`` is applied to a copy of the RTL in the build folder. The unknown valid lasts until the first cycle with ``tok_ready`` high, which shows how a short run can miss an unreset register that a ready or enable clears early.

What is not checked
~~~~~~~~~~~~~~~~~~~

The shift test is zero-delay, so it says nothing about shift timing or hold, which are left to static timing in shift mode. It checks the chains of one netlist, which must be run again after the clock tree and after every ECO that touches a flip-flop, and it does not check capture, the ``scan_en`` transitions or test coverage. When this section was first written the chain script had run through global placement and resizing only; it has since run in every flow run from r3 on, and the shift test passed on the final layouts of r3, r4 and r4-eco (``doc/verification.rst``). The order by clock group has run in run l9 only, through the clock tree, and the shift test passed on that database. The order cannot see clock arrival, which exists only once the tree is built, so a link between two groups can still need hold buffers (155 of them did in l9).

The unknown-value check runs eight seeds of 4,000 cycles each (seed 1 alone until 2026-12-25), and its stimulus reaches neither error injection nor ring resizing. It sees only the four control outputs and the data under valid, so an unknown inside the block that never reaches them is not found. Icarus skips the RTL's concurrent assertions, which it does not support, and they are not part of either run.
