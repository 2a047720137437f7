List engine
-----------

The list engine keeps a linked list of pulls for every source and one list of repulls, and grants them. It is three units. The pull queue (``psch_pull_queue``) holds the entries in the single-port banks PQ0 to PQ3 (``u_pq0`` to ``u_pq3``), together with the free and valid bitmaps, the prefetched free slots, the write pool and the repull list's head and tail. The source table (``psch_source_table``) holds the head slot of each source in HEAD (``u_head``) and its tail slot in TAIL (``u_tail``). The arbiter (``psch_arbiter``) holds the deficits in DEF0 (``u_def0``) and the quanta in DEF1 (``u_def1``), the active and done bits, the round robin, the control of the grant pipeline and the error tokens.

The enqueue pipeline (I1, E1, E2) and the grant pipeline (G0 to G4) never stall. An enqueue taken in I1 commits in E2 two cycles later, and a grant picked in G0 commits in G4 four cycles later unless an older commit kills it on the way. All waiting happens before a request enters, at ``enq_ready`` and in G0.

A non-empty list of n pulls occupies n + 1 slots. HEAD names the slot of the oldest pull, each entry's next field names the slot of the following one, and the last entry's next field names the spare tail, a slot that is allocated but holds no pull yet. TAIL names the spare tail. The valid bitmap has one bit per slot, set while the slot holds a pull, so a commit knows that it took the last pull when the valid bit of the next slot is clear. For example, source 5 with pulls p and q may have HEAD[5] = 17, PQ[17] = p with next 300, PQ[300] = q with next 812 and TAIL[5] = 812, with valid[17] and valid[300] set and valid[812] clear. An empty list owns no slot.

Signals
~~~~~~~

The engine's ports to the rest of the block are fixed by the top level. ``enq_ready`` is a register. ``gnt_*`` come from the G4 stage in the commit cycle, so a token is written into the paced FIFO at the end of G4. ``err_*``, ``quantum_rd_*``, ``repull_event``, ``init_done`` and the ``ecc_*`` pulses are registers. The units talk to each other through the signals below.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - signal
     - from
     - to
     - meaning
   * - ``e2_slot_a``, ``e2_slot_b``
     - pull queue
     - source table
     - slots A and B of the enqueue in E2
   * - ``e2_tail``, ``e2_tail_bad``
     - source table
     - pull queue, arbiter
     - tail T of the enqueue in E2, and a double error in a TAIL field that was not forwarded
   * - ``e2_new_list``, ``e2_append``, ``e2_error``
     - arbiter
     - pull queue, source table
     - the E2 decision for a data enqueue
   * - ``repull_nonempty``
     - pull queue
     - arbiter
     - the repull list holds a pull
   * - ``head_busy``
     - source table
     - arbiter, pull queue
     - the HEAD write buffer holds 11 of its 14 entries or more
   * - ``g1_valid``, ``g1_repull``, ``g1_source``
     - arbiter
     - source table
     - the grant in G1, with its source encoded in G1
   * - ``g2_valid``, ``g2_repull``, ``g2_field``, ``g2_forward``
     - arbiter
     - source table, pull queue
     - the grant in G2, its field within the word, and that G4 holds an older grant of the same list
   * - ``g2_head``
     - source table
     - pull queue
     - head slot H, decoded or forwarded, late in G2
   * - ``g3_valid``
     - arbiter
     - pull queue
     - the grant in G3
   * - ``g4_enqueue_same``
     - arbiter
     - pull queue
     - the enqueue in E2 belongs to the list of the grant in G4
   * - ``g4_next``, ``g4_slot``, ``g4_empty``, ``g4_pq_error``, ``g4_pq_source``, ``gnt_length``
     - pull queue
     - arbiter, source table
     - the entry read for the grant in G4, its slot, and whether its list empties
   * - ``g4_head_error``
     - source table
     - arbiter, pull queue
     - a double error in the HEAD field of the grant in G4 that was not forwarded
   * - ``commit_valid``, ``commit_repull``, ``commit_dequeue``, ``commit_empty``, ``commit_error``, ``commit_source``
     - arbiter
     - pull queue, source table
     - the outcome of the commit in G4
   * - ``sweep_valid``, ``sweep_word``
     - arbiter
     - source table
     - the table sweep after reset

