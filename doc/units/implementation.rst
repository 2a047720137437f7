Implementation
--------------

The block is built by the OpenROAD flow scripts on the asap7 platform, driven by ``flow/Makefile`` with the design configuration and our own hook scripts in ``flow/psch/``. The flow synthesizes at the slow corner, sizes the core from the synthesized netlist, places the pins from ``flow/psch.pins`` and the ten SRAM macros by instance name, swaps every flop for its scan twin, builds the power grid and places and repairs at the slow and fast corners. This section describes the flow up to placement. Clock tree, routing and GDS follow later.

Settings by stage
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - settings
   * - cells
     - ``flow/psch/cell_lists.py`` turns ``flow/approved_cells.txt`` into the dont-use list (every cell of the three Vt libraries that the list leaves out, and DFFHQx4 besides) and the clock buffer list (BUFx4, BUFx8 and BUFx12 in LVT from the list's clock class). The dont-use list reaches ORFS on the make command line, because the platform's own ``config.mk`` overwrites ``DONT_USE_CELLS``.
   * - synthesis
     - slang front end, flat, at the slow corner (``CORNER = WC``), Vt order LVT, RVT, SLVT so that flops, ties, taps and clock buffers are LVT, no adder map, ``SYNTH_ARGS = -noabc`` and the ABC speed script
   * - floorplan
     - the frozen core and die (``floorplan.tcl``), pins (``pins.tcl``), scan flops (``scan_flops.tcl``), macros (``macros.tcl``), taps (``taps.tcl``), grid (``pdn.tcl``)
   * - placement
     - stream port registers fixed beside their pins (``port_registers.tcl``), timing-driven global placement at a target density of 0.60 with routability-driven placement off, the port registers released (``release_registers.tcl``), port buffers, design repair, detailed placement, then ``repair_timing`` for setup and hold with a hold margin of 20 ps
   * - corners
     - ``CORNERS = slow fast`` with the SS and FF libraries of all three Vt flavours, and the typical SRAM views at both
   * - parasitics
     - ``flow/psch/setup.tcl``: the platform's layer values, resistance for M8 and M9 from the extraction rules (8.4e-3 and 8.9e-3), and clock nets at the M5 values
   * - clock tree (later)
     - ``SKIP_CTS_REPAIR_TIMING = 1``, and ``post_cts.tcl`` reads the SDC again with the tree marked as built, so that port budgets count from the mean register clock arrival, then repairs and legalizes
   * - routing
     - signals on M2 to M7 (``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER``), M8 and M9 for power only

Yosys maps every flop to DFFHQx4, which has no scan twin, unless it is kept out. With DFFHQx4 in the dont-use list, flops map to DFFHQNx1 with inverters around them. Right after the core is made, ``scan_flops.tcl`` replaces every DFFHQN by the SDFH of the same drive and Vt. SDFH has only QN as well, so the logic around the flop is unchanged and scan chains will invert. Until the chains are stitched, scan_en drives every SE pin and each flop's own QN drives its SI, so placement sees the real cells and a load on every QN like that of a stitched chain. The two reset synchronizers keep their DFFASRHQNx1 cells, which have no scan twin.

Floorplan
~~~~~~~~~

The outline is frozen with the RTL. It was sized from the netlist of the freeze, with every flop counted at the area of its scan twin, so that the core holds 52% of standard cells and macros together at 1.5 wide to 1 high, the height rounded to an even number of rows and the width to whole sites. ``floorplan.tcl`` now takes that core, 193.266 x 129.060 um (``PSCH_CORE_WIDTH`` and ``PSCH_CORE_HEIGHT`` in ``config.mk``), adds 8 rows (2.16 um) on every side for a die of 197.586 x 133.380 um (26,354 um2), and reports the starting utilization that the current netlist gives in it (message FLW-912). A later netlist therefore moves no macro or pin. The netlist of the freeze filled it to 52.1%, and the larger paced FIFO and HEAD write buffer of design review finding L12, added after the freeze, fill it to 54.1% (58,678 cells at synthesis in trial l12), 2.1 points above the 52% of the requirements. The sizing below is the derivation, shown for the netlist of run r2.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - quantity
     - value
     - derivation
   * - standard cells
     - 7,836.5 um2
     - 57,327 cells, flops as SDFH
   * - macros
     - 5,337.0 um2
     - 6 x 16.72 x 42 + 4 x 8.36 x 33.6
   * - core area
     - 25,334 um2
     - 13,173.5 / 0.52
   * - core
     - 194.94 x 130.14 um
     - square root of 25,334 x 1.5, then rows and sites, 51.9%
   * - die
     - 199.26 x 134.46 um
     - core and 2.16 um on each side
   * - corridor
     - 46.1 um
     - 130.14 less the 42 um rows at north and south
   * - north row spare width
     - 69.6 um
     - 194.94 less the 25 um column and 100.32 um of macros

The fakeram and fakeregfile macros have every signal pin on the west edge in R0 (M4), so they stand in mirrored pairs, the first of each pair in MY and the second in R0, with their pins facing a shared channel of logic, and back to back between pairs. ``macros.tcl`` finds each macro by its instance name, puts the pull queue row 25 um in from the west core edge and shares the spare width of the north row by weight: 1 for each pull queue channel (13.65 um), 1.2 for each register file channel (16.38 um, more pins), 0.4 between the two groups (5.46 um) and 0.3 left on the east side (4.10 um). The transmit queue pair stands in the middle of the south edge with a pull queue channel between. ``place_macro`` puts macro pins on the routing tracks, which can lift a north macro by a fraction of a track above the core. Such a macro is moved down in grid steps until it fits, so the north macros end 0.012 um below the core edge.

.. list-table::
   :header-rows: 1
   :widths: 36 12 26 26

   * - macro
     - orientation
     - lower left (um)
     - pins face
   * - ``u_pull_queue.u_pq0.u_macro``
     - MY
     - 27.160, 90.288
     - east, channel to PQ1
   * - ``u_pull_queue.u_pq1.u_macro``
     - R0
     - 57.530, 90.288
     - west, channel to PQ0
   * - ``u_pull_queue.u_pq2.u_macro``
     - MY
     - 74.250, 90.288
     - east, channel to PQ3
   * - ``u_pull_queue.u_pq3.u_macro``
     - R0
     - 104.621, 90.288
     - west, channel to PQ2
   * - ``u_source_table.u_head.u_macro``
     - MY
     - 126.802, 98.688
     - east, channel to TAIL
   * - ``u_source_table.u_tail.u_macro``
     - R0
     - 151.543, 98.688
     - west, channel to HEAD
   * - ``u_arbiter.u_def0.u_macro``
     - MY
     - 159.903, 98.688
     - east, channel to DEF1
   * - ``u_arbiter.u_def1.u_macro``
     - R0
     - 184.644, 98.688
     - west, channel to DEF0
   * - ``u_tx_queue.u_txq0.u_macro``
     - MY
     - 76.084, 2.160
     - east, channel to TXQ1
   * - ``u_tx_queue.u_txq1.u_macro``
     - R0
     - 106.455, 2.160
     - west, channel to TXQ0

Rows are cut 1 um around every macro (``MACRO_ROWS_HALO_X`` and ``_Y``), which is the keep-out. Each channel in front of macro pins carries a soft placement blockage at 50% density, which keeps half of it free for the hold buffers that the macro inputs need (the kit's SRAMs want about 50 ps of hold at every corner). The blockage must be soft, because detailed placement takes a hard blockage as full whatever its density.

Taps (``taps.tcl``) stand at most 25 um apart in every row, and every row segment, however short beside a macro, begins and ends with a tap, so that no cell is more than 30 um from a tap along either well.

Pins
~~~~

``flow/psch.pins`` is the pin order file. Each line places one group of pins on one edge, spread evenly between two fractions of the edge (counted from the south or the west corner), in the listed order from south to north or from west to east, alternating over the listed layers. Buses are written from bit 0, so bit 0 is at the south end of every west and east bus. ``pins.tcl`` snaps every pin to the nearest track of its layer and stops on a pin that the design lacks or one that the file leaves out.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - edge
     - span of the edge
     - layers
     - pins, from south or west
   * - west
     - 0.345 to 0.655
     - M4, M6
     - ``hdr_data[0]`` to ``hdr_data[127]``, ``hdr_valid``, ``hdr_ready`` (0.32 um apart)
   * - west
     - 0.040 to 0.310
     - M4, M6
     - ``desc_data[0]`` to ``desc_data[63]``, ``desc_valid``, ``desc_ready`` (0.55 um apart)
   * - east
     - 0.345 to 0.655
     - M4, M6
     - ``tok_data[0]`` to ``tok_data[63]``, ``tok_valid``, ``tok_ready`` (0.63 um apart)
   * - east
     - 0.040 to 0.310
     - M4, M6
     - ``txd_data[0]`` to ``txd_data[63]``, ``txd_valid``, ``txd_ready``
   * - north
     - 0.480 to 0.520
     - M5, M7
     - ``token_clk``, ``token_rst_n``
   * - south
     - 0.400 to 0.600
     - M5, M7
     - ``scan_in[0]`` to ``scan_in[8]``, ``scan_en``, ``rst_n``, ``clk``, ``scan_out[0]`` to ``scan_out[8]``

The header and token groups lie in the corridor's stretch of their edges (46.4 to 88.1 um of the 134.46 um edge, against a corridor from 44.2 to 90.3 um), so their registers sit at the pins with nothing in between. Every west and east stream port has its register beside its pin. ``port_registers.tcl`` traces the registers from each pin through buffers and inverters, or through up to two gates for ports such as valid and ready whose register has a load enable, and fixes them next to the pin just before global placement. The placer then puts their logic around them, and ``release_registers.tcl`` frees them after it so that detailed placement legalizes them. We first tried placement regions for this, but the global placer diverged with four narrow ones (GPL-0307).

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 18 50

   * - layer
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - follow-pin rails of the rows
   * - M5
     - 0.12
     - 10.8
     - core straps, joined to M2; 2.4 over each macro, joined to its M4 supply pins
   * - M6
     - 0.288
     - 10.8
     - core straps; 5.4 over each macro
   * - M7
     - 0.544
     - 21.6
     - core straps; 4.0 over each macro, so that the 8.36 um register files get a pair
   * - M8
     - 1.6
     - 21.6
     - mesh, runs over the macros
   * - M9
     - 1.6
     - 21.6
     - mesh, with the block's VDD and VSS pins

pdngen puts vias between M6 and M7 straps 34 nm apart by default, and the deck wants 45, so those connections get a cut pitch of 0.078 um. Vias between M8 and M9 get a cut pitch of 0.114 um for the same reason. The macro grid adds M5, M6 and M7 straps over every macro and connects M4 to M5, M5 to M6, M6 to M7 and M7 to the M8 mesh. Every supply net passes ``check_power_grid`` at placement, and every cell that a placement step adds gets its supply pins connected by ``connect.tcl``.

Clocking plan
~~~~~~~~~~~~~

``clk`` enters at the middle of the south edge and ``token_clk`` at the middle of the north edge. The tree will be built from BUFx4, BUFx8 and BUFx12 in LVT, all of the approved clock class (``CTS_BUF_LIST``), with clock wires estimated on M5. The tree builder characterizes every buffer that it is given, which took over 25 minutes for all 24 approved ones. There are 146 clock gates (ICGx2, RVT) from ``psch_clock_gate``, with scan_en on their test enable. The SRAM clock pins are meant to hang on the register tree rather than on a tree of their own. After the tree, ``post_cts.tcl`` reads the SDC again with ``clock_tree_built`` set, so that port budgets count from the register nearest the mean clock arrival, and repairs timing at both corners.

Constraints
~~~~~~~~~~~

``constraints/psch_func.sdc`` and ``constraints/psch_shift.sdc`` are in ps and fF and are arranged by clock and then by interface. Both name only ports and leaf pins, because sign-off reads the netlist flat.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - item
     - func
     - shift
   * - clk
     - 1250 ps, uncertainty 30 ps setup and 8 ps hold
     - 10000 ps, 30 and 8 ps
   * - token_clk
     - 2560 ps, 75 and 8 ps
     - 10000 ps, 30 and 8 ps
   * - scan_en
     - case analysis 0
     - case analysis 1
   * - derates
     - 0.95 early and 1.05 late on cells and nets, 0.90 and 1.10 on the SRAM cells
     - the same
   * - drivers and loads
     - BUFx4_ASAP7_75t_R on every input, 2 fF on west and scan outputs, 10 fF on east outputs
     - the same
   * - west streams (clk)
     - inputs and ready 500 ps, minimum 0
     - 3000 ps, minimum 0
   * - east streams (clk)
     - outputs and ready 625 ps, minimum 0
     - 3000 ps, minimum 0
   * - scan chains 0 to 7 and scan_en (clk)
     - 375 ps
     - 3000 ps
   * - scan chain 8 (token_clk)
     - 768 ps
     - 3000 ps

Every port delay is given with ``at_mean_arrival`` from the sign-off Tcl library, which names the clock before the tree and adds the reference pin of the register nearest the mean arrival once the tree is built. There are no clock groups. The exceptions are the same in both modes, each with its reason above it in the file.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - exception
     - reason
   * - ``set_max_delay 1250 -ignore_clock_latency -from rst_n``, ``set_false_path -hold -from rst_n``
     - rst_n is asynchronous at its pin and released through a two-stage synchronizer, so it is bounded by one core period instead of timed to a clock. Its input delay of 0 only gives the port a clock.
   * - the same for ``token_rst_n``
     - token_rst_n is asynchronous too and reaches synchronizers in both domains.
   * - ``set_max_delay 1250 -ignore_clock_latency -from token_clk -to clk``, ``set_false_path -hold`` likewise
     - the only paths between the clocks are the Gray tick counter into its synchronizers. Its bits must land within one core period of each other, and the clocks are asynchronous.

The longest bound, 1.25 ns, is the specification's ``max_delay_ns``.

Checks
~~~~~~

``scripts/check_floorplan.tcl`` holds a placed database and the flow settings to the floorplan. It fails on a die or core other than the frozen outline, on a starting utilization below 51% or a placed one outside 51% to 62%, on a row inside a macro keep-out or a macro without its channel blockage, on a pin off its side or outside M2 to M7, on a bus whose bits do not rise from the south, on a stream port whose register is more than 20 um (Manhattan, pin to cell centre) from its pin, on a macro that is turned, loose or off its core edge, and on routing layers other than M2 to M7 in ``flow/psch/config.mk``. Scan chains are not stitched yet, so no chain is checked. ``make -C flow check-floorplan-case`` turns PQ1 by 180 degrees in a copy of the placed database (``tests/cases/rotated_macro.tcl``), widens the die of another copy by one site (``tests/cases/wider_die.tcl``), removes one standard cell in six from a copy of the floorplan database (``tests/cases/emptier_floorplan.tcl``), and passes only if the check fails on all three.

``flow/psch/ci_checks.tcl`` reads each mode's SDC on the placed database and fails on any query that matches nothing, on any item of ``check_setup`` in func mode (unconstrained endpoints, unclocked registers, ports without delays, loops), on a macro that is loose, outside the core, off the manufacturing grid, rotated or overlapping, and on an unconnected supply pin or supply net. In shift mode OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so the registers behind every gate look unclocked. Sign-off times them, and the flow checks endpoints in func only.

Make targets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target (in ``flow/``)
     - what it does
   * - ``synth``, ``floorplan``, ``place``
     - the ORFS stages, with a database per step under ``build/flow/results/asap7/psch/VARIANT``
   * - ``repair``
     - setup and hold repair at both corners after detailed placement (``3_6_place_repair_timing.odb``)
   * - ``ci``
     - synthesis through global placement, then ``ci-checks`` on ``3_3_place_gp.odb``. CI judges constraints, legality, supplies and the floorplan, not timing, so its global placement is not timing-driven (1.5 to 4 minutes instead of 15 to 20, and 23 minutes for the whole target in run ci2).
   * - ``ci-checks``
     - both modes' constraint checks, the floorplan check and ``signoff run signoff/psch.toml --early`` on ``PLACED``
   * - ``check-floorplan``, ``check-floorplan-case``
     - the floorplan check, and its failing case
   * - ``paths``
     - the worst setup path into each unit (``flow/psch/unit_paths.tcl``)
   * - ``congestion``, ``picture``
     - global route of ``PLACED`` for its congestion only, and a picture of ``PLACED`` with every cell coloured by unit (a gate takes the unit of the nearest register or SRAM that it feeds) and a legend of unit areas and of what stays grey

``VARIANT=NAME`` selects the build folder and ``RTL_COMMIT=HASH`` takes the RTL of one commit, so that edits that land in ``rtl/`` meanwhile don't restart a run.

Results
~~~~~~~

These figures are from run r2 (``runs/flow_r2.rst``), on the RTL of commit 8862379, at placement with ideal clocks, estimated wires and the typical-only SRAM views, so they are estimates. The clock tree, routing and everything after were not run.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - r2
   * - cells after synthesis
     - 57,337, of them 8,364 flops and 146 clock gates
   * - logic cells placed
     - 54,717 (7,699 um2), 2,875 buffers, SLVT 15.5%
   * - taps and end caps
     - 4,325
   * - utilization, floorplan and placed
     - 51.9% and 51.4%
   * - setup WNS and TNS at SS, both corners loaded
     - +29.6 ps and 0
   * - hold after repair at FF
     - 43 endpoints mended with 78 buffers, WNS 0.0 ps
   * - global route
     - no overflow, 19.3% of resources, 484,158 um
   * - farthest stream port register from its pin
     - 10.0 um
   * - run time on 8 threads
     - synthesis 9.8 min, floorplan 5.3 min, placement 24.5 min (global placement 15.7), repair 3.3 min

Global placement takes most of the time, nearly all of it in the timing-driven repair inside the placer.

The worst setup path into each unit, from ``make -C flow paths``:

.. list-table::
   :header-rows: 1
   :widths: 18 12 18 52

   * - unit
     - slack (ps)
     - worst path from
     - endpoint
   * - ``u_pull_queue``
     - 29.6
     - ``u_source_table``
     - PQ2 address, from the HEAD read through the (16,11) decode and head forwarding
   * - ``u_source_table``
     - 64.5
     - ``u_pull_queue``
     - a HEAD write buffer field, from the G4 commit
   * - ``u_arbiter``
     - 80.8
     - ``u_pull_queue``
     - a DEF0 write buffer field, from the G4 commit
   * - ``u_tx_queue``
     - 131.3
     - ``u_ingress``
     - the TXQ read address
   * - ports
     - 141.4
     - ``u_core_reset``
     - ``tok_valid``
   * - ``u_registers``
     - 175.6
     - ``u_ingress``
     - the response value
   * - ``u_pacer``
     - 325.9
     - ``u_registers``
     - the bucket cap threshold
   * - ``u_ingress``
     - 403.7
     - ports
     - ``hdr_ready``'s register
   * - ``u_token_out``
     - 437.9
     - ``u_token_out``
     - a token output register

.. figure:: implementation_r2.png

   Placement of run r2. Flops are coloured by unit (pull queue green, source table yellow, arbiter blue, ingress red, token output purple, transmit queue cyan, registers magenta, pacer orange), other cells grey, macros dark grey.
