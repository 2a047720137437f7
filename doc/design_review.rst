Design review
=============

The plan was reviewed before any design work by working concrete cases through it, and again after the list engine and the release rules changed. Each row gives a failing case that was shown, the fix now in the specification, and the test or run that covers it. The tests are those of the verification plan.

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
