Rules of the list
-----------------

``scripts/approved_cells.py`` reads the slow-corner Liberty files that the platform's ``config.mk`` names for the AO, INVBUF, OA, SEQ and SIMPLE families, in RVT, LVT and SLVT, and the three cell LEFs for the tap, fill and decap cells, which have no Liberty. It writes ``flow/approved_cells.txt``, one ``NAME CLASS`` line per cell, and prints what each rule removed. The rules are applied to every cell in this order:

#. A cell whose drive token is fractional is dropped. The token is the last ``x`` field of the name before ``_ASAP7_75t``, with an optional ``f`` or ``DC`` suffix, so ``NAND2xp5``, ``INVxp33``, ``HB1xp67``, ``ICGx2p67DC`` and ``CKINVDCx5p33`` go, while ``ICGx4DC``, ``CKINVDCx8`` and ``BUFx12f`` stay. The rule is for logic cells, so ``FILLERxp5``, a half-width filler, stays.
#. An AND-OR or OR-AND gate with more than four inputs is dropped, and so is every cell of the A2O1A1I and O2A1O1I families. The inputs are counted from the Liberty pins. We count the AO and OA gates as AOI/OAI-like, because each is an AOI or OAI stage with an output inverter. Of the AOI and OAI gates over four inputs, only ``AOI221x1`` has a whole drive, so in this kit the rule removes that cell and the AO and OA gates of five to nine inputs (``AO221``, ``AO222``, ``AO32``, ``AO33``, ``AO322``, ``AO331`` to ``AO333`` and the OA gates of the same shapes), 23 in each threshold voltage.
#. An SLVT cell with a flip-flop, latch or clock-gating group in its Liberty is dropped. That is every SLVT cell of the SEQ family.

Every remaining cell gets a class. The tap, fill and decap cells (LEF classes WELLTAP and SPACER) and the tie cells are ``physical``. The RVT and LVT ``BUF``, ``INV`` and ``CKINVDC`` cells of whole drive x2 and up are ``clock``. They are the only buffers and inverters allowed on a clock tree and may be used as logic too. Everything else is ``logic``. The flow keeps ``DFFHQx4`` out of synthesis on its own, because it has no scan twin, although the list approves it.

The figures below are the script's output on the installed platform (``python3 scripts/approved_cells.py``).

.. list-table:: Cells removed, by rule
   :header-rows: 1
   :widths: 46 18 18 18

   * - rule
     - cells matched
     - removed first by this rule
     - per threshold voltage
   * - fractional drive
     - 207
     - 207
     - 69 each
   * - AOI/OAI-like gate over four inputs
     - 138
     - 69
     - 23 each
   * - SLVT flip-flop, latch or clock gate
     - 33
     - 30
     - SLVT only

.. list-table:: Approved cells, by class
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - threshold voltage
     - read
     - logic
     - clock
     - physical
     - approved
   * - RVT
     - 212
     - 81
     - 27
     - 12
     - 120
   * - LVT
     - 212
     - 81
     - 27
     - 12
     - 120
   * - SLVT
     - 212
     - 78
     - 0
     - 12
     - 90
   * - all
     - 636
     - 240
     - 54
     - 36
     - 330

Cell check
----------

``scripts/check_cells.tcl`` runs in OpenROAD on a database or on a netlist. It fails with exit code 1, and a line for each fault, on any of these:

* an instance whose cell is not in the list (macros, whose LEF class is BLOCK, are counted apart),
* a buffer or inverter on a clock tree whose class is not ``clock``,
* SLVT instances above 32% of the logic instances, where logic means every standard cell that is not physical.

The clock trees are walked from the ``clk`` and ``token_clk`` ports that the design has, through buffers, inverters and the clock pins of clock gates, and every other pin that a clock net reaches ends the walk. A check that cannot run (no list, no design, no clock port, a netlist that does not link) fails with exit code 2. It prints the instance counts, the SLVT share and the size of the clock trees, then ``CHECK CELLS PASS`` or ``CHECK CELLS FAIL``.

On a database of the flow:

.. code-block:: sh

   CHECK_DB=path/to/6_final.odb openroad -no_init -no_splash -exit scripts/check_cells.tcl

On a netlist, where the script reads the kit's LEFs itself:

.. code-block:: sh

   CHECK_NETLIST=tests/cases/cells_good.v CHECK_TOP=cells_good \
     openroad -no_init -no_splash -exit scripts/check_cells.tcl

``CHECK_LIST`` names another list than ``flow/approved_cells.txt``. The netlist form sees the clock trees only as they are in the netlist, so the clock rule means something only after clock tree synthesis, on the database.

The cases in ``tests/cases/`` show each rule pass and fail. We ran all four with the netlist command above, with these results:

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - case
     - contents
     - result
   * - ``cells_good``
     - an RVT and LVT clock tree with a clock gate, 2 SLVT of 7 logic cells, a tap, a tie cell and a macro
     - pass, exit 0
   * - ``cells_outside``
     - ``NAND2xp5``, ``AO222x2`` and an SLVT ``DFFHQNx1``
     - fail, exit 1, three cells outside the list
   * - ``cells_clock_tree``
     - an SLVT ``BUFx2`` and an RVT ``INVx1`` on the clock tree
     - fail, exit 1, both named
   * - ``cells_slvt_share``
     - 3 SLVT of 6 logic cells
     - fail, exit 1, 50.0% above 32%
