Verification
============

The top-level testbench ``psch_tb`` (``tb/psch_tb.sv``) checks the block at its ports against the interface document, with a reference model (``tb/psch_reference.sv``) as its scoreboard. It instantiates ``psch`` as ``dut`` with its default ``NUM_SOURCES`` of 384, drives ``clk`` at the period given by ``+period_ns`` (1.25 ns in every run) and ``token_clk`` at 2.56 ns, and selects one test with ``+test=NAME`` and, where it matters, ``+seed=N``. The bench seeds its random stimulus from ``+seed`` alone, so ``+verilator+seed`` leaves the stimulus as it is (``lists`` and ``random`` gave the same cycles and output for Verilator seeds 1, 7 and 123,456). It looks at nothing inside the design. Faults reach the memories only through the macro models and ``psch_fault_pkg``.

``scripts/run_bench.sh`` builds the bench with Verilator (``--binary --timing --assert``, three build threads) and runs every run below, or the plusargs it is given, with its logs in ``build/verif/bench``. It exits nonzero when a run fails. The RTL's concurrent assertions are compiled in, so a failed assertion stops its run and fails it. ``BENCH_BUILD`` moves the build folder and ``BENCH_RTL`` runs the bench on a copy of the RTL, such as one with a mutant applied.

The sign-off's own bench check builds without ``--assert``. Verilator 5.046 compiles concurrent assertions in without it as well (seen in a small test of its own), so those runs should stop on a failed assertion too, but we have not checked that on the sign-off's build.

Testbench
---------

The bench samples all four streams at each rising edge of ``clk`` and drives its inputs at the falling edge, so neither side races the other. Headers and descriptors wait in queues and are presented with valid held and data steady until the transfer, with optional random gaps. ``tok_ready`` and ``txd_ready`` follow a random stall rate or are held low for stretches. Bits that the formats leave unnamed, and the data of every input while its valid is low, carry random values, as does ``scan_in``.

Every transfer goes to the reference model, which keeps these expectations:

- a queue of pulls for each source, in the order of its data headers, and one queue of repulls in the order of the trimmed headers,
- the outstanding configuration requests in order, with the response that each must get, computed from a register model in request order, which refuses the writes that the register rules refuse (``BURST_LIMIT`` 0, ``TICK_CREDIT`` 0, ``QUANTUM_DATA`` 0 or above ``DEFICIT_LIMIT`` - 1,023, ``DEFICIT_LIMIT`` below 1,024, judged on the register field, and ``CLASS_HALF`` of 0 or above 256, judged on the whole write, or a ``CLASS_BASE`` or ``CLASS_HALF`` write while its class holds descriptors),
- for each class the posted descriptors in order and the count of waiting pulls, saturating at 1,023,
- the error tokens that an injection must produce, and the poisoned descriptors it may produce,
- every counter, and an upper bound on the pacing bucket.

A pull token must match the head of its source's queue in length, psn and class, a repull token the head of the repull queue, and a response the oldest request in tag, address, write bit, error bit and data. A transmit descriptor must match the head of its class, and its class must have a waiting pull. Unused bits of every token and transmit descriptor must be zero. An output held valid without ready must keep its data until taken. At the end of each test the bench drains the block with both east ports ready, checks that every expectation was met, reads back ``WAITING``, ``STORED`` and every counter while the block is idle and compares them exactly, and reads every static register.

Where the interface leaves the order free, the bench checks only the rules that it states:

- A repull may be passed by at most 24 pull tokens, plus two for each repull ahead of it, between its trimmed header's transfer and its own token. This covers the token FIFO, the grant pipeline and the header's own path to the repull list.
- A class that has a stored descriptor and a waiting pull may see at most 40 descriptors of other classes leave before one of its own.

Register values that change with traffic (``WAITING``, ``STORED`` and the counters) are checked for range while traffic flows and exactly once it has stopped. The interface does not say whether a write to a read-only register sets the error bit, so either is accepted, but the data must be the unchanged value.

Pacing bound
~~~~~~~~~~~~

The model keeps a bound B' on the bucket. It adds ``TICK_CREDIT`` at every ``token_clk`` edge while both resets are high, up to ``BURST_LIMIT``, starts from 0 when ``rst_n`` rises, and takes length + ``OVERHEAD`` for each paced token in the first cycle it is shown on the east port, because the block holds a shown token until its transfer. The block credits each tick later than the bench, so B' is below the true bucket only by charges that have not yet reached it. A paced token shown while B' + 2 x ``TICK_CREDIT`` is not above zero passes only as one of the two tokens that may follow a passing one on the same reading, which holds when it can have left the pacer within two cycles after the passing one was shown. A token shown right after a transfer may have waited in the skid register, so it can have left as early as the cycle its predecessor was first shown, and otherwise one cycle before it is shown. Any other such token left with the bucket empty. The two ticks cover a count that the core may take just before its baseline after a core reset. Phantom ticks after a token reset, or credit during one, would show up here. For 64 cycles after a write to ``CONTROL`` or a pacer field that is taken, the bound uses the larger credit and limit and charges nothing. A refused write changes nothing, so it leaves the bound as it is.

With ``BURST_LIMIT`` 8, ``TICK_CREDIT`` 128 and a charge of 84 bytes for each 64-byte token, a tick lifts any bucket above -120 bytes straight to 8. The bucket is positive again one tick after one token, and two or three ticks after two or three tokens that left on one reading, so a backlog gets about one token a tick. Credit that reaches the bucket several ticks at once is cut by the cap, so a tick count that stalls and catches up lowers that rate, and a limit that is held wrongly as 0 stops paced tokens altogether. The ``control`` run holds the rate to 900 tokens per 1,000 ticks.

In the long token reset of ``reset`` the paced tokens may spend what B' + 2 x ``TICK_CREDIT`` covers 40 cycles after the fall, plus two, because the bench cannot tell how much of the bucket the backlog has spent by then. On the RTL of commit 64ee6c4 no paced token left from then on with seeds 1 to 5 (``+test=reset``, 2026-12-27), against 38 to 44 allowed. B' then stood at 2,740 to 3,216 bytes, about 3 KB above the bucket, because the core drops the ticks around each of the ten short token resets while the bound counts them. The count is therefore loose, and the quiet last 100 cycles show that the stream stops.

Runs
----

Each run ends with ``BENCH PASS`` only when every check passed. A check that leaves the stimulus and the model intact (the pacing bound, rate and latency limits, fairness, the pull queue capacity) records its first miss and lets the run finish. Every other mismatch ends the run at once. Either way the run ends with ``BENCH FAIL`` and the first mismatch, with its cycle.

The sign-off allows twelve runs, so one run can take several tests in turn, as in ``+test=fairness,rounds``. Each test after the first starts from a core and token reset with the driver settings at their defaults, as it would in a run of its own, and ``+test=rounds`` alone still works. The tests ``rounds``, ``limits`` and ``token_reset`` follow ``fairness``, ``control`` and ``reset`` in this way.