Enqueue pipeline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 24 24 44

   * - stage
     - reads
     - writes
     - forwards and decisions
   * - I1
     - TAIL word s / 4 for a data enqueue, in the cycle of the transfer
     - takes slots A and B from the prefetch queues
     - registers the TAIL buffer's field for s, or the tail that the enqueue now in E2 writes, and whether the enqueue in E1 has source s
   * - E1
     - TAIL data
     - none
     - T is the B of the enqueue in E2 if it has source s, else the I1 forward, else the decoded field. The PQ entry is encoded with next slot B.
   * - E2
     - ``active[s]`` as it stands
     - the PQ entry into the write pool, a valid bit, TAIL[s] = B, HEAD[s] = A for a new list
     - decides as below, and returns A to the free bitmap unless A holds the new entry
   * - E2 (repull)
     - the repull list's flops
     - the PQ entry into the write pool, a valid bit
     - appends at the list's tail slot or starts the list at A, with B as the new tail

The enqueue in E2 of a data header for source s does one of three things.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - case
     - condition
     - effect
   * - new list
     - ``active[s]`` clear
     - PQ[A] = pull with next B, HEAD[s] = A, TAIL[s] = B, ``active[s]`` set. The tail that was read is ignored and not counted.
   * - append
     - ``active[s]`` set, tail good
     - PQ[T] = pull with next B, TAIL[s] = B, A returns to the free bitmap
   * - abandon
     - ``active[s]`` set, tail with a double error
     - nothing is written to PQ, A returns, B is lost, ``active[s]`` is cleared and an error token names TAIL

E2 looks at ``active[s]`` in its own cycle and never at what I1 saw. Two headers for a new source in consecutive cycles therefore start one list, and the second appends behind the first at its B. An enqueue one or two cycles after the grant that emptied the list finds ``active[s]`` clear and starts a new list in slots that it took itself, so it never writes a freed slot. The tail is forwarded from the last two enqueues, because TAIL is written one cycle after E2 through the TAIL buffer and the enqueue directly ahead writes it after this enqueue's read. TAIL is written for every data enqueue in E2, the abandoned one included, so the forward never has to know the decision.

An enqueue in E2 and a grant in G4 of the same list are ordered enqueue first. The arbiter registers in G3 that the enqueue then in E1 belongs to the list of the grant then in G3 (``g4_enqueue_same``), and the commit counts the next slot as filled when that is so. A grant that takes the last pull and an enqueue that refills the list in the same cycle therefore lose no pull, and the list stays active.

Grant pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 26 26 40

   * - stage
     - reads
     - writes
     - forwards and kills
   * - G0
     - active, done, ``done_next``, the last pick, the pointer, credits, the repull count
     - the pick into G1 as a group and a position one-hot
     - none
   * - G1
     - HEAD, DEF0 and DEF1 word s / 4 (none for a repull)
     - none
     - head and deficit from the write buffers and from this cycle's commit and enqueue writes. Killed by this cycle's commit or enqueue error, or by the previous cycle's.
   * - G2
     - HEAD, DEF0 and DEF1 data, and the PQ read of the head slot
     - none
     - the read slot is G4's next slot on ``g2_forward``, the repull head flops for a repull, else H. The deficit becomes the value that G4 writes after its send on ``g2_forward``. Killed by this cycle's commit or enqueue error.
   * - G3
     - PQ data
     - none
     - the entry comes from the write pool if its write is still waiting there. The quantum in force Q = min(Q, ``DEFICIT_LIMIT`` - 1,023) is taken, D + Q is registered as the refill and Q as the restart value, and D - 1 and D = 0 are registered for the cost of a zero-length pull. ``done[s]``, or ``done_next[s]`` in the cycle of a round change, is registered as the grant's next-round bit. Killed as in G2.
   * - G4
     - valid bit of the next slot
     - HEAD and DEF0 buffers, valid and free bitmaps, active, done and ``done_next``, the token
     - commits as below

The commit compares 16 D with the pull's length in bytes, which is the same test as D against length / 16 rounded up, and it subtracts that cost with the rounding bit as the borrow, so no adder sits in front of the compare. The refill R = D + Q from G3 gets the same compare and subtraction beside it, and the send is the OR of the two compares. A pull of length 0 costs one unit, and the commit gets that late. G3 registers D - 1 and a flag for D = 0 beside D, so in G4 a zero deficit blocks the direct send through one AND after the compare, and a zero length (a 14-input NOR of the registered length, beside the subtractions) selects D - 1 or R - 1 through a multiplexer after them. R is never 0, since the quantum in force is at least 1. A commit ends the source's round when it does not send directly from D or when it empties the list (``round_end``).

