Design review
=============

The plan was reviewed before any design work by working concrete cases through it, again after the list engine and the release rules changed, once more on the signed-off design of run r5 (rows L1 to L11), after the closing run r6 (row L12), on the stream rates in sustained traffic and the flow's reasons for two settings (rows L13 to L17), on a header order that repeats over the sources and the LFSR that mends it (rows L18 to L21), on the two-slot refill of the pull queue and the larger HEAD write buffer (rows L22 to L25), and on a fill after grants freed one bank's entries (row L26), reading its interface, RTL, constraints and run records for faults at limits, on errors and at mode changes. Each row gives a failing case that was shown, the fix now in the specification, and the test or run that covers it. The tests are those of the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - Two headers for an idle source in consecutive cycles both started a new list, so the second leaked a slot. An enqueue one or two cycles before the grant that emptied its list wrote into a freed slot.
     - serious
     - I1 always takes two slots, and E2 decides from ``active[s]`` in its own cycle and returns the unused slot.
     - bench, back-to-back headers for a new source and enqueues one and two cycles after an emptying grant, with a slot count at the end (``+test=lists``). Murphi pipeline model (``make model``).
   * - R2
     - Holding a source busy from G0 to G4 gave it 160 M tokens/s, and one token a cycle needed five active sources.
     - serious
     - Head and deficit are forwarded from the older grant, so a source is granted every second cycle and two sources give one token a cycle. One cycle would need a loop of about 1,000 ps, so a single source of frames under 105 bytes stays below line rate as a stated limit.
     - bench, token rate with one, two and many active sources (``+test=rates``). Murphi pipeline model with back-to-back grants of one source (``make model``).
   * - R3
     - A pull and a descriptor of an empty class in one cycle left the descriptor unsent or out of order. With ``txd_ready`` low, descriptors were dropped at a full txd FIFO.
     - serious
     - Each class counts stored descriptors and waiting pulls, and the release engine reads only for a class with both above zero and only while the txd FIFO has room for every read in flight.
     - bench, same-cycle pull and descriptor for an empty class, and ``txd_ready`` held low under pulls with every descriptor checked (``+test=transmit``)
   * - R4
     - A burst of trimmed headers under pacing filled a 16-entry repull FIFO within a few dozen cycles and lost repulls.
     - serious
     - The repull list lives in the pull queue and is served first. Its path has one PQ read and takes 8 cycles against the limit of 10.
     - bench, incast of several hundred trimmed headers under pacing with every repull checked, and the latency run (``+test=control``)
   * - R5
     - With ``tok_ready`` low, responses and repulls were accepted with nowhere to go.
     - serious
     - ``hdr_ready`` counts every header inside the block against the free slots, the write queues and the response buffer.
     - bench, configuration reads with ``tok_ready`` low for long stretches (``+test=control``)
   * - R6
     - A double error in a PQ entry gave a wrong next slot, which freed another list's tail or walked another list. A bad HEAD or TAIL did the same.
     - serious
     - Every value is decoded before use. A double error abandons the commit, frees nothing, drops the list and sends an error token. A bad deficit reads as 0, a bad quantum as 256, and a bad descriptor leaves poisoned.
     - bench, single and double errors injected through the macro models into each of the six memories, with the block live afterwards (``+test=errors``)
   * - R7
     - After power-up or scan, unwritten TAIL words raised false double errors on first packets and unknown values in four-state simulation.
     - serious
     - HEAD, TAIL, DEF0 and DEF1 are swept in 128 cycles after the core reset, and an error counts only for a value used and not forwarded.
     - four-state Icarus run from reset. Bench, first packets of many new sources straight after reset with no error counted (``+test=reset``).
   * - R8
     - The core could not see a token-domain reset, so a count cleared from 1101 to 0000 was credited as 15 ticks.
     - minor
     - ``token_rst_n`` is synchronized into ``clk``, and ticks are ignored while it is seen and for three cycles after.
     - bench, ``token_rst_n`` alone in mid-traffic with the bucket checked (``+test=reset``)
   * - R9
     - At 640 sources one pull each, with its spare tail slot, needs 1,280 of 1,024 entries.
     - serious
     - ``NUM_SOURCES`` is 384 to 512, and the capacity is stated as 1,024 less one for each non-empty list.
     - bench, all 512 sources filled until ``hdr_ready`` falls, then drained with no slot lost (``+test=lists``)
   * - R10
     - A fixed split of 64 descriptors a class held ``desc_ready`` low for one busy class with 448 entries free.
     - serious
     - Each class is a ring of programmable base and size, half in each bank, and one class can have all 512.
     - bench, 512 descriptors in one class, and a resize while empty (``+test=transmit``)
   * - R11
     - The budget took 60 ps for the flops and 350 ps for the (64,57) decode, but the approved scan flop needs about 105 ps at SS and the decode about 425 ps.
     - minor
     - The budget uses 105 ps and 425 ps.
     - placed timing at the slow corner, run r2: setup slack +29.6 ps (estimate)
   * - R12
     - Half of the ``hdr_*`` pins faced PQ0, so their input registers sat up to 42 um away, and the ``tok_*`` pins faced DEF1.
     - minor
     - ``hdr_*`` and ``tok_*`` sit in the corridor's stretch of each edge, and the PQ row starts about 25 um in from the west edge.
     - floorplan check (``scripts/check_floorplan.tcl``) in CI, passing on run r2 with every stream port register within 10 um of its pin
   * - S1
     - An idle source got pulls in A and then B while HEAD[s] = A waited in the head write queue. The grant sent and freed A and wrote HEAD[s] = B, and then the queued write of A landed over it. The next grant sent A again and freed it twice.
     - serious
     - A grant commit that dequeues cancels every queued head write of its source.
     - bench, two pulls for an idle source while grant commits hold the head write queue (``+test=lists``). Murphi pipeline model (``make model``).
   * - S2
     - Grants of one source three or four cycles apart were neither squashed nor forwarded, because only G2 was compared. The younger grant used the old head, sent a duplicate token and freed slots again.
     - serious
     - Each commit compares its source with every younger grant in G0 to G3. All matches are squashed if the list emptied, and otherwise each gets the new head and deficit.
     - bench, one source among two and three others so that its grants fall three and four cycles apart (``+test=rates``). Murphi pipeline model (``make model``).
   * - S3
     - ``hdr_ready`` left out the headers in E1 and E2, so a PQ write queue could overflow and lose pulls, and later grants followed stale next slots.
     - serious
     - ``hdr_ready`` counts E1, E2 and the arriving header, and each write queue has eight entries, so bank conflicts alone never lower ready at one header a cycle.
     - bench, a header every cycle into one PQ bank while grants read it, with every pull checked (``+test=lists``)
   * - S4
     - Serving the class of the newest pull first starved another ready class for ever when one class always had the newest pull.
     - serious
     - Ready classes are served in round-robin order.
     - bench, one class always newest while another waits, with the wait bounded (``+test=transmit``)
   * - S5
     - With one pull a visit, a 64-byte source got 1/64 of a 4,096-byte source's bytes, and a quantum small enough to even them out left a lone 4,096-byte source at half the line rate.
     - serious
     - Scheduling runs in rounds. The quantum is added once a round, a source stays eligible until its deficit is below its next pull's cost, and a commit that ends a round squashes that source's younger grants.
     - bench, 64-byte and 4,096-byte sources backlogged with byte shares measured, and a lone 4,096-byte source at line rate (``+test=fairness``). Murphi pipeline model (``make model``).
   * - L1
     - A source whose list emptied got D = min(Q, ``DEFICIT_LIMIT``) back and stayed eligible. Two sources that each keep one pull and refill in turn were never done, so no round ended and backlogged sources that were done waited without bound (10,000 cycles in the bench window on the RTL of 399ede3).
     - serious
     - A commit that empties its list ends the source's round (done bit), and the source restarts with D = min(Q, ``DEFICIT_LIMIT``). The interface states the wait bound W. Keeping D at the emptying instead was tried: it passed W but let a refilling source take a full quantum each round and dropped the lone-source and one-source repull rates by 1 per 1,000.
     - bench, three sources emptying and refilling against four backlogged sources for 10,000 cycles, with W and byte shares checked (``+test=rounds``). Both Murphi models (``make model``).
   * - L2
     - A pull of length 0 cost 0, so a backlog of them was always sent and never done and held the round open alone.
     - serious
     - Every pull costs at least one unit, c = max(1, ceil(length / 16)).
     - bench, a growing zero-length backlog against two sources of 4,096-byte pulls, with W and 256 zero-length pulls a round checked (``+test=rounds``)
   * - L3
     - ``BURST_LIMIT`` or ``TICK_CREDIT`` of 0 was accepted. Paced tokens stopped, the pull queue filled, ``hdr_ready`` fell, and the configuration packet that would undo it could never get in. A quantum of 0 or a ``DEFICIT_LIMIT`` below a pull's cost did the same through one source's list.
     - serious
     - Writes of ``BURST_LIMIT`` or ``TICK_CREDIT`` of 0, a quantum of 0 or above ``DEFICIT_LIMIT`` - 1,023, and a ``DEFICIT_LIMIT`` below 1,024 are refused with the error bit and leave the register unchanged.
     - bench, each such write refused, then paced traffic and a read go on (``+test=limits``), and refused writes among the random runs' traffic (``+test=random``)
   * - L4
     - With ``token_rst_n`` held low for 10 us and pacing on, the bucket emptied after about 100 tokens, the pull queue filled and every stream stopped, against the interface's rule that a token reset alone stops no stream.
     - serious
     - Documents corrected: the interface states the bound on tokens after the fall (105 of 64 bytes at the reset values), that headers then stop once the pull queue is full, that nothing is lost, and when ticks count again. With pacing off a token reset stops no stream. The RTL already behaved so.
     - bench, a 10 us token reset in mid-traffic with the bound, the order and the recovery checked, and a short one with pacing off (``+test=token_reset``)
   * - L5
     - With ``DEFICIT_LIMIT`` at 2,047 and 16,383-byte pulls, the refill's ceiling discarded carry-over: quanta of 2,047 and 1,024 gave shares of 1 to 1.
     - serious
     - The quantum in force is min(Q, ``DEFICIT_LIMIT`` - 1,023) and a larger quantum is refused, so a refill never passes the ceiling and shares follow the quanta exactly. The interface states the condition.
     - bench, two sources of 16,383-byte pulls at quanta 1,024 and 512 with shares of 2 to 1, and the write of 2,047 refused (``+test=limits``)
   * - L6
     - A lowered ``DEFICIT_LIMIT`` left larger deficits in force, so a source sent about 32 KB more before the new ceiling applied.
     - minor
     - Under the round rule of row L13 every deficit written is at most 1,024, so D stays within every ``DEFICIT_LIMIT`` and G3 needs no clamp (assertion ``deficit_within_limit``).
     - bench, the limit lowered from 2,047 to 1,100 under a waiting source, which then spends at most 1,108 units, and shares under the lowered limit (``+test=limits``)
   * - L7
     - ``scan_en`` was held by case analysis in both sign-off modes, so its tree to the SE pins of 8,236 scan flops and the 146 clock gates' test enables was timed nowhere. A late SE pin fails a pattern at the change between shift and capture.
     - serious
     - The shift mode leaves ``scan_en`` free with its 30% budget against ``clk`` at the 10 ns shift period. The functional mode keeps it at 0.
     - sign-off's timing checks on r5-eco's files with the new shift SDC (``runs/signoff_l7_scan_en.rst``: worst SE hold +15.6 ps at FF), and the closing run r6-eco, whose shift mode reads SE hold of at least +12.7 ps at FF on a flop and +103.3 ps on a clock gate, and SE setup of at least +6,280 ps at SS
   * - L8
     - Hold at FF was +5.43 ps in r5-eco, while a chip's flat timing can read hold inside a block 4 to 6 ps worse than the block alone.
     - serious
     - The ECO repairs hold to a margin of 10 ps. That is 6 ps plus the larger gap by which its own estimate read above sign-off's figure (0.1 ps on r5, 2.9 ps on r6), rounded up, and 1 ps because that gap has varied so much. A margin of 7 ps was tried first. The margin is only as good as the estimate: on r7 ``global_route`` in the repair session had deleted every net's parasitics, so the repair timed the layout with no wire load. The repair now reads the extraction again after it, and stops unless its timer agrees with the extraction before the ECO within 0.1 ps.
     - the ECO of r5 with a margin of 7 ps, +7.30 ps at FF (``runs/eco_l8.rst``). The closing run r6-eco, also at 7 ps, read +4.2 ps at FF at one pull queue SRAM data input after the ECO's estimate of +7.1 ps, With the margin of 10 ps and the agreement check, r8-eco reads +8.2 ps at FF in both modes at sign-off (its ECO estimated +10.0 ps, and routing took 1.8 ps back), (``runs/signoff_r8_eco.rst``). The agreement check has its planted case (``make -C flow eco-check-case``, ``runs/make_signoff.rst``). r9-eco read +2.77 ps at FF at a TAIL data input, which the ECO's repair read at +11.0 ps because after its hold repair it timed the launching net, which the patch leaves as it was, from its global route. The ECO now runs up to two rounds on its routed and extracted result while hold is below 6.2 ps or setup below 0.1 ps, each putting a buffer ahead of every endpoint below the hold margin (4504b7d, f369e57). r10-eco reads +10.03 ps at FF in both modes at sign-off, after one round that its setup of -2.8 ps called for (``runs/make_signoff.rst``).
   * - L9
     - The scan chains ran in strips across the branches of 146 clock gates whose clocks arrive up to about 85 ps apart, so hold repair after the tree added 4,325 buffers in r5, most of them on scan inputs.
     - serious
     - Each column's flops are stitched in runs of one clock gate, so a chain changes clock group about 310 times instead of about 3,100. The far leaf buffers of the pool-entry clocks come from bit-sliced placement around the pull queue macros, and the split after the tree stays.
     - clock tree on r5's floorplan, 1,593 hold buffers against 4,412 with the old order (``runs/flow_l9_scan_groups.rst``), and 1,962 in the closing run r6 against 4,325 in r5. Scan shift simulation, which fails on every swap or cut in a chain (``scripts/scan_shift.sh``)
   * - L10
     - The ECO's detailed route can stop on DRT-1231 (a pin without an access point) on nets that it did not touch, and its retry had a fixed count and no plain failure.
     - minor
     - The route restarts at most ``ECO_ROUTE_RETRIES`` times after destroying the wires of the named cells' nets, and fails naming the cells when no restart is left.
     - the ECO of r5 with the new settings, which met DRT-1231 once and went on after one restart (``runs/eco_l8.rst``). The closing run's ECO routed clean in four passes without a restart.
   * - L11
     - The layout picture coloured cells by unit without a legend, and most of it read as grey.
     - minor
     - The picture carries a legend of the units with their cell area, and says what stays grey (clock tree, ``scan_en`` tree, port logic).
     - picture of the closing run (``runs/psch_r6_eco_final.png``)
   * - L12
     - Found by the closing run r6: the stream rate was 990 per 1,000 against the specification's 1,000. A round change leaves about ten grant slots empty, since the last eligible sources are granted only every second cycle and an emptying commit kills their younger grants, and the eight-entry paced FIFO could not cover the gap. The header stream lost cycles while bursts of new lists and commits to scattered words held the HEAD write buffer at its busy mark. Quanta capped at 1,024 (L5) and the done bit at an emptying (L1) put more round changes into the window.
     - serious
     - The paced FIFO has 16 entries and the HEAD write buffer twelve, busy from nine. The FIFO carries the token stream through a round change only when it was filled beforehand, which sustained traffic does not do (rows L13 and L15).
     - bench, the lists run's bound on granted pulls held with ``tok_ready`` low (``+test=lists``), and the workload run as measured since row L15
   * - L13
     - In sustained traffic with pacing off the token stream fell below one a cycle. Two sources at the reset quantum with 400 pulls of 64 bytes each sent tokens in runs of 128 with 7-cycle gaps, 0.950 a cycle. 128 sources under a header and a descriptor every cycle gave 982 to 999 tokens per 1,000 cycles. At a round end the last eligible sources were granted every second cycle, an emptying or done commit killed their younger grants, and the new round's first commit came four stages after the round change.
     - serious
     - Rounds overlap. A grant whose deficit is short refills and sends in one visit and ends the source's round. In a slot that no eligible source can use, a done source is granted for its next round (``done_next`` per source). G0 passes over sources with a grant in G2 to G4 while another can be taken, and since babf971 it chooses a source with a grant in flight among the three picks in G2 to G4, which carry their own copy of the source's round bits, instead of a second search over all sources (the same picks, 3,452 cells fewer). The interface's deficit table and round rules state it, with the one-source rate, latencies, shares and the wait bound unchanged.
     - bench, two backlogged sources with a token in every cycle (``+test=rates``: 1,000 per 1,000, no gap at a round change, against 955 and 7 cycles before), and 128 sources in windows of 1,000 cycles (``+test=sustained``: 1,000 in every window, seeds 1 to 16 and 18 to 100; seed 17 loses 6 cycles of both streams while the HEAD write buffer is busy, a limit of the integration notes). Murphi pipeline model with the new round rule (``make model``). The RTL of babf971 gives the same G1 picks and token transfers, cycle for cycle, as the RTL before it on 99 bench runs, and its assertions hold each pick's round bits equal to the source's (``runs/bench_sustained.rst``).
   * - L14
     - With a data header into active lists in every cycle and grants reading the pull queue at one a cycle, ``hdr_ready`` fell in up to 5 cycles of 1,000. Entries waiting behind grant reads of their bank took the write pool to 5 or 6 of its 8 entries, while ``enq_ready`` wanted at most 4.
     - serious
     - The write pool has twelve entries and ``enq_ready`` allows up to eight, which still leaves one for each of the four enqueues on their way.
     - bench, headers into lists kept in one bank with 16 grant reads in a row, ``hdr_ready`` high in every window (``+test=sustained``, 165 cycles low before)
   * - L15
     - The stream-rate goal was measured while the paced FIFO drained a preload made with the east readies low, which carried the token stream through round changes that sustained traffic leaves open.
     - serious
     - The workload run builds its backlog with the east readies high and counts three windows of 1,000 cycles of sustained traffic, and the goal is the least of the twelve counts.
     - bench, ``+test=workload`` (``stream_rate_permille`` 990 on the RTL before L13 and L14, 1,000 after)
   * - L16
     - The flow SDC cut every path from ``scan_en`` to ``token_clk`` because every mode held ``scan_en`` constant, and the ECO built the ``scan_en`` tree by place alone for the same reason. The shift mode times ``scan_en`` with its 30% budget into the ``token_clk`` chain and every clock gate's test enable, so placement and repair never saw paths that sign-off times, and nothing in the flow kept their shift-mode hold.
     - minor
     - The flow SDC times ``scan_en`` against ``token_clk`` with 768 ps, the 30% of ``scan_in[8]``, which leaves 1,717 ps against 6,970 ps in shift, and cuts only the launches from the other clock through the port. The ECO reads the shift SDC after its repair and buffers any SE pin below its hold margin, failing plainly if one is left.
     - CI flow checks (``ci-check-func``, ``ci-check-shift``); the closing run's ECO and its sign-off in shift mode
   * - L17
     - ``setup.tcl`` estimated clock wires on M5, while the flow let the router take clock nets from M4 (0.189 against 0.172 fF/um), so every clock estimate before extraction was light where the router used M4.
     - minor
     - ``MIN_CLK_ROUTING_LAYER`` is M5, which the global router applies to the clock nets above the leaves. Leaf nets, which reach register clock pins, stay on the signal layers and are estimated on M5 until global routing.
     - floorplan check of the setting and of the database's clock layer range, with a planted database on M4 (``make -C flow check-floorplan-case``); the closing run
   * - L18
     - With pacing off and ``tok_ready`` high, data headers that repeat over the sources in quarters (the (4j + g)-th for source 32g + j) kept every list in one PQ bank, since each enqueue took its slots starting at the next bank in turn. Grants in index order read one bank for 32 cycles in a row, a quarter of the entries waited for it, and the write pool passed its ready mark: ``hdr_ready`` fell in up to 46 cycles of 1,000, and at 256 sources 878 headers were taken in a window.
     - serious
     - Each enqueue starts at a bank from two fresh bits of a 16-bit LFSR, so the banks of a list's pulls do not follow the header order. An order built from the LFSR's own sequence still keeps lists in one bank, and the interface forbids no order, so that case is open and stands in ``signoff/pending`` (row L25).
     - bench, the order at 128 and 256 sources with 1,000 headers and 1,000 tokens in every window (``+test=sustained``, 989 and 878 headers before)
   * - L19
     - The bank LFSR of c080ad4 is a 16-bit bank with a common load enable outside a clock gate, against the clock gating rule, and its all-zero state, reached by an upset or a scan load without the core reset, stopped the sequence. A copy reset to zero failed six of the twelve bench runs (the workload backlog stopped at 520 pulls).
     - minor
     - The LFSR sits behind its own clock gate with ``rst`` in the enable, and its feedback also flips while bits 14:0 are zero, so all 65,536 states lie in one cycle.
     - bench, all twelve runs on the RTL of 89ea3f3; run r13
   * - L20
     - With slot banks drawn at random the four banks fill unevenly, so within about 40 entries of a full pull queue the free entries can lie mostly in one bank, which hands out one a cycle. Runs of 100,000 cycles that held the queue that full lost 3 to 7 header cycles, none with slots taken in turn.
     - minor
     - Each bank's prefetch queue holds four slots and takes the lowest free even word and the lowest free odd word while it holds two or fewer, so one bank alone supplies the two slots of an enqueue in every cycle while it has free words of both kinds.
     - bench, the pull queue held 40 and 32 entries short of full for 20,000 cycles each with ``hdr_ready`` high throughout (``+test=fill``), against 5 cycles low at each mark with the single refill
   * - L21
     - Only bits 1:0 of the LFSR at the first enqueue after a reset are seen by a test, so copies with reset value ace4, without tap 10 or with one shift an enqueue pass every bench run.
     - minor
     - The bench checks the specified bank sequence.
     - bench, ``+test=errors``
   * - L22
     - The first two-slot refill followed the count left after the take, so the candidate choice and the take lay in series with the 256-bit free bitmap update and the sum behind ``enq_ready``. In a unit mapping without repair the path into the bitmap grew by about 470 ps, against a path that the flow had closed with -5.87 ps to spare before the ECO.
     - serious
     - The refill follows the registered count, with queues of four slots. The second search, over the highest free word, also cost 3,895 cells at synthesis and pushed the placed utilization over our 62% bound (run r15), so the two searches now cover the even and the odd words, each over half the bank.
     - run r15
   * - L23
     - The interface said that near a full pull queue ``hdr_ready`` can fall while the free entries lie in one bank. With the two-slot refill it falls only within a few entries of full, because a slot given back by a grant or an append can be taken again two cycles later.
     - minor
     - The interface gives the new reason.
     - none beyond the capacity checks of ``+test=lists``
   * - L24
     - With data headers in reverse index order over lists of one pull, the HEAD write buffer wrote the last new list's lone field every cycle while full words of commits waited, and bursts of new lists beside commits to scattered words outran its one write a cycle (968 headers and 964 tokens per 1,000 cycles at 256 sources, and 6 cycles lost in one window of ``+test=sustained +seed=17``).
     - serious
     - The last new list's entry is held like the last commit's, and the buffer has 14 entries, busy from 11, which the count bound of the list engine gives exactly.
     - bench, reverse order at 256 and 384 sources with 1,000 headers and 1,000 tokens in every window (``+test=sustained``); seeds 1 to 40 of ``+test=sustained``
   * - L25
     - An order built from the bank LFSR's sequence (the k-th header for a source of quarter (r_k + 1) mod 4) keeps each list's pulls in one bank, so the grants read one bank for a quarter of the sources in a row while a quarter of the writes wait for it, and the write pool passes its mark. In the least window of 1,000 cycles 872 headers are taken at 128 sources, 742 at 256 and 575 at 384.
     - serious
     - None yet. A list's next entry goes into the spare tail slot that the previous enqueue chose, so the bank of every write is fixed before the order of reads is known, and both can be steered by the header order. A mend needs the entry's bank chosen when it is written, with the link held outside the entry, which changes the list engine. The miss stands in ``signoff/pending`` with its figures.
     - ``make rates`` (``+test=bank_order``), which fails
   * - L26
     - A fill after grants freed the entries of one bank: with sources 0 to 31 backlogged in PQ0 and the other banks full, 200 tokens free PQ0 entries, and a second fill of random sources of 0 to 31 lowers ``hdr_ready`` in every second cycle, 34 to 71 pulls short of full. Each append returns A two cycles later, the search for its kind finds it again, and the B words use up the other kind, so PQ0 holds only odd free words and refills one slot a cycle. L23's reason was therefore not the whole story.
     - serious
     - In a bank whose free words are all of one kind, the search of the empty kind runs over the other kind reversed and finds its highest free word, which the bank takes as its second slot, so the prefetch queues keep two slots a cycle while any bank holds two free words or two banks hold one. A search shared by the four banks was tried first, and run r19 showed it too slow and too long in wire.
     - bench, the freed-bank phase of ``+test=fill`` in six draws; runs r19 and r21

The same reading found two slips in the documents, both mended: the specification's lower bound of the bucket left out two of the three charges that can follow one positive reading (it is -49,913 bytes, within the 21-bit bucket), and the list engine's note still said that source 511 reports as 4,095, which the 12-bit error source no longer does.
