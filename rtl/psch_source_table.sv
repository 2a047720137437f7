// Source table: head and tail pointer of every source list in HEAD and TAIL
//
// TAIL is read when an enqueue is taken and decoded in E1, where we forward the tails of
// the enqueues still ahead of it. HEAD is read in G1 and decoded in G2 for the pull queue
// read. Every write to either table passes through a small buffer that merges writes by
// word and waits while the same word is being read, since the 1R1W macros return unknown
// data for a word read and written in the same cycle. Reads are forwarded from the buffers.
module psch_source_table
  import psch_pkg::*;
#(
  parameter int NUM_SOURCES = 512,
  localparam int SOURCE_BITS = $clog2(NUM_SOURCES)
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       sweep_valid,
  input  logic [6:0]                 sweep_word,

  input  logic                       enq_valid,
  input  logic                       enq_ready,
  input  logic                       enq_repull,
  input  logic [SOURCE_BITS-1:0]     enq_source,
  input  logic [PQ_POINTER_BITS-1:0] e2_slot_a,
  input  logic [PQ_POINTER_BITS-1:0] e2_slot_b,
  input  logic                       e2_new_list,
  input  logic                       e2_append,
  input  logic                       e2_error,
  output logic [PQ_POINTER_BITS-1:0] e2_tail,
  output logic                       e2_tail_bad,

  input  logic                       g1_valid,
  input  logic                       g1_repull,
  input  logic [SOURCE_BITS-1:0]     g1_source,
  input  logic                       g2_valid,
  input  logic                       g2_repull,
  input  logic [1:0]                 g2_field,
  input  logic                       g2_forward,
  output logic [PQ_POINTER_BITS-1:0] g2_head,

  input  logic                       commit_valid,
  input  logic                       commit_repull,
  input  logic                       commit_dequeue,
  input  logic                       commit_empty,
  input  logic [SOURCE_BITS-1:0]     commit_source,
  input  logic [PQ_POINTER_BITS-1:0] g4_next,
  output logic                       g4_head_error,
  output logic                       head_busy,

  output logic                       ecc_corrected_head,
  output logic                       ecc_corrected_tail,
  output logic                       ecc_uncorrectable_head,
  output logic                       ecc_uncorrectable_tail
);

  localparam int WORD_BITS = 7;
  localparam int FIELD_BITS = 16;
  localparam int TAIL_ENTRIES = 2;
  // HEAD takes one write per pull, so bursts of new lists beside commits to scattered
  // words queue here. Below the busy mark there is room for the four enqueues still on
  // their way.
  localparam int HEAD_ENTRIES = 14;
  localparam int HEAD_BUSY_ENTRIES = 11;

  function automatic logic [3:0] field_bit(input logic [1:0] field);
    logic [3:0] bits;
    bits = '0;
    bits[field] = 1'b1;
    return bits;
  endfunction

  // lowest set bit
  function automatic logic [TAIL_ENTRIES-1:0] first_tail(input logic [TAIL_ENTRIES-1:0] bits);
    logic [TAIL_ENTRIES-1:0] below;
    below = bits << 1;
    for (int step = 1; step < TAIL_ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // lowest set bit
  function automatic logic [HEAD_ENTRIES-1:0] first_head(input logic [HEAD_ENTRIES-1:0] bits);
    logic [HEAD_ENTRIES-1:0] below;
    below = bits << 1;
    for (int step = 1; step < HEAD_ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // bit i is set when any bit below i is set
  function automatic logic [HEAD_ENTRIES-1:0] below_head(input logic [HEAD_ENTRIES-1:0] bits);
    logic [HEAD_ENTRIES-1:0] below;
    below = bits << 1;
    for (int step = 1; step < HEAD_ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    return below;
  endfunction

  function automatic logic [63:0] field_mask(input logic [3:0] fields);
    logic [63:0] mask;
    for (int f = 0; f < 4; f++) begin
      mask[FIELD_BITS*f +: FIELD_BITS] = {FIELD_BITS{fields[f]}};
    end
    return mask;
  endfunction

  // pointer fields and their check bits
  logic [4:0]            zero_check;
  logic [4:0]            tail_check;
  logic [FIELD_BITS-1:0] zero_field;
  logic [FIELD_BITS-1:0] tail_field;

  psch_secded_encode #(.DATA_BITS(11), .CHECK_BITS(5)) u_zero_encode (
    .data  (11'd0),
    .check (zero_check)
  );

  psch_secded_encode #(.DATA_BITS(11), .CHECK_BITS(5)) u_tail_encode (
    .data  ({1'b0, e2_slot_b}),
    .check (tail_check)
  );

  assign zero_field = {zero_check, 11'd0};
  assign tail_field = {tail_check, 1'b0, e2_slot_b};

  // enqueue stages
  logic                   tail_read;
  logic [WORD_BITS-1:0]   tail_read_word;
  logic                   e1_valid;
  logic [SOURCE_BITS-1:0] e1_source;
  logic [SOURCE_BITS-1:0] e2_source;
  logic                   tail_write;

  assign tail_read = enq_valid & enq_ready & ~enq_repull;
  assign tail_read_word = enq_source[SOURCE_BITS-1:2];
  assign tail_write = e2_new_list | e2_append | e2_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
      e1_source <= '0;
      e2_source <= '0;
    end else begin
      e1_valid <= tail_read;
      e1_source <= enq_source;
      e2_source <= e1_source;
    end
  end

  // TAIL write buffer
  logic [TAIL_ENTRIES-1:0][3:0]                 tail_fields;
  logic [TAIL_ENTRIES-1:0][WORD_BITS-1:0]       tail_word;
  logic [TAIL_ENTRIES-1:0][3:0][FIELD_BITS-1:0] tail_data;
  logic [TAIL_ENTRIES-1:0]                      tail_live;
  logic [TAIL_ENTRIES-1:0]                      tail_ready;
  logic [TAIL_ENTRIES-1:0]                      tail_drain;
  logic [TAIL_ENTRIES-1:0]                      tail_hit;
  logic [TAIL_ENTRIES-1:0]                      tail_open;
  logic [TAIL_ENTRIES-1:0]                      tail_allocate;
  logic [TAIL_ENTRIES-1:0]                      tail_target;
  logic [3:0]                                   tail_write_field;

  assign tail_write_field = field_bit(e2_source[1:0]);

  always_comb begin
    for (int i = 0; i < TAIL_ENTRIES; i++) begin
      tail_live[i] = |tail_fields[i];
      tail_ready[i] = tail_live[i] & ~(tail_read & (tail_word[i] == tail_read_word));
      tail_hit[i] = tail_live[i] & (tail_word[i] == e2_source[SOURCE_BITS-1:2]);
    end
    tail_drain = first_tail(tail_ready);
    tail_open = (~tail_live | tail_drain) & ~tail_hit;
    tail_allocate = (|tail_hit) ? '0 : first_tail(tail_open);
    tail_target = {TAIL_ENTRIES{tail_write}} & (tail_hit | tail_allocate);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_fields <= '0;
      tail_word <= '0;
    end else begin
      for (int i = 0; i < TAIL_ENTRIES; i++) begin
        tail_fields[i] <= (tail_drain[i] ? 4'b0 : tail_fields[i]) | (tail_target[i] ? tail_write_field : 4'b0);
        if (tail_allocate[i] & tail_write) begin
          tail_word[i] <= e2_source[SOURCE_BITS-1:2];
        end
      end
    end
  end

  for (genvar i = 0; i < TAIL_ENTRIES; i++) begin : g_tail_entry
    for (genvar f = 0; f < 4; f++) begin : g_field
      logic                  field_clk;
      logic [FIELD_BITS-1:0] stored_field;

      psch_clock_gate u_gate (
        .clk         (clk),
        .enable      (tail_target[i] & tail_write_field[f]),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
      );

      always_ff @(posedge field_clk) begin
        stored_field <= tail_field;
      end

      assign tail_data[i][f] = stored_field;
    end
  end

  // TAIL macro
  logic [63:0]          tail_read_data;
  logic                 tail_write_enable;
  logic [WORD_BITS-1:0] tail_write_word;
  logic [63:0]          tail_write_mask;
  logic [63:0]          tail_write_data;

  always_comb begin
    if (sweep_valid) begin
      tail_write_enable = 1'b1;
      tail_write_word = sweep_word;
      tail_write_mask = '1;
      tail_write_data = {4{zero_field}};
    end else begin
      tail_write_enable = |tail_drain;
      tail_write_word = '0;
      tail_write_mask = '0;
      tail_write_data = '0;
      for (int i = 0; i < TAIL_ENTRIES; i++) begin
        if (tail_drain[i]) begin
          tail_write_word = tail_word[i];
          tail_write_mask = field_mask(tail_fields[i]);
          tail_write_data = tail_data[i];
        end
      end
    end
  end

  psch_sram_dual_port u_tail (
    .clk           (clk),
    .read_enable   (tail_read),
    .read_address  (tail_read_word),
    .read_data     (tail_read_data),
    .write_enable  (tail_write_enable),
    .write_address (tail_write_word),
    .write_mask    (tail_write_mask),
    .write_data    (tail_write_data)
  );

  // I1: forward from the buffer and from the enqueue now in E2, then in E1 from the one
  // directly ahead
  logic                       tail_forward_hit;
  logic [PQ_POINTER_BITS-1:0] tail_forward_value;
  logic                       e1_forwarded;
  logic [PQ_POINTER_BITS-1:0] e1_forward_value;
  logic                       e1_previous;

  always_comb begin
    logic [3:0]                 entry_fields;
    logic [3:0][FIELD_BITS-1:0] entry_data;
    tail_forward_hit = 1'b0;
    tail_forward_value = '0;
    for (int i = 0; i < TAIL_ENTRIES; i++) begin
      entry_fields = tail_fields[i];
      entry_data = tail_data[i];
      if (entry_fields[enq_source[1:0]] && (tail_word[i] == tail_read_word)) begin
        tail_forward_hit = 1'b1;
        tail_forward_value = PQ_POINTER_BITS'(entry_data[enq_source[1:0]]);
      end
    end
    if (tail_write && (e2_source == enq_source)) begin
      tail_forward_hit = 1'b1;
      tail_forward_value = e2_slot_b;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_forwarded <= 1'b0;
      e1_forward_value <= '0;
      e1_previous <= 1'b0;
    end else begin
      e1_forwarded <= tail_forward_hit;
      e1_forward_value <= tail_forward_value;
      e1_previous <= e1_valid & (e1_source == enq_source);
    end
  end

  // E1: decode the tail
  logic [FIELD_BITS-1:0] tail_read_field;
  // bit 10 of a pointer field is always zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0]           tail_corrected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  tail_single;
  logic                  tail_double;
  logic                  tail_from_table;
  logic                  e2_tail_single;

  assign tail_read_field = tail_read_data[FIELD_BITS*e1_source[1:0] +: FIELD_BITS];
  assign tail_from_table = ~e1_previous & ~e1_forwarded;

  psch_secded_decode #(.DATA_BITS(11), .CHECK_BITS(5)) u_tail_decode (
    .data         (tail_read_field[10:0]),
    .check        (tail_read_field[15:11]),
    .corrected    (tail_corrected),
    .single_error (tail_single),
    .double_error (tail_double)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_tail <= '0;
      e2_tail_single <= 1'b0;
      e2_tail_bad <= 1'b0;
    end else begin
      e2_tail <= e1_previous ? e2_slot_b
               : e1_forwarded ? e1_forward_value
               : tail_corrected[PQ_POINTER_BITS-1:0];
      e2_tail_single <= e1_valid & tail_from_table & tail_single;
      e2_tail_bad <= e1_valid & tail_from_table & tail_double;
    end
  end

  // TAIL reads are used only by an enqueue that appends
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_corrected_tail <= 1'b0;
      ecc_uncorrectable_tail <= 1'b0;
    end else begin
      ecc_corrected_tail <= (e2_append | e2_error) & e2_tail_single;
      ecc_uncorrectable_tail <= e2_error;
    end
  end

  // HEAD writes are the new head of a commit that leaves its list non-empty (port 0) and the
  // first head of a new list (port 1). A commit that empties its list cancels the field,
  // so no older head write of that source can reach the table or a read afterwards.
  // Every dequeuing commit claims an entry and loads the field before the late empty
  // decision, which reaches only the field valid bits, so the clock gates see an early
  // enable. The field loaded by an emptying commit is cancelled at once.
  logic                   head_read;
  logic [WORD_BITS-1:0]   head_read_word;
  logic                   next_claim;
  logic                   next_insert;
  logic                   next_cancel;
  logic                   new_insert;
  logic [WORD_BITS-1:0]   next_word;
  logic [WORD_BITS-1:0]   new_word;
  logic [3:0]             next_field;
  logic [3:0]             new_field;

  assign head_read = g1_valid & ~g1_repull;
  assign head_read_word = g1_source[SOURCE_BITS-1:2];
  assign next_claim = commit_dequeue & ~commit_repull;
  assign next_insert = next_claim & ~commit_empty;
  assign next_cancel = commit_empty & ~commit_repull;
  assign new_insert = e2_new_list;
  assign next_word = commit_source[SOURCE_BITS-1:2];
  assign new_word = e2_source[SOURCE_BITS-1:2];
  assign next_field = field_bit(commit_source[1:0]);
  assign new_field = field_bit(e2_source[1:0]);

  // HEAD write buffer
  logic [HEAD_ENTRIES-1:0][3:0]                 head_fields;
  logic [HEAD_ENTRIES-1:0][WORD_BITS-1:0]       head_word;
  logic [HEAD_ENTRIES-1:0][3:0][PQ_POINTER_BITS-1:0] head_data;
  logic [HEAD_ENTRIES-1:0]                      head_live;
  logic [HEAD_ENTRIES-1:0]                      head_ready;
  logic [HEAD_ENTRIES-1:0]                      head_drain;
  logic [HEAD_ENTRIES-1:0]                      next_hit;
  logic [HEAD_ENTRIES-1:0]                      new_hit;
  logic                                         same_word;
  logic                                         next_needs_entry;
  logic                                         new_needs_entry;
  logic [HEAD_ENTRIES-1:0]                      head_open;
  logic [HEAD_ENTRIES-1:0]                      next_allocate;
  logic [HEAD_ENTRIES-1:0]                      new_open;
  logic [HEAD_ENTRIES-1:0]                      new_allocate;
  logic [HEAD_ENTRIES-1:0]                      next_load_target;
  logic [HEAD_ENTRIES-1:0]                      next_target;
  logic [HEAD_ENTRIES-1:0]                      new_target;
  logic [4:0]                                   head_count;
  logic                                         head_several;
  logic [HEAD_ENTRIES-1:0]                      commit_keep;
  logic [HEAD_ENTRIES-1:0]                      list_keep;
  logic [HEAD_ENTRIES-1:0]                      head_keep;

  always_comb begin
    for (int i = 0; i < HEAD_ENTRIES; i++) begin
      head_live[i] = |head_fields[i];
    end
  end

  always_comb begin
    for (int i = 0; i < HEAD_ENTRIES; i++) begin
      head_ready[i] = head_live[i] & ~(head_read & (head_word[i] == head_read_word));
      next_hit[i] = head_live[i] & (head_word[i] == next_word);
      new_hit[i] = head_live[i] & (head_word[i] == new_word);
    end
    head_drain = (|(head_ready & ~head_keep)) ? first_head(head_ready & ~head_keep)
               : head_several ? first_head(head_ready)
               : '0;
    same_word = next_claim & new_insert & (next_word == new_word);
    next_needs_entry = next_claim & ~(|next_hit);
    new_needs_entry = new_insert & ~(|new_hit) & ~same_word;
    head_open = (~head_live | head_drain) & ~({HEAD_ENTRIES{next_claim}} & next_hit) & ~({HEAD_ENTRIES{new_insert}} & new_hit);
    next_allocate = next_needs_entry ? first_head(head_open) : '0;
    new_open = head_open & ~next_allocate;
    new_allocate = new_needs_entry ? first_head(new_open) : '0;
    next_load_target = {HEAD_ENTRIES{next_claim}} & (next_hit | next_allocate);
    next_target = {HEAD_ENTRIES{next_insert}} & (next_hit | next_allocate);
    new_target = {HEAD_ENTRIES{new_insert}} & (new_hit | new_allocate | (same_word ? next_allocate : '0));
  end

  // live entries, counted in a tree
  always_comb begin
    logic [7:0][1:0] pair;
    logic [3:0][2:0] quad;
    logic [1:0][3:0] octet;
    logic [15:0]     live;
    live = 16'(head_live);
    for (int i = 0; i < 8; i++) begin
      pair[i] = 2'(live[2*i]) + 2'(live[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      quad[i] = 3'(pair[2*i]) + 3'(pair[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      octet[i] = 4'(quad[2*i]) + 4'(quad[2*i+1]);
    end
    head_count = 5'(octet[0]) + 5'(octet[1]);
  end

  assign head_several = |(head_live & below_head(head_live));
  assign head_busy = head_count >= 5'(HEAD_BUSY_ENTRIES);

  // The entries that took the last commit's head and the last new list's head are
  // written out only when no other entry can be, and never alone, since commits in
  // round-robin order and headers in index order tend to fill the other fields of
  // their words next. A new list takes the lowest free entry and the lowest ready one
  // is written out, so without its hold headers in reverse index order would write one
  // field a cycle while the commits' full words wait.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_keep <= '0;
      list_keep <= '0;
    end else begin
      if (next_insert) begin
        commit_keep <= next_target;
      end
      if (new_insert) begin
        list_keep <= new_target;
      end
    end
  end

  assign head_keep = commit_keep | list_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_fields <= '0;
      head_word <= '0;
    end else begin
      for (int i = 0; i < HEAD_ENTRIES; i++) begin
        head_fields[i] <= ((head_drain[i] ? 4'b0 : head_fields[i]) & ~((next_cancel & next_hit[i]) ? next_field : 4'b0))
                        | (next_target[i] ? next_field : 4'b0)
                        | (new_target[i] ? new_field : 4'b0);
        if (next_allocate[i]) begin
          head_word[i] <= next_word;
        end else if (new_allocate[i]) begin
          head_word[i] <= new_word;
        end
      end
    end
  end

  for (genvar i = 0; i < HEAD_ENTRIES; i++) begin : g_head_entry
    for (genvar f = 0; f < 4; f++) begin : g_field
      logic                  field_clk;
      logic                  next_load;
      logic                  new_load;
      logic [PQ_POINTER_BITS-1:0] stored_field;

      assign next_load = next_load_target[i] & next_field[f];
      assign new_load = new_target[i] & new_field[f];

      psch_clock_gate u_gate (
        .clk         (clk),
        .enable      (next_load | new_load),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
      );

      always_ff @(posedge field_clk) begin
        stored_field <= next_load ? g4_next : e2_slot_a;
      end

      assign head_data[i][f] = stored_field;
    end
  end

  // HEAD macro
  logic [63:0]                      head_read_data;
  logic                             head_write_enable;
  logic [WORD_BITS-1:0]             head_write_word;
  logic [63:0]                      head_write_mask;
  logic [63:0]                      head_write_data;
  logic [3:0][PQ_POINTER_BITS-1:0]  drain_pointer;
  logic [3:0][4:0]                  drain_check;

  // the buffer holds bare pointers, encoded on their way into the macro
  always_comb begin
    drain_pointer = '0;
    for (int i = 0; i < HEAD_ENTRIES; i++) begin
      if (head_drain[i]) begin
        drain_pointer = head_data[i];
      end
    end
  end

  for (genvar f = 0; f < 4; f++) begin : g_drain_encode
    psch_secded_encode #(.DATA_BITS(11), .CHECK_BITS(5)) u_encode (
      .data  ({1'b0, drain_pointer[f]}),
      .check (drain_check[f])
    );
  end

  always_comb begin
    if (sweep_valid) begin
      head_write_enable = 1'b1;
      head_write_word = sweep_word;
      head_write_mask = '1;
      head_write_data = {4{zero_field}};
    end else begin
      head_write_enable = |head_drain;
      head_write_word = '0;
      head_write_mask = '0;
      for (int i = 0; i < HEAD_ENTRIES; i++) begin
        if (head_drain[i]) begin
          head_write_word = head_word[i];
          head_write_mask = field_mask(head_fields[i]);
        end
      end
      for (int f = 0; f < 4; f++) begin
        head_write_data[FIELD_BITS*f +: FIELD_BITS] = {drain_check[f], 1'b0, drain_pointer[f]};
      end
    end
  end

  psch_sram_dual_port u_head (
    .clk           (clk),
    .read_enable   (head_read),
    .read_address  (head_read_word),
    .read_data     (head_read_data),
    .write_enable  (head_write_enable),
    .write_address (head_write_word),
    .write_mask    (head_write_mask),
    .write_data    (head_write_data)
  );

  // G1: forward from the buffer and from this cycle's writes
  logic                       head_forward_hit;
  logic [PQ_POINTER_BITS-1:0] head_forward_value;
  logic                       g2_head_forwarded;
  logic [PQ_POINTER_BITS-1:0] g2_head_forward;

  always_comb begin
    logic [3:0]                 entry_fields;
    logic [3:0][PQ_POINTER_BITS-1:0] entry_data;
    head_forward_hit = 1'b0;
    head_forward_value = '0;
    for (int i = 0; i < HEAD_ENTRIES; i++) begin
      entry_fields = head_fields[i];
      entry_data = head_data[i];
      if (entry_fields[g1_source[1:0]] && (head_word[i] == head_read_word)) begin
        head_forward_hit = 1'b1;
        head_forward_value = entry_data[g1_source[1:0]];
      end
    end
    if (next_insert && (commit_source == g1_source)) begin
      head_forward_hit = 1'b1;
      head_forward_value = g4_next;
    end
    if (new_insert && (e2_source == g1_source)) begin
      head_forward_hit = 1'b1;
      head_forward_value = e2_slot_a;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      g2_head_forwarded <= 1'b0;
      g2_head_forward <= '0;
    end else begin
      g2_head_forwarded <= head_forward_hit;
      g2_head_forward <= head_forward_value;
    end
  end

  // G2: decode the head for the pull queue read
  logic [FIELD_BITS-1:0] head_read_field;
  // bit 10 of a pointer field is always zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0]           head_corrected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  head_single;
  logic                  head_double;
  logic                  head_from_table;
  logic                  g3_head_single;
  logic                  g3_head_double;
  logic                  g4_head_single;

  assign head_read_field = head_read_data[FIELD_BITS*g2_field +: FIELD_BITS];

  psch_secded_decode #(.DATA_BITS(11), .CHECK_BITS(5)) u_head_decode (
    .data         (head_read_field[10:0]),
    .check        (head_read_field[15:11]),
    .corrected    (head_corrected),
    .single_error (head_single),
    .double_error (head_double)
  );

  assign g2_head = g2_head_forwarded ? g2_head_forward : head_corrected[PQ_POINTER_BITS-1:0];
  assign head_from_table = g2_valid & ~g2_repull & ~g2_head_forwarded & ~g2_forward;

  always_ff @(posedge clk) begin
    if (rst) begin
      g3_head_single <= 1'b0;
      g3_head_double <= 1'b0;
      g4_head_single <= 1'b0;
      g4_head_error <= 1'b0;
    end else begin
      g3_head_single <= head_from_table & head_single;
      g3_head_double <= head_from_table & head_double;
      g4_head_single <= g3_head_single;
      g4_head_error <= g3_head_double;
    end
  end

  // HEAD reads count when their grant commits
  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_corrected_head <= 1'b0;
      ecc_uncorrectable_head <= 1'b0;
    end else begin
      ecc_corrected_head <= commit_valid & ~commit_repull & g4_head_single;
      ecc_uncorrectable_head <= commit_valid & ~commit_repull & g4_head_error;
    end
  end

  // checks
  function automatic logic head_pending(input logic [SOURCE_BITS-1:0] source);
    logic       pending;
    logic [3:0] entry_fields;
    pending = 1'b0;
    for (int i = 0; i < HEAD_ENTRIES; i++) begin
      entry_fields = head_fields[i];
      pending = pending | (entry_fields[source[1:0]] & (head_word[i] == source[SOURCE_BITS-1:2]));
    end
    return pending;
  endfunction

  function automatic logic [PQ_POINTER_BITS-1:0] head_pending_value(input logic [SOURCE_BITS-1:0] source);
    logic [PQ_POINTER_BITS-1:0] value;
    logic [3:0]                 entry_fields;
    logic [3:0][PQ_POINTER_BITS-1:0] entry_data;
    value = '0;
    for (int i = 0; i < HEAD_ENTRIES; i++) begin
      entry_fields = head_fields[i];
      entry_data = head_data[i];
      if (entry_fields[source[1:0]] && (head_word[i] == source[SOURCE_BITS-1:2])) begin
        value = entry_data[source[1:0]];
      end
    end
    return value;
  endfunction

  words_apart: assert property (@(posedge clk) disable iff (rst)
    !(head_read && head_write_enable && (head_write_word == head_read_word))
    && !(tail_read && tail_write_enable && (tail_write_word == tail_read_word)));
  tail_buffer_room: assert property (@(posedge clk) disable iff (rst)
    !(tail_write && !(|(tail_hit | tail_allocate))));
  head_buffer_room: assert property (@(posedge clk) disable iff (rst)
    !(next_insert && !(|next_target)) && !(new_insert && !(|new_target)));
  head_writes_differ: assert property (@(posedge clk) disable iff (rst)
    !((next_insert || next_cancel) && new_insert && (commit_source == e2_source)));
  head_cancelled: assert property (@(posedge clk) disable iff (rst)
    !$past(next_cancel) || !head_pending($past(commit_source)));
  head_replaced: assert property (@(posedge clk) disable iff (rst)
    !$past(next_insert) || (head_pending($past(commit_source)) && (head_pending_value($past(commit_source)) == $past(g4_next))));

endmodule