.. list-table::
   :header-rows: 1
   :widths: 18 22 34 26

   * - outcome
     - condition
     - effect
     - younger grants of the list
   * - continue
     - D ≥ L (always for a repull), next slot holds a pull
     - token, HEAD[s] = next, DEF0[s] = D - L, H freed, valid[H] cleared
     - get the new head and D - L
   * - refill and continue
     - D < L ≤ R, next slot holds a pull
     - token, HEAD[s] = next, DEF0[s] = R - L, H freed, valid[H] cleared, the round ends
     - get the new head and R - L, and commit in the next round, except after a next-round commit, which kills them
   * - empty
     - R ≥ L, next slot holds no pull
     - token, DEF0[s] = Q, the quantum in force, H and the next slot freed, ``active[s]`` cleared, the HEAD buffer field of s cancelled, the round ends
     - killed
   * - done
     - R < L
     - no token, DEF0[s] = R, which never exceeds ``DEFICIT_LIMIT``, the round ends
     - killed
   * - error
     - double error in the head or the entry
     - no token, nothing written or freed, ``active[s]`` cleared, error token
     - killed

For the repull list the same rules hold without the deficit, and the continue and empty cases move the repull head flop or clear ``repull_nonempty``. A round that ends sets ``done[s]`` for a grant of the current round and ``done_next[s]`` for a grant of the next round.

Younger grants
~~~~~~~~~~~~~~

G0 never picks the list it picked in the previous cycle, so two grants of one list are at least two cycles apart, and at a commit the younger grants of that list can be in G2 and in G1 or G0, never in G3. Every commit other than a continue kills them all, and a continue hands them the new head and deficit. How each younger grant gets its values depends on its distance.

.. list-table::
   :header-rows: 1
   :widths: 14 16 34 36

   * - distance
     - stage at the commit
     - head and deficit
     - kill
   * - 2 cycles
     - G2
     - its reads are older than the commit, so the PQ address takes G4's next slot and the deficit takes D - L
     - ``g2_forward``, registered in G1 from the compare of G1 with G3
   * - 3 cycles
     - G1
     - its reads are in the commit's cycle, so the buffers forward the commit's own HEAD and DEF0 writes
     - compare of the encoded G1 source with G4
   * - 4 cycles
     - G0
     - its reads come after the commit and find the writes in the buffers
     - a record of the commit, compared with the pick in G1 in the next cycle (not kept for a repull commit that empties its list, see the repull list)
   * - 1 cycle
     - G3
     - cannot happen
     - checked by an assertion

An enqueue that abandons with a bad tail drops its list, so it kills the grants of its source in G0 to G3 in the same way. A grant in G4 in that cycle still commits, which does no harm because the list is dropped right after.

The address path is short because the forward select is a register. The commit's decision only decides whether the grant in G2 survives, and that is applied at the end of G2.

Table writes
~~~~~~~~~~~~

A 1R1W macro returns unknown data for a word read and written in the same cycle, and four sources share a word. Consecutive sources in round-robin order usually share a word, so a commit's write and the G1 read of another source would meet in most cycles. Every write to HEAD, TAIL and DEF0 therefore goes through a write buffer, and the macro's write port takes only buffer entries, or the sweep. An entry is a word address, four field valid bits and four fields, encoded in the TAIL and DEF0 buffers and bare slots in the HEAD buffer, and writes to the same word merge into one entry. A write to a field that an entry already holds replaces it. In each cycle one entry is written whose word is not the one being read in that cycle, and it is written with a mask of its valid fields. Reads are forwarded by source from the buffer and from the writes entering it in the same cycle, the newer winning, so the macro's copy is never needed while a write for the field is pending.

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 20 30

   * - buffer
     - entries
     - writes a cycle
     - blocked by
     - room
   * - TAIL
     - 2
     - one, every data enqueue in E2
     - the I1 read
     - always
   * - DEF0
     - 2
     - one, every source commit
     - the G1 read
     - always
   * - HEAD
     - 14
     - two, a continuing commit and a new list
     - the G1 read
     - held by ``enq_ready`` and ``head_busy``

