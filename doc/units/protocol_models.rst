Both models are in ``model/`` and are checked by rumur. ``make model`` builds each one with rumur, compiles the verifier with ``gcc -O2 -mcx16`` and runs it with four threads and a time-out of five minutes. It fails on any assertion, invariant, deadlock, liveness failure or time-out. ``make model-bugs`` runs the variants below, each with one fix removed, and fails unless each stops on its expected error. A variant is the model with one constant changed, so the fixes stay in one file.

Message model
-------------

``model/list_messages.m`` follows the messages between the units with no clock. Headers arrive at the west port, an enqueue is taken in I1 and committed later, a grant is issued by G0 and committed later, and tokens leave at the east port. Any number of other steps can fall between the two halves of an enqueue or a grant, so the model tries every order in which they can meet. A header is taken only while its resources are there (two free slots for a data or trimmed header, room in the response buffer for a configuration header), which is what ``hdr_ready`` promises.

It holds two sources and the repull list, five slots, two enqueues in flight, a token FIFO of two entries (three in ``messages_three_grants``) with grants issued only while it has room for every grant in flight, and a response buffer of two that is served ahead of the FIFO. A pull header adds to the waiting count of one class, and its transmit descriptor leaves when the count is above zero. Descriptors are taken as always stored, because the transmit side shares nothing with the lists.

Each source has a ``done`` and a ``done_next`` bit. A grant issue takes the repull list first, then an eligible source (active and not done) in round-robin order, and then a done source whose next round has not ended, lowest index first, for its next round. A commit follows the interface's deficit table: it sends, refills and sends, sends and empties the list (D = Q), or sends nothing. A commit that ends a round sets ``done``, or ``done_next`` when the source was done already. A commit that empties the list, sends nothing or ends the next round squashes the younger grants of its list. Each grant issue first checks for a new round, which starts when no active source is eligible, and then ``done`` takes ``done_next`` and ``done_next`` is cleared.

The scoreboard gives every grant of a source a round, 0 for the current one, 1 for the next and 2 for any later one, and every source a count of its refills. Both are shifted down at a new round. A commit that ends a round moves the source's younger grants one round on.

A message that the receiving state does not expect is an error. These checks run in every state.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - fails on
   * - ownership
     - a slot that is not exactly one of free, in one list (spare tail included) or held by one enqueue in flight, a list that walks through an empty slot or into a loop
   * - unexpected messages
     - a grant of an empty list, a grant of a slot with no pull or with another list's pull, a free of a free slot or of a slot holding a pull, an enqueue that writes a free slot or over a pull, a token with no room
   * - data and order
     - a token for a pull never queued, a token that is not the oldest pull of its source, or of the repull list across all sources
   * - accounting
     - pulls in the lists, in flight and in the token FIFO that differ from those taken
   * - rounds
     - a grant that commits with ``done`` and ``done_next`` both set, a grant for a round beyond the next, a second refill in one round, a refill for a round while an earlier one has none, a new round before every active source has refilled, a new round with a grant of the current round in flight
   * - drain
     - a state from which the block cannot empty without further headers

Pull ids count from the oldest pull still queued of each list, and every other pull of a list moves up by one when its oldest leaves. The ids then follow from the list contents, so they add no states.

Pipeline model
--------------

``model/list_pipeline.m`` steps the block one clock cycle per rule. In each cycle the environment chooses the header in I1 (none, a data header for either source, or a trimmed header) and whether the paced FIFO gives up a token, which stands for the pacer and ``tok_ready``. Everything else is fixed by the state. For the six-slot run the environment is cut down by two constants: ``TRIMMED_HEADERS`` false offers data headers only, and ``PACER_STALLS`` false drains the paced FIFO in every cycle.

The model holds the enqueue stages I1, E1 and E2, the grant stages G0 to G4, the tables PQ, HEAD, TAIL and DEF with the repull head and tail as flops, the free and valid bitmaps, a write queue of four entries per PQ bank with forwarding to grant reads, the head write queue of four entries with forwarding to HEAD reads, the active, ``done`` and ``done_next`` bits, the round-robin pointer and last pick, and the count of the paced FIFO. It has only the stalls, forwards and squashes of the plan, as follows.

