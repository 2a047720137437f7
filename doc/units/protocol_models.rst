Both models are in ``model/`` and are checked by rumur. ``make model`` builds each one with rumur, compiles the verifier with ``gcc -O2 -mcx16`` and runs it with four threads and a time-out of five minutes. It fails on any assertion, invariant, deadlock, liveness failure or time-out. ``make model-bugs`` runs the variants below, each with one fix removed, and fails unless each stops on its expected error. A variant is the model with one constant changed, so the fixes stay in one file.

Message model
-------------

``model/list_messages.m`` follows the messages between the units with no clock. Headers arrive at the west port, an enqueue is taken in I1 and committed later, a grant is issued by G0 and committed later, and tokens leave at the east port. Any number of other steps can fall between the two halves of an enqueue or a grant, so the model tries every order in which they can meet. A header is taken only while its resources are there (two free slots for a data or trimmed header, room in the response buffer for a configuration header), which is what ``hdr_ready`` promises.

It holds two sources and the repull list, five slots, two enqueues in flight, a token FIFO of two entries with grants issued only while it has room for every grant in flight, and a response buffer of two that is served ahead of the FIFO. A pull header adds to the waiting count of one class, and its transmit descriptor leaves when the count is above zero. Descriptors are taken as always stored, because the transmit side shares nothing with the lists.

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
     - a source that gets its quantum twice in one round
   * - drain
     - a state from which the block cannot empty without further headers

Pull ids count from the oldest pull still queued of each list, and every other pull of a list moves up by one when its oldest leaves. The ids then follow from the list contents, so they add no states.

Pipeline model
--------------

``model/list_pipeline.m`` steps the block one clock cycle per rule. In each cycle the environment chooses the header in I1 (none, a data header for either source, or a trimmed header) and whether the paced FIFO gives up a token, which stands for the pacer and ``tok_ready``. Everything else is fixed by the state.

The model holds the enqueue stages I1, E1 and E2, the grant stages G0 to G4, the tables PQ, HEAD, TAIL and DEF with the repull head and tail as flops, the free and valid bitmaps, a write queue of four entries per PQ bank with forwarding to grant reads, the head write queue of four entries with forwarding to HEAD reads, the active and done bits, the round-robin pointer and last pick, and the count of the paced FIFO. It has only the stalls, forwards and squashes of the plan, as follows.

* E2 decides from ``active[s]`` as it stands in its own cycle.
* E1 forwards the tail from the enqueue committing in the same cycle and from the one in the cycle before.
* G0 leaves out the list it picked in the previous cycle, and issues only while the paced FIFO has room for every grant in G1 to G4.
* A commit in G4 compares its list with every younger grant in G0 to G3. All are killed when the list emptied or the visit sent nothing, and otherwise each gets the new head and deficit.
* Every dequeuing commit cancels the queued head writes of its source.
* An enqueue and a grant commit of one list in one cycle are ordered enqueue first.
* ``enq_ready`` counts the arriving header against the free slots, and every header in E1, E2 and I1 against the room in each PQ write queue and, for data headers, in the head write queue.

Within a cycle every read sees the tables as they stood at the start of the cycle, except that the commit sees the valid bit that the enqueue sets in the same cycle. G0 picks first, then E2 commits, E1 forwards, G4 commits and hands its result to the younger grants, G2 issues its PQ read, each bank's port takes the grant read, else its oldest queued write, else the E2 write, and the HEAD port takes the commit's write, else the oldest queued write. The checks are those of the message model, less the pull accounting, which slot ownership and list order cover here, plus these.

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
     - a new round while a source grant is in flight
   * - drain
     - a state from which the deterministic cycle with no headers and a draining FIFO does not reach idle, with every list empty and every queue drained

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
     - 4, and 5 without the drain check
     - 1,024 in 4 banks
   * - PQ banks and write queues
     - none
     - 2 banks, 4 writes each
     - 4 banks
   * - head write queue
     - none
     - 4 entries
     - 4 entries in the plan
   * - paced FIFO
     - 2
     - 5
     - 8
   * - pull data
     - owning list and id
     - owning list, id modulo 2 and next slot
     - length, PSN, class, source, next slot
   * - deficit
     - 0 to 2, quantum 1, cost 1 for source 0 and 2 for source 1
     - the same
     - 11 bits in 16-byte units

Five slots is the smallest queue in which a list of two pulls meets a second list, and four is the smallest in which two enqueues for one source, or an enqueue and an emptying grant, meet. The paced FIFO of the pipeline model has five entries because that is the least that lets four grants be in flight.

Left out are double errors and the abandoned commits that follow them, the table sweep and both resets, quantum and limit writes, the pacer's bucket (its stalls are the free choice of the drain), the prefetch queues, the ingress skid buffer and the response buffer in the pipeline model. A quantum of 0 or a ``DEFICIT_LIMIT`` below a pull's cost stalls a list by design, so the models keep every quantum at 1 and the limit at the longest cost.

Choices made for the models
---------------------------

The plan leaves some points open, and the models fix them as below. The RTL should follow the same choices or show that its own are equivalent.

* A grant's PQ read is forwarded from the write queue as it stands at the start of G3. That holds every write ordered before the read, the E2 write that waits because of the read itself included. Forwarding from the queue as it stood at the read misses that write (see the counterexamples).
* An E2 write waits in its bank's queue while the bank is read or its queue is not empty, because the queue's oldest write then takes the port. Writes of one bank therefore reach the macro in order.
* HEAD takes the commit's write directly. A new list's head write always enters the queue and is written in the next cycle without a commit write. HEAD reads are forwarded from the queue as it stands at the start of G1.
* The repull head and tail flops are read at the same stages as HEAD and TAIL.
* I1 takes the lowest free slot as A and the next lowest as B. Every dequeue frees H, and an emptying one frees the next slot as well.
* In both models a commit that empties its list leaves D = min(Q, ``DEFICIT_LIMIT``) and ends its source's round, following the round rule of the interface, and only a visit that sends nothing adds the quantum.
* A new round starts when no active source is eligible, and G0 may pick in the same cycle. The last pick stays excluded even when that grant was killed.