Two entries hold different words and only one word is read in a cycle, so with two entries one of them is always written. With one write a cycle the TAIL and DEF0 buffers therefore never hold more than two entries. For HEAD let c be the number of entries at the start of a cycle. If c ≥ 2 one entry leaves, so the commit's write at most replaces it and only the new-list write can raise the count. If c ≤ 1 both writes together give at most c + 2 ≤ 3. So c grows by at most one a cycle, and only in cycles with a new-list write, and it never exceeds max(c, 2) plus the number of new-list writes. ``enq_ready`` rises only when c ≤ 10, and at most four enqueues can reach E2 before the next ``enq_ready`` decision takes effect (those in E2, E1 and I1 and the one taken in the next cycle), so c never exceeds 14.

A commit writes HEAD for every pull that is not the last of its list, and a new list writes it once, so HEAD takes one write per pull. At one token a cycle the port is full, and merging is what leaves room for new lists. To help merging, the entry that took the last commit's head and the entry that took the last new list's head are written only when no other entry can be, and never while alone, since commits in round-robin order and headers in index order tend to fill the other fields of their words next. A new list takes the lowest free entry and the lowest ready one is written out, so without the second hold, headers in reverse index order would write one field a cycle while the commits' full words waited. While ``head_busy`` is high and a header waits on ``enq_valid``, G0 picks nothing, so the commits stop writing and the buffer drains at one entry a cycle. Its entries hold bare 10-bit slots, and the drain adds the check bits of all four fields on their way into the macro. An upset of a buffered slot is therefore written with matching check bits and goes undetected, where an encoded field would be corrected when read back. The buffer has 14 entries and is busy from 11, which leaves four for the new lists already on their way, as derived above. Bursts of new lists beside commits to scattered words need that depth at one header and one token a cycle (design review, finding L12).

A commit that empties its list cancels the HEAD field of its source in the buffer, and a continuing commit replaces it. No older head write of a source can therefore reach the table or a read after the source's commit. Without this, HEAD[s] = A from the enqueue that started the list could land after the grant that sent and freed A, and the next grant of s would send A again.

DEF1 is written only by the sweep and by quantum writes, in cycles when G1 reads nothing (see quantum access below), so it has no buffer.

Write pool
~~~~~~~~~~

A PQ bank does one access a cycle, and the G2 read has the port. E2 puts its entry into a pool of twelve entries shared by the four banks, each entry holding its slot and the encoded word. In every cycle each bank that G2 does not read writes its first pending entry. An insert cancels a pending entry for the same slot, which can only be a stale write of a slot that has been freed and taken again, so a slot never has two pending writes and the order among entries does not matter. G3 forwards the entry from the pool when its slot is pending. It looks at the pool as it stands at the start of G3, which holds every write ordered before the read, the one from E2 in the read's own cycle included, and none after it.

Each bank could hold all twelve entries, so the pool gives a per-bank queue of twelve at a quarter of the flip-flops of four separate queues. ``enq_ready`` rises only while the pool holds at most eight entries, and at most four enqueues reach E2 before the next decision takes effect, so an insert always finds a free entry. A bank's entries wait only while G2 reads that bank. The grants visit the lists in index order, and with the banks handed out in turn a header order that repeats over the sources would keep each list in one bank, so the grants would read one bank for as many grants in a row as there are lists in it, and a longer run passes any depth of pool. The LFSR start bank draws each slot's bank afresh, whatever the header order, so a run of k grant reads of one bank has a chance of about 4^-(k-1), and the pool's count is that of four short queues, each filled in a quarter of the cycles and drained in three quarters. At one header and one grant a cycle a Markov chain of that model puts the count at 1.5 on average and above the mark of eight in one cycle in about 9 million, and the RTL's counts over 100,000 cycles follow the chain (design review, findings L14 and L18). A header order built from the LFSR's own sequence keeps lists in one bank again. An entry goes into the spare tail slot that the list's previous enqueue took, so its bank is fixed before the reads around its write are known, and with the reads and the writes both steered to one bank no pool depth is enough. Such an order gives 872 headers in the least window of 1,000 cycles at 128 sources, 742 at 256 and 575 at 384 (design review, finding L25).

Slots
~~~~~

