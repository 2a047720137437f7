=====================
Specification of psch
=====================

Design
======

psch is the pull scheduler and the sender request queues of one 400 GbE NIC port. On the receive side every data header from the parser queues a pull on its source's list, and we send the pulls back out as tokens, shared between sources by deficit round robin and paced to the line rate, with repulls for trimmed packets ahead of every source. On the send side we hold posted transmit descriptors in eight traffic classes and release one for each pull that a remote receiver sends us. The block takes one header and one descriptor and sends one token and one transmit descriptor every cycle at 800 MHz. It is one flat ASAP7 hard macro with ten SRAM macros, built once and placed twice on the NIC. The interface document gives the ports, formats, registers and ordering rules, and this document says how the block meets them.

Units and data flow
===================

Headers enter at the west through the ingress classifier. Data and trimmed headers become enqueue requests for the list engine, pull headers go to the transmit queue as waiting pulls, and configuration headers go to the registers. The list engine keeps the lists and grants them, and its grants leave through the token output once the pacer allows. The token output also carries the configuration responses and the error tokens. Descriptors enter at the west into the transmit queue, which sends one at the east for every pull of its class.

.. list-table::
   :header-rows: 1
   :widths: 16 24 44 16

   * - unit
     - module and instance
     - job
     - memories
   * - ingress classifier
     - ``psch_ingress``, ``u_ingress``
     - west input register and skid buffer, header decode, source range check, steering of the four kinds, ``hdr_ready``
     - none
   * - pull queue
     - ``psch_pull_queue``, ``u_pull_queue``
     - source lists and the repull list, free and valid bitmaps, per-bank write queues
     - PQ0 to PQ3
   * - source table
     - ``psch_source_table``, ``u_source_table``
     - head and tail of each source, tail forwarding, head write queue
     - HEAD, TAIL
   * - arbiter
     - ``psch_arbiter``, ``u_arbiter``
     - round robin over eligible sources, repull priority, grant pipeline, deficit rounds, head and deficit forwarding
     - DEF0, DEF1
   * - pacer
     - ``psch_pacer``, ``u_pacer``
     - tick counter on ``token_clk``, Gray crossing, byte bucket
     - none
   * - token output
     - ``psch_token_out``, ``u_token_out``
     - paced token FIFO, response buffer for responses and error tokens, east output register
     - none
   * - transmit queue
     - ``psch_tx_queue``, ``u_tx_queue``
     - class rings over two banks, stored and waiting counts, release engine, txd FIFO, east output register
     - TXQ0, TXQ1
   * - registers
     - ``psch_registers``, ``u_registers``
     - register map, indirect quantum access, counters
     - none
   * - SEC-DED
     - ``psch_secded_encode``, ``psch_secded_decode``
     - Hsiao encoder and decoder for the (64,57) and (16,11) codes
     - none
   * - wrappers
     - ``psch_sram_single_port``, ``psch_sram_dual_port``, ``psch_clock_gate``, ``psch_synchronizer``, ``psch_reset_synchronizer``
     - the only modules that name kit cells or macros
     -

The pull queue, the source table and the arbiter work as one list engine and are described together.

Sizing
======

The parameter ``NUM_SOURCES`` sets the number of sources. It is 384 by default and may be set from 384 to 512. It sizes the active, done and round-robin vectors and the used depth of HEAD, TAIL, DEF0 and DEF1 (``NUM_SOURCES`` / 4 words). The block has its ten macros at every allowed size.

We stop at 512 rather than 640 because every non-empty list keeps one spare slot at its tail for its next pull. At 512 sources one pull each already fills the 1,024 entries (512 pulls and 512 spares), and at 640 it would need 1,280. The pull queue therefore holds 1,024 pulls less one for each non-empty list, the repull list included. ``NUM_SOURCES`` is fixed after the first synthesis to come nearest the planned 50,000 cells within 384 to 512. At 512 the synthesized netlist had 57,337 cells and the placed design 54,717 logic cells (run r2), and at 384 synthesis gives 54,721 cells (run r3), so the default is 384. Nothing is added to reach a size.

