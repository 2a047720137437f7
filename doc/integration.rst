Integration of psch
===================

The NIC carries two psch instances, one for each 400 GbE port. Both are the same hard macro. Each runs on the NIC core clock and on the token clock of its own port, and each has its own resets, streams and scan chains.

Placement
---------

The port's receive parser abuts the west edge, and the header and descriptor streams join it pin to pin with no channel between. The transmit builder sits east across a routing channel and takes the token and transmit-descriptor streams. The token clock and its reset come in on the north edge, and the core clock, the core reset and scan on the south.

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

The two may be asserted in any order and at any time. A transfer in flight on any stream when ``rst_n`` falls is lost, so the parser and the builder should be reset with the block, or drop what they had in flight. After ``rst_n`` rises the block sweeps its tables, and ``hdr_ready`` and ``desc_ready`` stay low for at most 140 cycles. The neighbours simply wait for ready. While ``token_rst_n`` is low the pacing credit stops growing, so with pacing on the pull and repull tokens stop once the bucket is spent, at most floor(B / (smallest length + ``OVERHEAD``)) + 3 tokens after the fall, as the interface specification derives (105 tokens of 64-byte pulls at the reset values with a full bucket). A long token reset then fills the pull queue and holds ``hdr_ready`` low, so the parser's headers of every kind wait, and the transmit-descriptor stream stops behind them. Nothing is lost, and everything resumes once ``token_rst_n`` rises and the first new ticks refill the bucket, within about 13 core cycles. With pacing off a token reset stops no stream. After a scan test both resets must be asserted before functional traffic.

Scan
----

The block has nine scan chains, from ``scan_in[n]`` to ``scan_out[n]``, shifted with ``scan_en`` high at 100 MHz. Chains 0 to 7 shift on ``clk`` and chain 8 on ``token_clk``, so the tester drives both clocks in shift. Chains 0 to 7 are balanced at about 1,125 flops each by plan, and chain 8 holds the few token-domain flops. The exact lengths follow from the netlist. ASAP7 scan flops have an inverting output, so a chain of n flops returns its input inverted n times, and the pattern generator must account for it. ``scan_en`` also opens every clock gate.

Supplies
--------

VDD and VSS are pins on M9, at the block's own M8 and M9 mesh. The chip grid connects to them there. The block's static IR drop is held to 3% of each rail inside the block, with each SRAM taken at 1.5 mW. The drop of the chip grid up to the M9 pins adds to this, so it must come out of the chip's own share. Block signals use M1 to M7.

Hand-off views
--------------

The views of a variant are written from its final database by ``make -C flow views VARIANT=r3`` into ``build/views/r3/``, and ``make -C flow views-check VARIANT=r3`` reads them back. The inputs are the flow's ``6_final.odb`` and ``6_final.gds`` of that variant, unless ``VIEWS_DB`` and ``VIEWS_GDS`` name others. A missing input or a tool error stops the build. The check compares the pins of the LEF and of every Liberty view with the netlist's ports, and ``make -C flow views-check-case`` shows it failing on a LEF without ``txd_valid`` and on a Liberty view with ``txd_ready`` renamed.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - file
     - made by
     - content
   * - ``psch.gds``
     - copy of ``6_final.gds``
     - full layout
   * - ``psch.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - outline, signal pins as placed, VDD and VSS on M9, obstructions over the whole block on M1 to M9
   * - ``psch.v``
     - ``write_verilog``
     - final netlist without fill, tap and decap cells and without supply ports, as the flow's own final netlist
   * - ``psch.sdc``
     - ``flow/psch/views/sdc.tcl``
     - ``constraints/psch_func.sdc`` without ``set_driving_cell``, the constraints the Liberty views were written from
   * - ``psch_slow.spef``, ``psch_fast.spef``, ``psch_typ.spef``
     - ``extract_parasitics`` with the platform's rules
     - one extraction under three names, because the kit's rules hold a single model
   * - ``psch_slow.lib``, ``psch_fast.lib``, ``psch_typ.lib``
     - ``write_timing_model``
     - SS at 0.63 V and 100 C, FF at 0.77 V and 0 C, TT at 0.70 V and 25 C
   * - ``psch.pins``
     - copy of ``flow/psch.pins``
     - pin order
   * - ``approved_cells.txt``
     - copy of ``flow/approved_cells.txt``
     - cells the netlist may use