The free bitmap has one bit per slot and is all ones after reset. Each bank keeps a prefetch queue of up to four free slots. Two trees of two-way choices find the lowest free even word and the lowest free odd word of the bank's part of the bitmap. A bank whose queue held three slots at the start of a cycle adds the lower of the two, and one that held two or fewer adds both, the lower first, behind the slots that this cycle's take leaves. Their bits are cleared at the end of the cycle. The refill follows the registered count alone, so the take stays off the path into the bitmap. In a bank whose free words are all even or all odd, the tree of the empty kind runs over the other kind's words in reverse order and finds the highest free word of that kind, which the bank adds as its second slot when it differs from the lowest. The input of each tree is its own half ORed with the other half reversed and gated by the OR of its own half, so the search stays inside its bank and the count waits for one search and a 7-bit compare. An enqueue takes at most two slots of a bank, so a bank with two free words or more keeps its queue at two or more from one cycle to the next, and the enqueues get their two slots in every cycle while any bank holds two free words or two banks hold one each. Appends return A two cycles after they take it, and the lowest word of its kind then finds it again, so a stretch of appends into one bank uses up the words of the other kind and leaves that bank with words of one kind (the ``fill`` run drives this case). With no slot freed since a core reset, a bank hands out its words in increasing order. I1 takes A and B as the first two prefetched slots in the order head of bank r, r + 1, r + 2, r + 3, then the second slot of each in the same order. r is bits 1:0 of a 16-bit LFSR with the polynomial x^16 + x^14 + x^13 + x^11 + 1, which shifts left twice at every enqueue, taking bits 15, 13, 12 and 10 XORed into bit 0 each time. The new bit is also inverted while bits 14:0 are zero, so the all-zero state lies in the cycle of 65,536 states and an upset or a scan load cannot stop the sequence. The LFSR is ace0 (hex) after a core reset, so the first enqueue after a reset takes slot 0 of PQ0 and slot 256 of PQ1. B becomes the next spare tail, so each entry of a list lies in a bank drawn afresh while every bank has a prefetched slot. Up to three slots return in a cycle, the head and the next slot at a commit and A in E2, and their bits are set at the end of that cycle.

``enq_ready`` for the next cycle needs at least two prefetched slots after this cycle, counting the two that this cycle's transfer takes and the refills found in this cycle. Every enqueue takes two slots and an append returns one, so the queue fills to 1,023 pulls less one for each non-empty list, or to 1,024 less one each when the last enqueue starts a list. The unit trial filled the queue with 512, 64 and 1 sources and found 0 or 1 slot free each time, and all 1,024 free again after draining.

enq_ready
~~~~~~~~~

``enq_ready`` is a register. It is set for the next cycle when ``init_done`` is high, at least two slots will be prefetched, the write pool holds at most eight entries and ``head_busy`` is low. Each condition leaves room for the four enqueues that can still arrive, as derived above. In the unit trial with random sources at one header and one grant a cycle, ``enq_ready`` was low in at most 2% of the cycles with a header waiting, all for the HEAD buffer.

Deficit rounds
~~~~~~~~~~~~~~

The rule is the one in the interface document, and the specification's receive scheduling gives the two bits per source. A source is eligible while ``active[s]`` is set and ``done[s]`` is clear, and G0 picks among the eligible sources except the one it picked in the previous cycle. When none is left, G0 picks an active source with ``done[s]`` set and ``done_next[s]`` clear, again except the last pick, for its next round. When no active source is eligible, ``done`` takes ``done_next`` at the end of that cycle and ``done_next`` is cleared, and G0 picks a next-round source in that same cycle, so a round change costs no slot. A commit of the current round never ends a round in the cycle of a round change, because its source is active and not done until then, which an assertion checks.

A round ends at a commit that does not send directly from D and at one that empties its list (``round_end``). A source that empties is then inactive and done, and if its list refills it waits for its next round. A commit that ends the next round kills the younger grants of its source, which were picked before ``done_next`` was set, so that none commits two rounds ahead. DEF0 holds D from 0 to 1,024, which is within every ``DEFICIT_LIMIT``. After reset every D is 0, and every pull costs at least one unit, so the first visit of each source refills its quantum in force and ends its first round. A double error in DEF0 reads as D = 0 and one in DEF1 as Q = 256.

Round robin
~~~~~~~~~~~