Memories
========

Every SRAM word carries Hsiao SEC-DED check bits within its 64 bits (Implementation on UTeMRISC Microcontroller with Embedded Fault-Tolerance, section Error Correction Code). Single errors are corrected on the read path and counted. Double errors are counted and handled as the section on errors says.

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 12 28

   * - memory
     - macros
     - word
     - code
     - accesses per cycle
   * - PQ
     - 4 ``fakeram_256x64``, ``u_pull_queue.u_pq0`` to ``u_pq3``
     - one pull entry
     - (64,57)
     - one enqueue write and one grant read, on different banks
   * - TXQ
     - 2 ``fakeram_256x64``, ``u_tx_queue.u_txq0``, ``u_txq1``
     - one descriptor and its class
     - (64,57)
     - one write and one read, never on the same bank
   * - HEAD
     - ``fakeregfile_128x64``, ``u_source_table.u_head``
     - heads of four sources
     - four (16,11)
     - one read (G1), one write (grant commit or head write queue)
   * - TAIL
     - ``fakeregfile_128x64``, ``u_source_table.u_tail``
     - tails of four sources
     - four (16,11)
     - one read (I1), one write (enqueue commit)
   * - DEF0
     - ``fakeregfile_128x64``, ``u_arbiter.u_def0``
     - deficits of four sources
     - four (16,11)
     - one read (G1), one write (G4)
   * - DEF1
     - ``fakeregfile_128x64``, ``u_arbiter.u_def1``
     - quanta of four sources
     - four (16,11)
     - one read (G1, or a quantum read in a cycle without one), one write (configuration)

Pull-queue slot n is word n mod 256 of bank n / 256, so PQ0 holds slots 0 to 255. The two 57-bit data layouts are these, with the check bits in 63:57.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - word
     - bits
     - field
   * - PQ entry
     - 13:0
     - length in bytes
   * -
     - 33:14
     - psn
   * -
     - 36:34
     - class
   * -
     - 45:37
     - source (read from repull entries only)
   * -
     - 55:46
     - next slot
   * -
     - 56
     - zero
   * - TXQ entry
     - 47:0
     - descriptor
   * -
     - 50:48
     - class
   * -
     - 56:51
     - zero

HEAD, TAIL, DEF0 and DEF1 pack four (16,11) fields into each word. Field i of word w belongs to source 4w + i and sits in bits 16i+15:16i, with its data in 16i+10:16i and its check bits in 16i+15:16i+11. A field is written alone through the write mask, so a write never disturbs the other three sources. HEAD and TAIL keep a 10-bit slot in data bits 9:0 with bit 10 zero. DEF0 holds the deficit and DEF1 the quantum, both 11 bits in 16-byte units.

Read timing
-----------

A read is issued in one cycle and the macro's data is valid only in the next. The macro models drive unknown data in any cycle after one without a read, so every reader decodes the data and registers it in the cycle right after its read, never later. A 1R1W read of the word that is being written in the same cycle also returns unknown data, so the writer forwards its value to that reader.

Table sweep
-----------

PQ and TXQ need no initialisation, because the valid bitmap and the class counts, all in flops, say which words are live. HEAD, TAIL, DEF0 and DEF1 can be read for any source, so after the core reset a sweep writes every word of the four tables, one word a cycle for 128 cycles. HEAD, TAIL and DEF0 get zero and DEF1 a quantum of 256 in every field, each with its check bits. ``hdr_ready`` and ``desc_ready`` stay low until the sweep ends, at most 140 cycles after ``rst_n`` rises. No unwritten word is ever read, so power-up and scan leave neither false errors nor unknown values.

.. include:: units/secded.rst

Pipelines
=========

