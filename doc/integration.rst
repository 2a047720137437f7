Integration of psch
===================

The NIC carries two psch instances, one for each 400 GbE port. Both are the same hard macro. Each runs on the NIC core clock and on the token clock of its own port, and each has its own resets, streams and scan chains.

Placement
---------

The port's receive parser abuts the west edge, and the header and descriptor streams join it pin to pin with no channel between. The transmit builder sits east across a routing channel and takes the token and transmit-descriptor streams. The token clock and its reset come in on the north edge, and the core clock, the core reset and scan on the south.

Both instances are placed in the same orientation, north up (R0). A mirrored copy would swap the west and east edges, or reverse the bit order along them, and its pins would no longer meet the parser's and the builder's. The outline is the die, 197.586 x 133.380 um. The block's rows, taps and fill end 2.16 um inside it on every side, and its signal pins lie on the outline, so the parser can abut the west edge and the chip needs no placement halo of its own around psch. Over the block the chip routes only on M8 between psch's supply straps and on M9 away from its supply pins (see Abstract below). The chip's DRC must still cover the seam, since no run here has placed psch beside other cells.

The committed pin order file is ``flow/psch.pins``. It names every signal pin with its edge, layer and place along the edge. The west and east buses are in the neighbours' bit order, bit 0 at the south end of each bus, with ``hdr_*`` and ``tok_*`` in the middle third of their edges and ``desc_*`` and ``txd_*`` in the lower third. The flow places the block's pins from this file, and the parser's and builder's pins are placed from the same file so that they line up.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - ports
     - budget
     - load
   * - header in
     - west
     - ``hdr_valid``, ``hdr_data[127:0]`` in, ``hdr_ready`` out
     - 500 ps input delay, 500 ps output delay
     - 2 fF
   * - descriptor in
     - west
     - ``desc_valid``, ``desc_data[63:0]`` in, ``desc_ready`` out
     - 500 ps input delay, 500 ps output delay
     - 2 fF
   * - pull token out
     - east
     - ``tok_valid``, ``tok_data[63:0]`` out, ``tok_ready`` in
     - 625 ps output delay, 625 ps input delay
     - 10 fF
   * - transmit descriptor out
     - east
     - ``txd_valid``, ``txd_data[63:0]`` out, ``txd_ready`` in
     - 625 ps output delay, 625 ps input delay
     - 10 fF
   * - scan
     - south
     - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 30% of the clock period
     - 2 fF

Every input is taken as driven by a BUFx4_ASAP7_75t_R. The budgets are against ``clk``, except for ``scan_in[8]`` and ``scan_out[8]``, which are against ``token_clk``. The parser may use 500 ps of the 1,250 ps cycle to launch and route a header, and the block drives ready within 750 ps so that the parser keeps 500 ps for it. On the east side, across the channel, the split is 625 ps each way. Every stream port has its register a short wire from its pin inside the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - source
     - frequency
   * - ``clk``
     - south
     - NIC core clock, shared by both instances
     - 800 MHz
   * - ``token_clk``
     - north
     - link-rate clock of the port, 400 Gb/s over 1,024 bits
     - 390.625 MHz, asynchronous to ``clk``
   * - both, in scan shift
     -
     - tester
     - 100 MHz

The token clock paces the pull tokens, so it comes from the port's own link clock and follows its real line rate.

On r13-eco the sign-off reads the mean arrival of ``clk`` at the registers as 340 ps at SS, 249 ps at TT and 198 ps at FF, and of ``token_clk`` as 81, 58 and 46 ps. At SS the ``clk`` arrivals of the 249 port registers lie within 43.3 ps of that mean and those of all 9,755 registers within 62.1 ps, and the worst clock slew at TT is 33.8 ps. The Liberty views carry each corner's latency as the clock tree path of the clock pins (see Figures of r13-eco below).

Resets
------