The request vector is active and not done and not the last pick, in 16 groups of 32 (12 to 16 groups for 384 to 512 sources). Two searches run side by side. One looks for the first request after the pointer and the other for the first request from source 0, each as a find-first over the groups and a find-first within every group, and the search after the pointer wins when it found one. A third search, from source 0, runs beside them over the next-round requests (active, done, not ``done_next`` and not the last pick). Both requests are searched a second time without the sources that still have a grant in G2, G3 or G4, which three registered one-hot pairs below G1 give. G0 takes the first of four results that found a source: eligible without a grant in flight, next-round without one, eligible, next-round. A source with a grant in flight is thus picked only when no other can be, because a commit that empties its list kills the younger grant, and that slot carries no token. This matters at the end of a round, where the last eligible sources are picked often and many lists are short. The pick is registered as a group one-hot and a position one-hot, and G1 encodes them into the source. The last-pick mask is the AND of the two registered one-hots.

The pointer follows the pick one cycle late. It is loaded from the G1 registers and kept as a group thermometer, a group one-hot and a position thermometer, so its update stays out of the select loop. The pick of the cycle in between is excluded as the last pick, so a steady round robin comes out the same as with an exact pointer. A source that becomes eligible just behind the last pick may wait for the round robin to come round again.

A repull pick leaves G1's group one-hot at zero, so it loads neither the pointer nor the last pick. The source picks before and after a repull grant therefore follow each other as if the repull were not there, and with two or more eligible sources the cycles on both sides of a repull grant carry source grants.

Repull list
~~~~~~~~~~~

Trimmed headers go onto the repull list in the pull queue, whose head and tail slots and ``repull_nonempty`` are flops. Its entries carry the trimmed header's source. The arbiter counts the repulls that no grant has claimed yet. A repull transfer in I1 adds one and a repull pick in G0 takes one, so a repull in E1 already counts. G0 picks the repull list ahead of every source whenever the count is above zero and the list was not picked in the previous cycle. A repull in E1 may be picked because its enqueue commits without fail, and the grant reads the head flop only in G2, after the enqueue's E2. The count's zero test is registered next to the count, so the G0 select sees a single flop for the repull list.

Every repull grant therefore finds a pull of its own. G0 must not pick the list merely because it might still hold a pull, because a second grant behind the last repull is killed by the commit that empties the list and leaves an empty token cycle. In the bench's workload run (``+test=workload``, 128 backlogged sources, about 2% trimmed headers) the token stream carried 1,200 tokens in 1,200 cycles before an emptying commit ended its source's round, and carries 1,189 now, the loss being the one round change that falls in the window.

A repull commit that empties the list leaves no younger repull grant in G1 or G2, since such a grant would hold a claim on a pull behind it. The only repull pick it can meet is one in G0 for a repull in E1, which starts the list again in E2 before that pick reads the head flop. The empty commit of the repull list is therefore not recorded as a kill. A double error in a repull commit drops the list together with a repull in E2 that joins it in the same cycle, and kills every repull grant in flight. The count then starts again from the repulls in E1 and I1. Repulls have no deficit and no round, and the error source of the repull list is all ones.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - trimmed header taken at the west port at edge t
   * - t
     - I0 in the ingress
   * - t + 1
     - I1, ``enq_valid`` with ``enq_repull``, transfer at the edge that ends the cycle
   * - t + 2
     - E1, and G0 picks the repull list
   * - t + 3
     - E2 writes the entry and sets the head flop, G1
   * - t + 4
     - G2 reads PQ at the head flop's slot (forwarded from the pool while the write waits)
   * - t + 5
     - G3 decodes
   * - t + 6
     - G4 commits and presents ``gnt_valid``
   * - t + 8
     - in the token output's east register, as its section counts

The engine's part is 5 cycles from the transfer to ``gnt_valid``, which the unit trial measured for every one of 20 isolated repulls. The path is 8 cycles against the limit of 10, with an idle port and a positive bucket.

Token FIFO credits
~~~~~~~~~~~~~~~~~~

The arbiter counts the free entries of the paced token FIFO, starting at 16 after every reset. A token sent at a commit takes one and ``gnt_credit_return`` gives one back. G0 picks only while the free entries exceed the valid grants in G1 to G4, so every grant that commits finds room. A killed grant or a done visit simply leaves the count of grants in flight.