Three pipelines carry the traffic, and the repull path joins the first two. The unit sections give the stage tables in full.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - pipeline
     - stage
     - work
   * - enqueue
     - I0
     - west input register and skid buffer
   * -
     - I1
     - classify, issue the TAIL read, take two free slots A and B from the per-bank prefetch queues
   * -
     - E1
     - decode the tail T and forward it from the last two enqueue commits of the same source
   * -
     - E2
     - commit from ``active[s]`` as it stands in this cycle
   * - grant
     - G0
     - pick the repull list, or the next eligible source after the grant pointer
   * -
     - G1
     - encode the index, issue the HEAD, DEF0 and DEF1 reads
   * -
     - G2
     - decode the head H and the deficit D, issue the PQ read of H
   * -
     - G3
     - decode the pull and its next slot
   * -
     - G4
     - commit, which applies the deficit rule, sends the token, writes HEAD and DEF0 and frees slots
   * - pull to descriptor
     - I0, I1
     - the pull raises its class's waiting count in I1
   * -
     - P1
     - issue the TXQ read for the next ready class
   * -
     - P2
     - decode into the east output register, or into the txd FIFO while that register is held

A data header for an idle source takes the new-list path in E2. A is written with the pull and next slot B, HEAD[s] = A goes to the head write queue, TAIL[s] = B, and ``active[s]`` is set. For a live list the pull goes into the spare tail slot T with next slot B, TAIL[s] = B, and A returns to the free bitmap. I1 takes two slots either way, and E2, not I1, makes the choice, so two headers for a new source in consecutive cycles cannot both start a list. A PQ write takes its bank's port unless a grant reads that bank in the same cycle, and then it waits in the write pool, a queue for each bank in twelve shared entries. Grant reads are forwarded from the write queues on an address match.

The latencies without contention and with pacing off are these, counted as in the interface document from the edge that takes the header into the west input register to the edge that loads its result into the east output register.

.. list-table::
   :header-rows: 1

   * - path
     - stages
     - plan
     - limit
   * - trimmed header to repull token
     - I0, I1, commit, G0 to G4, output register
     - 8 cycles
     - 10 cycles
   * - pull header to transmit descriptor
     - I0, I1, P1, P2, output register
     - 4 cycles
     - 8 cycles

Hazards in the list engine
--------------------------

Grants of one source are at least two cycles apart, so up to two younger grants of a source can be in flight when an older one commits. The commit in G4 compares its source with every younger grant in G0 to G3. If it sent nothing, emptied the list or ended the source's next round, every match is squashed. Otherwise each match gets the new head and deficit forwarded. A younger grant that missed the compare would use the old head, send a duplicate token and free slots twice.

HEAD has one write port, shared by grant commits and the head write queue. A commit that dequeues also cancels any write still queued for its source, because that write is older than the head the commit writes. Without the cancel, a queued HEAD[s] = A from the enqueue that started the list could land after the grant that sent and freed A, and the next grant would send A again.

An enqueue commit and a grant commit for the same source in one cycle are ordered enqueue first, so the grant sees the valid bit that the enqueue sets. A grant that empties a list and an enqueue that refills it therefore lose no pull.

``hdr_ready`` falls while the free slots, the write queues or the response buffer could not take every header already in I0, the skid buffer, I1, E1 and E2 together with the one arriving. The write pool takes new headers while it holds up to eight entries. A pool entry waits only while the grants read its bank, and each enqueue takes its slots starting at a bank drawn from an LFSR, so for random traffic the bank of a list's pulls does not follow the order of the headers, and at one header and one grant a cycle the pool passes its mark in about one cycle in 9 million (see the list engine's write pool). An order of headers built from the LFSR's sequence can still keep each list in one bank and lower ``hdr_ready`` for many cycles in 1,000, since the bank of each entry's write is fixed by the enqueue before it. The free slots hold up a header only within a few entries of a full pull queue, because the prefetch queues keep at least two slots from one cycle to the next while any bank holds two free words or two banks hold one each, whether or not a bank's free words are all even or all odd (see the list engine's slots).

Receive scheduling
==================

The rule is the one in the interface document. Each source has a deficit D and a quantum Q in 16-byte units, both taken in force as below, and a pull costs L = max(1, ceil(length / 16)), so even a pull of length 0 costs one unit. A grant of s sends its head pull if D is at least L, and D falls by L. Otherwise the grant refills D by one quantum and ends the round of s. If D + Q covers L, the same grant sends the pull and writes D + Q - L, and otherwise it sends nothing and writes D + Q. A commit that empties a list ends the source's round too and writes D = min(Q, ``DEFICIT_LIMIT``). For example, with the reset quantum of 256 a source of 64-byte pulls (L = 4) sends 64 pulls a round, and a source of 4,096-byte pulls (L = 256) sends one, so both get 4,096 bytes.

