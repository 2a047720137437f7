HEAD write buffer in sustained traffic
======================================

Every HEAD write goes through the source table's write buffer, which writes one word into the macro in each cycle, never the word that G1 reads. At one header and one grant a cycle HEAD takes up to two writes a cycle, a continuing commit and a new list, so the buffer keeps up only while writes to the four fields of a word merge. At its busy mark ``enq_ready`` falls and G0 picks nothing while a header waits, and both streams lose cycles. On the RTL of commit 4eb1ae9 (twelve entries, busy from nine) that happened in two known cases, and this record gives their cause and a candidate RTL change. It is a design study for a later layout run: the candidate is not in the RTL of the design, which r14 signed off, and is given as a patch at the end of this record. Every bench figure below is from ``scripts/run_bench.sh`` or from scratch copies of the bench on 2026-12-28, at the default of 384 sources, with the clone at 4eb1ae9 as the base.

Reverse index order
-------------------

The case is the third phase of ``sustained`` with the order reversed. Sources 255 down to 0 each get one 64-byte pull, which is drained, then one more with ``tok_ready`` low, and then data headers one a cycle in the same order with ``tok_ready`` high. The grants go up through the words while the new lists come down, and in most cycles HEAD gets a write from each.

A scratch copy of the bench printed the buffer in every cycle. Abridged, each line gives the live count, the entry written out and the held entry as bit masks, this cycle's commit and new-list writes as word and field, and the live entries as entry, word and field bits::

   T 1858 cnt 7 drain 001 keep 040 | next w8 f0 new w58 f1 | 0:w58/0100 1:w3/1111 2:w2/1111 3:w4/1111 4:w5/1111 5:w6/1111 6:w7/1111
   T 1859 cnt 8 drain 001 keep 080 | next w8 f1 new w58 f0 | 0:w58/0010 1:w3/1111 ... 6:w7/1111 7:w8/0001
   T 1863 cnt 9 busy 1 drain 001 keep 100 | next w9 f1 new w57 f0 | 0:w57/0010 1:w3/1111 ... 8:w9/0001

A new list takes the lowest free entry, and the entry written out is the lowest ready one that is not held. Entry 0 therefore goes out in every cycle with the one field of the last new list, and the next new list takes it again. Only the commit's entry was held (``head_keep``), so the commits fill whole words, but once the grants move on to the next word the full word waits behind entry 0. One full word is left behind every four cycles, so the count reaches the busy mark about 30 cycles into such a stretch, and the grants stop until it falls. The least window took 968 headers and carried 964 tokens at 256 sources, and 973 and 973 at 384. The same copy read ``head_busy`` set with a header waiting in 92 of 4,000 cycles at 256 sources.

Random sources (seed 17)
------------------------

In ``+test=sustained +seed=17`` the first phase's grants went through 128 random sources whose words are mostly apart (80, 81, 83, 84, 85, 86, 89, 90, 91, 92, 95, 0, 2 and so on from cycle 7,263). Each commit then opens a new word and the previous commit's entry goes out in the next cycle, so the commits took the port in every cycle. Eight new lists came by cycle 7,276, in words 25, 64, 68, 57, 7, 9, 87 and 17, and waited. The count rose from 1 to 9 in 12 cycles, and G0 picked nothing for 6 cycles, so window 1 took 994 headers and carried 994 tokens. The port was written in every cycle of that burst, so no choice of the entry to write out would have helped. A scratch copy with 24 entries, busy from 21 so that the mark never acts, held up to 10 entries there.

The change
----------

The candidate, a patch to ``rtl/psch_source_table.sv``, makes two changes. The entry that took the last new list's head is held too (``list_keep``, beside ``commit_keep`` for the commit), with the rule as before: a held entry is written only when no other entry can be written and another entry is live. The buffer grows from 12 to 16 entries, busy from 13, so the room for the four enqueues still on their way is unchanged, and so is the argument that bounds the count (list engine, Table writes). The ports keep the specification's behaviour. Only ``hdr_ready`` and the grants are held back less often.

Either change alone is not enough. With the hold alone (12 entries) the reverse order gives 1,000 headers and 1,000 tokens at both sizes, with the buffer at 4 entries at most, but seed 17 still gives 994. With 16 entries alone the reverse order still gives 985 headers and 985 tokens at 256 and 384 sources, with the count at 13.