* E2 decides from ``active[s]`` as it stands in its own cycle.
* E1 forwards the tail from the enqueue committing in the same cycle and from the one in the cycle before.
* G0 leaves out the list it picked in the previous cycle, and issues only while the paced FIFO has room for every grant in G1 to G4. It picks the repull list first, then an eligible source round robin, then a done source whose next round has not ended, lowest index first. Either kind of source pick moves the pointer.
* A commit in G4 compares its list with every younger grant in G0 to G3. All are killed when the list emptied, the visit sent nothing or the commit ended the source's next round, and otherwise each gets the new head, deficit and round.
* Every dequeuing commit cancels the queued head writes of its source.
* An enqueue and a grant commit of one list in one cycle are ordered enqueue first.
* ``enq_ready`` counts the arriving header against the free slots, and every header in E1, E2 and I1 against the room in each PQ write queue and, for data headers, in the head write queue.

Within a cycle every read sees the tables as they stood at the start of the cycle, except that the commit sees the valid bit that the enqueue sets in the same cycle. G0 picks first, then E2 commits, E1 forwards, G4 commits and hands its result to the younger grants, G2 issues its PQ read, each bank's port takes the grant read, else its oldest queued write, else the E2 write, and the HEAD port takes the commit's write, else the oldest queued write. The commit takes its grant's round from ``done`` at the start of the cycle. The ``done`` and ``done_next`` bits are updated at the end of the cycle, and in a cycle that starts a new round the shift comes first, so a commit that ends its next round in that cycle sets the new ``done``. A new round is checked in every cycle, whether or not the paced FIFO has room. The scoreboard's rounds and refill counts are those of the message model.

The checks are those of the message model, less the pull accounting, which slot ownership and list order cover here, plus these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - fails on
   * - head and deficit
     - a commit whose head is not the list's current head (HEAD with the newest queued write), or whose deficit is not DEF as it stands
   * - data
     - a commit whose entry is not the one last written to the slot, or is unknown because the slot was freed or never written
   * - order
     - a list whose pulls are not in arrival order from the head
   * - queues
     - a PQ or head write that finds its queue full, an append with no known tail
   * - rounds
     - a commit that ends a source's current round in the cycle of a new round, a deficit above ``DEFICIT_LIMIT`` after a refill
   * - drain
     - a state from which the deterministic cycle with no headers and a draining FIFO does not reach idle, with every list empty and every queue drained

Each round check was seen to fail, in a variant below or in a copy of a model with one line broken by hand. In the pipeline model the second refill in one round needs five slots to show.

The drain is checked by a flag that a rule may set in any state. With the flag set the only rule is the cycle with no header and a draining FIFO, so the liveness property says that the fair drain itself empties the block, not just some schedule. Freed slots are made unknown in the model, so a stale read is caught even where the macro would return old data that looks valid.

Sizes and simplifications
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - message model
     - pipeline model
     - design
   * - sources
     - 2 and the repull list
     - 2 and the repull list
     - 384 to 512 and the repull list
   * - pull-queue slots
     - 5
     - 4, 5 without the drain check, and 6 without the drain check, trimmed headers or pacer stalls
     - 1,024 in 4 banks
   * - PQ banks and write queues
     - none
     - 2 banks, 4 writes each
     - 4 banks, a shared write pool of 12
   * - head write queue
     - none
     - 4 entries
     - 4 entries in the plan
   * - paced FIFO
     - 2, and 3 for three grants in flight
     - 5
     - 16
   * - pull data
     - owning list and id
     - owning list, id modulo 2 and next slot
     - length, PSN, class, source, next slot
   * - deficit
     - 0 to 2, quantum 1, cost 1 for source 0 and 2 for source 1
     - the same
     - 11 bits in 16-byte units

Five slots is the smallest queue in which a list of two pulls meets a second list, and four is the smallest in which two enqueues for one source, or an enqueue and an emptying grant, meet. The paced FIFO of the pipeline model has five entries because that is the least that lets four grants be in flight. The kill at the end of a source's next round matters only when a younger grant of that source is still in flight after that commit. Without the kill, the pipeline model first finds an error at six slots (none at four slots in 882,188 states, or at five in 2,560,494), and the message model at three grants in flight (none at two).

The six-slot run with the whole environment did not finish. With trimmed headers and pacer stalls it was still running at the time-out of 300 s with about 28 million states, and without trimmed headers alone also past 300 s with about 25 million. The run in ``make model`` therefore has neither. At four slots the pipeline model never reaches a plain send by source 1, a ``done_next`` bit set at the start of a cycle, or a round end in the next round that sends and leaves the list non-empty. The last two appear from five slots.