Each Liberty view is written in an OpenROAD session of its own, with only its corner's libraries and its own SPEF loaded. With several corners in one session, ``write_timing_model`` gives every view the slow corner's clock-to-output, which would hide hold misses at the top. The SDC leaves out the driving cell because ``write_timing_model`` would count the clock port's driver into every arc, and the top adds its own drivers.

The SRAM macros have typical views only, which the flow loads at every corner, so any Liberty figure that rests on them is an estimate. For each corner the build lists the ports whose worst path starts or ends at an SRAM in ``logs/sram_ports_CORNER.txt``. On r2, r3, r4-eco and r5-eco all three lists are empty, since every stream port has its register by the pin.

The views carry no on-chip variation. On the r2 database a late derate of 2.0 on cells and nets left every setup, hold and clock path figure of the slow view as it was and moved no clock-to-output by more than 28 ps, so the top derates psch as it derates its other cells. Note that ``write_timing_model`` gives VDD and VSS as plain input pins, with no timing. The abstract obstructs every layer up to M9 over the whole block, so the top routes no signal across it and meets VDD and VSS on the M9 straps.

The views of r5-eco, the layout that sign-off last judged, were written from its routed database on 2026-12-26 (``make -C flow views views-check VARIANT=r5-eco VIEWS_THREADS=2``, in the clean clone that ran r5, beside its sign-off run) and read back: the LEF and the netlist have 351 signal pins, and each Liberty view 353 pins (the signal pins with VDD and VSS) and 384 timing arc sets. No port's worst path starts or ends at an SRAM at any corner (the three ``sram_ports`` lists are empty). The table below is printed by ``scripts/view_figures.py`` from those three Liberty views; ``views-check`` writes the same table as ``figures.rst`` beside the views. Setup and hold are against the rising edge of ``clk``, the larger of the rise and fall values, and clock-to-output is the larger of rise and fall at the smallest load of the table, 1.44 fF. The clock tree path runs from the smaller minimum to the larger maximum of rise and fall. The same script, run on the views of r3, prints the table that this section held for r3 before, figure for figure, and the views of r4-eco were written and read back the same way.

With the clock tree built, the views carry the tree's insertion delay: an input's hold requirement is positive and its setup requirement negative, because the registers see the edge about 140 to 380 ps after the ``clk`` port. The top must allow for that latency (the views' ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs on ``clk``) when it balances its own tree to psch.

.. Generated by scripts/view_figures.py from the views of r5-eco.

.. list-table::
   :header-rows: 1

   * - corner
     - ``hdr_valid`` setup, hold
     - ``desc_valid`` setup, hold
     - ``desc_ready`` clock-to-output
     - ``tok_valid`` clock-to-output
     - ``clk`` clock tree path, min to max
   * - slow
     - -5, 194 ps
     - -137, 177 ps
     - 535 ps
     - 658 ps
     - 229 to 382 ps
   * - fast
     - -42, 134 ps
     - -99, 128 ps
     - 294 ps
     - 399 ps
     - 143 to 220 ps
   * - typ
     - -31, 154 ps
     - -113, 145 ps
     - 381 ps
     - 493 ps
     - 175 to 276 ps

Against r4-eco's views, the hold requirements are 16 to 35 ps smaller and the clock tree path up to 23 ps shorter, the setup requirements of ``hdr_valid`` 15 to 25 ps and of ``desc_valid`` 17 to 32 ps less negative, and the clock-to-output of ``tok_valid`` 24 to 70 ps shorter; that of ``desc_ready`` moved by 12 ps or less. r5's tree has 15 ps less insertion delay at the slow corner than r4's.

Unlike r2's, whose scan outputs were still tied low, r3's views include the arcs of the stitched scan ports (384 timing arc sets against 357). They are the first views written from extracted parasitics, with the GDS copied and the clocks propagated.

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
     - ``DEFICIT_LIMIT`` is at least 1,024 (the longest pull's cost), and a quantum is 1 to ``DEFICIT_LIMIT`` - 1,023, so at most 1,024 at the reset limit. Other writes are refused with the error bit. Each round a source has one grant that sends nothing, and a source whose quantum is below the cost of its pulls needs several rounds, and so several such grants, to gather one pull's cost.
   * - uncorrectable errors
     - A list that meets a double error in the pull queue, HEAD or TAIL is dropped, and its slots stay lost until the next core reset.