How rare a burst past the mark is was measured with random sources, as in the first phase of ``sustained`` but with 500 windows. On the copy with 24 entries and the hold, 20 seeds gave 10,020,000 cycles, with 11 or more live entries in 56 cycles, 12 in 3 and 13 or more in none. On the candidate, 10 seeds of 500 windows saw ``head_busy`` in no cycle and lost no token. One header was lost, in window 415 of seed 8, to the write pool of the pull queue, which had just passed its ready mark while the HEAD buffer held 2 entries. A buffer of 14 entries busy from 11 passes seeds 1 to 40 as well, but in the same 10 seeds it was busy in 21 cycles and lost 22 headers and 21 tokens.

Results
-------

.. list-table:: Bench figures, ``+test=sustained``, on the RTL of 4eb1ae9 and on the candidate
   :header-rows: 1

   * - figure
     - 4eb1ae9
     - candidate
   * - ``reverse_256_hdr_rate_permille``, ``reverse_256_token_rate_permille`` (least window)
     - 968, 964
     - 1,000, 1,000
   * - ``reverse_256_hdr_ready_low_cycles``
     - 47
     - 0
   * - ``reverse_384_hdr_rate_permille``, ``reverse_384_token_rate_permille``
     - 973, 973
     - 1,000, 1,000
   * - ``reverse_384_hdr_ready_low_cycles``
     - 72
     - 0
   * - most live HEAD buffer entries, reverse order at 256 sources (scratch copy)
     - 9, the busy mark
     - 4
   * - ``sustained_rate_permille``, ``sustained_token_gap_cycles`` with ``+seed=17``
     - 994, 6
     - 1,000, 0
   * - most live entries in the first phase with ``+seed=17`` (scratch copy)
     - 10
     - 10, below the mark
   * - ``+test=sustained`` with seeds 1 to 40
     - 39 pass (17 fails)
     - 40 pass

The fifth phase of ``sustained``, in the same patch and not in the bench of the design, drives the reverse order at 256 and then at 384 sources, with every window after the first held to 1,000 headers and 1,000 tokens. With the new bench on the RTL of 4eb1ae9 ``rates,sustained`` fails::

   test=rates,sustained       4.01 s  BENCH FAIL rates,sustained: reverse_256: 968 headers taken in window 1 of 1000 cycles, hdr_ready low in 32 cycles (cycle 50455)

and on the candidate it passes::

   test=rates,sustained       2.84 s  BENCH PASS
       FIGURE reverse_256_hdr_rate_permille 1000
       FIGURE reverse_384_hdr_rate_permille 1000

All twelve runs pass on the candidate with every assertion compiled in. Apart from the new phase, whose five figures join ``rates,sustained`` (58,390 cycles instead of 47,734), every figure is the one that the bench of 4eb1ae9 gives on its own RTL, except the cycles of ``lists`` (71,134 instead of 71,188). ``signoff run signoff/psch.toml --only bench -j 2`` passed on the candidate with 16 of 16 items.

The bench phases of ``lists`` that fill the buffer still reach it. On the candidate the buffer holds all 16 entries in 13 cycles of the run and ``head_busy`` is high in 98 to 105 cycles with seeds 1 to 3, against 12 entries in 21 cycles and 186 cycles on 4eb1ae9 with seed 1. The full buffer with field 2 alone in its last entry comes in 7 of the 12 bursts of the full-buffer phase (seeds 1 to 3), against 11 of 12 (seed 1). Two mutants of the buffer that ``lists`` kills were applied again at the new size on scratch copies, and ``lists`` still fails on both. With field 2 of entry 15 left out of its liveness, the assertion ``head_replaced`` fires, and without assertions (``--no-assert``) the run fails with ``pull token of source 54 expected length 64 psn 794654 class 4, seen length 64 psn 794653 class 4``. With bit 5 inverted after the step of 4 in the commit's entry choice, ``head_buffer_room`` fires, and without assertions the run fails with ``pull token of source 50 expected length 64 psn 909217 class 3, seen length 64 psn 833690 class 3``.

Cost
----

.. list-table:: Yosys ``synth -flatten`` of ``psch_source_table`` alone at 384 sources, macros and clock gates as black boxes
   :header-rows: 1

   * - RTL
     - cells
     - flip-flops
     - clock gates
   * - 4eb1ae9
     - 8,045
     - 1,089
     - 56
   * - the hold alone, 12 entries
     - 8,068
     - 1,101
     - 56
   * - 16 entries alone
     - 10,299
     - 1,377
     - 72
   * - candidate, 16 entries and the hold
     - 10,335
     - 1,393
     - 72
   * - 14 entries and the hold, busy from 11
     - 9,173
     - not read
     - not read