Left out are double errors and the abandoned commits that follow them, the table sweep and both resets, quantum and limit writes, the pacer's bucket (its stalls are the free choice of the drain), the prefetch queues, the ingress skid buffer and the response buffer in the pipeline model. A quantum of 0 or a ``DEFICIT_LIMIT`` below a pull's cost stalls a list by design, so the models keep every quantum at 1 and the limit at the longest cost.

The models do not hold G0's preference for a source with no grant in G2 to G4. They pick among the same requests in plain round-robin and lowest-index order, so a sequence that only that preference brings about is not covered here.

Choices made for the models
---------------------------

The plan leaves some points open, and the models fix them as below. The RTL should follow the same choices or show that its own are equivalent.

* A grant's PQ read is forwarded from the write queue as it stands at the start of G3. That holds every write ordered before the read, the E2 write that waits because of the read itself included. Forwarding from the queue as it stood at the read misses that write (see the counterexamples).
* An E2 write waits in its bank's queue while the bank is read or its queue is not empty, because the queue's oldest write then takes the port. Writes of one bank therefore reach the macro in order.
* HEAD takes the commit's write directly. A new list's head write always enters the queue and is written in the next cycle without a commit write. HEAD reads are forwarded from the queue as it stands at the start of G1.
* The repull head and tail flops are read at the same stages as HEAD and TAIL.
* I1 takes the lowest free slot as A and the next lowest as B. Every dequeue frees H, and an emptying one frees the next slot as well.
* A commit that empties its list leaves D = Q and ends its source's round, following the round rule of the interface. The quantum is never above ``DEFICIT_LIMIT`` in the models, so min(Q, ``DEFICIT_LIMIT``) is Q, and a refill is checked against the limit instead of clamped.
* A new round starts when no active source is eligible, and G0 may pick in the same cycle. The last pick stays excluded even when that grant was killed.

A second pair of runs takes the list engine's own choices, which the plan does not state. G0 picks the repull list as soon as a repull enqueue is in E1 or E2, that grant reads the repull head flop in G2, and a round change takes a cycle in which G0 picks no source. Both runs pass. The list engine's word-merged HEAD, TAIL and DEF0 buffers, its shared write pool, ``head_busy`` and its credit counter are not modelled.

Results
-------

The figures are from one ``make model`` run and one ``make -k model-bugs`` run on the 15-core development machine on 2026-12-27, both held to three cores with ``taskset``. The clean runs have four threads and the variants one, so that each trace is the shortest. ``make model`` passed in 7 min 40 s with the C compiles, and ``make -k model-bugs`` in 3 min 51 s. The longest verifier, ``messages_three_grants``, takes 218 s of its time-out of 300 s.

.. list-table::
   :header-rows: 1
   :widths: 24 36 20 10 10

   * - run
     - settings
     - states
     - time
     - result
   * - ``messages``
     - as written
     - 2,663,748
     - 63 s
     - pass
   * - ``messages_three_grants``
     - three grants in flight
     - 7,924,452
     - 218 s
     - pass
   * - ``pipeline``
     - as written, 4 slots
     - 882,188
     - 32 s
     - pass
   * - ``pipeline_wide``
     - 5 slots, no drain check
     - 2,576,686
     - 26 s
     - pass
   * - ``pipeline_six_slots``
     - 6 slots, no drain check, data headers only, no pacer stalls
     - 2,989,744
     - 21 s
     - pass
   * - ``pipeline_engine``
     - list engine choices, 4 slots
     - 934,084
     - 31 s
     - pass
   * - ``pipeline_engine_wide``
     - list engine choices, 5 slots, no drain check
     - 2,751,544
     - 27 s
     - pass

Every variant stops on its expected error, with the state counts given with the counterexamples. Each was also run alone with ``make -f model/model.mk MODEL_BUILD=DIR DIR/NAME.log`` on 2026-12-27, with the same state counts, and the traces below are from those runs.

The clean runs reach a head and deficit forward behind a continuing commit, a head forward behind a continuing commit, a PQ read forwarded from a write queue, and, at five slots, a queued head write held back by a commit write. At four and five slots at most two headers can be in flight, because each takes two slots, and those runs never reach a PQ write queue or the head write queue with two entries. The queue-room part of ``enq_ready`` therefore never binds there, and the six-slot run was not examined for it. The bench covers it with headers steered into one bank while grants read that bank (the sustained run).

Counterexamples
---------------

Each variant removes one fix. The cycles count from the one in which the first header is in I1. The fix's design review entry names the bench test, and the last column gives the case from the trace that the test must contain.

