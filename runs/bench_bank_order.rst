Header order and pull-queue banks
=================================

A header order that repeats over the sources lowered ``hdr_ready`` at one header a cycle. The third
phase of ``sustained`` now drives it, and the RTL changes of commits c080ad4 and 89ea3f3 draw the bank
of each pull-queue slot from an LFSR. Every bench figure below is from ``scripts/run_bench.sh`` on 2026-12-27
at the default of 384 sources.

The case
--------

With pacing off and ``tok_ready`` high, sources 0 to 127 get data headers in the order in which the
(4j + g)-th header is for source 32g + j. Each source gets one 64-byte pull, which is drained, then
four more with ``tok_ready`` low, and then one header a cycle in the same order. The phase repeats at
256 sources in quarters of 64 with two pulls each in the backlog.

Before the change
-----------------

On the RTL of commit 5cf6c45 (before c080ad4) the phase fails::

   MISMATCH test=sustained seed=1 cycle=24438: order_128: 989 headers taken in window 2 of 1000 cycles, hdr_ready low in 11 cycles
   MISMATCH test=sustained seed=1 cycle=29073: order_256: 878 headers taken in window 1 of 1000 cycles, hdr_ready low in 122 cycles

Each enqueue took its slots starting at the next bank in turn, so every header of a source came at
the same place modulo four and took its spare tail slot in the same bank. All pulls of a list, and
of the 32 sources of each quarter, sat in one bank. The grants visit the backlogged sources in index
order, one grant each, so G2 read one bank for 32 cycles in a row while a quarter of the arriving
entries waited in the write pool for that bank. The pool passed its ready mark of eight. A longer
quarter gives a longer run, which passes any depth of pool: 665 and 878 headers in the first two
windows at 256 sources. A copy of the bench with ten windows went down to 954 headers at 128 sources.

The change
----------

``r``, the bank at which an enqueue starts taking prefetched slots, is now bits 1:0 of a 16-bit LFSR
(x^16 + x^14 + x^13 + x^11 + 1) that shifts twice at every enqueue, instead of a counter. Its reset
value ace0 keeps the first enqueue after a core reset on slot 0, which the last phase of ``errors``
relies on. The slot banks then do not follow the header order, and a run of grant reads of one bank
is as rare as with random placement.

.. list-table:: Bench figures of the third phase of ``sustained``
   :header-rows: 1

   * - figure
     - before (5cf6c45)
     - after (c080ad4)
   * - ``order_128_hdr_rate_permille`` (least window)
     - 989
     - 1,000
   * - ``order_128_hdr_ready_low_cycles``
     - 13
     - 0
   * - ``order_256_hdr_rate_permille``
     - 878
     - 1,000
   * - ``order_256_hdr_ready_low_cycles``
     - 126
     - 0
   * - token rate, least window, both parts
     - 1,000
     - 1,000

A review of c080ad4 (rows L19 to L21 of the design review) found the LFSR, a 16-bit bank with one
load enable, outside a clock gate, and its all-zero state stuck: a copy reset to zero failed six of
the twelve runs. Commit 89ea3f3 puts it behind its own gate and flips the feedback while bits 14:0 are
zero. Run r11 of c080ad4 was stopped after its global placement for that change, and r12 and r13 lay out
89ea3f3. The review also built a Markov chain of the pool under random banks: 1.5 entries on average,
above the mark of eight in one cycle in about 9 million, with the RTL's counts over 100,000 cycles close
to the chain's. In 65 other header orders from 64 to 384 sources (periods 2 to 16, index, reverse,
shuffled and random orders, mixes with trimmed, pull and configuration headers, bursts of new lists)
no cycle was lost to the pool away from a full queue.

The twelve bench runs pass on c080ad4 with every other figure unchanged (7.8 s). A copy of the bench
with 40 windows in each part of the phase, seeds 1 and 2, saw ``hdr_ready`` low in none of 160,000
measured cycles. ``signoff run signoff/psch.toml --only lock,design,bench,coverage,mutants -j 3``
passed on the bench of commit 870d776, with 29 of 30 and 19 of 20 mutants caught. The two survivors
(a pool entry's word address into PQ3, and the reset term of ``tok_valid``) are taken up in the
verification plan.

What is left
------------

An order built from the LFSR's own sequence keeps lists in one bank again. The review drove one in a
copy of the bench: 892 to 951 headers per 1,000 cycles at 128 sources with four pulls each, with the
pool at 12 of 12 and runs of up to 56 grant reads of one bank. The fourth phase of ``sustained`` now
drives such an order to reach the deep pool entries, and prints 873 headers per 1,000 cycles on
89ea3f3 as a figure that fails nothing. A sender cannot see the enqueue count,
but the block gives no bound for such an order. Near a full pull queue the banks fill unevenly, and
runs of 100,000 cycles within about 40 entries of full lost 3 to 7 header cycles (row L20). The same
review found the HEAD write buffer, not the pool, lowering both streams in reverse index order with
one pull a list: 968 headers and 964 tokens per 1,000 cycles at worst at 256 sources, 973 at 384, the
same on the RTL before c080ad4. Layout and sign-off of 89ea3f3 are run r13 (``make_signoff.rst``); r12 was lost with its machine before its ECO.
