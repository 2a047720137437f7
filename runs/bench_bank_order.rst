Header order and pull-queue banks
=================================

A header order that repeats over the sources lowered ``hdr_ready`` at one header a cycle. The third
phase of ``sustained`` now drives it, and the RTL change of commit c080ad4 draws the bank of each
pull-queue slot from an LFSR. Every bench figure below is from ``scripts/run_bench.sh`` on 2026-12-27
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

The twelve bench runs pass on c080ad4 with every other figure unchanged (7.8 s). A copy of the bench
with 40 windows in each part of the phase, seeds 1 and 2, saw ``hdr_ready`` low in none of 160,000
measured cycles. ``signoff run signoff/psch.toml --only lock,design,bench,coverage,mutants -j 3``
passed on the bench of commit 870d776, with 29 of 30 and 19 of 20 mutants caught. The two survivors
(a pool entry's word address into PQ3, and the reset term of ``tok_valid``) are taken up in the
verification plan.

What is left
------------

The bench predicts no LFSR bank, so an order built from the LFSR's own sequence, which keeps lists in
one bank again, is not driven by the timing phases. A sender cannot see the enqueue count, but the
block gives no bound for such an order. Synthesis and layout of c080ad4 are run r11
(``make_signoff.rst``).