The hold costs 12 flip-flops and a few gates. The four entries cost the rest: 2,290 generic cells, or about 28% of the unit. These are generic cells, not the flow's count. r13-eco has 69,661 cells and fills the outline to 59.2% at the start, so if the block grows in proportion to these cells it would start at about 61%, and more if the added flip-flops weigh more than the average cell, against our bound of 62%.

Commands
--------

::

   git archive 4eb1ae9 rtl | tar -x -C build/rtl_4eb1ae9 --strip-components=1
   BENCH_BUILD=build/cand taskset -c 13,14 scripts/run_bench.sh
   BENCH_BUILD=build/newtb_old_rtl BENCH_RTL=build/rtl_4eb1ae9 taskset -c 13,14 scripts/run_bench.sh +test=rates,sustained
   build/cand/obj/psch_tb +test=sustained +seed=$s +period_ns=1.25        # s = 1 to 40
   taskset -c 13,14 signoff run signoff/psch.toml --only bench --out build/signoff_bench -j 2
   yosys -p "read_slang -G NUM_SOURCES=384 rtl/psch_pkg.sv rtl/psch_secded_encode.sv rtl/psch_secded_decode.sv \
     rtl/psch_clock_gate.sv rtl/psch_sram_dual_port.sv rtl/psch_source_table.sv stubs.sv --top psch_source_table; \
     synth -top psch_source_table -flatten; stat"

``stubs.sv`` declares ``fakeregfile_128x64`` and ``ICGx2_ASAP7_75t_R`` as black boxes. The scratch copies of the bench (the per-cycle print of the buffer, the reverse order with one pull each, the windows and watchdog raised for the long runs) and the scratch copies of the RTL (24 and 14 entries, each change alone, the two mutants) are not in the repository.

Not run
-------

No layout was run on the candidate, so its timing is not known. The flow's synthesis and floorplan ran on it (``make -C flow floorplan VARIANT=hb THREADS=2`` in a clean build folder, 2026-12-28) and gave 71,835 cells against 69,671 for the RTL of 89ea3f3 in r14, and 60.5% of the frozen core at the start against 59.2%. The drain choice and the G1 forward select now span 16 entries. The drain choice lies on the path from ``g1_position`` to a HEAD buffer field's clock gate, the worst one (-14.41 ps) before the ECO of r13. The size table of the list engine document (HEAD buffer 12 x 75, 82 clock gates) comes from an earlier mapping and was not redone. The sign-off's mutant draw and coverage were not run, and the bench ran at the default ``NUM_SOURCES`` only. The rarity of a burst past the mark rests on one kind of random traffic (128 sources, 64-byte pulls). A longer or denser burst of new lists beside scattered commits can still reach it, and the block gives no bound.

Patch
-----