``rst_n`` resets the core and ``token_rst_n`` the token domain. Both are active low and asynchronous at their pins. Because every flop inside is reset synchronously, each clock must run while its reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - minimum length, clock running
   * - ``rst_n``
     - NIC core reset
     - 8 cycles of ``clk``
   * - ``token_rst_n``
     - reset of the port's link clock domain
     - 4 cycles of ``token_clk``

The two may be asserted in any order and at any time. A transfer in flight on any stream when ``rst_n`` falls is lost, so the parser and the builder should be reset with the block, or drop what they had in flight. After ``rst_n`` rises the block sweeps its tables, and ``hdr_ready`` and ``desc_ready`` stay low for at most 140 cycles. The neighbours simply wait for ready. While ``token_rst_n`` is low the pacing credit stops growing, so with pacing on the pull and repull tokens stop once the bucket is spent, at most floor(B / (smallest length + ``OVERHEAD``)) + 3 tokens after the fall, as the interface specification derives (105 tokens of 64-byte pulls at the reset values with a full bucket). A long token reset then fills the pull queue and holds ``hdr_ready`` low, so the parser's headers of every kind wait, and the transmit-descriptor stream stops behind them. Nothing is lost, and everything resumes once ``token_rst_n`` rises and the first new ticks refill the bucket. The first new tick reaches the bucket at most 13 core clock edges after the rise (14 if the synchronizer's first stage goes metastable), and a paced token that it allows is loaded into the east output register two edges later. With pacing off a token reset stops no stream. After a scan test both resets must be asserted before functional traffic.

Scan
----

The block has nine scan chains, from ``scan_in[n]`` to ``scan_out[n]``, shifted with ``scan_en`` high at 100 MHz. Chains 0 to 7 shift on ``clk`` and chain 8 on ``token_clk``, so the tester drives both clocks in shift. Chains 0 to 7 are balanced at about 1,125 flops each by plan, and chain 8 holds the few token-domain flops. The exact lengths follow from the netlist. ASAP7 scan flops have an inverting output, so a chain of n flops returns its input inverted n times, and the pattern generator must account for it. ``scan_en`` also opens every clock gate.

Supplies
--------

VDD and VSS are pins on M9, at the block's own M8 and M9 mesh. The chip grid connects to them there. The block's static IR drop is held to 3% of each rail inside the block, with each SRAM taken at 1.5 mW. The drop of the chip grid up to the M9 pins adds to this, so it must come out of the chip's own share. Block signals use M1 to M7.

Cells
-----

The block uses only cells of the yield-approved list, ``views/approved_cells.txt``, which ``scripts/approved_cells.py`` generates from the installed libraries, and no instance outside it. The list holds for every step that adds or changes cells. The chip's own buffering and repair on the nets to psch's pins and near its outline must keep to the same list, since those cells sit in the same placement region and the same yield argument covers them.

Hand-off views
--------------

The chip team receives psch as a hard macro with these views. ``make -C flow views VARIANT=<variant>`` writes them from the variant's final database into ``build/views/<variant>/``, one OpenROAD or OpenSTA session at a time. The inputs are the flow's ``6_final.odb`` and ``6_final.gds`` of that variant, unless ``VIEWS_DB`` and ``VIEWS_GDS`` name others, and a missing input or a tool error stops the build. ``make release VARIANT=<variant>`` builds the views and copies every one of them into ``build/release/<variant>/`` with a ``MANIFEST`` that gives each file's size and sha256 checksum.

