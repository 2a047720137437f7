Sustained stream rates: overlapping rounds and the write pool
=============================================================

The workload run gave 1,000 transfers per 1,000 cycles on every stream, but it measured them while the
paced FIFO drained a preload made with ``tok_ready`` and ``txd_ready`` low (design review, row L15).
The bench now measures sustained traffic, and this record keeps the runs that decided the RTL change
at commit 64ee6c4 (rows L13 and L14). Every bench figure below is from ``scripts/run_bench.sh`` on
2026-12-27 at the default of 384 sources.

Before the change
-----------------

On the RTL of commit d6b94e4 the new checks fail::

   MISMATCH test=rates seed=1 cycle=1057: two sources with pulls queued: 35 of 787 cycles carried no token, the first at cycle 397, the longest gap 7 cycles
   MISMATCH test=sustained seed=1 cycle=20101: sustained: 993 tokens in window 2 of 1000 cycles, longest gap 5 cycles
   MISMATCH test=sustained seed=1 cycle=29804: banks: hdr_ready low in 53 cycles of window 1, 947 headers taken in 1000 cycles

Two sources at the reset quantum sent tokens in runs of 128 with 7-cycle gaps. At the end of a round
the last eligible sources were granted every second cycle, the commit that ended a source's round
killed its younger grants, and the new round's first commit came four stages after the round change.
The header stalls came with the write pool at 5 or 6 of its 8 entries and ``head_busy`` low, while
``enq_ready`` wanted at most 4 entries.

First attempt: overlapping rounds alone
---------------------------------------

A grant whose deficit is short of the cost refills and sends in the same visit, which ends the round
of its source without killing the younger grants, and a done source is granted for its next round in a
slot that no eligible source can use (``done_next`` per source, lowest index first). The write pool
grew to twelve entries with ready up to eight. Two backlogged sources then gave 1,000 tokens per
1,000 cycles with no gap, and the header checks passed, but the busy case still failed::

   MISMATCH test=sustained seed=1 cycle=19165: sustained: 995 tokens in window 1 of 1000 cycles, longest gap 2 cycles

A trace of that window showed grants that were dead when picked. At cycle 7326 the commit of source 14
emptied its list and killed its younger grant, so G4 was empty at 7330 and the port had no token at
7331. Only four sources were eligible then, each picked every few cycles while its short list drained,
and 100 done sources with pulls were left unused. At the round
change at 7350 the killed grants left four cycles without a token. Synthesis of this RTL (trial r9t,
first synthesis) gave 66,386 cells, 57.7% of the frozen outline at the start.

Second attempt: grants in flight taken last
-------------------------------------------

G0 now searches each request twice, once without the sources that have a grant in G2, G3 or G4, and
takes a source with a grant in flight only when no other can be granted. Since a source's younger
grant is killed only by an older one still in flight, this removes the dead picks wherever another
source is there. All twelve runs pass, with ``two_source_round_rate_permille`` 1000,
``round_change_gap_cycles`` 0, ``sustained_rate_permille`` 1000 and ``bank_hdr_ready_low_cycles`` 0,
and the sustained run passes for seeds 1 to 16 and 18 to 100. Seed 17 loses 6 cycles of both streams
in one window while the HEAD write buffer is busy with a header waiting, which G0 then answers by
picking nothing (a limit that the integration notes give).

.. list-table:: Bench figures on the RTL before and after
   :header-rows: 1

   * - figure
     - d6b94e4
     - first attempt
     - 64ee6c4
   * - ``stream_rate_permille`` (workload, least window)
     - 990
     - not read
     - 1,000
   * - ``two_source_round_rate_permille``, ``round_change_gap_cycles``
     - 955, 7
     - 1,000, 0
     - 1,000, 0
   * - ``sustained_rate_permille``, ``sustained_token_gap_cycles``
     - 992, 5
     - 994, 2
     - 1,000, 0
   * - ``bank_hdr_ready_low_cycles``
     - 165
     - 0
     - 0

The second search costs area. Trial r9t's second synthesis gave 71,859 cells, 60.1% at the start, and
the closing run r9 73,136 cells by the sign-off's count, 60.5%. A generic synthesis of the two changed units alone at 512
sources (Yosys ``synth`` and ``abc -g``) grew the arbiter from 20,002 to 41,411 gates and the pull
queue from 28,908 to 32,577. On trial r9t's resized placement (``3_4_place_resized``, slow corner,
placement parasitics, ``make -C flow paths``) the worst setup path was -29.2 ps from the source table
to ``u_pull_queue.u_pq1.u_macro/addr_in[3]``, and the arbiter's worst was +104.0 ps at
``g1_position``, so the longer select loop was not the worst path. The closing run r9 took the change
to GDS (``make_signoff.rst``).

The overlapping rounds keep every deficit at or below 1,024, so the G3 clamp of D to
``DEFICIT_LIMIT`` could no longer act, and it was removed with an assertion in its place. The bench's
fairness window now reads 6 per 1,000 instead of 0, because one source can be a part of a round ahead
of another when a 5,000-cycle window ends, while the shares over whole rounds stay exact
(``rounds_share_error_permille`` 0).

Third step: the choice among grants in flight
---------------------------------------------

Run r9 ended at 62.4% utilization against our bound of 62%, and most of the growth was the second
pair of searches. That pair answers only when the searches without the grants in flight come up
empty, and then every candidate is one of the three picks in G2, G3 and G4. At commit babf971 those
picks carry a copy of their source's ``active``, ``done`` and ``done_next``, set when the pick is made
and updated by each cycle's enqueue and commit, and G0 takes the first of them in the order of the
search that it replaces. Assertions in the arbiter hold every copy equal to the source's own bits, and
a planted fault in the copy's ``done_next`` update made them fire in ten of the seventeen runs below.

The picks are unchanged. We added a log of every G1 pick and every token transfer to a copy of the
bench (not committed) and ran it on both RTL versions: the twelve runs of the run list, random seeds
1 to 40, sustained seeds 1 to 30, and fairness, lists and errors with seeds 2 to 4, 99 runs in all.
Every log is identical cycle for cycle. In the first seventeen of them, 87,479 picks came from the
grants in flight, 74,064 of them with two or more candidates. Sustained seed 17 fails on both, as
before.

.. list-table:: Synthesis (``make -C flow synth``, 4 threads) and generic gates of the arbiter alone
   :header-rows: 1

   * - figure
     - 2dba1f0
     - babf971
   * - cells
     - 73,146
     - 69,694
   * - cell and macro area
     - 14,264 um2
     - 13,983 um2
   * - arbiter at 384 sources, Yosys ``synth`` and ``abc -g``
     - 34,084 gates
     - 29,530 gates

A first version, not committed, selected each candidate's two request bits out of the 384-bit vectors.
It gave 75,347 cells, more than before, because six selects of 384 bits cost as much as the searches.
The closing run r10 takes babf971 to GDS (``make_signoff.rst``).