The candidate and the bench's fifth phase, as ``git diff`` gives them against commit 4eb1ae9. The bench part fails on the RTL of the design, so it stays out of the bench until the RTL change is laid out, and the miss stays listed in the README::

   diff --git a/rtl/psch_source_table.sv b/rtl/psch_source_table.sv
   index ad5eee5..708efd7 100644
   --- a/rtl/psch_source_table.sv
   +++ b/rtl/psch_source_table.sv
   @@ -60,8 +60,8 @@ module psch_source_table
      // HEAD takes one write per pull, so bursts of new lists beside commits to scattered
      // words queue here. Below the busy mark there is room for the four enqueues still on
      // their way.
   -  localparam int HEAD_ENTRIES = 12;
   -  localparam int HEAD_BUSY_ENTRIES = 9;
   +  localparam int HEAD_ENTRIES = 16;
   +  localparam int HEAD_BUSY_ENTRIES = 13;

      function automatic logic [3:0] field_bit(input logic [1:0] field);
        logic [3:0] bits;
   @@ -400,8 +400,10 @@ module psch_source_table
      logic [HEAD_ENTRIES-1:0]                      next_load_target;
      logic [HEAD_ENTRIES-1:0]                      next_target;
      logic [HEAD_ENTRIES-1:0]                      new_target;
   -  logic [3:0]                                   head_count;
   +  logic [4:0]                                   head_count;
      logic                                         head_several;
   +  logic [HEAD_ENTRIES-1:0]                      commit_keep;
   +  logic [HEAD_ENTRIES-1:0]                      list_keep;
      logic [HEAD_ENTRIES-1:0]                      head_keep;

      always_comb begin
   @@ -433,30 +435,46 @@ module psch_source_table

      // live entries, counted in a tree
      always_comb begin
   -    logic [5:0][1:0] pair;
   -    logic [2:0][2:0] quad;
   -    for (int i = 0; i < 6; i++) begin
   +    logic [7:0][1:0] pair;
   +    logic [3:0][2:0] quad;
   +    logic [1:0][3:0] octet;
   +    for (int i = 0; i < 8; i++) begin
          pair[i] = 2'(head_live[2*i]) + 2'(head_live[2*i+1]);
        end
   -    for (int i = 0; i < 3; i++) begin
   +    for (int i = 0; i < 4; i++) begin
          quad[i] = 3'(pair[2*i]) + 3'(pair[2*i+1]);
        end
   -    head_count = 4'(quad[0]) + 4'(quad[1]) + 4'(quad[2]);
   +    for (int i = 0; i < 2; i++) begin
   +      octet[i] = 4'(quad[2*i]) + 4'(quad[2*i+1]);
   +    end
   +    head_count = 5'(octet[0]) + 5'(octet[1]);
      end

      assign head_several = |(head_live & below_head(head_live));
   -  assign head_busy = head_count >= 4'(HEAD_BUSY_ENTRIES);
   -
   -  // The entry that took the last commit's head stays while it is alone, since commits
   -  // in round-robin order tend to fill the other fields of its word next.
   +  assign head_busy = head_count >= 5'(HEAD_BUSY_ENTRIES);
   +
   +  // The entries that took the last commit's head and the last new list's head are
   +  // written out only when no other entry can be, and never alone, since commits in
   +  // round-robin order and headers in index order tend to fill the other fields of
   +  // their words next. A new list takes the lowest free entry and the lowest ready one
   +  // is written out, so without its hold headers in reverse index order would write one
   +  // field a cycle while the commits' full words wait.
      always_ff @(posedge clk) begin
        if (rst) begin
   -      head_keep <= '0;
   -    end else if (next_insert) begin
   -      head_keep <= next_target;
   +      commit_keep <= '0;
   +      list_keep <= '0;
   +    end else begin
   +      if (next_insert) begin
   +        commit_keep <= next_target;
   +      end
   +      if (new_insert) begin
   +        list_keep <= new_target;
   +      end
        end
      end

   +  assign head_keep = commit_keep | list_keep;
   +
      always_ff @(posedge clk) begin
        if (rst) begin
          head_fields <= '0;
   diff --git a/tb/psch_tb.sv b/tb/psch_tb.sv
   index 77d22ce..cfc5d87 100644
   --- a/tb/psch_tb.sv
   +++ b/tb/psch_tb.sv
   @@ -2222,7 +2222,12 @@ package psch_bench_pkg;
        // order slow the west port, so every window after the first must take a
        // header and carry a token in every cycle. Only these two streams are
        // judged, and no descriptor is offered.
   -    task sustained_order(int sources, int depth);
   +    //
   +    // Phase E runs the same way with the sources in reverse index order and
   +    // one pull each in the backlog. The grants then fill HEAD words upwards
   +    // while the new lists fill them downwards, and in most cycles HEAD takes
   +    // a write from each.
   +    task sustained_order(int sources, int depth, bit reverse = 1'b0);
          string name;
          int    quarter;
          int    low;
   @@ -2230,10 +2235,12 @@ package psch_bench_pkg;
          int    least_tokens;
          int    offered;

   -      name = $sformatf("order_%0d", sources);
   +      if (reverse) name = $sformatf("reverse_%0d", sources);
   +      else name = $sformatf("order_%0d", sources);
          quarter = sources / 4;
          order_sources.delete();
   -      for (int place = 0; place < sources; place++) order_sources.push_back(quarter * (place % 4) + place / 4);
   +      for (int place = 0; place < sources; place++)
   +        order_sources.push_back(reverse ? sources - 1 - place : quarter * (place % 4) + place / 4);
          workload_sources = order_sources;

          foreach (order_sources[i]) send_data(order_sources[i], 64);
   @@ -2388,6 +2395,12 @@ package psch_bench_pkg;
          restart_block();
          pacing_off();
          sustained_one_bank();
   +      restart_block();
   +      pacing_off();
   +      sustained_order(256, 1, 1'b1);
   +      restart_block();
   +      pacing_off();
   +      sustained_order(NUM_SOURCES, 1, 1'b1);
        endtask

        // ------------------------------------------------------------------