The quantum is added once a round, not one pull sent a visit. With one pull a visit a 64-byte source would get 64 bytes against 4,096 for a 4,096-byte source, 1/64 of its share, and a quantum small enough to even out the bytes would leave a lone 4,096-byte source at half the line rate.

The arbiter keeps two bits per source: ``done`` when its round has ended and ``done_next`` when its next round has ended as well. G0 grants active sources that are not done, in round-robin order after the pointer. In a cycle in which none of them can be granted, because none is left or the only one was granted in the cycle before, G0 grants an active source that is done but not ``done_next``, lowest index first, for its next round. These grants take only slots that no eligible source can use, so they need no order of their own. In both kinds G0 prefers a source with no grant in G2 to G4, since a commit that empties a list kills the younger grants of its source and leaves their slots without a token. G0 searches both kinds over the sources without a grant in G2 to G4. Only when both searches are empty does it take a source with a grant in flight, and since every such candidate is one of the three picks in G2 to G4, it chooses among those three in the same order instead of searching all sources again. When no active source is left that is not done, a new round starts: ``done`` takes the value of ``done_next``, and ``done_next`` is cleared. Rounds therefore overlap, and two backlogged sources of equal quanta keep one grant a cycle through the end of a round. On the RTL of commit babf971 the bench measures 1,000 tokens per 1,000 cycles for two backlogged sources of equal quanta with no cycle lost at a round change, and for 128 sources in sustained traffic (``+test=rates,sustained``).

G4 reads from ``done[s]`` whether its grant belongs to the source's current round or its next one. The bit is looked up in G3 and registered. Only a round change can move it between G3 and G4, since the source's own older commits are at least two cycles ahead. A commit that ends a round sets ``done`` for a grant of the current round and ``done_next`` for a grant of the next round. In the cycle of a round change, a next-round commit that ends its round sets the new ``done`` bit directly.

A commit that ends the round with a send leaves the younger grants of its source in flight. They commit in the source's next round, with the deficit forwarded from the commit. A commit that sends nothing, empties the list or ends the source's next round squashes them, as above. Otherwise a grant could commit two rounds ahead and add a third quantum, and a source of long pulls would get more than its share. The assertion ``commit_within_next_round`` checks that no grant commits with both bits set, and ``next_round_as_done`` that the registered bit equals ``done[s]`` at the commit.

The done bit at an emptying commit keeps a source whose pulls arrive just fast enough to empty and refill its list from sending again and again within one round while backlogged sources wait (design review, finding L1). A list that refills waits for its next round, which it can start early in a slot that the others leave empty. A pull of length 0 costs one unit for the same reason, since a source of zero-length pulls must still run out of deficit (finding L2).

The registers refuse the settings that would stall a list or the pacer: a ``DEFICIT_LIMIT`` below 1,024, the cost of the longest pull (16,383 bytes), a quantum of 0, and a ``TICK_CREDIT`` or ``BURST_LIMIT`` of 0. Every pull can then be sent once its source has gathered the deficit over enough rounds.

Every deficit that a commit writes is at most 1,024: below the pull's cost after a refill that sends or one that does not, and the quantum in force after an emptying. D therefore never exceeds ``DEFICIT_LIMIT``, and a lowered limit needs no clamp of D. An assertion (``deficit_within_limit``) checks the bound at G3. The refill add and the zero tests run from G3's registers, so G4 and the forwarding paths see only registered values.