Quantum access
~~~~~~~~~~~~~~

A ``quantum_wr_valid`` or ``quantum_rd_valid`` pulse is remembered until G0 can take a slot for it. In that cycle G0 picks nothing and moves the request into G1 instead, so the DEF1 port is free of grant reads there. A write goes to DEF1 in G1 through the write mask. A read goes to DEF1 in G1 and is decoded in G2, ``quantum_rd_done`` and ``quantum_rd_data`` follow from registers, and its ECC count is given in the slot's G4 cycle, which has no commit. A write is taken ahead of a read. A write pulse in cycle w reaches DEF1 at the end of cycle w + 2 at the latest, and a read pulse in w + 1 reads DEF1 in w + 3 at the earliest, so a read right after a write returns the written value. Writes may come in consecutive cycles, and each takes its own slot. Grants in flight use either quantum.

Errors
~~~~~~

Every field and entry is decoded before it is used. ECC events are counted in the commit that uses the value, for HEAD, DEF0, DEF1 and PQ reads in G4 and for TAIL reads in E2, and only when the value was read from the macro and not replaced by a forward. A grant that is killed counts nothing. A TAIL read counts only for an append or an abandon, because a new list ignores the tail. A PQ read counts only when the head it was read from had no double error. Each ``ecc_corrected`` and ``ecc_uncorrectable`` bit pulses for one cycle, one cycle after its event.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - memory
     - double error
     - error token
   * - PQ
     - the commit is abandoned, nothing is freed, the list is dropped with its slots, ``active[s]`` or ``repull_nonempty`` is cleared, the younger grants are killed
     - memory 0, the slot, the source (all ones for the repull list)
   * - HEAD
     - as for PQ
     - memory 1, the word, the source
   * - TAIL
     - the enqueue is abandoned, its B is lost, the list is dropped, the grants of the source are killed
     - memory 2, the word, the source
   * - DEF0
     - D is taken as 0
     - none
   * - DEF1
     - Q is taken as 256
     - none

The error output is a register with one waiting entry behind it, since a grant error and an enqueue error can come in one cycle. A third error while one waits is not reported as a token, though it is still counted and still drops its list. That needs double errors in two memories in one cycle while another waits, and an assertion watches for it.

Reset and sweep
~~~~~~~~~~~~~~~

Every control register is reset synchronously by ``rst``. The free bitmap resets to all ones, the valid bitmap, active, done and ``done_next`` to zero, the pointer to source 0, the bank LFSR to ace0, and the write buffers and the pool to empty. Banks behind a clock gate that need a reset (the pointer) have ``rst`` in their gate's enable. After ``rst`` falls, the arbiter sweeps word 0 to 127 of HEAD, TAIL and DEF0 with zero fields and of DEF1 with fields of 256, one word a cycle, through the write ports directly. ``init_done`` rises after the 128th cycle, ``enq_ready`` in the cycle after that, and G0 and the quantum requests wait for it.

Throughput
~~~~~~~~~~

The bench's ``rates`` run (``scripts/run_bench.sh +test=rates`` on 2026-12-27, on the RTL with overlapping rounds), with 64-byte pulls, pacing off and ``tok_ready`` high, gave these rates.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - traffic
     - tokens per 1,000 cycles
   * - one source with a long list
     - 500
   * - two sources
     - 1,000
   * - three sources
     - 1,000
   * - many sources
     - 1,000
   * - repulls and one source
     - 1,000

One source gets at most one grant every second cycle. The ``fairness`` and ``rounds`` runs hold the byte shares to the quanta.

Timing
~~~~~~

The loops that set the clock are the round-robin select (last pick and pointer into the group and position one-hots), the HEAD decode into the PQ address of G2, the PQ read and (64,57) decode into G4, the valid-bit lookup of the next slot into the commit and the bitmap updates, and the buffer drain choice into the HEAD and DEF0 write pins. The G0 loop has no encoder and no pointer update in it. The free-slot search and the refill start from the registered bitmap and counts and do not wait for the take, which moves only the queue's entries. In a bank with free words of one kind, the compare of the two found words lies between the searches and the count behind ``enq_ready``. Each bank's write word and data come from its first pending pool entry whether or not G2 reads the bank, since the macro ignores them on a read, so G2's bank gates only the drain, the enable and the address (on runs r15 and r16 the selection among the pool's words behind that bank compare was the worst path). E2's source and G4's next slot are registered as pairs of one-hots, so the 512-bit lookup of ``active`` and the 1,024-bit lookup of the valid bits have no select that drives more than 32 gates. A dequeuing commit loads its HEAD buffer field before it knows whether the list empties, so the field clock gates get an early enable.