A second pair of runs takes the list engine's own choices, which the plan does not state. G0 picks the repull list as soon as a repull enqueue is in E1 or E2, that grant reads the repull head flop in G2, and a round change takes a cycle in which G0 picks no source. Both runs pass. The list engine's word-merged HEAD, TAIL and DEF0 buffers, its shared write pool, ``head_busy`` and its credit counter are not modelled.

Results
-------

The figures are from one ``make model`` run and one ``make model-bugs`` run on the 15-core development machine, after the pipeline model took the emptying commit into the round rule. The message model took the same rule afterwards, and its four runs were repeated alone (its clean run in 61 s, each variant still stopping on its error). The clean runs have four threads and the variants one, so that each trace is the shortest, and both runs were held to three cores. A whole ``make model`` took 5 min 23 s with the C compiles, and each verifier stays well inside its time-out of five minutes.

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
     - 1,979,124
     - 61 s
     - pass
   * - ``pipeline``
     - as written, 4 slots
     - 1,292,664
     - 70 s
     - pass
   * - ``pipeline_wide``
     - 5 slots, no drain check
     - 3,367,122
     - 45 s
     - pass
   * - ``pipeline_engine``
     - list engine choices, 4 slots
     - 1,314,256
     - 68 s
     - pass
   * - ``pipeline_engine_wide``
     - list engine choices, 5 slots, no drain check
     - 3,462,578
     - 45 s
     - pass

The clean runs reach a head and deficit forward behind a continuing commit, a head forward behind a continuing commit, a PQ read forwarded from a write queue, and, at five slots, a queued head write held back by a commit write. They never reach a PQ write queue or the head write queue with two entries, so the queue-room part of ``enq_ready`` never binds and is not checked here. At these sizes at most two headers can be in flight, because each takes two slots. The bench covers it with a header every cycle into one bank while grants read that bank (design review S3).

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
     - slot lost
     - Two data headers for idle source 0 are taken one after the other. Both see the source inactive before either commits, and both start a list. The second overwrites HEAD, so the first pull and its two slots are lost.
     - back-to-back data headers for an idle source, then a drain with both tokens and all slots free
   * - ``messages_no_squash``, an emptying commit leaves younger grants alone (R2)
     - grant of an empty list
     - One trimmed header. The repull list is granted, G0 idles for a step, and the list is granted again. The first commit empties it and the second finds it empty.
     - a single trimmed header with nothing else queued gives exactly one repull token
   * - ``messages_done_forward`` and ``pipeline_done_forward``, a done commit forwards instead of killing (S5)
     - quantum added twice in a round
     - In the pipeline trace, one data header for source 0 (cost 1) in cycle 0 and one for source 1 in cycle 4, which keeps the round open. Source 0 is picked in cycles 3 and 5. The commit in cycle 7 sends nothing and raises D to 1, and the younger grant commits in cycle 9, sends with D = 1 and empties the list, which loads the next round's quantum within the same round.
     - a source of long pulls backlogged against one of short pulls, with byte shares in the ratio of the quanta
   * - ``pipeline_squash_at_g2``, the commit compares with G2 only (S2)
     - new round with a source grant in flight
     - One data header for source 0, picked in cycles 3, 5 and 7. The commit in cycle 7 is the first visit after reset and sends nothing. It kills the grant in G2 but not the pick of cycle 7, which is still in flight when the new round starts in cycle 8. With trimmed headers only, the variant stops on a grant with no head instead. The commit in cycle 7 empties the repull list and the pick of cycle 7 reads the head of the empty list.
     - one source or one repull alone, so that its grants come two cycles apart, right after reset and with one pull
   * - ``pipeline_late_pq_forward``, the PQ forward looks at the queue as it stood at the read
     - grant read a slot with no data
     - Trimmed headers in cycles 0 and 5. The second one's E2 in cycle 7 appends at slot 1 in the cycle in which the first repull commits, and the younger repull grant in G2 reads slot 1 while that write waits in the bank's queue.
     - two trimmed headers, or two data headers of one source, five cycles apart, and more generally a gap swept from 1 to 10 cycles
   * - ``pipeline_one_tail_forward``, E1 forwards only from the commit in its own cycle
     - append with no tail
     - Data headers for idle source 0 in cycles 0 and 2. The second one reads TAIL in cycle 2, before the first one's write, and in E1 in cycle 3 nothing forwards the first one's B.
     - data headers for one source two cycles apart, starting from an idle source
   * - ``pipeline_grant_first``, the commit looks at the valid bits from before the enqueue
     - free of a slot that holds a pull
     - The arrivals of ``pipeline_late_pq_forward``. The commit in cycle 7 takes slot 1 as empty and frees it in the cycle in which E2 fills it.
     - the same case, with a slot count after the drain

The head-write cancel (design review S1) is in the model but has no variant. With the plan's HEAD port a queued write waits only while commits write HEAD, and a source commits at most every second cycle. A new list's write made in cycle c must therefore wait through four commit writes in cycles c + 1 to c + 4 before its own source's first commit in c + 5, which takes two other sources that each send twice without emptying. That is beyond three lists and five slots, so the models cannot show the case. In the list engine the HEAD buffer entry that took the last commit's head waits until another entry is there, and a new list's head write for a source of the same word joins it, so there the case can arise with far fewer sources. The bench test of S1 stays the only check.