The shares are exact because the grant uses the quantum in force, min(Q, ``DEFICIT_LIMIT`` - 1,023), which G3 takes before the refill. A source that refills has D below the cost of its pull, so at most 1,023, and D + Q never passes ``DEFICIT_LIMIT``. If the quantum could go up to the limit itself, the ceiling would cut the carry-over whenever D + Q passed it. For example, a quantum of 2,047 at the reset limit with 16,383-byte pulls would send one pull (1,024 units) a round, half its share, because every refill from D = 1,023 would be cut from 3,070 to 2,047. The registers refuse a quantum above ``DEFICIT_LIMIT`` - 1,023 at the write, so the quantum in force differs from the written one only after ``DEFICIT_LIMIT`` is lowered. ``DEFICIT_LIMIT`` is never below 1,024, so its bit 10 is always set and ``DEFICIT_LIMIT`` - 1,023 is its low ten bits plus one. The registers unit and the arbiter both take that bound from the register with a small incrementer. The same bound makes a clamp of the refill or the restart to ``DEFICIT_LIMIT`` redundant, so G3 has none, and an assertion checks that the refill stays within the limit.

G0 takes the repull list ahead of every source whenever it holds a pull, except in the cycle after it was granted. The repull list lives in the pull queue with its head and tail in flops, and its entries carry their source. Repulls have no deficit and no round. One source, like the repull list, is granted at most every second cycle, so one token a cycle needs two active sources, or a source and the repull list. A one-cycle spacing would close the SRAM read, the decode, the deficit compare and the PQ address mux in one loop of about 1,000 ps, which leaves no margin.

.. include:: units/ingress.rst

.. include:: units/list_engine.rst

Pacing
======

The link runs at 400 Gb/s, and ``token_clk`` at 390.625 MHz is that rate over 1,024 bits, so each tick stands for 128 bytes of line time. ``TICK_CREDIT`` is 128 at reset. A frame takes its length plus 20 bytes of preamble and gap on the line, so ``OVERHEAD`` is 20 and a 64-byte frame costs 84. Every tick adds 128 bytes to the bucket B, so tokens of 64-byte frames leave at 128 / 84 tokens a tick, which is 390.625 MHz x 1.524 = 595.2 M/s, the same as 400 Gb/s over 84 x 8 bits. The core could send 800 M/s, so for short frames the pacer sets the rate.

A paced token leaves only while B is above zero and then takes length + ``OVERHEAD`` from B. The pacer's view of B is up to two cycles old, so up to three tokens can leave on one positive reading, and B therefore lies between -49,913 (1 - 3 x (16,383 + 255)) and ``BURST_LIMIT`` (at most 1,048,575). The bucket is 21 bits signed, -1,048,576 to 1,048,575, which holds both ends. Responses and error tokens are not paced.

``token_clk`` is less than half of ``clk`` (2.56 ns against 1.25 ns), so the 4-bit Gray count advances at most once between two core samples. The core converts the synchronized count to binary and credits one tick for each step that its baseline is behind.

.. include:: units/pacer.rst

Token output
============

The east token register takes a response or error token first when one is waiting and a paced token otherwise. G0 issues only while the paced token FIFO has room for every grant in flight, so a grant is never dropped at a full FIFO. With ``tok_ready`` low the FIFO and the response buffer fill, and ``hdr_ready`` falls before either could overflow.

.. include:: units/token_out.rst

Transmit path
=============

Each class counts its stored descriptors and its waiting pulls. A pull raises its class's waiting count in I1 and a posted descriptor raises the stored count, so a pull and a descriptor of one class in the same cycle meet in the counts and neither is lost. A class is ready while both counts are above zero. The release engine serves the ready classes in round-robin order, at most one TXQ read a cycle, while the txd FIFO has room for every read in flight. Within a class descriptors leave in the order posted.

An earlier plan served the class of the newest pull first. When one class always had the newest pull, another class with pulls and descriptors waiting was never served, so it starved for ever. Round robin bounds the wait of a ready class at seven releases of other classes.

Each class is a ring with a programmable base and half size, one half in each bank, 64 descriptors by default, and one class can have all 512. A read uses the bank that the class's order bits name. A posted descriptor is written to the bank that the read leaves free if its half of the ring has room, and otherwise waits a cycle in the descriptor skid buffer. A full ring holds ``desc_ready`` low. A waiting count saturates at 1,023, and further pulls of that class are dropped and counted.