The LEF, the six Liberty views, the SDC, the pin table, the scan chain file and the approved-cell list are committed under ``views/``, copied from the closing run's build by ``make -C flow views-update VARIANT=<variant>``. Each begins with a line that names the make target it was generated by (in Liberty, inside the library's ``comment``). GDS, netlists and SPEF stay in ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - file
     - made by
     - content
   * - ``psch.gds``
     - copy of ``6_final.gds``
     - full layout
   * - ``psch.v``
     - ``write_verilog``
     - final netlist without fill, tap and decap cells and without supply ports
   * - ``psch_physical.v``
     - ``write_verilog -include_pwr_gnd``
     - every instance, with its VDD and VSS connections
   * - ``psch.lef``
     - ``write_abstract_lef``, then ``flow/psch/views/layout.tcl``
     - outline, signal pins as placed, obstructions, VDD and VSS pins on M9
   * - ``psch_slow.lib``, ``psch_fast.lib``, ``psch_typ.lib``
     - ``write_timing_model``, then ``flow/psch/views/liberty_timing.py``
     - late views: SS at 0.63 V and 100 C, FF at 0.77 V and 0 C, TT at 0.70 V and 25 C
   * - ``psch_slow_min.lib``, ``psch_fast_min.lib``, ``psch_typ_min.lib``
     - ``flow/psch/views/liberty_timing.py``
     - early views of the same corners, for ``read_liberty -min``
   * - ``psch_slow.spef``, ``psch_fast.spef``, ``psch_typ.spef``
     - ``extract_parasitics`` with the platform's rules
     - one extraction under three names, because the kit's rules hold a single model
   * - ``psch.sdc``
     - ``flow/psch/views/sdc.tcl``
     - boundary constraints: clocks, uncertainties, driver, loads, port budgets and the reset bounds
   * - ``psch_pins.txt``
     - ``flow/psch/views/pin_table.py``
     - pin table, built from ``psch.lef``
   * - ``psch_scan_chains.txt``
     - ``flow/psch/views/scan_chains.tcl``
     - scan chains for test
   * - ``psch_vt.txt``
     - ``flow/psch/views/layout.tcl``
     - instances of each threshold voltage in ``psch.v``
   * - ``approved_cells.txt``, ``approved_cells.py``
     - ``flow/approved_cells.txt`` and its generator ``scripts/approved_cells.py``
     - cells the netlist may use; the build runs the generator again and stops unless it gives the same list

Abstract
~~~~~~~~

The LEF's outline is the die, and each signal pin is the rectangle the flow placed on M4, M5, M6 or M7. M1 to M7 are obstructed over the whole block, so the top routes no signal across psch below M8. M8 carries only psch's supply straps and is obstructed over those straps alone, so the top may route M8 between them. M9 has no obstruction. It holds the VDD and VSS pins, one on each of the block's M9 straps, and the chip grid connects there. The abstract of r5-eco measures 197.586 by 133.380 um, with 351 signal pins, 12 M8 straps and 9 M9 straps each for VDD and VSS.

Liberty views
~~~~~~~~~~~~~

Each late view is written by ``write_timing_model`` in an OpenROAD session of its own, with only its corner's libraries and its own SPEF loaded. With several corners in one session ``write_timing_model`` gives every view the slow corner's clock-to-output, which would hide hold misses at the top. The SDC is the functional one without ``set_driving_cell``, because ``write_timing_model`` would count the clock port's driver into every arc and the top adds its own drivers. The clocks are propagated through the built tree, so each clock pin carries ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, the earliest and the latest arrival at the clock's sinks, and an input's hold requirement is positive and its setup requirement negative.