.. list-table::
   :header-rows: 1
   :widths: 18 18 30 34

   * - variant
     - error found
     - trace
     - bench case
   * - ``messages_early_decision``, E2 uses the active bit that I1 saw (R1)
     - no slot lost or owned twice (104 states)
     - Two data headers for idle source 0 are taken one after the other. Both see the source inactive before either commits, and both start a list. The second overwrites HEAD, so the first pull and its two slots are lost.
     - back-to-back data headers for an idle source, then a drain with both tokens and all slots free
   * - ``messages_no_squash``, an emptying commit leaves younger grants alone (R2)
     - grant of an empty list (1,367 states)
     - One data header for source 0. The source is granted, G0 idles for a step, and the source is granted again. The first commit refills, sends and empties the list, and the second finds it empty.
     - a single data or trimmed header with nothing else queued gives exactly one token
   * - ``messages_next_round_forward`` and ``pipeline_next_round_forward``, a commit that ends the next round forwards instead of killing (L13)
     - grant committed with done and done_next both set (61,451 and 2,438 states)
     - In the pipeline trace, data headers for source 0 in cycles 0, 1 and 2 and one for source 1 in cycle 5, which keeps the round open. Source 0 is picked in cycles 3, 5, 7 and 9. The commit in cycle 7 refills, sends and ends the current round, and its younger grants go on into the next round. The commit in cycle 9 ends the next round in the same way, and the pick of cycle 7 then commits in cycle 11 with both bits set. The message trace is the same with source 0 alone: three grants are in flight and no grant issue falls between the commits, so no new round starts.
     - a source with a quantum equal to its pulls' cost and three or more pulls, granted into its next round while another source holds the current round open
   * - ``pipeline_squash_at_g2``, the commit compares with G2 only (S2)
     - new round with a current-round grant in flight (490 states)
     - One data header for source 0, picked in cycles 3, 5 and 7. The commit in cycle 7 refills, sends and empties the list, which ends the source's round. It kills the grant in G2 but not the pick of cycle 7, which is still in flight for the current round when the new round starts in cycle 8.
     - one source or one repull alone, so that its grants come two cycles apart, right after reset and with one pull
   * - ``pipeline_late_pq_forward``, the PQ forward looks at the queue as it stood at the read
     - grant read a slot with no data (1,010 states)
     - Data headers for source 0 in cycles 0 and 5. The second one's E2 in cycle 7 appends at slot 1 in the cycle in which the first grant commits, and the younger grant in G2 reads slot 1 while that write waits in the bank's queue.
     - two trimmed headers, or two data headers of one source, five cycles apart, and more generally a gap swept from 1 to 10 cycles
   * - ``pipeline_one_tail_forward``, E1 forwards only from the commit in its own cycle
     - append with no tail (114 states)
     - Data headers for idle source 0 in cycles 0 and 2. The second one reads TAIL in cycle 2, before the first one's write, and in E1 in cycle 3 nothing forwards the first one's B.
     - data headers for one source two cycles apart, starting from an idle source
   * - ``pipeline_grant_first``, the commit looks at the valid bits from before the enqueue
     - free of a slot that holds a pull (368 states)
     - The arrivals of ``pipeline_late_pq_forward``. The commit in cycle 7 takes slot 1 as empty and frees it in the cycle in which E2 fills it.
     - the same case, with a slot count after the drain

The kill after a visit that sends nothing (``KILL_ON_DONE`` and ``SQUASH_ON_DONE``) is in both models but has no variant. Without it neither model stops on a second refill in one round, the error that such a variant looked for, because under the current round rule the younger grants after such a visit simply commit in the source's next round. Hand runs of the pipeline model without the kill found no error at five slots (2,706,628 states) or at the cut-down six slots (3,444,566 states). The RTL keeps the kill, because it forwards a head to the younger grants only after a dequeue.

The head-write cancel (design review S1) is in the model but has no variant. With the plan's HEAD port a queued write waits only while commits write HEAD, and a source commits at most every second cycle. A new list's write made in cycle c must therefore wait through four commit writes in cycles c + 1 to c + 4 before its own source's first commit in c + 5, which takes two other sources that each send twice without emptying. That is beyond three lists and five slots, so the models cannot show the case. In the list engine the HEAD buffer entry that took the last commit's head waits until another entry is there, and a new list's head write for a source of the same word joins it, so there the case can arise with far fewer sources. The bench test of S1 stays the only check.