.. include:: units/transmit_queue.rst

Registers
=========

Configuration headers read or write one register each, in order, and every response leaves through the response buffer. A write takes effect before the next request is read.

.. include:: units/registers.rst

Errors
======

Every value read from a macro is decoded before it is used. An error is counted only for a value that is used and was not replaced by a forwarded one, so a stale word that forwarding overrides never counts.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - memory
     - single error
     - double error
   * - PQ
     - corrected, counted
     - the commit is abandoned and nothing is freed, the list is dropped with its slots lost until the next core reset, ``active[s]`` is cleared, and an error token names memory 0, the slot and the source (4,095 for the repull list)
   * - HEAD
     - corrected, counted
     - as for PQ, with memory 1 and the word address
   * - TAIL
     - corrected, counted
     - as for PQ, with memory 2 and the word address, and the enqueue that read it is abandoned
   * - DEF0
     - corrected, counted
     - the deficit is taken as 0
   * - DEF1
     - corrected, counted
     - the quantum is taken as 256
   * - TXQ
     - corrected, counted
     - the descriptor is sent with the poison bit (51) set

Error tokens are sent only while ``CONTROL`` bit 1 is set. One that finds the response buffer full is dropped and counted in ``LOST_ERRORS``.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - setup and hold uncertainty
     - flops
   * - ``clk``
     - south
     - 1.25 ns (800 MHz), SS 0.63 V 100 C
     - 30 ps, 8 ps
     - everything but the tick counter
   * - ``token_clk``
     - north
     - 2.56 ns (390.625 MHz), asynchronous to ``clk``
     - 75 ps, 8 ps
     - the tick counter and its reset
   * - both in ``shift``
     -
     - 10 ns (100 MHz)
     - 30 ps, 8 ps
     - the scan chains

The 4-bit Gray tick count and a copy of ``token_rst_n`` are the only signals that cross from the token domain to ``clk``, each through a two-stage ``psch_synchronizer``. The Gray count is bounded by a maximum delay of one core period, so the first stage never sees more than one bit in change. Every SRAM macro runs on ``clk``.

Resets
======

``rst_n`` resets the core and ``token_rst_n`` the token domain. Each is asynchronous at its pin and enters its domain through a ``psch_reset_synchronizer``, which asserts at once and releases two edges after the pin rises. Every other flop is reset synchronously, since the ASAP7 scan flops have no asynchronous clear. A reset may begin in any cycle, so the first edge after the assertion can be unclean, and we count only the edges after it.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - reset
     - minimum length
     - clears
     - other domain
   * - ``rst_n``
     - 8 ``clk`` cycles
     - every core register, then HEAD, TAIL, DEF0 and DEF1 by the sweep
     - the tick counter runs on, and the core takes a new baseline
   * - ``token_rst_n``
     - 4 ``token_clk`` cycles
     - the tick counter
     - the core ignores ticks while it sees the reset and for 3 cycles after, and keeps every pull and token

**Core reset alone.** Eight cycles low give at least nine clean edges with ``rst`` high, seven of them while the pin is low and two while the synchronizer releases. A register needs one clean edge, and every pipeline stage resets in the same edge, so nothing has to drain. A gated bank with a reset has ``rst`` in its clock gate's enable, and the gate's latch takes that enable at the low phase, so such a bank needs two clean edges. The core side of each synchronizer (the Gray count and the copy of ``token_rst_n``) is a pair of flops with ``rst`` and clears in one edge. After the release the copy of ``token_rst_n`` refills in two cycles and the core ignores ticks for three more before it takes its baseline, so a count that changed while the core was in reset is never credited. A macro write cut short by the reset may leave one word wrong, which does no harm because the sweep rewrites HEAD, TAIL, DEF0 and DEF1 and the cleared bitmaps and counts drop every PQ and TXQ word.

From the first clean edge ``hdr_ready``, ``desc_ready``, ``tok_valid`` and ``txd_valid`` are low, and a transfer in flight on any stream is lost. The ready outputs rise when the sweep ends, and a header or descriptor can be taken in that first cycle.