A second session (``flow/psch/views/block_timing.tcl`` in OpenSTA, reading ``psch.v``, the corner's SPEF and the functional SDC with zero port delays and no uncertainty) then measures the block's own port timing, and ``liberty_timing.py`` adjusts the model to it:

- Setup constraints are set to the block's figures with the sign-off derates (0.95 early and 1.05 late on cells and nets, 0.90 and 1.10 on the SRAMs), and hold constraints are raised to them. Flat timing of the chip derates psch's own tree and paths, but a top applies no derate to a macro's check arcs, so ``write_timing_model``'s figures were up to 28 ps short for setup and 24 ps short for hold (r5-eco, slow).
- ``rst_n`` and ``token_rst_n`` are bounded with ``set_max_delay -ignore_clock_latency``, and the top keeps that bound. Their setup constraints therefore count from the clock pin's edge without the tree's latency. As ``write_timing_model`` writes them, they counted from the register's clock, which at the top gave ``rst_n`` 285 ps more setup slack than the block has (r5-eco, slow).
- Clock-to-output tables hold the block's own latest arrival at each load of the table, which is ``write_timing_model``'s index from 1.44 to 92.16 fF with the SDC's output loads of 2 and 10 fF added, so a top at the SDC's load reads the block's arrival without interpolation. ``write_timing_model`` scales the last driver's table instead, which read up to 27 ps high at 10 fF. Output pins are given no capacitance, because the table's load is the external one and the block's arrival already counts the port's own wire. With ``write_timing_model``'s 0.17 to 1.02 fF the top would read every table that much further out.
- The early views equal the late views except that their clock-to-output tables hold the earliest arrival. A top that reads only the late view times hold at the neighbours with the latest arrival, which overstates hold slack by up to 234 ps (``txd_valid``), 228 ps (``tok_valid``) and 138 ps (``hdr_ready``) on r5-eco at the slow corner.

The chip reads the views of a corner as a pair, for example::

   read_liberty -max views/psch_slow.lib
   read_liberty -min views/psch_slow_min.lib

The clock-to-output and clock tree path arcs carry no derate, so the top derates psch's delay arcs as it derates its own cells, with ``set_timing_derate -cell_delay``. The constraints carry the block's derates already. The chip must time psch with propagated clocks. With ideal clocks OpenSTA moves psch's clock pins earlier by their clock tree path arcs, which the constraints and delays already count, and on r5-eco's slow views this gave the inputs up to 347 ps more hold slack than the block has.

The SRAM macros have typical views only, which the flow loads at every corner, so any Liberty figure that rests on them is an estimate. For each corner the build lists the ports whose worst path starts or ends at an SRAM in ``logs/sram_ports_CORNER.txt``, and the library's comment names their arcs. On r5-eco all three lists are empty, since every stream port has its register by the pin.

Boundary constraints
~~~~~~~~~~~~~~~~~~~~

``psch.sdc`` is generated from ``constraints/psch_func.sdc``. It keeps the clocks, their uncertainties, the driving cell, the loads, every port budget and the bounds and hold exceptions of the two resets. In psch's own SDC the budgets count from the mean clock arrival at the block's registers. In ``psch.sdc`` they count from the clock at psch's clock pins (``-clock clk`` and ``-clock token_clk``), where the top sees the clock and where the Liberty arcs start. Derates, the case analysis of ``scan_en`` and the bound on the crossing from ``token_clk`` to ``clk``, which lies inside the block, are left out. The Liberty views are functional mode only. ``scan_en`` has no arc.

Pin table and scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~

``psch_pins.txt`` lists every signal pin with its edge, layer, centre and bit, in the order of ``flow/psch.pins``. It is built from ``psch.lef``, and the build stops unless it agrees with the pin order file. For example::

   # pin edge layer x_um y_um bit
   desc_data[0] west M4 0.200 5.628 0
   desc_data[1] west M6 0.200 6.160 1

``psch_scan_chains.txt`` is traced link by link in the database from the flow's ``scan_chains.txt``, through any buffers and inverters, and the build stops on a link that differs from that order. It gives each chain's ``scan_in``, ``scan_out``, clock, length, inversions and polarity at ``scan_out``, then each flop's chain, position, instance, cell, the output that drives the next link, the inverters on its incoming link and the polarity of its state against ``scan_in``. Every scan flop has only an inverting output, so a chain of n flops inverts n times. On r10-eco chains 0 to 3 hold 1,218 flops and chains 4 to 7 hold 1,217 on ``clk``, chain 8 holds 4 flops on ``token_clk``, and the scan shift simulation reads every flop in every cycle (``SCAN PASS 3702 cycles``).

Checks
~~~~~~

``make -C flow views-check VARIANT=<variant>`` reads the views back, and ``make signoff`` runs it among our own checks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - compares
   * - ``check_lef.tcl``
     - LEF pins and directions with ``psch.v``'s ports, VDD and VSS on M9 only, obstructions on M1 to M8 and none on M9
   * - ``check_abstract.tcl``
     - LEF with ``6_final.odb``: the outline, every signal pin's shapes and layers exactly, every M9 strap as a pin shape of its net, M1 to M7 obstructed over the outline, every M8 strap obstructed
   * - ``check_gds.py``
     - LEF with ``6_final.gds``: the outline with the placement boundary, every pin rectangle with a pin shape and its label, and no pin shape left over
   * - ``pin_table.py``
     - ``psch_pins.txt`` with the table built again from the LEF, and every pin with ``flow/psch.pins`` (edge, layer, order, within 0.2 um of its group's span)
   * - ``check_liberty.tcl``
     - the pins of all six Liberty views with ``psch.v``'s ports
   * - ``port_slacks.tcl``, ``compare_ports.py``
     - at each corner, the port slacks of the routed block with those of the late and early views, as below

The Liberty check derives the block's timing again in an OpenSTA session of its own for each corner, with none of the adjustment's scripts or files. It reads ``psch.v``, the corner's SPEF and ``constraints/psch_func.sdc``, propagates the clocks, times each port from zero delay on its own clock with no uncertainty and reads each port's setup and hold slack. Inputs are timed with the sign-off derates. Outputs are timed without them, at the SDC's load and again at 46.08 fF, a point of the views' tables. The clock latency comes from ``report_clock_latency``. Three more sessions place the views in an empty top, read ``psch.sdc`` and time the ports the same way, taking the clock tree path arcs from ``report_clock_latency -include_internal_latency``. The first reads the late and early views as a pair, as the chip reads them. Because the pair takes every hold constraint from the early view, the other two read each view alone, and the late view is then judged on all but the outputs' hold and the early view on all but the outputs' setup. Every figure of one side must be present on the other, within these bounds:

.. list-table::
   :header-rows: 1

   * - figure
     - views against block
   * - input setup slack
     - within 2 ps
   * - input hold slack
     - never more than the block's (0.01 ps for rounding), and at most 2 ps less
   * - latest clock-to-output
     - within the larger of 2 ps and 1% of the arrival
   * - earliest clock-to-output
     - never more than 0.1 ps later than the block's, and at most the larger of 2 ps and 1% earlier
   * - clock tree paths
     - within the larger of 2 ps and 1%

The 0.1 ps was set for the straight lines of the early table between its points, which on r5-eco lay up to 0.03 ps above the block's own curve at the SDC's loads, and on r8-eco 0.34 ps. Those loads are now points of the tables. ``check/ports_CORNER.txt``, ``ports_late_CORNER.txt`` and ``ports_early_CORNER.txt`` list every figure of both sides. ``make -C flow views-check-case`` plants six faults, each of which must fail its check: a LEF without ``txd_valid``, ``hdr_valid`` moved by 48 nm, two bits swapped in the pin table, ``txd_ready`` renamed in a Liberty view, the hold of ``desc_valid`` 5 ps short in the slow view, and the early clock-to-output of ``txd_valid`` 5 ps late in the slow early view.

On r13-eco every check passes at all three corners, beside its sign-off, in ``make signoff VARIANT=r13`` at 7bb8445. On r5-eco, where the figures below were read, every check passed as well (``make -C flow views-check VARIANT=r5-eco``). Each corner compares 1,968 figures. The input setup and hold slacks of the views agree with the block's within 0.001 ps, the latest clock-to-output within 0.23 ps at the SDC's load and 0.001 ps at 46.08 fF, the earliest lies at most 0.03 ps later than the block's, and the clock tree paths agree exactly. Each planted fault fails its check, the short hold of ``desc_valid`` in the late view alone and the late early table of ``txd_valid`` in the pair of views.

Figures of r13-eco
~~~~~~~~~~~~~~~~~~

The table is printed by ``scripts/view_figures.py`` from the views of r13-eco, the final layout of the run r13, and ``views-check`` writes the same table as ``figures.rst`` beside the views. These are the views committed under ``views/``. Setup and hold are against the rising edge of ``clk``, the larger of the rise and fall values. Clock-to-output runs from the early view's smaller to the late view's larger of rise and fall, at the table's smallest load of 1.44 fF. The clock tree path runs from the smaller minimum to the larger maximum of rise and fall.

.. Generated by scripts/view_figures.py from the views of r13-eco.

.. list-table::
   :header-rows: 1

   * - corner
     - ``hdr_valid`` setup, hold
     - ``desc_valid`` setup, hold
     - ``desc_ready`` clock-to-output, early to late
     - ``tok_valid`` clock-to-output, early to late
     - ``clk`` clock tree path, min to max
   * - slow
     - 38, 219 ps
     - -147, 234 ps
     - 511 to 588 ps
     - 433 to 582 ps
     - 245 to 406 ps
   * - fast
     - -23, 152 ps
     - -103, 158 ps
     - 286 to 321 ps
     - 250 to 339 ps
     - 150 to 247 ps
   * - typ
     - -4, 175 ps
     - -120, 184 ps
     - 368 to 418 ps
     - 317 to 428 ps
     - 184 to 300 ps

Limits
------

The block has these limits by design, and the chip must live with them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - limit
     - effect
   * - one source at most every second cycle
     - A single active source gets at most 400 M tokens/s, which is line rate only for frames of 105 bytes and more (105 + 20 bytes at 400 Gb/s). Full rate needs two active sources.
   * - pull queue capacity
     - The pull queue holds 1,024 pulls less one for each non-empty list, the repull list included. A full pull queue holds ``hdr_ready`` low.
   * - one header stream for every kind
     - Data, pull, trimmed and configuration headers share ``hdr_ready``. A full pull queue, write queue or response buffer (for example with ``tok_ready`` held low) therefore stops every kind of header behind it, pulls and configuration included.
   * - one descriptor stream for every class
     - A full class ring holds ``desc_ready`` low, and descriptors of other classes wait behind it.
   * - waiting pulls
     - A class counts at most 1,023 waiting pulls. Further pulls of that class are dropped and counted.
   * - deficit settings
     - ``DEFICIT_LIMIT`` is at least 1,024 (the longest pull's cost), and a quantum is 1 to ``DEFICIT_LIMIT`` - 1,023, so at most 1,024 at the reset limit. Other writes are refused with the error bit. A source whose quantum is below the cost of its pulls needs several rounds to gather one pull's cost, with a grant that sends nothing in each.
   * - round changes
     - Rounds overlap, so a round change leaves no gap in the token stream while two or more sources are backlogged. With pacing off and ``tok_ready`` high, two backlogged sources of equal quanta get 1,000 tokens per 1,000 cycles with no cycle lost at a round change, and 128 sources in sustained traffic 1,000 per 1,000 in every window (bench ``+test=rates,sustained`` on the RTL of commit babf971, 2026-12-27).
   * - HEAD writes
     - Every pull costs one write of the HEAD table, whose port takes one a cycle, so full rate with new lists beside scattered commits rests on writes to one word merging. The write buffer has 14 entries, and the entries of the last commit and the last new list wait for the other fields of their words. A burst of new lists beside commits to scattered words that it cannot absorb lowers ``hdr_ready`` and pauses the grants for a few cycles. The bench's random sustained traffic and headers in reverse index order lose no cycle to it.
   * - pull-queue bank conflicts
     - A data header waits in the write pool while grants read its PQ bank. Each slot's bank is drawn from an LFSR, so in random traffic and in orders that repeat over the sources the banks of a list's pulls do not follow the order of the headers, and the pool keeps ``hdr_ready`` high at one header a cycle (``+test=sustained``). An order built from the LFSR's sequence keeps lists in one bank and lowers ``hdr_ready`` in up to about 130 cycles of 1,000 with 128 sources. Such an order is not forbidden, and the block does not meet one header a cycle for it. The miss stands in ``signoff/pending``. The free entries lower ``hdr_ready`` only within a few entries of a full pull queue, also when they all lie in one bank and are all even or all odd words (``+test=fill``).
   * - uncorrectable errors
     - A list that meets a double error in the pull queue, HEAD or TAIL is dropped, and its slots stay lost until the next core reset.