.. list-table::
   :header-rows: 1
   :widths: 18 50 14 18

   * - run
     - what it does and checks
     - review cases
     - figures
   * - ``+test=workload``
     - Pacing off by a ``CONTROL`` write, quanta of 1,024 (the largest that the reset limit allows) for 128 sources. The backlogs are built with both east ports ready and ``DEFICIT_LIMIT`` at 1,024, which leaves a quantum in force of 1, so nearly every visit sends nothing and the paced FIFO stays empty: 4,400 waiting pulls while no descriptor is stored, then data headers until 720 pulls are queued. The limit then goes back to 2,047, and a header and a descriptor are offered in every cycle with both east ports ready. Headers are 86% data, 10% pull, 2% trimmed and 2% configuration reads, frame lengths 64 bytes (40%), 65 to 1,518 and 1,519 to 4,096 bytes, descriptor classes balanced. Every 1,000 cycles the pull queue loses about 100 pulls and the waiting counts about 900, so both backlogs last, and a grant stream of one token a cycle keeps ahead of the data headers. After a window of 1,000 cycles to settle, each stream is counted in three windows of 1,000 cycles, which span round changes, and the figure is the least of the twelve counts. A low rate does not fail the run (the sign-off's goal judges it), but a window fails when the pulls held leave the pull queue no room for the headers inside the block or a west stream is not offered. This run gives the activity for power.
     - R2
     - ``stream_rate_permille`` (least window of the four streams), ``workload_start_ns`` and ``workload_end_ns`` (the three windows)
   * - ``+test=latency``
     - Pacing off, no other traffic. Twelve trimmed headers, each drained alone, and sixteen pulls, each with one descriptor of its class stored 30 cycles earlier. Latency is counted as the interface defines it, from the edge at which the header is taken at the west port to the edge that loads its result into the east output register. The worst case of each is held to 10 and 8 cycles.
     - R4
     - ``repull_latency_cycles``, ``pull_txd_latency_cycles``
   * - ``+test=random +seed=1``, ``2``, ``3``
     - Four phases of random traffic, each with its own source count (1, 2, 9, 64 or all 384), header mix, lengths, out-of-range sources, descriptor rate, gaps and stall rates, and bursts with ``tok_ready`` or ``txd_ready`` held low. Configuration reads of any address, out-of-map ones included, and writes of quanta, ``DEFICIT_LIMIT`` and ``CONTROL`` in mid-traffic. Limits are written from 1,280 to 2,047 and quanta from 64 to the largest that the lowest limit still waiting at the port allows, so these writes are taken and a 16,383-byte pull needs at most four rounds. About one configuration header in six is followed by a write that the rules refuse at any limit and a read of the same register: ``DEFICIT_LIMIT`` below 1,024, ``QUANTUM_DATA`` of 0 or above the highest limit that can be in force less 1,023, ``TICK_CREDIT`` or ``BURST_LIMIT`` of 0, and ``CLASS_HALF`` of 0 or above 256, half of them with noise above the field. Both responses must carry the old value and the write its error bit. A run with no refused write fails. Seed 1 runs without pacing and with heavy stalls, seed 2 with mixed settings, seed 3 with pacing on, short frames and pacer field writes.
     - R5
     -
   * - ``+test=reset``
     - ``rst_n`` alone for exactly 8 cycles at a random phase in mid-traffic, three times, with a header and a descriptor held valid from the first cycle after it. All four outputs must be low at every edge after ``rst_n`` falls, the first one included, both ready outputs must rise within 140 cycles, and the held transfers must happen in the first cycle that ready is high. Registers must read their reset values, and 200 new sources must get their first pulls through with no error counted. Then, with pacing off, ``rst_n`` falls 0.125 to 0.625 ns before an edge while a token and a transmit descriptor are held with ``tok_ready`` and ``txd_ready`` low, and again while both east streams move one transfer a cycle. Both must have been valid at the last edge before the fall. ``token_rst_n`` alone for exactly 4 ``token_clk`` cycles at ten phases across a tick, with a paced backlog, and a configuration read in the first cycle after it. A token reset of 400 cycles with ``hdr_ready`` high. The bucket keeps what it held, so the paced tokens of the 400 cycles that follow the first 40 may spend B' + 2 x ``TICK_CREDIT`` as it stands then, plus two tokens, and the last 100 cycles may carry only two. Both resets together at their minimum lengths, in random order and up to 4 ns apart, from four random traffic states.
     - R7, R8
     -
   * - ``+test=errors``
     - Flips through ``flip_next_read`` in every memory kind, with a backlog held behind a stopped token port so that the flipped read belongs to a known grant or enqueue. Single and double masks in ``u_pq0`` to ``u_pq3``, in one field of ``u_head``, ``u_tail``, ``u_def0`` and ``u_def1``, and in ``u_txq0`` and ``u_txq1``, a double error in the repull list, one with error tokens off, and eight ``u_tail`` double errors behind a stopped token port to reach ``LOST_ERRORS``. A flip whose read is replaced by a buffered write is neither used nor counted, so a case that counts nothing is tried up to three times and must count once. A double error in a list must send an error token with the right memory, word and source, and lose at least one entry of that list, and the block must stay live. Counters are read back exactly after every case. Then a single error in each of the 16 bits of one ``u_def0`` field, read by the first grant after a hold, while sources 324 and 360 (that field in two words) are backlogged with 16-byte pulls and quanta of 1. Each of them then sends exactly one token per round. A source may be granted for its next round while the other holds the current one open, and a grant may commit two rounds after it was picked, so one source can send four tokens in a row (its rounds r to r + 3 between the other's rounds r + 1 and r + 2), and the two counts stay within four of each other. Five in a row, or counts more than four apart, fail the run. A deficit bit that is not corrected gives one source extra tokens in its round. With the correction of DEF0 data bit 0, 1, 2 or 3 removed from a copy of the RTL, the run fails on five tokens of source 324 in a row at that bit's flip. Then, after a core reset, 20 new lists are started one at a time, each with one 1,024-byte pull on its own source (57, 72, 87 and so on in steps of 15) at a quantum of 1, so that the source's 64 visits send nothing and keep reading the list's entry. No slot is freed in the phase, so each PQ bank hands out its words in increasing order. The bench steps the list engine's slot sequence from ace0 (hex) at every enqueue and predicts slot A of each list as the next unused word of the start bank r, with slot B taking the next word of bank r + 1. The start banks are 0, 3, 2, 1, 0, 1, 3, 2, 0, 3, 1, 2, 1, 1, 0, 1, 2, 1, 1 and 3, so the first list takes slot 0 and the second slot 768. A double error is planted in the predicted A 30 cycles after the header is taken, and an error token of memory 0 with that slot and the list's source must come before any pull token leaves. Each list must then be dropped with its one pull, and the sources get their pulls through again. The first 13 start banks span 24 shifts of the sequence, and in a script model of the sequence (not in the repository) a change of any one bit of the reset value, or the loss of any tap, moves at least one of them. The later lists take A at word 5 or above in every bank (PQ1 at list 10, PQ2 at 11, PQ0 at 14 and PQ3 at 19), where the lowest free odd word lies below the lowest free even one, so a bank that put the even word first would hand out a higher word there. No token names B, whose bank shows only in the words that later lists get. Last, with no further core reset and pacing off, one-pull lists of 64 bytes on sources 0 to 31, offered a header a cycle, bring the enqueues since the reset to 31,780. Once they have drained, enqueues 31,781 to 31,804 are followed, each a new list of one 1,024-byte pull on one of sources 360 to 383 at a quantum of 1. From ace0 the sequence reaches 8000 (hex) after 31,795 enqueues and passes through 0000 in the next one, so the zero-state term moves the start banks from enqueue 31,797 on. The words in the prefetch queues now depend on the earlier traffic, which the ports do not show, but every bank holds two prefetched slots after the drain, so slot A lies in the start bank r. A flip is therefore armed on the next read of any PQ bank, and the error token, which must come before any pull token leaves, must name a slot in bank r. A grant that sends nothing squashes the younger grants of its source, whose reads are neither used nor counted, so the flip is armed again 12 cycles after a flipped read that brought no token. The start banks are 1, 2, 2, 0, 1, 1, 3, 2, 2 and seven times 0 up to the zero state, then 1, 0, 0, 0, 0, 0, 2 and 3, where a sequence without the term gives 2, 0, 0, 0, 0, 1, 1 and 2. The counters must then show exactly one uncorrectable PQ error for each list.
     - R6, L21
     -
   * - ``rates``, in ``+test=rates,sustained``
     - Pacing off, both east ports ready. First, sources 10 and 201 at the reset quantum, each served once with one 64-byte pull so that both start a round with their quantum, get 400 data headers of 64 bytes each, one a cycle in turn. A round of the two carries 128 tokens, so the span crosses six round changes. Both lists hold pulls from the second source's first token until the last header is taken, and every cycle of that span must carry a token. The span starts at the second source's first token, because its first header comes a cycle after the first source's and takes as long through I0 to E2, G0 to G4 and the output register. Then, with backlogs of 64-byte pulls kept full, the token rate with one source, two, three, 64, and the repull list with one source, over 1,000 cycles each, and four sources with lists of two pulls that empty all the time. One source must stay at or below one token every second cycle, and two sources, 64 sources and the repull list with one source must reach 950 per 1,000.
     - R2, S2
     - ``two_source_round_rate_permille`` and ``round_change_gap_cycles`` (the span), ``one_source_rate_permille``, ``two_source_rate_permille``, ``three_source_rate_permille``, ``many_source_rate_permille``, ``repull_one_source_rate_permille``
   * - ``sustained``, in ``+test=rates,sustained``
     - Pacing off, 128 sources at the reset quantum, both east ports ready and a descriptor offered in every cycle, with the waiting pulls built first as in ``workload``. In the first phase 600 pulls of 64 bytes are queued on random sources as in ``workload``, and then a data header goes to a random source in every cycle (2% of them trimmed), so lists empty now and then and rounds end. Each window of 1,000 cycles after the first must carry 1,000 tokens and 1,000 transmit descriptors. In the second phase, after a core reset, each source is served once and gets six 64-byte pulls with ``tok_ready`` low, behind two other sources that fill the paced FIFO. Data headers then come round robin over the sources in a fixed order (2% trimmed), with sources 16j to 16j + 15 on the places j modulo 4. With slots handed out over the banks in turn, that order would keep each list in one bank and make the grants read one bank for 16 grants in a row. Every header goes to a list that the model sees with three pulls or more, so no new list adds a HEAD write, and ``hdr_ready`` must stay high in every window after the first (the specification's write queues absorb bank conflicts). The third phase, after another core reset, drives one header order defined from the interface alone, with no descriptor offered. Sources 0 to 127 form four quarters of 32, and the (4j + g)-th data header goes to source 32g + j (0, 32, 64, 96, 1, 33 and so on). Each source gets one 64-byte pull, which is drained, then four more in that order with ``tok_ready`` low, and then data headers come one a cycle in the same order with ``tok_ready`` high. The phase is repeated after a core reset with sources 0 to 255 in quarters of 64 and two pulls each in the backlog. Every window after the first must take 1,000 headers and carry 1,000 tokens. Each of these phases has three such windows, and in every phase a window fails when the pull queue runs short of room or a west stream that the phase feeds is not offered. The header order built from the list engine's slot sequence, once a fourth phase here, is now the test ``bank_order`` below, which ``make rates`` runs outside the sign-off bench. A fifth phase, after another core reset, sends one data header for each source in reverse index order, over lists of one pull, at 256 sources and again at all of them, and every window must take 1,000 headers and carry 1,000 tokens. A last phase, after another core reset, runs the ``bank_order`` stimulus at 128 sources for one window of 1,000 cycles and drains, and it is judged on its tokens alone, since the rate of that order is ``bank_order``'s miss. Its grants read one bank for 32 grants in a row, so writes wait deep in the write pool for each bank in turn, and a write that drains into a wrong word shows as a wrong pull token.
     - R2, S2, S3
     - ``sustained_rate_permille`` (least window of the four streams in the first phase), ``sustained_token_gap_cycles``, ``bank_hdr_ready_low_cycles``, ``order_128_hdr_ready_low_cycles``, ``order_128_hdr_rate_permille`` and ``order_128_token_rate_permille`` (least window), the same for ``order_256``, and ``reverse_256`` and ``reverse_384`` with the same three figures
   * - ``+test=fairness``
     - Pacing off, a source of 64-byte pulls against a source of 4,096-byte pulls, both backlogged, with quanta 256 and 256, 256 and 512, and 512 and 256. Over 5,000 cycles each source's share of the pull bytes must lie within 50 per 1,000 of its quantum's share. Then, pacing on, a lone source of 4,096-byte pulls must use at least 950 per 1,000 of the credited line rate.
     - S5
     - ``fairness_error_permille`` (worst of the three), ``lone_source_line_permille``
   * - ``+test=lists``
     - With the token port stopped, data headers for all 384 sources and more until a header waits 300 cycles at the port, then everything drained: at least 384 must be taken, and no more than the interface allows (see Pull queue capacity below). Pairs, triples and quadruples of headers for idle sources back to back and 1 to 24 cycles apart, a third header 1 to 24 cycles after two back to back, and idle-source pairs while three other sources keep the grant commits busy. Lengths 0 and 16,383, sources out of range. Then four sources in four words, backlogged with quanta of 1,024, are granted one a cycle while bursts of nine new lists arrive, eight in 36 other words and one in the word of a backlogged source, which fills the HEAD write buffer past its busy mark of nine entries while commits go on. A second source in each backlogged word gets one pull after each burst, so a head write that lands in the wrong word or field shows in its tokens. Then two bursts timed against the HEAD buffer's 12-cycle patterns go in at each of 12 offsets, the first after two pulls of source 40 that empty the buffer, followed by 150 random bursts of eight headers for sources in the first nine words. Next, 24 sources in the even words 48 to 94, with six 64-byte pulls each, are granted one a cycle, and 14 data headers for idle field-2 sources in 14 of words 0 to 47 arrive back to back, then a second header for each. A new list and a commit then claim an entry in nearly every cycle, and the enqueues already past ``enq_ready`` when ``head_busy`` rises fill all 12 entries of the HEAD write buffer, the last with field 2 alone. The 12 bursts start 1 to 12 cycles after a pull token of the lowest backlogged source, and a copy of the bench that read the buffer found the full buffer with field 2 alone in entry 11 in 11 of them, for seeds 1 to 3. A head write lost or left stale in the buffer shows as a wrong pull token of a new source. The fill is then repeated and must take exactly as many headers as the first.
     - R1, R9, S1, S3
     -
   * - ``+test=transmit``
     - A pull and a descriptor of an empty class in the same cycle, and up to three cycles apart either way, for every class. ``txd_ready`` held low for 400 cycles under 300 pulls. One class kept ready every cycle while another holds 12 descriptors and 12 pulls. One class given base 0 and half 256, filled with 512 descriptors while a 513th waits at the port, refused ring writes while it is full, then drained. A resize to a ring of 10 while empty, and the default ring of 64 with its 65th descriptor waiting at the port. 1,030 pulls of a class without descriptors, so that ``WAITING`` stops at 1,023 and ``DROPPED_PULLS`` counts 7.
     - R3, R10, S4
     -
   * - ``+test=control``
     - Every register's reset value, writes of all ones to every writable register with the masks read back (the ``QUANTUM_DATA`` write of 2,047 must be refused), refused ``CLASS_HALF`` values, writes to read-only and out-of-map addresses, the indirect quantum access, and a write to every counter before and after it has counted. Six stretches of 300 cycles with ``tok_ready`` low under configuration reads, data and trimmed headers. A paced incast of 400 trimmed headers among 160 pulls, with every repull checked, and its rate against the credited bytes. The same with ``TICK_CREDIT`` 300, ``OVERHEAD`` 0 and ``BURST_LIMIT`` 2,000, over a window of 2,000 cycles with the backlog still waiting at its end, so that the bucket's content at the window's ends moves the rate by about 2%. Last, ``BURST_LIMIT`` 8 with the reset credit and overhead and two sources of 64-byte pulls, over 1,000 cycles: at least 900 tokens per 1,000 ticks.
     - R4, R5
     - ``paced_rate_permille``, ``capped_tokens_per_tick_permille``
   * - ``rounds``, in ``+test=fairness,rounds``
     - Pacing off, ``tok_ready`` high. First, in each of the twelve groups of 32 sources of the round-robin search, sources 32g + 3, 7, 11 and 15 are backlogged with quanta of 64 and 64-byte pulls, and over 400 cycles they must be served strictly in turn. Then sources 195, 199, 203 and 207, field 3 of DEF0 words 48 to 51, are backlogged with quanta of 40, 60, 80 and 100 and 64-byte pulls, and over 4,000 cycles each must stay within W and the cost shares must meet the quanta as below. Next, sources 64 to 67 backlogged with quanta 128, 256, 512 and 1,024 and pulls of 64 bytes, of 64, 256 or 1,024 bytes, of 4,096 bytes, and of 512, 1,504 or 9,008 bytes, against sources 200 to 202, which get a 64-byte data header every nine cycles each and so empty and refill all the time. Over 10,000 cycles after 2,000 of warm-up, each backlogged source's longest wait between two pull tokens must stay within W, and the cost shares must meet the quanta as below. Then sources 1 and 2 with 4,096-byte pulls and quanta of 256 against source 3 with zero-length pulls, 64 queued and one more every second cycle: over 21,000 cycles sources 1 and 2 must stay within W (2,590 cycles), and source 3 must send 254 to 258 zero-length pulls between two pull tokens of source 1.
     - L1, L2
     - ``group_turn_breaks`` (tokens out of turn), ``group_share_error_permille``, ``rounds_gap_permille`` and ``zero_length_gap_permille`` (worst wait over W), ``rounds_share_error_permille``, ``zero_length_pulls_per_round``
   * - ``limits``, in ``+test=control,limits``
     - Pacing on, four sources of 64-byte pulls. Writes of ``BURST_LIMIT`` 0, ``TICK_CREDIT`` 0, ``QUANTUM_DATA`` 0, ``QUANTUM_DATA`` 1,025 with the limit at 2,047, ``DEFICIT_LIMIT`` 1,023 and 0, and ``QUANTUM_DATA`` 478 with the limit at 1,500 must each come back with the error bit and the old value and read back unchanged, and the neighbouring values 1,024, 1,500 and 477 must be taken. Paced traffic must then use 900 per 1,000 of the credited bytes, and a read of ``ID`` is answered. With pacing off, two sources of 16,383-byte pulls with quanta 1,024 and 512 must share 2 to 1 over 4,000 cycles, and a ``QUANTUM_DATA`` write of 2,047 must be refused. Next, source 50 at the reset quantum and source 51 at 1,024 are backlogged. Source 50 has a 16,383-byte pull at its head, and D + Q stays short of its cost in two visits, so source 50 waits done for the current round and the next with a deficit of 764 while the limit is lowered from 2,047 to 1,100. Under the round rules a deficit never exceeds 1,024, so a lowered limit acts through the quantum in force alone, here 77. The long pull and the 64-byte pulls of the round after it may then spend at most 1,108 units (1,023 + 77, with 8 for the pull on which that round ends and one grant in flight), where a quantum of 256 in force would spend 1,280. Then source 50 (quantum 256, 77 in force) and source 51 (quantum 40) must share 77 to 40. Last, legal ``CLASS_HALF`` and ``CLASS_BASE`` writes to class 2 with one descriptor stored, and to class 5 with 45 while classes 0, 1 and 6 post and pull beside it, must come back with the error bit and the old value and read back unchanged, and the stored descriptors must then leave in order. Once the class is empty the same writes must be taken, and the class must hold exactly its new ring and three skid descriptors while the class below it grows over the old words and fills, which a ring left at its old base would corrupt.
     - L3, L5, L6
     - ``limits_paced_rate_permille``, ``limits_share_error_permille``, ``limits_lowered_burst_units``, ``limits_lowered_share_error_permille``
   * - ``token_reset``, in ``+test=reset,token_reset``
     - Pacing on at the reset values. After 400 idle cycles the bucket is full, and 1,400 data headers of four sources arrive one a cycle, with a read of ``ID`` and a pull header behind them. ``token_rst_n`` falls after the fourth pull token and stays low for 10 us. At most floor(B / 84) + 3 paced tokens may be shown after the fall, with B the bucket bound at the fall plus three ticks (105 with the bucket full), ``hdr_ready`` may fall only once the pull queue holds 1,011 pulls, and after the rise paced tokens must come back within 200 cycles and use 900 per 1,000 of the credited bytes. Every pull must leave in order, and the read and the pull header must be answered. Then, with pacing off and all four streams busy, a token reset of 40 ``token_clk`` cycles, during which every stream must move at least 300 transfers per 1,000 cycles.
     - L4
     - ``token_reset_tokens`` and ``token_reset_tokens_allowed``, ``token_reset_pulls_held``, ``token_reset_resume_cycles``, ``token_reset_rate_permille``, ``short_token_reset_rate_permille``
   * - every run
     - The ordering rules, the output hold rule, the pacing bound, the starvation bound and the end-of-test drain and read-back above.
     -
     - ``cycles``

Round and register rules
~~~~~~~~~~~~~~~~~~~~~~~~

The wait bound is the interface's W, computed for each backlogged source from the quanta and smallest costs of every other source that can be active, the refilling ones included. In ``rounds`` this gives 2,728, 2,664, 3,292 and 3,176 cycles for sources 64 to 67. A wait still open at the end of the window counts as well, so a source that is never served again fails.

For the shares we use cost units. Every length in these runs is a multiple of 16 bytes, so byte and cost shares are the same. A backlogged source gains its quantum Q once a round, and its deficit stays between 0 and Q + c - 1, with c its largest cost. Over a window it is therefore charged r Q units, give or take Q + c. One pull at each end of the window may still be in flight, which adds 2c. The bench allows the units over Q of two sources to differ by at most 1 + e_a + e_b rounds, with e = (Q + 3c) / Q, where the 1 stands for a difference of one round in r. Because a source can end its next round while another is still in its current one, r can differ by two, so this tolerance is one round stricter than the argument allows. The least served source must also have had four times the tolerance in rounds, so that it is small against the window. In ``rounds`` the tolerance is 6.15 rounds, and in the run of 2026-12-27 (RTL of babf971, bench of e079b0a) the four backlogged sources were served for 105.75 to 106.09 rounds, a spread of 0.34. The zero-length case is checked tighter, because between two tokens of source 1 exactly one round passes and source 3 then sends its quantum of pulls at one unit each. We allow two either way for a grant at the edge of a round.

The group phase runs first after the core reset, so every deficit starts at 0. Four sources with equal quanta and pulls then end their rounds on four grants in a row. Each is granted every fourth cycle, in the cycle in which its previous grant commits, and with 16 pulls a round the grant after a round end is a plain send in the next round, which squashes no younger grant. The four therefore keep one order through every round change, and a token of any other source than the one four tokens back is out of turn. This needs at least two pulls a round. With a quantum of one pull every grant ends a round, and in a trial on group 6 with quanta of 4 units and 64-byte pulls the design sent 1,634 of 2,727 tokens out of turn. At the unequal quanta of the second part the share tolerance is 3.50 rounds, and in the run of 2026-12-27 (RTL of commit babf971) sources 195 to 207 were served for 56.27 to 56.60 rounds, a spread of 0.33. Both parts fill each list with 60 or 180 pulls while the token port is stopped, then send a data header in every cycle to the shortest list, up to 200 pulls, and fail when a list runs empty, because an empty list ends its round early and breaks both rules. That guard failed in both parts on a copy of the bench whose feed sent no headers after the fill.

In the zero-length case the tolerance is 9 rounds, because sources 1 and 2 spend their whole quantum on one pull (e = 4), so the least served source needs 36 rounds. Source 3 sends its 256 pulls a round alone for most of the round, and one source is granted at most every second cycle, so a round lasts about 2 x 256 = 512 cycles. The window is therefore 21,000 cycles, and in the run of 2026-12-27 it held 41 rounds of sources 1 and 2, which waited at most 514 cycles between two of their tokens.

In the lowered-limit case source 50 is done for the current round and the next when the write lands. The commit that ended its next round killed its younger grants, so it has none in flight, and we still allow 8 units beyond the 1,100, two 64-byte pulls: one for the pull on which the round after the long pull ends with a refill, and one for a grant in flight. The burst starts at the long pull. That pull may leave as a grant for the next round, and the source then waits for the round change before its 64-byte pulls, so the burst ends at the first gap of more than three cycles after a 64-byte pull. Two backlogged sources alone are granted in turn every second cycle. In the run of 2026-12-27 source 50 sent the long pull and 13 pulls of 64 bytes, 1,076 units. A refused write that the block takes anyway is reported, and the old value is written back so that the block and the model agree again and the run can show every case. Each of these writes waits until every request queued before it has been taken, because the old value that it expects comes from the model.

In the token reset, B follows the interface. It is the bench's bucket bound at the fall, which never exceeds ``BURST_LIMIT``, plus the three ticks that the core may still credit after the fall. With the bucket full at the reset values this allows floor((8,192 + 384) / 84) + 3 = 105 tokens, the interface's figure, and the RTL sends 100 or 101, depending on the phase of the ticks. The count starts in the second cycle after the fall, because a token shown in the first left the paced FIFO before it. The pull queue holds 1,024 entries less one spare tail for each of the four lists and one more, and up to 8 headers can be inside the block on their way to it, so ``hdr_ready`` must stay high below 1,011 pulls held.

Pull queue capacity
~~~~~~~~~~~~~~~~~~~

The ``lists`` fill holds ``tok_ready`` low and sends data headers round robin over all 384 sources until ``hdr_ready`` stays low. The interface bounds the pulls that the block then holds. The pull queue takes 1,024 entries less a spare tail for each of the 384 lists and one more, because the newest enqueue appended, which leaves 639 pulls. The grants that went out at the start of the fill wait in the paced FIFO (16 entries) and in the output and skid registers, 18 pulls, and three more headers wait in the input stages. The bench therefore allows 639 + 18 + 3 = 660 pulls, with each term kept as its own constant. The grants at the start of the fill empty the lists of the first sources, and the fill refills them long before it stops, so all 384 lists are in the pull queue when the check is made.

The block takes exactly 660. The interface first counted two headers in the input stages, and with that bound ``lists`` failed with ``660 pulls held in 384 lists, 659 allowed`` (``scripts/run_bench.sh`` on 2026-12-26, on the RTL with the paced FIFO of 16 entries and the HEAD write buffer of 12). That run is also the check seen to fail. A copy of the bench that read the design's state at the check found 639 pulls in the pull queue with one free slot and 384 active lists, 16 tokens in the paced FIFO, both output registers full, and three headers in the ingress: one data header in I1 waiting on ``enq_ready`` and two in the ingress skid buffer. The interface now gives three, and the bound has no slack either way.

The HEAD write buffer phase was measured in the same way. With the earlier bursts of four new lists the buffer reached six entries at most, and ``head_busy`` never rose at its new mark of nine. Bursts of nine new lists, eight of them spread over 36 words so that they rarely merge, fill all 12 entries, and ``head_busy`` is high in 63 cycles of the phase. The overrun bursts that follow reach seven entries at most, and the first fixed burst five. That burst brings the buffer with the mutant of its entry choice to the state that loses a head write (see Mutants). The second fixed burst was timed for the buffer of eight entries.

Ordering rules
--------------

Each case of the interface's ordering table is covered as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - covered by
   * - pulls of one source
     - every run, by the per-source queues
   * - repulls
     - every run, by the single repull queue, and the incast in ``control``
   * - pulls of different sources, or a repull against a pull
     - every run, by the repull pass bound, and ``fairness`` for the deficit rounds
   * - a data header and a grant for one source in one cycle
     - ``lists``, by the header sweeps around the emptying grant and the refill that must lose no slot
   * - a pull header and a descriptor of one class in one cycle
     - ``transmit``
   * - descriptors of one class
     - every run, by the per-class queues
   * - descriptors of different classes
     - every run, by the starvation bound, and the class kept ready in ``transmit``
   * - configuration requests
     - every run, by the request queue and the register model, which applies each write before the next request
   * - a response or error token against a pull token
     - not checked beyond the order within each kind, as the order is free
   * - a configuration write in mid-traffic
     - ``random``, with the pacing bound loosened for 64 cycles after a pacer write
   * - uncorrectable errors in PQ, HEAD or TAIL, in DEF0 or DEF1, in a transmit descriptor, and single errors
     - ``errors``

Not covered by the bench
------------------------

R11 and R12 are timing and floorplan cases, checked by placed timing and the floorplan check, not by simulation. ``scan_en`` is held low, and scan shift is covered by its own simulation. The bench runs at the default ``NUM_SOURCES`` only.

For S3 the second and third phases of ``sustained`` drive header orders that repeat over the sources. With slots handed out over the banks in turn, the third phase's order keeps every list in one bank and the grants read one bank for 32 (or 64) grants in a row. ``bank_order`` and the last phase of ``sustained`` predict the bank of every spare tail from the LFSR that the list engine's specification gives, and build their order against that sequence.

These points are weak or open:

- The HEAD write buffer lowers ``hdr_ready``, and holds back grants, in random sustained traffic when new lists join the grant commits. ``+test=sustained +seed=17`` fails (2026-12-27): the first checked window of the first phase took 994 headers and carried 994 tokens, with a gap of 6 cycles, and a copy of the bench that also read the design's ``head_busy`` found it set with an enqueue waiting in those 6 cycles. Seed 1, which the bench runs, passes, as did seeds 2 to 16 and 18 to 100 of ``+test=sustained`` and 1 to 60 of ``+test=rates,sustained``. The first phase counts headers but does not check them: with ``+test=rates,sustained +seed=35`` its third window took 999 headers, with ``head_busy`` set in one cycle, and the run passed.
- A header order built from the LFSR's sequence keeps lists in one bank and lowers ``hdr_ready``. ``bank_order`` (``scripts/run_bench.sh +test=bank_order`` on the RTL of commits 45404bc and 8671168, 2026-12-28) follows the steps of the design review's finding L25 at 128, 256 and 384 sources, in windows of 1,000 cycles, and fails on its least windows: 872 headers at 128 sources, 742 at 256 and 575 at 384, each with 1,000 tokens. It is held to one header and one token a cycle and stands as a miss in ``signoff/pending``. It is not run at 512 sources.
- ``fill``, in ``+test=lists,fill``, holds a pull queue of 128 random sources 40 and then 32 entries short of the fill at which ``hdr_ready`` stays low, for 20,000 cycles each with a header offered in every cycle and ``tok_ready`` high only while the block holds at least that many pulls, and fails on any cycle with ``hdr_ready`` low. On the RTL of 45404bc and of 8671168 it saw none, and on the RTL of c434156 (single refill) it failed with ``hdr_ready`` low in 5 of 20,000 cycles at 40 short (``fill_40``) and 5 at 32 short. It runs one random draw at the design's 384 sources, not the 40,000 cycles and four draws of the case in the design review.
- The last phase of ``fill`` fills the block after grants have freed the entries of one bank, six times, each after a core reset with pacing off and sources 65, 66 and 67 at a quantum of 1. With ``tok_ready`` low a 64-byte data header is offered in every cycle until ``hdr_ready`` has been low for 100 cycles. The slot sequence gives the bank of each enqueue's B, and the header goes to the next of sources 0 to 31 in turn when B lies in PQ0 and to source 64 + b when it lies in PQ b. Then 200 tokens leave, nearly all of sources 0 to 31, and after 50 more cycles with ``tok_ready`` low a second fill offers a header in every cycle for a random one of sources 0 to 31, each once in every 32 headers, until ``hdr_ready`` has again been low for 100 cycles. The F pulls then held must lie within the interface's capacity as in the other fills. Beyond the 18 granted pulls and three input-stage headers, F - 15 pulls leave the pull queue at least 11 free entries, so the phase fails on any cycle of the second fill in which a header waits at the port with F - 15 pulls or fewer held (``fill_freed_bank_hdr_ready_low_cycles``). It also fails when the enqueues since the core reset differ from the plan or a cycle of the second fill offers no header. The ports do not show the banks, so the order rests on the specification's sequence, and the bound assumes that the paced FIFO is already full when the second fill starts.
- The fourth phase of ``sustained`` cannot see at the ports whether its order keeps the lists in one bank, since it rests on the specification's sequence. A scratch copy of the RTL of 89ea3f3 that printed the pull queue found every B in the bank after r for the 1,533 enqueues up to the end of the streaming cycles, 30 runs of exactly 32 grant reads of one bank, and the write pool at up to all 12 entries. Were the list engine to draw its banks in another way, the phase would still pass, and only its ``hdr_ready`` figure would fall to 0, as in the other orders. Its count of enqueues and its fill were seen to fail, on a copy of the bench that sends one header outside the plan (``one_bank: 1666 enqueues since the core reset, 1665 planned, the stimulus is wrong``) and on a copy of the RTL that never returns slot 300 as A (``one_bank: 659 pulls held at a full pull queue after the phase, 660 expected``).
- The bank LFSR's zero-state term is checked only where the sequence from ace0 passes through the all-zero state, during enqueue 31,796 after a core reset, and only through the bank of slot A of the 24 lists around it. B and the words of those lists are not checked, and no run reaches the all-zero state by a scan load or an upset. The check rests on the specification's prefetch, which holds two slots in every bank once the pull queue has drained, and on the bench's count of enqueues, which it compares with its plan. The lists after a core reset in ``errors`` check the start banks of the first 20 enqueues only, and they plant each fault 30 cycles after its header is taken, counting on the entry's write having left the write pool by then.
- The turns check of ``errors`` lets one source send four tokens in a row and the two counts drift four apart, so an uncorrected low DEF0 bit is not certain to be caught. Copies of the RTL with the correction of DEF0 data bit 0, 1, 2 or 3 removed still failed, each on five tokens of source 324 in a row.
- The guards of ``sustained`` against a wrong stimulus, on the pulls held against the room that the pull queue leaves for the headers inside the block and on a west stream that is not offered, have not all been seen to fail.
- The turns check of the group phase in ``rounds`` holds only at equal quanta of at least two pulls a round, and it watches sources 3, 7, 11 and 15 of one group at a time. A choice that goes wrong only between groups, or only at positions 16 to 31 of a group, is not certain to be caught.
- The share tolerance of ``rounds`` and ``limits`` is one round stricter than its argument (see Round and register rules). It could fail a correct design but not pass a wrong one, and the measured spreads stay far inside it.

Mutants
-------

The sign-off's mutant check (``signoff run signoff/psch.toml --only mutants``) draws 50 mutants and runs the bench runs of ``design.json`` on each. Five survived the bench of commit 55b3df5. Each was applied by hand to a copy of the RTL under ``build/verif/mutants`` and run with ``BENCH_RTL``. With the bench of commit 7e5d151 only the rotation reset survived, and ``signoff run signoff/psch.toml --only lock,design,bench,coverage,mutants -j 3`` caught 30 of 30 mutants and 19 of 20 in control logic. The bench of commit d0837ea catches the rotation reset too: ``signoff run signoff/psch.toml --only lock,design,bench,coverage,mutants -j 4`` on 2026-12-25 caught 30 of 30 and 20 of 20, with lines at 1,295 of 1,308 and branches at 435 of 439, and all five checks passed. On the RTL of the round and register rules (commit 5828ae6), the bench of commit b1d55db with its twelve runs again caught 30 of 30 and 20 of 20 (see Results).

The five earlier survivors were applied again to copies of the RTL of commit 5828ae6 with the same edits and run with ``scripts/run_bench.sh``. Each is still caught, by the same run as before: the limit bit and the tick count bit by ``control`` (0 and 750 tokens per 1,000 ticks), DEF0 bit 3 and the rotation reset by ``errors``, and the HEAD buffer allocation bit by ``lists``. With an emptying commit ending the round there, the overrun is still reached. The assertion ``head_buffer_room`` fires first, and in a build without assertions (``--no-assert``, as the sign-off reads the RTL) the commit of source 16 repeats psn 937313 at cycle 12,272.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - answer
   * - ``u_pacer.limit[3]`` stuck at 0
     - Killed by the ``BURST_LIMIT`` 8 phase of ``control``. The stored limit is then 0, the bucket is capped at 0 and no paced token leaves (0 tokens per 1,000 ticks).
   * - ``syndrome == column`` stuck at 0 in ``u_def0_decode``, data bit 3
     - Killed by the DEF0 bit sweep of ``errors``. A flip of bit 3 leaves a deficit of 8 or 9 instead of 0 or 1, and source 324 sends five pull tokens in a row, one more than the turns check allows.
   * - ``u_pacer.u_tick_sync.stage_1[0]`` stuck at 1
     - Killed by the ``BURST_LIMIT`` 8 phase of ``control`` (750 tokens per 1,000 ticks). With bit 0 of the Gray count held high the core reads the counts 1, 1, 2, 2, 5, 5, 6, 6 and so on, so it credits 0, 1, 0 and 3 ticks in turn. The long-run credit is right and every tick is credited no earlier than the bench's bound allows, so only the cap shows it. The ``TICK_CREDIT`` 300 phase depends on the phase of the ticks here (943 per 1,000 credited bytes in ``scripts/run_bench.sh``, 1,019 in the sign-off's run), so it cannot be relied on.
   * - bit 5 of ``below | (below << 4)`` inverted in the HEAD buffer's entry choice for a commit (``u_source_table.next_allocate``)
     - Killed by the HEAD buffer overrun of ``lists``. When a commit needs an entry and entry 5 is open with a lower one, it takes both. The two copies take the same writes and drain the same value, so usually nothing changes at the ports. Only when entries 0 to 4 are all held and 5 is open does the commit get no entry and lose its head write. The entry being written out must then be claimed by a new list in its word in the same cycle. We found such a sequence with a bounded model check of the arbiter and source table, with the memories and the pull queue abstracted (a scratch harness, not in the repository). Sources 4, 16, 24 and 28, with quanta of 2,047, are granted in turn. Then data headers for sources 1, 11, 11, 31, 7, 6, 20, 12 and 5 and one ``QUANTUM_DATA`` write, which takes one grant slot, arrive back to back. The buffer's pattern under the four sources repeats every 12 cycles, so ``lists`` sends the burst at each of 12 offsets from a pull token of source 4. At the fifth offset the commit of source 16 finds no entry, and its next pull token repeats psn 937313 (cycle 12,247). With ``scripts/run_bench.sh`` the assertion ``head_buffer_room`` fires first. The design passes every offset, and ``lists`` now takes 1.2 s.
   * - reset value of ``u_pull_queue.rotation`` 2 instead of 0, in the RTL before commit c080ad4
     - That RTL started each enqueue at the next bank in turn, counted by a two-bit ``rotation`` register, and c080ad4 replaced the register with the bank LFSR, so this mutant no longer exists (see the LFSR copies below). It was killed by the last phase of ``errors`` from commit d0837ea on. The rotation only picked the bank whose prefetched free slot an enqueue took first, and all four banks start alike, so the mutant behaved as the design did with its banks renumbered. Only the slot numbers differed, and they reach the ports in the address of a PQ error token. The list engine's specification gave the rotation's reset value (bank 0), so the first data header after a core reset took slot 0. The phase reset the core, gave source 57 a quantum of 1, sent one header and planted a double error in PQ0 word 0 while the source's visits that send nothing read the entry. It required an error token of memory 0, address 0 and source 57, and the list dropped. With the mutant the pull sat in PQ2 word 0 and left as a pull token 364 cycles after the fault was planted, and ``errors`` failed (``scripts/run_bench.sh`` with ``BENCH_RTL`` on a copy of the RTL with the one line changed). The design sent the token after 11 cycles. That phase checked slot A of one list only, and slot B (PQ1 word 0) left with the dropped list unchecked.

On the RTL with the paced FIFO of 16 entries and the HEAD write buffer of 12, the sign-off's function checks (``signoff run signoff/psch.toml --only design,bench,coverage,mutants -j 4``, 2026-12-26) were run on a copy of the project whose bench already allowed three input-stage headers. With the bench as it stood before the changes below, two mutants survived, both in the HEAD write buffer, and 28 of 30 and 20 of 20 were caught.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - answer
   * - ``head_fields[46]`` stuck at 0 in ``|head_fields[i]`` (``u_source_table.head_live``, entry 11, field 2)
     - Killed by the HEAD write buffer phase of ``lists``. Entry 11 is reached only with the buffer full. An entry that holds field 2 alone then looks empty, is neither written out nor cancelled, and is taken again for another word with its field 2 still set. Every new list of a burst used to be in the same field, and the field-2 sources of the backlogged words held no list, so we think the stale field was always overwritten before it could be read. The bursts now mix the fields, and a second source in each backlogged word keeps a list. With the mutant applied by hand (``--no-assert``, three random starts) the run fails with ``pull token of source 318 expected length 64 psn 155866 class 1, seen length 64 psn 896665``, and the sign-off's draw on the copy kills it too.
   * - bit 5 of ``below | (below << step)`` inverted in ``u_source_table.next_allocate``
     - Killed by the first fixed burst of ``lists``. This is the HEAD buffer allocation bit of the earlier draw, for the 12-entry buffer. At the third and at the fourth step of the loop the inversion changes bit 5 of the result alone, so both act alike. The burst of the 8-entry buffer and the random bursts never brought the mutant to the state that loses a head write (entries 0 to 4 held, entry 5 free), because the mutant also takes entry 5 whenever a lower entry is free.

       We rebuilt the scratch harness of the earlier draw (not in the repository) for 12 entries: the arbiter and the mutant source table, with constants for the memories, a length count for each source in place of the pull queue, and sources 4, 16, 24 and 28 backlogged from reset. A bounded model check of its assertion that no commit loses its head write (SymbiYosys with ``abc bmc3``, 4 minutes) failed at step 26, on data headers for sources 1, 31, 1, 0, 0, 6, 10, 27, 29 and 25 back to back.

       In ``lists`` the four sources hold the buffer in one of two patterns, depending on whether the head that it keeps while the grants wait for the stopped token port sits in entry 0 or entry 5, and the burst works from only one of them. Two pulls of source 40 now empty the buffer before the backlog goes in, so the other pattern always follows. A ``QUANTUM_DATA`` write 11 cycles ahead of the data headers, found by simulating the harness from that pattern, moves the buffer onto the one that the burst needs. At offset 5 the commit of source 16 then finds no entry, and its next pull token repeats a psn. A build with ``--no-assert`` fails with ``pull token of source 16 expected length 64 psn 937351 class 1, seen length 64 psn 937350 class 5`` at cycle 13,309, and ``scripts/run_bench.sh`` stops at the assertion ``head_buffer_room`` at 16,611 ns. ``+seed=2`` to ``5`` fail in the same way, and the inversions at the first, second and fourth step fail ``lists`` too. The design passes all of these runs.

With the bench of commit 6e9e410, the same four checks on the copy passed on 2026-12-26. They caught 29 of 30 and 20 of 20 mutants, with lines at 1,299 of 1,312 (99.0%) and branches at 437 of 441 (99.1%), the same lines and branches as before. With the first fixed burst added to ``lists``, ``signoff run signoff/psch.toml --only design,bench,coverage,mutants -j 3`` on a copy of commit 581a570 with this bench passed all four checks on 2026-12-26. It caught 30 of 30 and 20 of 20 mutants, the allocation bit by ``lists``, with the same lines and branches.

With the arbiter's choice among the picks in flight (commit babf971), two mutants of the sign-off's draw survived the bench, both in ``rtl/psch_arbiter.sv``. That draw was made on a working copy of the RTL whose lines differ from the commit's only in comments and declarations. Each mutant was emulated in a copy of the RTL and run with ``BENCH_RTL`` and ``scripts/run_bench.sh`` (2026-12-27). The group phase of ``rounds`` now kills both, and the other eleven runs still pass with either of them. With this bench, ``signoff run signoff/psch.toml --only lock,design,bench,coverage,mutants -j 4`` on the RTL of babf971 passed on 2026-12-27 and caught 30 of 30 and 20 of 20 mutants. Its draw on the committed lines did not include these two.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - answer
   * - ``pointer_group[6]`` stuck at 0 in the term ``|(flight_group[k] & pointer_group)`` of ``flight_after``, the choice among the picks in G2 to G4, emulated by masking bit 6 out of that term
     - Killed by the turns of the group phase. When the pointer is in group 6 (sources 192 to 223) and every candidate has a grant in flight, the choice passes over the candidates after the pointer in that group and takes the lowest one instead. Four backlogged sources of group 6 at equal quanta then lose their order, and ``fairness,rounds`` fails with ``groups: round robin broken in group 6, first by source 199 at cycle 30881 after 199, 203 and 195, where 207 had the turn`` (363 tokens out of turn in 400 cycles). ``pointer_group[0]`` or ``pointer_group[11]`` stuck at 0 in the same term fails in its own group in the same way. The shares stay right, because the order within a round does not change what each source is charged.
   * - ``buffer_target[1]`` stuck at 1 in the clock gate enable of the DEF0 write buffer's entry 1, field 3, so that field takes every field-3 deficit write, one aimed at entry 0 too
     - Killed by the shares of the group phase. Entry 1 is taken only while entry 0 is held, for instance by a G1 read of its word, and four field-3 sources of four words granted in turn bring that about again and again. The source of entry 1 then gets the deficit of the field-3 source written after it. At equal quanta each grant takes its deficit forwarded from its own previous commit, so the turns pass. At unequal quanta the grants after a round end read DEF0 or the buffer, and ``fairness,rounds`` fails with ``groups: units over quantum spread from 35.68 to 76.87 rounds, tolerance 3.50 (byte shares off by 134 per 1000)``. Source 199 was served for 76.87 rounds and source 207 for 35.68.

With the group phase the twelve runs pass on the RTL of commit babf971 (``scripts/run_bench.sh``, 2026-12-27) in 11.5 s together. ``fairness,rounds`` takes 2.8 s for 78,239 cycles, against 1.9 s for 59,284 cycles without the phase, and prints ``group_turn_breaks`` 0 and ``group_share_error_permille`` 1. Because the phase runs first, the later parts of ``rounds`` start from other deficits (source 67 is one of the group sources), and they now give ``rounds_gap_permille`` 31 and ``rounds_share_error_permille`` 1.

With the LFSR start bank (commit c080ad4), two mutants of the sign-off's draw survived the bench. Each was emulated in a copy of the RTL of commit 89ea3f3 and run with ``BENCH_RTL`` and ``scripts/run_bench.sh`` (2026-12-27). The bench of commit 870d776 passes both. With the checks below each fails one run, and the other eleven pass.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - answer
   * - ``u_pull_queue.pool_slot[55]`` stuck at 0 in the drain of the write pool into PQ3 (``g_bank[3].drain_word``), emulated by clearing bit 5 of the word address when pool entry 5 drains into PQ3
     - Killed by the fourth phase of ``sustained``. An entry reaches position 5 of the pool only when several writes for one bank wait behind grant reads of that bank, and since each enqueue starts at an LFSR bank the fixed header orders no longer bring that about. In the scratch copy that printed the pool, entry 5 drained into PQ3 at a word with bit 5 set 10 times in the phase's 1,000 streaming cycles, and never before it in ``rates,sustained``. With the mutant the entry lands 32 words lower, and the grant that later reads its slot from the macro gets a stale entry: ``pull token of source 96 expected length 64 psn 733710 class 2, seen length 64 psn 572127 class 5`` (cycle 44,732). ``+seed=3`` and ``4`` fail in the same way on source 96, because the phase's order does not depend on the seed, and ``+seed=2`` fails earlier, in the first phase. The design passes with seeds 1 to 4.
   * - ``u_core_reset.rst_out_n`` stuck at 1 in ``output_valid & ~rst`` (``u_token_out.tok_valid``), emulated by ``tok_valid = output_valid``
     - Killed by ``reset``. The output register is cleared at the first edge after ``rst_n`` falls, so the mutant differs from the design only at that edge, and the bench used to judge the outputs from the second edge on. The specification's reset section lets that first edge be unclean, but the interface asks for the four outputs to be low while ``rst_n`` is low, and the reset synchronizer asserts with no delay in the RTL. The bench now judges every edge after the fall and leaves out only an edge at the same instant. The first core reset in mid-traffic then fails with ``core reset: hdr_ready 0 desc_ready 0 tok_valid 1 txd_valid 0 at the edge 1.137 ns after rst_n fell, all must be low`` (cycle 376). A copy of the bench without the three mid-traffic resets fails in the same way at the reset with the outputs held (cycle 380) and, alone, at the one with both streams moving (cycle 390). Copies of the RTL without the reset term in ``txd_valid``, ``hdr_ready`` or ``desc_ready`` fail ``reset`` at the same check. The interface gives no such rule for ``token_rst_n``, so nothing is checked there.

With these checks the twelve runs pass on the RTL of commit 89ea3f3 (``scripts/run_bench.sh``, 2026-12-27) in 9.8 s together. ``rates,sustained`` takes 47,734 cycles and ``reset,token_reset`` 24,726, against 43,595 and 22,564 with the bench of 870d776 on the same RTL.

With those checks only bits 1:0 of the LFSR's first value after a core reset still reached a check, in the last phase of ``errors``, so copies of the RTL with another reset value, without tap 10 or with one shift an enqueue passed every run (design review row L21). That phase then followed 13 lists, and now follows 20 (see Runs). Each copy below changes one line of ``rtl/psch_pull_queue.sv`` and was run with ``BENCH_RTL`` and ``scripts/run_bench.sh +test=errors``. The first three are copies of the RTL of commit 89ea3f3 (2026-12-27). The design then passed all twelve runs in about 10 s together (9.4 s and 10.2 s in two runs), and ``errors`` took 24,502 cycles against 23,782 before. The copy without the zero-state term survived that bench, and ``errors`` now also follows 24 lists across the zero state (see Runs). That copy and the four after it were run on copies of the RTL of commit 270d0bc, whose ``rtl/`` equals that of 89ea3f3, with the bench of the zero-state lists (2026-12-28).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - copy of the RTL
     - answer
   * - reset value of ``bank_sequence`` ace4 instead of ace0 (hex)
     - Killed by ``errors``. Bits 1:0 are the same, and bit 2 first moves a start bank at the sixth list: ``list 5 after a core reset (source 172, start bank 1, slot A 259 in PQ1 word 3): a pull token of source 172 left 358 cycles after a double error was planted in slot A, so the list's entry was not there`` (cycle 25,115).
   * - tap ``state[10]`` removed from ``sequence_step``
     - Killed by ``errors`` at the second list: ``list 1 after a core reset (source 80, start bank 3, slot A 768 in PQ3 word 0): a pull token of source 80 left 358 cycles after a double error was planted in slot A, so the list's entry was not there`` (cycle 24,284).
   * - one ``sequence_step`` an enqueue instead of two
     - Killed by ``errors`` at the second list, with the same message and cycle as the copy without tap 10.
   * - the zero-state term removed from ``sequence_step``
     - Killed by ``errors`` at the first start bank that the term moves: ``list 16 across the zero state (enqueue 31797 after the core reset, source 376, start bank 1): the error token names slot 526 in PQ2, expected slot A in PQ1`` (cycle 57,327). The bench of 270d0bc passes it in ``errors`` (``BENCH_RTL`` with that commit's ``scripts/run_bench.sh +test=errors``, 24,502 cycles), and it survived all twelve runs of the bench of 49ebc49, since no run made 31,796 enqueues after its last core reset.
   * - the term inverted, ``(state[14:0] != '0)``
     - Killed by ``errors`` at the second list after the core reset: ``list 1 after a core reset (source 80, start bank 3, slot A 768 in PQ3 word 0): a pull token of source 80 left 358 cycles after a double error was planted in slot A, so the list's entry was not there`` (cycle 23,951).
   * - the zero test on bits 15:0 instead of 14:0
     - Killed by ``errors`` with the same message and cycle as the copy without the term. From 8000 the feedback is already 1, so this term never acts in the cycle from ace0.
   * - the zero test on bits 13:0 instead of 14:0
     - Killed by ``errors`` at the first list across the zero state: ``list 0 across the zero state (enqueue 31781 after the core reset, source 360, start bank 1): the error token names slot 523 in PQ2, expected slot A in PQ1`` (cycle 56,450). Bits 13:0 first reach zero during enqueue 29,768, so its start banks leave the design's from the next enqueue on, well before the zero state.
   * - the sequence held at 0000 once it gets there (``bank_sequence`` kept at zero when it or its first shift is zero)
     - Killed by ``errors`` at list 16 across the zero state, whose error token names slot 15 in PQ0 (cycle 57,327). A sequence without the term would stop in the same way after an upset or a scan load to zero.

The sign-off's function checks at commit 8671168 left two survivors in ``rtl/psch_pull_queue.sv``. Each was emulated in a copy of that RTL and run with ``BENCH_RTL`` and a copy of ``scripts/run_bench.sh`` with two build threads (2026-12-28). The bench of 8671168 passes both in all twelve runs. With the checks below each fails one run, and the other eleven pass.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - answer
   * - ``pool_slot[55]`` stuck at 0 in the drain of the write pool into PQ3 (``g_bank[3].drain_word``), emulated by clearing bit 5 of the word address when pool entry 5 drains into PQ3
     - Killed by the last phase of ``sustained``. This is the survivor of the earlier draw, which the fourth phase killed until that phase became ``bank_order``, and no other sign-off run keeps enough writes for one bank waiting in the pool. ``rates,sustained`` fails with ``pull token of source 109 expected length 64 psn 793016 class 3, seen length 64 psn 793018 class 5`` (cycle 55,787). In ``+test=sustained +seed=2`` the wrong token of source 109 came 643 cycles into the phase's window. Seeds 3 and 4 of ``rates,sustained`` fail in the same way on source 109, and seed 2 fails earlier, in the first phase. The phase cannot see at the ports how deep the pool gets, so, as ``bank_order`` does, it rests on the specification's sequence. On the design ``hdr_ready`` was low in 127 of its 1,000 cycles. Its count of enqueues was seen to fail on a copy of the bench that sends one header outside the plan (``pool: 1539 enqueues since the core reset, 1538 planned, the stimulus is wrong``).
   * - ``~any_odd`` stuck at 1 in ``g_bank_free[3].even_first``, emulated by forcing that term to 1 for bank 3
     - Killed by the lists after a core reset in ``errors``. With both kinds of word free, PQ3 then always takes the lowest free even word first, and at a count of three it adds only that one, so from its sixth slot on it hands out words 6, 8, 10 and so on where the list engine's slots section gives 5, 6, 7. The 13 lists took A in PQ3 only at words 0, 2 and 4, where both orders agree. The 20th list takes A at PQ3 word 7, and by our count the mutant puts its entry in word 10: ``list 19 after a core reset (source 342, start bank 3, slot A 775 in PQ3 word 7): a pull token of source 342 left 358 cycles after a double error was planted in slot A, so the list's entry was not there`` (cycle 24,565). Seeds 2 to 4 fail in the same way.

The two checks add 3,012 cycles to the twelve runs: ``errors`` takes 58,740 cycles against 58,227, and ``rates,sustained`` 56,750 against 54,251. On two cores shared with other work the twelve runs took 16.3 s together. Two passes of the built benches in turn took 17.2 and 19.2 s, against 14.9 and 20.3 s for the bench of 8671168, which is within the machine's spread.

Results
-------

The figures below are from ``scripts/run_bench.sh`` on 2026-12-27, with the RTL of commit 89ea3f3 and the bench of commit 49ebc49, at the default of 384 sources and a clock period of 1.25 ns. All twelve runs pass, with every RTL assertion compiled in and none firing. They take 9.6 s together. With the zero-state lists added to ``errors``, the same command on the RTL of commit 270d0bc (2026-12-28) gave the same figures apart from those of ``errors``, whose row below is from that run (24,502 cycles before). On a shared machine, with the bench held to two CPUs by ``taskset -c 0,1``, the twelve runs then took 16.0 and 16.4 s together and ``errors`` 3.0 and 3.1 s, against 14.7 and 14.1 s and 1.2 s for the bench of 270d0bc run in turn with them. ``signoff run signoff/psch.toml --only bench -j 2`` passed on the same day with 16 of 16 items and the same figures. The RTL of babf971 with the bench of e079b0a gave the same figures, apart from those of the phases and checks added since (the third and fourth phases of ``sustained``, the LFSR lists of ``errors``, the first reset edge of ``reset``) and ``token_reset_resume_cycles`` 14, ``token_reset_rate_permille`` 998 and 71,154 cycles of ``lists``. The RTL of commit 64ee6c4 with the bench of commit 5908868 gave the same figures, apart from those of ``fairness,rounds``, whose group phase came later, and of ``control,limits``, whose paced window is longer since 0a763cb (``capped_tokens_per_tick_permille`` 1,024, ``limits_paced_rate_permille`` 1,000).

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - run
     - result
     - figures
   * - ``workload``
     - pass
     - ``stream_rate_permille`` 1,000 (1,000 transfers of each stream in each of the three windows), 10,272 cycles
   * - ``latency``
     - pass
     - ``repull_latency_cycles`` 8, ``pull_txd_latency_cycles`` 4
   * - ``random`` seeds 1 to 3
     - pass
     - 79, 57 and 28 refused writes
   * - ``reset,token_reset``
     - pass
     - no paced token in the last 360 cycles of the long token reset of ``reset`` (44 allowed), ``token_reset_tokens`` 100 of 105 allowed, ``token_reset_pulls_held`` 1,038, ``token_reset_resume_cycles`` 16, ``token_reset_rate_permille`` 996, ``short_token_reset_rate_permille`` 500, 24,726 cycles
   * - ``errors``
     - pass
     - 2,096 pull tokens checked for turns in the DEF0 bit sweep, at most 4 of one source in a row and the counts at most 3 apart, and the first slots of 13 lists after a core reset, by planted double errors (start banks 0 3 2 1 0 1 3 2 0 3 1 2 1, each error token within 11 cycles), slot A of the 24 lists across the zero state in the predicted bank (slots 265 520 519 12 263 264 775 524 525 7 8 9 10 11 13 14 274 15 16 17 18 19 527 780, at most two flipped reads a list), 58,224 cycles
   * - ``rates,sustained``
     - pass
     - ``two_source_round_rate_permille`` 1,000, ``round_change_gap_cycles`` 0, one source 500, two 1,000, three 1,000, 64 sources 1,000, repull list and one source 1,000, ``sustained_rate_permille`` 1,000, ``sustained_token_gap_cycles`` 0, ``bank_hdr_ready_low_cycles`` 0, ``order_128`` and ``order_256`` 1,000 headers and 1,000 tokens in every window with ``hdr_ready`` low in no cycle, ``one_bank_hdr_rate_permille`` 873 (127 cycles low, a figure only) with 1,000 tokens, 47,734 cycles
   * - ``fairness,rounds``
     - pass
     - ``fairness_error_permille`` 6, ``lone_source_line_permille`` 988, ``group_turn_breaks`` 0, ``group_share_error_permille`` 1, ``rounds_gap_permille`` 31, ``rounds_share_error_permille`` 1, ``zero_length_gap_permille`` 198, ``zero_length_pulls_per_round`` 256, 78,239 cycles
   * - ``lists``
     - pass
     - 660 pulls held of 660 allowed, the HEAD buffer overrun at 12 offsets, 71,188 cycles
   * - ``transmit``
     - pass
     -
   * - ``control,limits``
     - pass
     - ``paced_rate_permille`` 1,083, ``capped_tokens_per_tick_permille`` 1,012, ``limits_paced_rate_permille`` 1,001, ``limits_share_error_permille`` 0, ``limits_lowered_burst_units`` 1,076, ``limits_lowered_share_error_permille`` 0

``fairness_error_permille`` is 6 because a source can be up to a round ahead of another, so a window of 5,000 cycles can end with one source part of a quantum ahead. With quanta of 512 and 256, the source of 64-byte pulls got 159,360 bytes in the window, 19.45 of its quanta, and the source of 4,096-byte pulls 81,920 bytes, 20 of its quanta, a share of 660 against 667 per 1,000. Over whole rounds the shares stay exact, and over the 106 rounds of ``rounds`` they match the quanta within one permille (``rounds_share_error_permille`` 1).

``paced_rate_permille`` is above 1,000 because its window of 300 cycles starts with credit in the bucket, which can hold up to ``BURST_LIMIT`` (8,192 bytes), and that credit drains within the window. A copy of the bench that printed the bound B' found 1,369 bytes at the start of the window and -187 bytes at its end. The 20,244 paced bytes of the window exceed the 18,688 credited by exactly that fall. The run requires at least 950.

The sign-off's function checks were run on the RTL of commit 64ee6c4 with the bench of that commit (``signoff run signoff/psch.toml --only design,bench,coverage,mutants -j 4``, 2026-12-27), and all four passed. With the RTL of babf971 and the bench of e079b0a, and with the RTL of 89ea3f3 and the bench of 49ebc49, the same checks (and ``lock``, ``-j 3`` for the last) passed on 2026-12-27 as the last two columns give.

.. list-table::
   :header-rows: 1
   :widths: 22 19 12 22 25

   * - sign-off check
     - RTL and bench of 64ee6c4
     - bar
     - RTL of babf971, bench of e079b0a
     - RTL of 89ea3f3, bench of 49ebc49
   * - lines
     - 1,327 of 1,340 (99.0%)
     - 90%
     - 1,386 of 1,399 (99.1%)
     - 1,388 of 1,401 (99.1%)
   * - branches
     - 445 of 449 (99.1%)
     - 90%
     - 457 of 461 (99.1%)
     - 456 of 460 (99.1%)
   * - mutants, all
     - 29 of 30 caught (96.7%)
     - 26 of 30
     - 30 of 30 caught
     - 30 of 30 caught
   * - mutants, control logic
     - 20 of 20 caught (100%)
     - 14 of 20
     - 20 of 20 caught
     - 20 of 20 caught

The one survivor was ``head_fields[46]`` stuck at 0 in the liveness of the HEAD write buffer's entry 11 (``rtl/psch_source_table.sv``), which holds a write only when the other eleven entries are live. The bench of commit 5908868 adds a phase to ``lists`` that fills the buffer with field 2 alone in entry 11, and a copy of the RTL with that mutant then fails ``lists`` at the assertion ``head_replaced``, and with assertions off at a wrong pull token of source 38 (``scripts/run_bench.sh +test=lists``, seeds 1 to 3, 2026-12-27). The sign-off's function checks on the RTL of 64ee6c4 with the bench of 5908868 (the same command, 2026-12-27) catch 30 of 30 and 20 of 20 mutants, with the same coverage.

The lines and branches not reached are in the arbiter, where a second new error arrives while an error token waits for room. One flip at a time, as the bench injects them, cannot line up two errors in one cycle. In the draw on the RTL of commit 5828ae6 the first run to fail was ``workload`` for 22 mutants, ``latency`` for 17, ``errors`` for 4, ``lists`` for 3, ``control,limits`` for 2, and ``rates`` and ``fairness,rounds`` for one each. The pull-queue rotation reset, the control draw's survivor until commit d0837ea, was caught by the last phase of ``errors`` until the rotation gave way to the bank LFSR in c080ad4. The HEAD buffer allocation bit is caught by the overrun in ``lists``, and the three others of the earlier run by ``control`` (limit bit, 0 tokens a tick, and tick count bit, 748 per 1,000 ticks) and ``errors`` (DEF0 bit 3). Gate-level simulation was not run here.

The checks of the overlapping rounds and of the write pool were seen to fail on the RTL of commit d6b94e4, which has neither, with the bench of commit 64ee6c4 built as ``scripts/run_bench.sh`` builds it (2026-12-27). The runs not in the table pass there.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - RTL of d6b94e4
   * - ``rates``
     - fail: ``two sources with pulls queued: 35 of 787 cycles carried no token, the first at cycle 397, the longest gap 7 cycles`` (``two_source_round_rate_permille`` 955)
   * - ``sustained``
     - fail: 993 tokens in the second checked window of the first phase, with a gap of 5 cycles (``sustained_rate_permille`` 992), and in the second phase ``hdr_ready`` low in 53, 44 and 68 cycles of the three checked windows (``bank_hdr_ready_low_cycles`` 165)
   * - ``workload``
     - pass, with ``stream_rate_permille`` 990, which the sign-off's goal judges

The lowered-limit check of ``limits`` was seen to fail on a copy of the RTL of commit 64ee6c4 whose quantum in force ignores ``DEFICIT_LIMIT``, with the bench of that commit (2026-12-27). Built as ``scripts/run_bench.sh`` builds it, the run stops first at the assertion ``refill_within_limit``. Built with ``--no-assert``, it fails with ``lowered limit: source 50 spent 1280 units on its long pull and the round after it, with DEFICIT_LIMIT lowered to 1100, allowed 1108``, and the shares under the lowered limit come out at 848 to 151 per 1,000 against 658 to 341.

The three runs of the round and register rules were run with ``scripts/run_bench.sh`` on the RTL of commit e33f661, which predates those rules, and on the RTL of commit d51b494, where an emptying commit ends its source's round. Each run takes about 1 s. On e33f661 the other runs pass with the quanta and limits above, apart from ``control``, whose all-ones ``QUANTUM_DATA`` write the rules now refuse (``response to address 04 write 1 expected error bit 1, seen 0``). ``workload`` gives 995 there with quanta of 1,024, against 1,000 with 2,047.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - run
     - RTL of e33f661
     - RTL of d51b494
   * - ``rounds``
     - fail: sources 64 to 67 wait 10,000 cycles (W 2,664 to 3,292) and get no units, sources 1 and 2 wait 8,000 cycles (W 2,590) while source 3 sends 4,000 zero-length pulls
     - fail: the first part passes (worst wait 37 per 1,000 of W, shares exact), sources 1 and 2 still wait 8,000 cycles
   * - ``limits``
     - fail: all seven refused writes are taken, the write of 2,047 too, and source 50 spends 1,424 units after the limit falls to 1,100 (allowed 1,108), shares 953 to 46 per 1,000 against 658 to 341; the 2 to 1 shares and the paced traffic pass
     - fail, as on e33f661
   * - ``token_reset``
     - pass: 101 tokens after the fall (102 allowed), ``hdr_ready`` low at 1,027 pulls held, tokens back 15 cycles after the rise, 993 per 1,000 of the credit, the slowest stream at 500 per 1,000 in the short reset
     - pass, with the same figures apart from the slowest stream in the short reset (487 per 1,000)

On a copy of the RTL of e33f661 whose tick counter ignores ``token_rst_n`` and whose core never stops crediting, ``token_reset`` fails with 1,395 tokens after the fall.

On the RTL of commit 5828ae6 the first bench of these rules failed in two runs, both for faults of the bench, and ``random`` no longer wrote refused values. The bench of commit b1d55db mends them as follows (``scripts/run_bench.sh``, each test alone).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - test
     - first bench (commit 5a4b11c)
     - bench of b1d55db
   * - ``rounds``
     - fail: ``the least served source had 15.31 rounds in the window, too few against a tolerance of 9.00``, from a zero-length window of 8,000 cycles
     - pass: 39 rounds of source 1 in 21,000 cycles, each with exactly 256 zero-length pulls of source 3, spread 0.79 rounds against 9.00
   * - ``limits``
     - fail: ``QUANTUM_DATA 2047 with DEFICIT_LIMIT 2047: response error 1 data 1024, read back 1024, expected error 1 and 512``
     - pass: the refused write answers with the 1,024 that source 40 holds
   * - ``token_reset``
     - pass: 101 tokens after the fall, 102 allowed by a bound of two ticks
     - pass: 101 tokens, 104 allowed by the interface's bound of three ticks (100 of 105 after ``reset`` in one run)
   * - ``random``
     - pass, with no refused write
     - pass, with 76, 56 and 28 refused writes under traffic

The refusal check in ``random`` was seen to fail on a copy of the bench whose model takes a ``TICK_CREDIT`` of 0: ``response to address 05 write 1 expected error bit 0, seen 1`` at cycle 445 of seed 2.

The ring writes at the end of ``limits`` were seen to fail on three copies of the RTL of commit 6e9e410, each with one line changed, with ``scripts/run_bench.sh`` and ``BENCH_RTL`` on 2026-12-26. No other run moves a base while another class holds descriptors in the old words, so a transmit queue that never sees ``CLASS_BASE`` passes all of them. The only other ring writes of legal values that must be refused are those of ``transmit``, made with 515 descriptors stored.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - copy of the RTL
     - first mismatch of ``control,limits``
     - other runs
   * - ``STORED[c]`` left out of the refusal for ``CLASS_BASE``
     - ``response to address 0a write 1 expected error bit 1, seen 0`` (cycle 22,775)
     - ``transmit`` fails too, at its full ring, and the rest were not run
   * - ring writes refused only from two stored descriptors up
     - ``response to address 12 write 1 expected error bit 1, seen 0`` (cycle 22,763)
     - all pass
   * - the transmit queue given the reset bases in place of ``CLASS_BASE``
     - ``transmit descriptor 0002a289481a8fd0 of class 2 released with no pull waiting`` (cycle 23,148)
     - all pass

None of the 50 mutants of the sign-off's draw on the RTL of commit 6e9e410 is in the ring refusal, and ``control,limits`` was the first run to fail for two of them.

Four-state check
----------------

``scripts/xprop_check.sh`` runs ``tests/xprop/psch_xprop_tb.sv`` on the RTL of ``design.json`` in Icarus, four-state, from both resets and then under 4,000 cycles of random traffic. From the last reset cycle on, no ready or valid output may be unknown, and no token or transmit descriptor may be unknown while its valid is high. ``make signoff`` calls it after the flow. The traffic runs once for each seed in ``XPROP_SEEDS`` (1 to 8 by default) on one compiled image. It exits 0 only when every seed's run prints ``XPROP PASS``, and 1 on any unknown output, a run that moves no traffic, a missing tool or file, a patch that does not apply, a compile error, a crash, or a run longer than ``XPROP_TIMEOUT`` seconds (600 by default). ``--case NAME`` applies ``tests/cases/xprop_NAME.patch`` to a copy of the RTL in the build folder (``build/verif/xprop``), and ``--slang`` runs the design as yosys-slang elaborates it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - command
     - result
   * - ``scripts/xprop_check.sh``
     - ``XPROP PASS 4010 cycles`` for each of seeds 1 to 8, then ``XPROP PASS on seeds 1 2 3 4 5 6 7 8``, exit 0, 172 s beside a flow run on eight threads; seed 1 took 2,397 headers and 704 descriptors in and sent 1,654 tokens and 324 descriptors out, and the other seeds 2,400 to 2,434 headers, 689 to 773 descriptors, 1,567 to 1,691 tokens and 277 to 331 descriptors
   * - ``scripts/xprop_check.sh --case unreset_valid``
     - ``tok_valid unknown at cycle 12`` to 14, ``XPROP FAIL: 3 unknown outputs``, then ``XPROP FAIL: no pass line with seed 1``, exit 1
   * - ``XPROP_TIMEOUT=2 scripts/xprop_check.sh``
     - ``XPROP FAIL: vvp timed out after 2 s with seed 1``, exit 1
   * - ``XPROP_SEEDS=" " scripts/xprop_check.sh``
     - ``XPROP FAIL: XPROP_SEEDS names no seed``, exit 1 (the first version of the seed loop passed here with no run, and was mended)
   * - ``scripts/xprop_check.sh --slang``
     - ``XPROP PASS 4010 cycles`` for each seed with the same traffic, ``XPROP PASS on seeds 1 2 3 4 5 6 7 8``, exit 0, 304 s
   * - the same with ``iverilog`` off the path
     - ``XPROP FAIL: iverilog not found``, exit 1
   * - a patch whose hunk matches nothing
     - ``XPROP FAIL: ... does not apply``, exit 1

The case removes the reset of the token output's valid register. Its unknown value lasts only until the first cycle with ``tok_ready`` high, so a short run or another seed could miss such a register. The first four runs, and the one with the seed list empty, are on the RTL of 399ede3 (2026-12-25, with the eight-seed loop); the rows of the missing tool and the patch that does not apply are from the RTL of commit 92312cd, when the check ran seed 1 alone. Icarus skips the RTL's concurrent assertions.

Own checks
----------

Two scripts hold the layout to the targets that sign-off does not judge. Each reads the database named by ``PLACED`` and the floorplan database ``2_floorplan.odb`` that the flow writes beside it, runs from the repository root as ``openroad -no_init -exit SCRIPT``, and exits nonzero on any failure, including a figure that it cannot measure. ``scripts/check_floorplan.tcl`` is CI's floorplan and scan check on the placed database (``make -C flow check-floorplan``). Both run on the final database after ``signoff run``. The netlist procedures that both use (the port behind a pin through buffers, the driver of a net, the utilization over the core) stand once in ``scripts/netlist_procs.tcl``, which each sources.

Sign-off already judges timing, clock slew, the registers at the ports, static drop, taps, legality, routing and the top signal layer, and it reports the clock skew and insertion delay (``clock_skew_ns``, ``clock_latency_ns``), for which the specification sets no bound. ``scripts/check_cells.tcl`` holds the approved list, the clock class of tree cells and the SLVT share. No script here repeats those.

.. list-table:: ``scripts/check_floorplan.tcl``
   :header-rows: 1
   :widths: 22 78

   * - item
     - rule
   * - flow settings
     - ``MIN_ROUTING_LAYER`` M2 and ``MAX_ROUTING_LAYER`` M7 in ``flow/psch/config.mk``
   * - outline
     - die 0 0 197.586 133.380 um and core 2.160 2.160 195.426 131.220 um, the outline frozen with the RTL
   * - utilization
     - cells and macros over the core (taps, fill and decaps left out), at least 51% at the floorplan, then 51% to 62%. The frozen outline held the netlist of the freeze at 52%, so a later netlist may fill it more, while one below 51% has lost logic.
   * - macros
     - orientation by name, fixed, flush with the north or south core edge, no row within 1 um, a soft blockage in front of the pins
   * - pins
     - on their edge and in its planned third, on M2 to M7, bus bits rising from the south
   * - stream ports
     - a register within 20 um of the pin (Manhattan, to the cell centre), traced through buffers and inverters or up to two gates
   * - scan chains
     - nine, each from ``scan_in[n]`` to ``scan_out[n]`` through scan inputs, buffers and inverters, ``clk`` flops on chains 0 to 7 within one flop of each other, ``token_clk`` flops on chain 8, every flop on a chain but the reset synchronizers' (asynchronous set and reset), SE from ``scan_en``
   * - supplies
     - follow-pin rails on M1 and M2, straps on M5 to M9, via stack patches on M3 and M4 and nothing else, block pins on M9 only, and M5, M6 and M7 straps of each net over every macro
   * - signal wires
     - on a routed database, nothing above M7, and M1 only within a track of a pin of the net's own cells (vias and patches that reach the pins)

.. list-table:: ``scripts/check_targets.tcl``
   :header-rows: 1
   :widths: 30 34 36

   * - target
     - value
     - read from
   * - starting utilization
     - at least 51% in the frozen outline
     - instances and core of ``2_floorplan.odb``
   * - final utilization
     - at most 62%
     - instances and core
   * - core and die aspect ratio
     - 1.5 to 1 within 2%
     - core and die boxes
   * - die margin
     - 8 rows (2.16 um) on every side
     - core and die boxes, row height
   * - SRAM macros
     - 6 ``fakeram_256x64`` and 4 ``fakeregfile_128x64``
     - instance masters
   * - macro rows
     - PQ0 to PQ3, HEAD, TAIL, DEF0, DEF1 from west to east in the north row, TXQ0 and TXQ1 in the south row
     - macro boxes
   * - PQ row inset
     - 25 um from the west core edge, within 1 um
     - macro boxes
   * - TXQ pair
     - centred on the core within 1 um
     - macro boxes
   * - corridor
     - at least 40 um between the rows, which the 130 header pins at 0.3 um need
     - macro boxes
   * - hdr and tok pins
     - all within the corridor's stretch of the edge
     - block pins
   * - clock pins
     - ``clk`` and ``token_clk`` in the middle fifth of the south and north edges
     - block pins
   * - clock tree cells
     - BUFx4, BUFx8 and BUFx12 in LVT only, dummy loads included
     - every buffer and inverter reached from ``clk`` and ``token_clk`` through the tree and clock gates
   * - clock gate test enables
     - every clock gate's SE on ``scan_en``
     - nets, through buffers
   * - SRAM clock pins
     - each on a buffer fed from ``clk`` through buffers, on a net of the tree from which registers are reached through buffers and clock gates (a tree of the macros' own reaches none)
     - nets
   * - scan chains
     - nine, each whole, ``clk`` chains within one flop
     - nets

Each script fails on a copy of a database with one fault planted by a file in ``tests/cases/``, which also copies the floorplan database beside it. The commands, with ``DB`` any database of the flow:

.. code-block:: sh

   PLACED=DB BAD_DB=build/checks/stray_wires/bad.odb openroad -no_init -exit tests/cases/stray_wires.tcl
   PLACED=build/checks/stray_wires/bad.odb openroad -no_init -exit scripts/check_floorplan.tcl
   PLACED=DB BAD_DB=build/checks/shifted_txq/bad.odb openroad -no_init -exit tests/cases/shifted_transmit_queue.tcl
   PLACED=build/checks/shifted_txq/bad.odb openroad -no_init -exit scripts/check_targets.tcl

The scan shift simulation fails in the same way on copies of a run's chain order file into which ``tests/cases/scan_order.py`` plants a swap or a cut, with ``RESULTS`` the run's results folder:

.. code-block:: sh

   tests/cases/scan_order.py swap RESULTS/scan_chains.txt 5 700 702 build/dft/cases/swap.txt
   scripts/scan_shift.sh RESULTS/6_final.odb build/dft/cases/swap.txt build/dft/cases/swap

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - case
     - script
     - must print
   * - ``stray_wires.tcl``, a wire on M8 on ``hdr_valid`` and one on M1 away from the pins on ``hdr_data[0]``
     - ``check_floorplan.tcl``
     - ``1 signal nets have wires above M7: hdr_valid`` and ``1 signal nets run on M1 away from their pins: hdr_data[0]``
   * - ``shifted_transmit_queue.tcl``, TXQ0 and TXQ1 moved 10 um east
     - ``check_targets.tcl``
     - ``FAIL  TXQ pair from the core middle ... 10.00 um``
   * - ``rotated_macro.tcl``, PQ1 turned by 180 degrees (``make -C flow check-floorplan-case``)
     - ``check_floorplan.tcl``
     - ``u_pull_queue.u_pq1.u_macro is R180, expected R0``
   * - ``wider_die.tcl``, the die one site wider than the frozen outline (same target)
     - ``check_floorplan.tcl``
     - ``die is 0.000 0.000 197.640 133.380 um, expected the frozen 0 0 197.586 133.380 um``
   * - ``scan_order.py swap``, positions 700 and 702 of chain 5 swapped, which take equal bits of the random run
     - ``scan_shift.sh``
     - ``SCAN FAIL chain 5: 1029 flops, 0 of 2107 scan_out bits wrong, 1093 of 2697009 flop reads wrong``
   * - ``scan_order.py swap``, positions 300 and 301 of chain 2 swapped
     - ``scan_shift.sh``
     - ``SCAN FAIL chain 2: 1029 flops, 0 of 2107 scan_out bits wrong, 4637 of 2697009 flop reads wrong``
   * - ``scan_order.py drop``, position 500 of chain 3 left out
     - ``scan_shift.sh``
     - ``SCAN FAIL chain 3: 1028 flops, 1592 of 2108 scan_out bits wrong, 979704 of 2694902 flop reads wrong``
   * - ``flow/psch/eco/case_agreement.tcl``, the ECO repair's first steps on a routed database without reading the extraction again after ``global_route`` (``make -C flow eco-check-case VARIANT=NAME`` once the ECO of NAME has run)
     - ``eco_check_agreement`` in the ECO's repair
     - ``the repair's timing differs from the extraction before the ECO by ...`` (93.26 ps on r7, run by hand on 2026-12-26)
   * - ``make -C flow eco-electrical-case VARIANT=NAME``, the functional SDC with a max transition of 20 ps for the whole design, and the ECO's electrical figures with one row cut short (once the ECO of NAME has read its routed database)
     - the ECO's electrical figures (``eco_report_electrical``) and their parse in ``flow/eco.mk``
     - ``eco-electrical-case: 459122 limit violations under a max transition of 20 ps`` and ``eco: unparsed electrical figures in .../cut.txt`` (r17, 2026-12-29)

The scan shift simulation now reads every flip-flop at every cycle, which finds any flip-flop of a chain that is not where the order file puts it (see "Scan", section "Shift test"). On r5-eco's final database it passed on 2026-12-26 with ``SCAN PASS 3135 cycles`` in 377 s, where the first version took 234 s for 3,111 cycles, and it failed on each of the three planted order files above. The first version passed on both planted swaps.

On r3's final layout (``6_final.odb``, routed, with fill), ``make -k own-checks VARIANT=r3`` ran all four of our checks on 2026-12-25, and each passed: the scan shift simulation (``SCAN PASS 3111 cycles``), the four-state check (``XPROP PASS 4010 cycles``), ``check_cells.tcl`` (57,821 logic instances, 14.3% SLVT, 1,169 tree buffers) and both layout scripts. ``check_floorplan.tcl`` found 58,644 routed signal nets on M2 to M7, with M1 only in 191,118 pin accesses, and a placed utilization of 53.8%; ``check_targets.tcl`` passed all 18 items, among them a final utilization of 53.8% against the 62% allowed. That layout is r3 before its ECO, with ``scan_en`` unbuffered; the checks have not run on the ECO's layout.

On r4's final layout and on r4-eco's, ``make -k own-checks`` ran all four checks on 2026-12-25 in the clean clone that ran r4, and each passed: ``SCAN PASS 3111 cycles``, ``XPROP PASS 4010 cycles``, ``CHECK CELLS PASS`` (14.1% SLVT on both) and both layout scripts (placed utilization 54.0%, 18 of 18 targets). On r4-eco the layout scripts first failed because the ECO's results folder held no ``2_floorplan.odb``, which they compare with; the ECO now copies it there, and the scripts passed once the file was copied by hand.

On r5-eco, ``make signoff`` in the clean clone of 30f2cdb ran all four checks as its last step on 2026-12-26, and each passed (``SCAN PASS 3111 cycles``, ``XPROP PASS 4010 cycles`` with seed 1, ``CHECK CELLS PASS`` with 14.2% SLVT, both layout scripts). ``make -k own-checks VARIANT=r5-eco`` then ran them again from the project's checkout at commit 4880889, with the four-state check on eight seeds and the layout scripts on their shared procedures, and each passed in 6 min 28 s: ``SCAN PASS 3111 cycles``, ``XPROP PASS on seeds 1 2 3 4 5 6 7 8``, ``CHECK CELLS PASS`` (58,227 logic instances, 8,252 of them SLVT), ``check_floorplan.tcl`` (59,050 routed signal nets on M2 to M7, placed utilization 54.0%) and ``check_targets.tcl`` (18 of 18 targets).

Both scripts were run on the placed databases of runs r2 and r3 (``3_6_place_repair_timing.odb``, 512 and 384 sources) and on r3 after its clock tree and hold repair (``4_cts.odb``). Run r2 was placed before the chains were stitched in the flow. None of the three is routed, so the signal wire rule was run only on the planted case and on a nine-cell netlist routed on M2 to M7 by the same router, where it found 19 M1 pin accesses and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - item
     - r2 placed
     - r3 placed
     - r3 after clock tree
   * - utilization, start and now
     - 51.9% and 51.4%
     - 51.9% and 51.5%
     - 51.9% and 53.7%
   * - core (aspect ratio)
     - 194.94 x 130.14 um (1.498)
     - 193.27 x 129.06 um (1.497)
     - as r3
   * - die (aspect ratio), margin
     - 199.26 x 134.46 um (1.482), 2.16 um
     - 197.59 x 133.38 um (1.481), 2.16 um
     - as r3
   * - PQ inset, TXQ offset, corridor
     - 25.00 um, 0.00 um, 46.13 um
     - 25.00 um, 0.00 um, 45.02 um
     - as r3
   * - hdr and tok pins, corridor
     - 46.6 to 87.9 um, 44.2 to 90.3 um
     - 46.2 to 87.2 um, 44.2 to 89.2 um
     - as r3
   * - farthest stream port register
     - 10.0 um
     - 9.9 um
     - 9.9 um
   * - scan chains
     - none stitched
     - nine whole, 8 x 1,029 ``clk`` flops and 4 ``token_clk`` flops
     - as r3
   * - supplies
     - pass
     - pass
     - pass
   * - clock tree cells
     - no tree
     - no tree
     - 1,169, all BUFx4, BUFx8 and BUFx12 LVT
   * - clock gate test enables
     - 146 on ``scan_en``
     - 146 on ``scan_en``
     - 146 on ``scan_en``
   * - SRAM clock pins on the register tree
     - no tree
     - no tree
     - 14 of 14
   * - ``check_floorplan.tcl``
     - fail (chains)
     - pass
     - pass
   * - ``check_targets.tcl``
     - fail (tree, SRAM clocks, chains)
     - fail (tree, SRAM clocks)
     - pass

A clock tree trial on r2's placement failed the clock tree cells with 1,711 cells, 281 of them inverters that the tree builder added as dummy loads (106 INVx2 LVT, 63 INVx3 SLVT, one INVx1 LVT and 19 other kinds), and ``scripts/check_cells.tcl`` failed on the same SLVT inverters. ``clock_tree_synthesis -dont_use_dummy_load`` leaves them out.