**Token reset alone.** The counter is cleared at the first token edge after the assertion. The core's copy of ``token_rst_n`` passes two flops before it stops the ticks, while the count passes three (two synchronizer stages and the count register), so the ignore reaches the compare no later than the cleared count, even when the copy's first stage goes metastable. Four token cycles (10.24 ns) are at least three clean token edges, and about eight ``clk`` cycles, so neither synchronizer can miss the pulse. The cleared count has settled in the core long before the ignore window ends. Pulls and tokens stay queued. Paced tokens still leave while the bucket is positive, and since it gains nothing they stop once it is spent, which with pacing on stops the grants and, once the pull queue fills, the header stream (the interface document gives the bound). Ticks count again from the fifth core edge after the pin rises, and the queued pulls then leave in order as the bucket refills.

**Both together.** Both resets may be asserted in any order and overlap in any way. The core ignores ticks while either is seen and for three cycles after the later release, and then takes one baseline. Each domain's argument above holds on its own, because neither reset lengthens or shortens the other's synchronizer.

Modes and scan
==============

The modes are ``func`` and ``shift``. Full scan uses nine chains from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 7 hold the ``clk`` flops, balanced, and chain 8 holds the ``token_clk`` flops, so no chain changes clock. The flops of the two reset synchronizers have asynchronous set and reset and no scan input, so they stay off the chains. ASAP7 scan flops have an inverting output, so a chain of n flops returns its input inverted n times. Shift runs at 100 MHz, and the scan ports get 30% of the period.

.. include:: units/scan.rst

Clock gating
============

Every register bank of 16 bits or more with a common load enable sits behind a ``psch_clock_gate``, on an ICGx cell of RVT or LVT, with ``scan_en`` on its test enable so every flop shifts in ``shift``. A gated bank either has no reset or has ``rst`` in its enable, so a reset always reaches it. Data registers that need no reset, such as descriptor and pull payloads, have none.

Floorplan
=========

The floorplan follows the data flow from west to east. The macros sit in two rows flush with the north and south core edges, which leaves a corridor of about 40 um through the middle where the header fields cross from the west input register to the list engine and the tokens leave at the east.

::

                 north: token_clk, token_rst_n
     +----------------------------------------------------------------------+
     |      PQ0 PQ1 PQ2 PQ3 (42 um)            HEAD TAIL DEF0 DEF1 (34 um)  |
     |      pull queue, free lists             grant pipeline, arbiter      |
     |                                                                      |
   W |  hdr in -> classifier -> enqueue         token FIFO, pacer -> tok    | E
     |              registers, response buffer                              |
     |                                                                      |
     |  desc in -> transmit queue  TXQ0 TXQ1 (42 um)   txd FIFO -> txd      |
     +----------------------------------------------------------------------+
                 south: clk, rst_n, scan

Macro pins are all on one edge (M4), so the macros stand in mirrored pairs (one MY, one R0) with their pins facing a shared channel of logic. The PQ row starts about 25 um in from the west edge to leave the classifier a column of its own.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - position
   * - west
     - ``hdr_*``
     - middle third, in the corridor, about 0.3 um pitch on M4 and M6
   * - west
     - ``desc_*``
     - lower third
   * - east
     - ``tok_*``
     - middle third, in the corridor
   * - east
     - ``txd_*``
     - lower third
   * - north
     - ``token_clk``, ``token_rst_n``
     -
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     -

Bit 0 of each west and east bus is at its south end, in the neighbours' order, and every stream port has its register a short wire from its pin. Power uses M1 and M2 follow-pin rails, M5 and M6 straps that meet the macros' M4 supply pins, and an M8 and M9 mesh with the block's supply pins on M9. Signals route on M2 to M7, with M1 for cell pins only, and the clock nets above the leaves on M5 to M7, where the flow estimates every clock wire before routing. The macros' clock pins hang on the register tree, and every macro input has room for the hold buffers that the kit's 50 ps macro hold needs. After the first timing repair each macro's clock is moved toward the side with more setup slack, by half the difference and at most 40 ps, and the design is repaired again. The HEAD read into the pull-queue write data runs from one macro to another, so the skew between those macros counts in full on that path.