The three units together, mapped by yosys to the approved LVT cells with the flow's speed script for ABC, then placed in a plain trial floorplan and repaired by OpenROAD with ideal clocks, flip-flops without scan and inputs at the clock edge, came within 4 ps of a period of 1,250 ps with 30 ps of uncertainty. Every register-to-register path met it with at least 10 ps to spare, and the only misses were two HEAD write-mask pins, whose paths spend about 400 ps in buffers to a macro that the trial floorplan put far from its logic. These are estimates, because the SRAMs have typical views only and the trial leaves out scan flip-flops, derating, the clock tree and the block's floorplan. The block's own run decides.

Size
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit
     - flip-flops
     - largest parts
   * - pull queue
     - 3,020
     - free and valid bitmaps (2,048) with their set and clear logic and the 1,024-bit lookup, the write pool (12 x 74)
   * - arbiter
     - 1,615
     - active, done and ``done_next`` (1,152 at 384 sources), the round-robin select and the next-round search, the DEF0 buffer, the G3 and G4 registers
   * - source table
     - 1,061
     - the HEAD buffer (12 x 75 in that mapping, 14 x 75 now) and the TAIL buffer (2 x 75)

The same yosys mapping at 512 sources gives about 41,000 cells for the engine before scan insertion and buffering. The engine has 82 clock gates, one on every 16-bit field of the write buffers and one on every other bank of 16 bits or more with a common load enable.

Checks
~~~~~~

The RTL carries these assertions, which the simulators check and synthesis drops.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - assertion
     - property
   * - ``one_source_spacing``
     - G2 and G3, and G3 and G4, never hold grants of one list
   * - ``grant_source_active``, ``commit_within_next_round``, ``next_round_as_done``
     - a source grant in G4 belongs to an active source whose next round has not ended, and its registered next-round bit equals ``done[s]``
   * - ``round_not_during_commit``
     - a new round never starts in a cycle with a commit that ends a current round
   * - ``limit_covers_longest_pull``, ``refill_within_limit``
     - ``DEFICIT_LIMIT`` is never below 1,024, and a refill from a deficit below 1,024 stays within ``DEFICIT_LIMIT``, so the unclamped refill is exact
   * - ``deficit_within_limit``
     - the deficit read by a grant is at most 1,024, so it needs no clamp to ``DEFICIT_LIMIT``
   * - ``head_cancelled``, ``head_replaced``
     - after an emptying commit the HEAD buffer holds no field of its source, and after a continuing commit it holds exactly the commit's next slot
   * - ``words_apart``, ``deficit_words_apart``
     - no macro is read and written at the same word in one cycle
   * - ``tail_buffer_room``, ``head_buffer_room``, ``deficit_buffer_room``, ``pool_room``
     - every write finds a buffer or pool entry
   * - ``slots_on_take``
     - a transfer always takes exactly two slots
   * - ``return_not_free``, ``write_not_valid``, ``dequeue_valid``
     - no slot is freed twice, written while it holds a pull, or dequeued while empty
   * - ``repull_ready_waiting``, ``repull_empty_alone``, ``repull_grant_listed``
     - the registered zero test matches the repull count, an emptying repull commit has no younger repull grant in G1 or G2, and a repull grant in G4 finds the list non-empty
   * - ``credits_cover_flight``
     - the free FIFO entries never fall below the grants in flight
   * - ``one_quantum_read``, ``error_not_lost``
     - no second quantum read while one waits, and no error token is lost

Limits
~~~~~~

Every enqueue takes two slots, so a full pull queue holds 1,023 pulls less one per non-empty list, or 1,024 less one per list when its last enqueue started a list.

HEAD takes one write for every pull. With every source in a different HEAD word and short lists, one header and one grant a cycle fill its write port, and ``enq_ready`` and G0 then share it.

The error source is 12 bits wide, the width of the header's source field. A source's list reports its number zero-extended (511 at most), and the repull list reports all ones (4,095), so no source can be mistaken for the repull list at any size.
