// Pull queue: the linked pull entries of every list in four single-port banks
//
// An enqueue takes two free slots in I1 from the per-bank prefetch queues and writes its
// entry in E2, either into the list's spare tail slot or, for a new list, into the first
// slot. Entry writes wait in a shared pool with one queue per bank while the grant
// pipeline reads that bank, and the G2 read is forwarded from the pool in G3. The free
// and valid bitmaps and the repull list's head and tail live here in flops.
module psch_pull_queue
  import psch_pkg::*;
#(
  parameter int NUM_SOURCES = 512,
  localparam int SOURCE_BITS = $clog2(NUM_SOURCES)
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       init_done,

  input  logic                       enq_valid,
  output logic                       enq_ready,
  input  logic                       enq_repull,
  input  logic [SOURCE_BITS-1:0]     enq_source,
  input  logic [LENGTH_BITS-1:0]     enq_length,
  input  logic [PSN_BITS-1:0]        enq_psn,
  input  logic [CLASS_BITS-1:0]      enq_class,
  input  logic                       head_busy,
  output logic [PQ_POINTER_BITS-1:0] e2_slot_a,
  output logic [PQ_POINTER_BITS-1:0] e2_slot_b,
  input  logic                       e2_new_list,
  input  logic                       e2_append,
  input  logic                       e2_error,
  input  logic [PQ_POINTER_BITS-1:0] e2_tail,
  output logic                       repull_nonempty,
  output logic                       repull_event,

  input  logic                       g2_valid,
  input  logic                       g2_repull,
  input  logic                       g2_forward,
  input  logic [PQ_POINTER_BITS-1:0] g2_head,
  input  logic                       g3_valid,
  input  logic                       g4_enqueue_same,
  output logic [PQ_POINTER_BITS-1:0] g4_next,
  output logic                       g4_empty,
  output logic                       g4_pq_error,
  output logic [SOURCE_BITS-1:0]     g4_pq_source,
  output logic [PQ_POINTER_BITS-1:0] g4_slot,
  input  logic                       g4_head_error,
  input  logic                       commit_valid,
  input  logic                       commit_repull,
  input  logic                       commit_dequeue,
  input  logic                       commit_empty,
  input  logic                       commit_error,

  output logic [LENGTH_BITS-1:0]     gnt_length,
  output logic [PSN_BITS-1:0]        gnt_psn,
  output logic [CLASS_BITS-1:0]      gnt_class,

  output logic                       ecc_corrected_pq,
  output logic                       ecc_uncorrectable_pq
);

  localparam int BANKS = 4;
  localparam int BANK_WORDS = PQ_ENTRIES / BANKS;
  localparam int WORD_BITS = 8;
  localparam int HALF_WORDS = BANK_WORDS / 2;
  localparam int HALF_WORD_BITS = WORD_BITS - 1;
  localparam int PREFETCH_DEPTH = 4;
  localparam int TAKE_DEPTH = 2;
  localparam int POOL_ENTRIES = 12;
  localparam int POOL_READY_ENTRIES = 8;
  localparam int DATA_BITS = 57;
  localparam int HALF_BITS = PQ_POINTER_BITS / 2;
  localparam int HALF_SLOTS = 1 << HALF_BITS;

  // entry fields
  localparam int NEXT_LSB = 46;
  localparam int SOURCE_LSB = 37;
  localparam int CLASS_LSB = 34;
  localparam int PSN_LSB = 14;

  // index of the lowest set bit by a tree of two-way choices, with a found flag on top
  function automatic logic [HALF_WORD_BITS:0] first_word(input logic [HALF_WORDS-1:0] bits);
    logic [HALF_WORDS-1:0]                     found;
    logic [HALF_WORDS-1:0][HALF_WORD_BITS-1:0] index;
    found = bits;
    index = '0;
    for (int level = 0; level < HALF_WORD_BITS; level++) begin
      for (int node = 0; node < (HALF_WORDS >> (level + 1)); node++) begin
        index[node] = found[2*node] ? index[2*node] : (index[2*node+1] | HALF_WORD_BITS'(1 << level));
        found[node] = found[2*node] | found[2*node+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  function automatic logic [HALF_WORDS-1:0] reversed_words(input logic [HALF_WORDS-1:0] bits);
    logic [HALF_WORDS-1:0] reversed;
    for (int w = 0; w < HALF_WORDS; w++) begin
      reversed[w] = bits[HALF_WORDS-1-w];
    end
    return reversed;
  endfunction

  function automatic logic [BANKS*TAKE_DEPTH-1:0] below_candidate(input logic [BANKS*TAKE_DEPTH-1:0] bits);
    logic [BANKS*TAKE_DEPTH-1:0] below;
    below = bits << 1;
    for (int step = 1; step < BANKS * TAKE_DEPTH; step = step * 2) begin
      below = below | (below << step);
    end
    return below;
  endfunction

  // lowest set bit
  function automatic logic [POOL_ENTRIES-1:0] first_entry(input logic [POOL_ENTRIES-1:0] bits);
    logic [POOL_ENTRIES-1:0] below;
    below = bits << 1;
    for (int step = 1; step < POOL_ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  function automatic logic [HALF_SLOTS-1:0] half_bit(input logic [HALF_BITS-1:0] half);
    logic [HALF_SLOTS-1:0] bits;
    bits = '0;
    bits[half] = 1'b1;
    return bits;
  endfunction

  function automatic logic [PQ_ENTRIES-1:0] slot_bit(input logic [PQ_POINTER_BITS-1:0] slot);
    logic [PQ_ENTRIES-1:0] bits;
    bits = '0;
    bits[slot] = 1'b1;
    return bits;
  endfunction

  // I1: take two prefetched slots, starting at a pseudo-random bank
  logic                                        enq_take;
  logic [BANKS-1:0][2:0]                       prefetch_count;
  logic [BANKS-1:0][PREFETCH_DEPTH-1:0][WORD_BITS-1:0] prefetch_word;
  logic [15:0]                                 bank_sequence;
  logic [1:0]                                  rotation;
  logic [PQ_POINTER_BITS-1:0]                  take_a;
  logic [PQ_POINTER_BITS-1:0]                  take_b;
  logic [BANKS-1:0][1:0]                       take_count;

  assign enq_take = enq_valid & enq_ready;

  // candidates are the heads of banks r to r + 3, then their second slots
  logic [BANKS*TAKE_DEPTH-1:0] candidate;
  logic [BANKS*TAKE_DEPTH-1:0] candidate_first;
  logic [BANKS*TAKE_DEPTH-1:0] candidate_rest;
  logic [BANKS*TAKE_DEPTH-1:0] candidate_second;

  function automatic logic [1:0] candidate_bank(input logic [1:0] start, input int k);
    return start + 2'(k % BANKS);
  endfunction

  always_comb begin
    logic [PREFETCH_DEPTH-1:0][WORD_BITS-1:0] candidate_words;
    for (int k = 0; k < BANKS * TAKE_DEPTH; k++) begin
      candidate[k] = prefetch_count[candidate_bank(rotation, k)] > 3'(k / BANKS);
    end
    candidate_first = candidate & ~below_candidate(candidate);
    candidate_rest = candidate & ~candidate_first;
    candidate_second = candidate_rest & ~below_candidate(candidate_rest);
    take_a = '0;
    take_b = '0;
    take_count = '0;
    for (int k = 0; k < BANKS * TAKE_DEPTH; k++) begin
      candidate_words = prefetch_word[candidate_bank(rotation, k)];
      if (candidate_first[k]) begin
        take_a = {candidate_bank(rotation, k), candidate_words[k / BANKS]};
      end
      if (candidate_second[k]) begin
        take_b = {candidate_bank(rotation, k), candidate_words[k / BANKS]};
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < BANKS * TAKE_DEPTH; k++) begin
        if (candidate_bank(rotation, k) == 2'(b)) begin
          take_count[b] = take_count[b] + 2'(candidate_first[k] | candidate_second[k]);
        end
      end
    end
  end

  // Each enqueue starts at the bank named by two fresh bits of a maximal-length LFSR
  // (x^16 + x^14 + x^13 + x^11 + 1). With the banks taken in turn, a header order that
  // repeats over the sources kept each list in one bank, and grants in index order then
  // read one bank for a quarter of the sources in a row while writes to it waited.
  // The feedback also flips when bits 14:0 are zero, which puts the all-zero state into
  // the cycle, so an upset or a scan load cannot stop the sequence.
  function automatic logic [15:0] sequence_step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10] ^ (state[14:0] == '0)};
  endfunction

  logic sequence_clk;

  psch_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (rst | enq_take),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (rst) begin
      bank_sequence <= 16'hace0;
    end else begin
      bank_sequence <= sequence_step(sequence_step(bank_sequence));
    end
  end

  assign rotation = bank_sequence[1:0];

  // Free bitmap and prefetch refill. A bank's queue holds up to four slots and takes the
  // lowest free even word and the lowest free odd word of its bitmap while it holds two
  // or fewer. In a bank whose free words are all of one kind, the idle search runs over
  // that kind's words in reverse order and finds the highest, so a bank that alone holds
  // free words still supplies an enqueue's two slots in every cycle. The refill follows
  // the registered count only, so the take does not lie on the path into the bitmap.
  logic [PQ_ENTRIES-1:0]                        free_slots;
  logic [PQ_ENTRIES-1:0]                        free_return;
  logic [BANKS-1:0][BANK_WORDS-1:0]             refill_bit;
  logic [BANKS-1:0][1:0]                        refill;
  logic [BANKS-1:0][2:0]                        kept_count;
  logic [BANKS-1:0][2:0]                        prefetch_count_next;
  logic [4:0]                                   prefetch_total_next;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_free
    logic [BANK_WORDS-1:0]                     bank_free;
    logic [HALF_WORDS-1:0]                     even_free;
    logic [HALF_WORDS-1:0]                     odd_free;
    logic                                      any_even;
    logic                                      any_odd;
    logic [HALF_WORDS-1:0]                     even_search;
    logic [HALF_WORDS-1:0]                     odd_search;
    // the searches' found flags, which the ORs of the halves stand in for
    /* verilator lint_off UNUSEDSIGNAL */
    logic                                      even_hit;
    logic                                      odd_hit;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                                      one_kind_two;
    logic                                      even_reversed;
    logic                                      odd_reversed;
    logic [HALF_WORD_BITS-1:0]                 even_index;
    logic [HALF_WORD_BITS-1:0]                 odd_index;
    logic                                      even_first;
    logic                                      any_free;
    logic                                      two_free;
    logic [WORD_BITS-1:0]                      low_word;
    logic [WORD_BITS-1:0]                      high_word;
    logic                                      refill_low;
    logic                                      refill_high;
    logic                                      refill_even;
    logic                                      refill_odd;
    logic [1:0]                                taken;
    logic [2:0]                                count;
    logic [PREFETCH_DEPTH-1:0][WORD_BITS-1:0]  entries;

    assign bank_free = free_slots[b*BANK_WORDS +: BANK_WORDS];

    for (genvar w = 0; w < HALF_WORDS; w++) begin : g_half
      assign even_free[w] = bank_free[2*w];
      assign odd_free[w] = bank_free[2*w+1];
    end

    // a search whose own kind has no free word takes the other kind reversed
    assign any_even = |even_free;
    assign any_odd = |odd_free;
    assign even_search = even_free | ({HALF_WORDS{~any_even}} & reversed_words(odd_free));
    assign odd_search = odd_free | ({HALF_WORDS{~any_odd}} & reversed_words(even_free));
    assign {even_hit, even_index} = first_word(even_search);
    assign {odd_hit, odd_index} = first_word(odd_search);
    assign even_first = any_even & (~any_odd | (even_index <= odd_index));
    assign any_free = any_even | any_odd;
    assign two_free = any_even & any_odd;
    assign one_kind_two = any_even ? (~odd_index != even_index) : (~even_index != odd_index);
    assign low_word = even_first ? {even_index, 1'b0} : {odd_index, 1'b1};
    assign high_word = ~any_even ? {~even_index, 1'b1}
                     : ~any_odd ? {~odd_index, 1'b0}
                     : even_first ? {odd_index, 1'b1}
                     : {even_index, 1'b0};

    assign refill_low = (count < 3'(PREFETCH_DEPTH)) & any_free;
    assign refill_high = (count <= 3'(PREFETCH_DEPTH - 2)) & (two_free | (any_free & one_kind_two));
    assign refill[b] = 2'(refill_low) + 2'(refill_high);

    assign taken = enq_take ? take_count[b] : 2'd0;
    assign kept_count[b] = count - 3'(taken);
    assign prefetch_count_next[b] = kept_count[b] + 3'(refill[b]);

    // kept slots move up by the number taken, and the new ones join behind them
    always_ff @(posedge clk) begin
      if (rst) begin
        count <= '0;
        entries <= '0;
      end else begin
        count <= prefetch_count_next[b];
        for (int i = 0; i < PREFETCH_DEPTH; i++) begin
          if (3'(i) < kept_count[b]) begin
            entries[i] <= entries[(i + int'(taken)) % PREFETCH_DEPTH];
          end else if (3'(i) == kept_count[b]) begin
            entries[i] <= low_word;
          end else if (3'(i) == kept_count[b] + 3'd1) begin
            entries[i] <= high_word;
          end
        end
      end
    end

    // Each search clears the word it found, in its own half or, reversed, in the other.
    assign refill_even = any_even & (even_first ? refill_low : refill_high);
    assign refill_odd = any_odd & (even_first ? refill_high : refill_low);
    assign even_reversed = ~any_even & refill_high;
    assign odd_reversed = ~any_odd & refill_high;

    for (genvar w = 0; w < HALF_WORDS; w++) begin : g_clear
      assign refill_bit[b][2*w] = (refill_even & (even_index == HALF_WORD_BITS'(w)))
                                | (odd_reversed & (odd_index == HALF_WORD_BITS'(HALF_WORDS - 1 - w)));
      assign refill_bit[b][2*w+1] = (refill_odd & (odd_index == HALF_WORD_BITS'(w)))
                                  | (even_reversed & (even_index == HALF_WORD_BITS'(HALF_WORDS - 1 - w)));
    end

    one_kind_distinct: assert property (@(posedge clk) disable iff (rst)
      !(refill_high && !two_free) || (high_word != low_word));

    assign prefetch_count[b] = count;
    assign prefetch_word[b] = entries;
  end

  // slots that the next cycle can take, without waiting for this cycle's selection
  always_comb begin
    prefetch_total_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      prefetch_total_next = prefetch_total_next + 5'(prefetch_count[b]) + 5'(refill[b]);
    end
    prefetch_total_next = prefetch_total_next - (enq_take ? 5'd2 : 5'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_slots <= '1;
    end else begin
      free_slots <= (free_slots & ~refill_bit) | free_return;
    end
  end

  // E1 stage: encode the entry with B as its next pointer
  logic                       e1_valid;
  logic                       e1_repull;
  logic [SOURCE_BITS-1:0]     e1_source;
  logic [LENGTH_BITS-1:0]     e1_length;
  logic [PSN_BITS-1:0]        e1_psn;
  logic [CLASS_BITS-1:0]      e1_class;
  logic [PQ_POINTER_BITS-1:0] e1_slot_a;
  logic [PQ_POINTER_BITS-1:0] e1_slot_b;
  logic [DATA_BITS-1:0]       e1_entry;
  logic [6:0]                 e1_check;
  logic                       e1_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
      e1_repull <= 1'b0;
    end else begin
      e1_valid <= enq_take;
      e1_repull <= enq_repull;
    end
  end

  psch_clock_gate u_e1_gate (
    .clk         (clk),
    .enable      (enq_take),
    .test_enable (scan_en),
    .gated_clk   (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    e1_source <= enq_source;
    e1_length <= enq_length;
    e1_psn <= enq_psn;
    e1_class <= enq_class;
    e1_slot_a <= take_a;
    e1_slot_b <= take_b;
  end

  assign e1_entry = {1'b0, e1_slot_b, 9'(e1_source), e1_class, e1_psn, e1_length};

  psch_secded_encode #(.DATA_BITS(DATA_BITS), .CHECK_BITS(7)) u_entry_encode (
    .data  (e1_entry),
    .check (e1_check)
  );

  // E2 stage registers
  logic        e2_valid;
  logic        e2_repull;
  logic [63:0] e2_word;
  logic        e2_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_valid <= 1'b0;
      e2_repull <= 1'b0;
      repull_event <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
      e2_repull <= e1_repull;
      repull_event <= e2_valid & e2_repull;
    end
  end

  psch_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (e1_valid),
    .test_enable (scan_en),
    .gated_clk   (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_word <= {e1_check, e1_entry};
    e2_slot_a <= e1_slot_a;
    e2_slot_b <= e1_slot_b;
  end

  // E2: write the entry into the spare tail of a non-empty list, else into A
  logic [PQ_POINTER_BITS-1:0] repull_head;
  logic [PQ_POINTER_BITS-1:0] repull_tail;
  logic                       repull_append;
  logic                       repull_new;
  logic                       entry_write;
  logic [PQ_POINTER_BITS-1:0] entry_slot;
  logic                       return_a;

  assign repull_append = e2_valid & e2_repull & repull_nonempty;
  assign repull_new = e2_valid & e2_repull & ~repull_nonempty;
  assign entry_write = e2_append | e2_new_list | repull_append | repull_new;
  assign entry_slot = e2_append ? e2_tail
                    : repull_append ? repull_tail
                    : e2_slot_a;
  assign return_a = e2_append | e2_error | repull_append;

  // repull list, an enqueue ordered ahead of a commit in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      repull_nonempty <= 1'b0;
      repull_head <= '0;
      repull_tail <= '0;
    end else begin
      if (repull_new) begin
        repull_head <= e2_slot_a;
      end else if (commit_repull && commit_dequeue) begin
        repull_head <= g4_next;
      end
      if (repull_new || repull_append) begin
        repull_tail <= e2_slot_b;
      end
      if (commit_repull && (commit_empty || commit_error)) begin
        repull_nonempty <= 1'b0;
      end else if (repull_new) begin
        repull_nonempty <= 1'b1;
      end
    end
  end

  // Write pool with one queue per bank in shared entries. An insert cancels a waiting
  // write to the same slot, which is stale, so entries need no order.
  logic [POOL_ENTRIES-1:0]                       pool_valid;
  logic [POOL_ENTRIES-1:0][PQ_POINTER_BITS-1:0]  pool_slot;
  logic [POOL_ENTRIES-1:0][63:0]                 pool_word;
  logic [POOL_ENTRIES-1:0]                       pool_cancel;
  logic [POOL_ENTRIES-1:0]                       pool_allocate;
  logic [POOL_ENTRIES-1:0]                       pool_drain;
  logic [3:0]                                    pool_count;

  always_comb begin
    logic [POOL_ENTRIES-1:0] open;
    for (int i = 0; i < POOL_ENTRIES; i++) begin
      pool_cancel[i] = entry_write & pool_valid[i] & (pool_slot[i] == entry_slot);
    end
    open = ~pool_valid;
    pool_allocate = entry_write ? first_entry(open) : '0;
  end

  always_comb begin
    pool_count = '0;
    for (int i = 0; i < POOL_ENTRIES; i++) begin
      pool_count = pool_count + 4'(pool_valid[i]);
    end
  end

  // G2: PQ read of the head, the older commit's next on a forward
  logic [PQ_POINTER_BITS-1:0]                 read_slot;
  logic [BANKS-1:0]                           bank_read;
  logic [BANKS-1:0][POOL_ENTRIES-1:0]         bank_drain;
  logic [BANKS-1:0][WORD_BITS-1:0]            bank_address;
  logic [BANKS-1:0][63:0]                     bank_write_data;
  logic [BANKS-1:0][63:0]                     bank_read_data;

  assign read_slot = g2_forward ? g4_next
                   : g2_repull ? repull_head
                   : g2_head;

  // bank and word of each pooled slot
  logic [POOL_ENTRIES-1:0][1:0]           pool_slot_bank;
  logic [POOL_ENTRIES-1:0][WORD_BITS-1:0] pool_slot_word;

  for (genvar i = 0; i < POOL_ENTRIES; i++) begin : g_pool_slot
    assign pool_slot_bank[i] = pool_slot[i][PQ_POINTER_BITS-1:WORD_BITS];
    assign pool_slot_word[i] = pool_slot[i][WORD_BITS-1:0];
  end

  // a bank's queue drains whenever the grant pipeline does not read that bank
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [POOL_ENTRIES-1:0] pending;
    logic [POOL_ENTRIES-1:0] first;
    logic [POOL_ENTRIES-1:0] drain;
    logic [WORD_BITS-1:0]    drain_word;
    logic [63:0]             drain_data;

    assign bank_read[b] = g2_valid & (read_slot[PQ_POINTER_BITS-1:WORD_BITS] == 2'(b));

    // The word and data come from the first pending entry whether or not G2 reads the bank, since
    // the macro ignores them on a read. That keeps the HEAD read's decode out of the data multiplexer.
    always_comb begin
      for (int i = 0; i < POOL_ENTRIES; i++) begin
        pending[i] = pool_valid[i] & (pool_slot_bank[i] == 2'(b));
      end
      first = first_entry(pending);
      drain = bank_read[b] ? '0 : first;
      drain_word = '0;
      drain_data = '0;
      for (int i = 0; i < POOL_ENTRIES; i++) begin
        if (first[i]) begin
          drain_word = pool_slot_word[i];
          drain_data = pool_word[i];
        end
      end
    end

    assign bank_drain[b] = drain;
    assign bank_address[b] = bank_read[b] ? read_slot[WORD_BITS-1:0] : drain_word;
    assign bank_write_data[b] = drain_data;
  end

  psch_sram_single_port u_pq0 (
    .clk        (clk),
    .enable     (bank_read[0] | (|bank_drain[0])),
    .write      (~bank_read[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  psch_sram_single_port u_pq1 (
    .clk        (clk),
    .enable     (bank_read[1] | (|bank_drain[1])),
    .write      (~bank_read[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  psch_sram_single_port u_pq2 (
    .clk        (clk),
    .enable     (bank_read[2] | (|bank_drain[2])),
    .write      (~bank_read[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  psch_sram_single_port u_pq3 (
    .clk        (clk),
    .enable     (bank_read[3] | (|bank_drain[3])),
    .write      (~bank_read[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  always_comb begin
    pool_drain = '0;
    for (int b = 0; b < BANKS; b++) begin
      pool_drain = pool_drain | bank_drain[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_valid <= '0;
      pool_slot <= '0;
    end else begin
      pool_valid <= (pool_valid & ~pool_drain & ~pool_cancel) | pool_allocate;
      for (int i = 0; i < POOL_ENTRIES; i++) begin
        if (pool_allocate[i]) begin
          pool_slot[i] <= entry_slot;
        end
      end
    end
  end

  for (genvar i = 0; i < POOL_ENTRIES; i++) begin : g_pool_entry
    logic        entry_clk;
    logic [63:0] stored_word;

    psch_clock_gate u_gate (
      .clk         (clk),
      .enable      (pool_allocate[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_word <= e2_word;
    end

    assign pool_word[i] = stored_word;
  end

  // G3: decode the entry, or take it from the pool if its write is still waiting
  logic [PQ_POINTER_BITS-1:0] g3_slot;
  logic [63:0]                g3_read_word;
  logic [DATA_BITS-1:0]       g3_corrected;
  logic                       g3_single;
  logic                       g3_double;
  logic                       g3_pooled;
  logic [DATA_BITS-1:0]       g3_pool_entry;
  logic [DATA_BITS-1:0]       g3_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      g3_slot <= '0;
    end else begin
      g3_slot <= read_slot;
    end
  end

  assign g3_read_word = bank_read_data[g3_slot[PQ_POINTER_BITS-1:WORD_BITS]];

  psch_secded_decode #(.DATA_BITS(DATA_BITS), .CHECK_BITS(7)) u_entry_decode (
    .data         (g3_read_word[DATA_BITS-1:0]),
    .check        (g3_read_word[63:DATA_BITS]),
    .corrected    (g3_corrected),
    .single_error (g3_single),
    .double_error (g3_double)
  );

  always_comb begin
    g3_pooled = 1'b0;
    g3_pool_entry = '0;
    for (int i = 0; i < POOL_ENTRIES; i++) begin
      if (pool_valid[i] && (pool_slot[i] == g3_slot)) begin
        g3_pooled = 1'b1;
        g3_pool_entry = DATA_BITS'(pool_word[i]);
      end
    end
  end

  assign g3_entry = g3_pooled ? g3_pool_entry : g3_corrected;

  // G4 stage registers
  // bit 56 of an entry is always zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DATA_BITS-1:0] g4_entry;
  logic [HALF_SLOTS-1:0] g4_next_high;
  logic [HALF_SLOTS-1:0] g4_next_low;
  logic [PQ_ENTRIES-1:0] g4_next_bit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 g4_single;
  logic                 g4_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      g4_single <= 1'b0;
      g4_pq_error <= 1'b0;
    end else begin
      g4_single <= g3_valid & ~g3_pooled & g3_single;
      g4_pq_error <= g3_valid & ~g3_pooled & g3_double;
    end
  end

  psch_clock_gate u_g4_gate (
    .clk         (clk),
    .enable      (g3_valid),
    .test_enable (scan_en),
    .gated_clk   (g4_clk)
  );

  always_ff @(posedge g4_clk) begin
    g4_entry <= g3_entry;
    g4_slot <= g3_slot;
    g4_next_high <= half_bit(g3_entry[NEXT_LSB + HALF_BITS +: HALF_BITS]);
    g4_next_low <= half_bit(g3_entry[NEXT_LSB +: HALF_BITS]);
  end

  // G4: the list is empty when next holds no pull, unless the enqueue now in E2 fills it.
  // The next slot comes as two registered one-hots of 32, so no select bit of the
  // 1,024-bit lookup drives more than 32 gates.
  for (genvar h = 0; h < HALF_SLOTS; h++) begin : g_next_bit
    assign g4_next_bit[h*HALF_SLOTS +: HALF_SLOTS] = g4_next_low & {HALF_SLOTS{g4_next_high[h]}};
  end

  logic [PQ_ENTRIES-1:0] valid_slots;

  assign g4_next = g4_entry[NEXT_LSB +: PQ_POINTER_BITS];
  assign g4_empty = ~(|(valid_slots & g4_next_bit)) & ~g4_enqueue_same;
  assign g4_pq_source = g4_entry[SOURCE_LSB +: SOURCE_BITS];
  assign gnt_length = g4_entry[LENGTH_BITS-1:0];
  assign gnt_psn = g4_entry[PSN_LSB +: PSN_BITS];
  assign gnt_class = g4_entry[CLASS_LSB +: CLASS_BITS];

  // valid bitmap and slot returns
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_slots <= '0;
    end else begin
      valid_slots <= (valid_slots & ~(commit_dequeue ? slot_bit(g4_slot) : '0))
                   | (entry_write ? slot_bit(entry_slot) : '0);
    end
  end

  assign free_return = (commit_dequeue ? slot_bit(g4_slot) : '0)
                     | (commit_empty ? g4_next_bit : '0)
                     | (return_a ? slot_bit(e2_slot_a) : '0);

  // PQ reads count when their grant commits with a good head
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_corrected_pq <= 1'b0;
      ecc_uncorrectable_pq <= 1'b0;
    end else begin
      ecc_corrected_pq <= commit_valid & ~g4_head_error & g4_single;
      ecc_uncorrectable_pq <= commit_valid & ~g4_head_error & g4_pq_error;
    end
  end

  // ready for one more header with two prefetched slots and room in the pool and HEAD buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      enq_ready <= 1'b0;
    end else begin
      enq_ready <= init_done & (prefetch_total_next >= 5'd2) & (pool_count <= 4'(POOL_READY_ENTRIES)) & ~head_busy;
    end
  end

  // checks
  slots_on_take: assert property (@(posedge clk) disable iff (rst)
    !enq_take || ((3'(take_count[0]) + 3'(take_count[1]) + 3'(take_count[2]) + 3'(take_count[3])) == 3'd2));
  pool_room: assert property (@(posedge clk) disable iff (rst)
    !(entry_write && (pool_valid == '1)));
  return_not_free: assert property (@(posedge clk) disable iff (rst)
    (free_return & free_slots) == '0);
  refill_from_free: assert property (@(posedge clk) disable iff (rst)
    (refill_bit & ~free_slots) == '0);
  write_not_valid: assert property (@(posedge clk) disable iff (rst)
    !(entry_write && valid_slots[entry_slot]));
  dequeue_valid: assert property (@(posedge clk) disable iff (rst)
    !(commit_dequeue && !valid_slots[g4_slot]));

endmodule