Timing budget
=============

The period is 1,250 ps. After the overheads about 1,050 ps is left for logic and wire in every stage.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock period
     - 1,250
   * - setup uncertainty
     - -30
   * - 5% derate on the path
     - about -55
   * - scan flop clock-to-Q and setup (SDFHx1 LVT at SS, 78 + 23)
     - about -105
   * - left for logic and wire
     - about 1,050

The SRAMs have typical views only, so we derate them by 10%, and their 218 ps clock-to-output becomes 240 ps. Every figure that rests on it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 50 36 14

   * - loop or path
     - plan
     - ps
   * - grant pointer and last-grant mask into the next select (512 wide)
     - bit vectors, thermometer pointer, find-first in two levels over 16 groups of 32, index encoded outside the loop
     - about 700
   * - SRAM read, (64,57) decode, register
     - five XOR levels, syndrome fan-out, 7-input match without NAND4 or NOR4
     - 240 + 425
   * - next slot to valid bit (1,024 to 1) and commit
     - one stage
     - about 500
   * - free-slot find-first and clear in a 256-bit bank
     - one loop
     - about 600
   * - older commit in G4 (forwarded deficit, add, clamp, compare on 11 bits) to the younger grant's PQ address in G2 (mux to four macros)
     - one stage
     - about 650
   * - tail forwarding after the (16,11) decode
     - one stage
     -
   * - west and east ports
     - input and output registers at the pins
     -

Sizes and margins
=================

These are plan figures until the first synthesis, and the outline is fixed from the frozen netlist.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - figure
     - value
     - derivation
   * - macro area
     - 5,337 um2
     - 6 x 16.72 x 42 + 4 x 8.36 x 33.6 = 4,213 + 1,124
   * - standard cells
     - about 6,500 um2
     - 35,000 to 45,000 cells at 512 sources, about 9,000 of them scan flops, by plan. Run r3 at 384 sources synthesized 54,721 cells of 6,903 um2, and 7,612 um2 once its 8,236 flops were scan flops
   * - core area at 52%
     - about 23,000 um2
     - (5,337 + 6,500) / 0.52 = 22,760
   * - core outline at 1.5 to 1
     - about 186 x 124 um
     - 124 = square root of 23,000 / 1.5
   * - corridor
     - about 40 um
     - 124 less two rows of 42 um
   * - north macro row
     - 100 um of 161 um
     - 4 x 16.72 + 4 x 8.36, in the width left after the 25 um column
   * - hdr pins in the corridor
     - 39 um of 40 um
     - 130 pins at 0.3 um
   * - scan load
     - 11.25 us
     - 9,000 / 8 = 1,125 flops a chain at 100 MHz
   * - SRAM power for the drop check
     - 15 mW
     - 10 macros at 1.5 mW

.. include:: units/implementation.rst

Approved cell list
==================

The yield team's approved list is generated by a script from the RVT, LVT and SLVT Liberty files that the flow reads. It drops every cell whose drive is fractional (xp33, xp5, x1p5, x2p67DC and the like), every AOI and OAI gate with more than four inputs (the A2O1A1I and O2A1O1I families included), and every SLVT flop, latch and clock gate. It marks as clock-tree cells the BUF and INV cells of drive x2 and up in RVT or LVT, and it lists tap, fill and decap cells as physical cells. The flow turns the list into dont-use for synthesis, every repair step, the clock tree and ECOs. A check of our own fails on any instance outside the list, on a clock-tree cell outside the clock subset, and on more than 32% SLVT among the logic instances, physical cells not counted.

.. include:: units/approved_cells.rst

Protocol models
===============

The list protocol is model-checked in Murphi with two small models at the smallest size at which requests collide. One follows the messages between enqueue, grant and free, and the other follows the enqueue and grant pipelines cycle by cycle with their tables and only the stalls, forwards and squashes stated above. ``make model`` runs them outside CI. What they leave out and what they found are in the section below.

.. include:: units/protocol_models.rst
