// Transmit queue
//
// Posted descriptors are kept by class in TXQ0 and TXQ1, and every pull releases one descriptor
// of its class. Each class is a ring with half its words in each bank. A descriptor is written to
// the bank that the read of the same cycle leaves free, and one order bit per TXQ word names the
// bank of the next descriptor of the same class, so reads follow the posting order. The release
// engine picks a ready class in round-robin order in I1, reads in P1 and decodes in P2.
module psch_tx_queue (
  input  logic                                                          clk,
  input  logic                                                          rst,
  input  logic                                                          scan_en,
  input  logic                                                          init_done,

  input  logic                                                          desc_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]                                                   desc_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                                                          desc_ready,

  input  logic                                                          pull_valid,
  input  logic [psch_pkg::CLASS_BITS-1:0]                               pull_class,

  output logic                                                          txd_valid,
  output logic [63:0]                                                   txd_data,
  input  logic                                                          txd_ready,

  input  logic [psch_pkg::NUM_CLASSES-1:0][psch_pkg::RING_BASE_BITS-1:0] class_base,
  input  logic [psch_pkg::NUM_CLASSES-1:0][psch_pkg::RING_HALF_BITS-1:0] class_half,
  output logic [psch_pkg::NUM_CLASSES-1:0][psch_pkg::COUNT_BITS-1:0]     waiting_count,
  output logic [psch_pkg::NUM_CLASSES-1:0][psch_pkg::COUNT_BITS-1:0]     stored_count,
  output logic [psch_pkg::NUM_CLASSES-1:0]                              class_empty,

  output logic                                                          ecc_corrected_txq,
  output logic                                                          ecc_uncorrectable_txq,
  output logic                                                          pull_dropped
);

  import psch_pkg::*;

  localparam int ENTRY_BITS = DESC_BITS + CLASS_BITS;
  localparam int TXD_BITS = ENTRY_BITS + 1;
  localparam int DATA_BITS = 57;
  localparam int CHECK_BITS = 7;
  localparam int SKID_BITS = CHECK_BITS + ENTRY_BITS;
  localparam int OFFSET_BITS = RING_BASE_BITS;
  localparam int SKID_DEPTH = 3;
  localparam int FIFO_DEPTH = 3;
  localparam int CREDITS = 4;
  localparam int ORDER_GROUP_BITS = 16;
  localparam int ORDER_GROUPS = 2 * TXQ_BANK_WORDS / ORDER_GROUP_BITS;
  localparam logic [COUNT_BITS-1:0] WAITING_MAX = '1;
  localparam int SERVICE_BITS = 5;
  localparam int SERVICE_LIMIT = 24;

  // class ring state, indexed [class][bank]
  logic [NUM_CLASSES-1:0][1:0][OFFSET_BITS-1:0] read_offset;
  logic [NUM_CLASSES-1:0][1:0][OFFSET_BITS-1:0] write_offset;
  logic [NUM_CLASSES-1:0][1:0]                  read_lap;
  logic [NUM_CLASSES-1:0][1:0]                  write_lap;
  logic [NUM_CLASSES-1:0][1:0]                  bank_empty;
  logic [NUM_CLASSES-1:0][1:0]                  bank_full;
  logic [NUM_CLASSES-1:0]                       readable;
  logic [NUM_CLASSES-1:0]                       head_bank;
  logic [NUM_CLASSES-1:0]                       tail_bank;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_ring_flags
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic same_offset;

      assign same_offset = read_offset[c][b] == write_offset[c][b];
      assign bank_empty[c][b] = same_offset & (read_lap[c][b] == write_lap[c][b]);
      assign bank_full[c][b] = same_offset & (read_lap[c][b] != write_lap[c][b]);
    end

    assign readable[c] = ~(bank_empty[c][0] & bank_empty[c][1]);
  end

  // west input register
  // It loads on every cycle with desc_ready high, so desc_data goes straight into flops.
  logic                  ready_flop;
  logic                  input_valid;
  logic [ENTRY_BITS-1:0] input_entry;
  logic [CLASS_BITS-1:0] input_class;
  logic                  input_clk;

  assign desc_ready = ready_flop & ~rst;
  assign input_class = input_entry[DESC_CLASS_LSB +: CLASS_BITS];

  psch_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ready_flop),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_entry <= desc_data[ENTRY_BITS-1:0];
  end

  // The check bits are made on the way into the skid buffer, so the write stage only
  // selects a stored word.
  logic [CHECK_BITS-1:0] input_check;

  psch_secded_encode #(
    .DATA_BITS  (DATA_BITS),
    .CHECK_BITS (CHECK_BITS)
  ) u_encode (
    .data  (DATA_BITS'(input_entry)),
    .check (input_check)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= desc_valid & ready_flop;
    end
  end

  // descriptor skid buffer
  // The entries above the one written shift down by one, so the oldest stays in entry 0 and
  // the write stage reads every class straight from flops. An entry that loads below the
  // tail always shifts, so the pick reaches the clock gates and not the data selects.
  logic [SKID_DEPTH-1:0][SKID_BITS-1:0] skid_entry;
  logic [1:0]                           skid_count;
  logic [1:0]                           skid_count_next;
  logic                                 skid_pop;
  logic [SKID_DEPTH-1:0]                skid_writable;
  logic [SKID_DEPTH-1:0]                skid_pick;

  assign skid_count_next = skid_count + 2'(input_valid) - 2'(skid_pop);

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic                 shift_in;
    logic                 shift_down;
    logic                 entry_load;
    logic                 entry_clk;
    logic [SKID_BITS-1:0] entry;

    if (i + 1 < SKID_DEPTH) begin : g_above
      assign shift_in = 2'(i + 1) < skid_count;
    end else begin : g_top
      assign shift_in = 1'b0;
    end

    assign shift_down = (|skid_pick[i:0]) & shift_in;
    assign entry_load = skid_pop ? shift_down | (input_valid & (2'(i + 1) == skid_count))
                                 : input_valid & (2'(i) == skid_count);

    psch_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (i + 1 < SKID_DEPTH) begin : g_shift
      always_ff @(posedge entry_clk) begin
        entry <= shift_in ? skid_entry[i + 1] : {input_check, input_entry};
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        entry <= {input_check, input_entry};
      end
    end

    assign skid_entry[i] = entry;
  end

  // desc_ready is decided a cycle ahead, so it leaves room for the descriptor that the
  // current ready may still bring in as well as the next one.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      ready_flop <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      ready_flop <= init_done & ({1'b0, skid_count_next} + 3'(ready_flop) <= 3'(SKID_DEPTH - 1));
    end
  end

  // release engine, in I1
  logic                        read_valid;
  logic [NUM_CLASSES-1:0]      read_grant;
  logic                        read_bank;
  logic [1:0][OFFSET_BITS-1:0] read_address;
  logic                        decode_valid;
  logic                        decode_bank;
  logic [1:0]                  fifo_count;
  logic                        output_valid;
  logic                        order_bit;
  logic [NUM_CLASSES-1:0]      pull_hit;
  logic [NUM_CLASSES-1:0]      pull_taken;
  logic [NUM_CLASSES-1:0]      ready;
  logic [NUM_CLASSES-1:0]      waiting_any;
  logic [NUM_CLASSES-1:0]      after_last;
  logic [NUM_CLASSES-1:0]      upper;
  logic [NUM_CLASSES-1:0]      grant;
  logic [NUM_CLASSES-1:0]      class_bank;
  logic [2:0]                  in_flight;
  logic                        release_fire;
  logic                        release_bank;
  logic [1:0][OFFSET_BITS-1:0] release_offset;
  logic [RING_BASE_BITS-1:0]   release_base;
  logic [1:0]                  release_wrap;
  logic [1:0][OFFSET_BITS-1:0] release_offset_next;
  logic [1:0][OFFSET_BITS-1:0] release_address;
  logic [NUM_CLASSES-1:0][OFFSET_BITS-1:0] class_last;
  logic [NUM_CLASSES-1:0][1:0]             class_wrap;

  // The head bank of the class in P1 is updated only at the end of this cycle, so a
  // back-to-back release of that class takes the order bit straight from P1.
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_ready
    assign pull_hit[c] = pull_valid & (pull_class == CLASS_BITS'(c));
    assign ready[c] = (waiting_any[c] | pull_hit[c]) & readable[c];
    assign class_bank[c] = (read_valid & read_grant[c]) ? order_bit : head_bank[c];
    assign class_last[c] = OFFSET_BITS'(class_half[c] - 1'b1);
    assign class_wrap[c][0] = read_offset[c][0] == class_last[c];
    assign class_wrap[c][1] = read_offset[c][1] == class_last[c];
  end

  // Credits count every read from I1 to the output register, because txd_ready arrives too
  // late to free an entry in the same cycle.
  assign in_flight = 3'(read_valid) + 3'(decode_valid) + 3'(fifo_count) + 3'(output_valid);
  assign release_fire = (|ready) & (in_flight < 3'(CREDITS));

  // round robin from the class after the last one served
  // Both lowest-first picks run in parallel, and the wrap-around choice comes last.
  assign upper = ready & after_last;
  assign grant = (|upper) ? (upper & ~(upper - 1'b1)) : (ready & ~(ready - 1'b1));

  // one-hot selects of the granted class
  // Both banks are worked out, and the bank, which may come late from the order bit in P1,
  // only picks between them.
  always_comb begin
    release_bank = 1'b0;
    release_offset = '0;
    release_wrap = '0;
    release_base = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      release_bank |= grant[c] & class_bank[c];
      release_offset |= {2 * OFFSET_BITS{grant[c]}} & read_offset[c];
      release_wrap |= {2{grant[c]}} & class_wrap[c];
      release_base |= {RING_BASE_BITS{grant[c]}} & class_base[c];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_release_bank
    assign release_offset_next[b] = release_wrap[b] ? '0 : release_offset[b] + 1'b1;
    assign release_address[b] = release_base + release_offset[b];
  end

  // P1 command
  logic release_clk;

  psch_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_fire | rst),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= release_fire;
    end
  end

  always_ff @(posedge release_clk) begin
    if (rst) begin
      after_last <= '1;
      read_grant <= '0;
      read_bank <= 1'b0;
    end else begin
      after_last <= ~(grant | (grant - 1'b1));
      read_grant <= grant;
      read_bank <= release_bank;
    end
  end

  always_ff @(posedge release_clk) begin
    read_address <= release_address;
  end

  // write stage, from the oldest skid entry that has room
  // An entry whose half ring is full waits, and younger entries of other classes go past it,
  // so a full class without pulls never holds back the descriptors of a class with pulls.
  // Entries of one class all see the same ring and bank, so they wait or go together and
  // keep their order.
  logic [SKID_DEPTH-1:0]                       skid_bank;
  logic [SKID_DEPTH-1:0]                       skid_tail_bank;
  logic [SKID_DEPTH-1:0][1:0][OFFSET_BITS-1:0] skid_offsets;
  logic [SKID_DEPTH-1:0][OFFSET_BITS-1:0]      skid_last;
  logic [SKID_DEPTH-1:0][RING_BASE_BITS-1:0]   skid_base;
  logic [SKID_DEPTH-1:0][OFFSET_BITS-1:0]      skid_tail_address;
  logic [SKID_BITS-1:0]                        write_entry;
  logic [CLASS_BITS-1:0]                       write_class;
  logic [1:0][OFFSET_BITS-1:0]                 write_offsets;
  logic [OFFSET_BITS-1:0]                      write_last;
  logic [RING_BASE_BITS-1:0]                   write_base;
  logic                                        write_tail_bank;
  logic                                        write_bank;
  logic                                        write_enable;
  logic [1:0]                                  write_wrap;
  logic [1:0][OFFSET_BITS-1:0]                 write_offset_next;
  logic [1:0][OFFSET_BITS-1:0]                 write_address;
  logic [OFFSET_BITS-1:0]                      tail_address;

  // Every entry looks up its own class's ring beside the room check, and the pick only
  // selects at the end. A lookup of the picked class would follow the room check and miss
  // the cycle.
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid_room
    logic [CLASS_BITS-1:0]  entry_class;
    logic [1:0]             entry_full;
    logic                   preferred_bank;
    logic [OFFSET_BITS-1:0] tail_offset;
    logic [OFFSET_BITS-1:0] tail_previous;

    assign entry_class = skid_entry[i][DESC_CLASS_LSB +: CLASS_BITS];
    assign entry_full = bank_full[entry_class];
    assign skid_offsets[i] = write_offset[entry_class];
    assign skid_last[i] = class_last[entry_class];
    assign skid_base[i] = class_base[entry_class];
    assign skid_tail_bank[i] = tail_bank[entry_class];
    assign preferred_bank = entry_full[~skid_tail_bank[i]] ? skid_tail_bank[i] : ~skid_tail_bank[i];
    assign skid_bank[i] = read_valid ? ~read_bank : preferred_bank;
    assign skid_writable[i] = (2'(i) < skid_count) & ~entry_full[skid_bank[i]];

    // word of the class's newest descriptor, which gets the new order bit
    assign tail_offset = skid_offsets[i][skid_tail_bank[i]];
    assign tail_previous = (tail_offset == '0) ? skid_last[i] : tail_offset - 1'b1;
    assign skid_tail_address[i] = skid_base[i] + tail_previous;
  end

  assign skid_pick = skid_writable & ~(skid_writable - 1'b1);
  assign write_enable = |skid_writable;
  assign skid_pop = write_enable;

  always_comb begin
    write_entry = '0;
    write_bank = 1'b0;
    write_tail_bank = 1'b0;
    write_offsets = '0;
    write_last = '0;
    write_base = '0;
    tail_address = '0;
    for (int i = 0; i < SKID_DEPTH; i++) begin
      write_entry |= {SKID_BITS{skid_pick[i]}} & skid_entry[i];
      write_bank |= skid_pick[i] & skid_bank[i];
      write_tail_bank |= skid_pick[i] & skid_tail_bank[i];
      write_offsets |= {2 * OFFSET_BITS{skid_pick[i]}} & skid_offsets[i];
      write_last |= {OFFSET_BITS{skid_pick[i]}} & skid_last[i];
      write_base |= {RING_BASE_BITS{skid_pick[i]}} & skid_base[i];
      tail_address |= {OFFSET_BITS{skid_pick[i]}} & skid_tail_address[i];
    end
  end

  assign write_class = write_entry[DESC_CLASS_LSB +: CLASS_BITS];

  for (genvar b = 0; b < 2; b++) begin : g_write_bank
    assign write_wrap[b] = write_offsets[b] == write_last;
    assign write_offset_next[b] = write_wrap[b] ? '0 : write_offsets[b] + 1'b1;
    assign write_address[b] = write_base + write_offsets[b];
  end

  // order bits, one per TXQ word, in clock-gated groups of 16
  // A new bit is written a cycle after its descriptor to keep the tail adder out of the
  // clock gate enables, and the P1 lookup takes it from the pending write meanwhile. The
  // bits need no reset, because a bit is read only after the write of the descriptor that
  // follows its word.
  logic [1:0][TXQ_BANK_WORDS-1:0] order;
  logic [1:0]                     order_lookup;
  logic [1:0]                     order_match;
  logic                           order_write;
  logic                           order_write_bank;
  logic [OFFSET_BITS-1:0]         order_write_address;
  logic                           order_write_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= 1'b0;
    end else begin
      order_write <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      order_write_bank <= write_tail_bank;
      order_write_address <= tail_address;
      order_write_value <= write_bank;
    end
  end

  // The bank flop picks between two lookups only at the end.
  for (genvar b = 0; b < 2; b++) begin : g_lookup
    logic [TXQ_BANK_WORDS-1:0] bank_order;

    assign bank_order = order[b];
    assign order_lookup[b] = bank_order[read_address[b]];
    assign order_match[b] = order_write & (order_write_bank == 1'(b)) & (order_write_address == read_address[b]);
  end

  assign order_bit = order_match[read_bank] ? order_write_value : order_lookup[read_bank];

  for (genvar g = 0; g < ORDER_GROUPS; g++) begin : g_order
    localparam int BANK = g / (TXQ_BANK_WORDS / ORDER_GROUP_BITS);
    localparam int FIRST = (g % (TXQ_BANK_WORDS / ORDER_GROUP_BITS)) * ORDER_GROUP_BITS;

    logic                        group_write;
    logic                        group_clk;
    logic [ORDER_GROUP_BITS-1:0] bits;

    assign group_write = order_write
                       & (order_write_bank == 1'(BANK))
                       & (order_write_address[OFFSET_BITS-1:4] == 4'(FIRST / ORDER_GROUP_BITS));

    psch_clock_gate u_order_gate (
      .clk         (clk),
      .enable      (group_write),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      bits[order_write_address[3:0]] <= order_write_value;
    end

    assign order[BANK][FIRST +: ORDER_GROUP_BITS] = bits;
  end

  // per-class counts and ring pointers
  // A ring is rewound to offset 0 while its class is empty, so a new base or half size
  // starts clean.
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    logic released;
    logic written;
    logic posted;
    logic saturated;
    logic [COUNT_BITS-1:0] waiting_next;

    assign released = release_fire & grant[c];
    assign written = write_enable & (write_class == CLASS_BITS'(c));
    assign posted = input_valid & (input_class == CLASS_BITS'(c));
    assign saturated = (waiting_count[c] == WAITING_MAX) & ~released;
    assign pull_taken[c] = pull_hit[c] & ~saturated;
    assign class_empty[c] = stored_count[c] == '0;
    assign waiting_next = waiting_count[c] + COUNT_BITS'(pull_taken[c]) - COUNT_BITS'(released);

    always_ff @(posedge clk) begin
      if (rst) begin
        waiting_count[c] <= '0;
        waiting_any[c] <= 1'b0;
        stored_count[c] <= '0;
      end else begin
        waiting_count[c] <= waiting_next;
        waiting_any[c] <= waiting_next != '0;
        stored_count[c] <= stored_count[c] + COUNT_BITS'(posted) - COUNT_BITS'(released);
      end
    end

    always_ff @(posedge clk) begin
      if (rst || class_empty[c]) begin
        read_offset[c] <= '0;
        write_offset[c] <= '0;
        read_lap[c] <= '0;
        write_lap[c] <= '0;
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (released && class_bank[c] == 1'(b)) begin
            read_offset[c][b] <= release_offset_next[b];
            read_lap[c][b] <= read_lap[c][b] ^ release_wrap[b];
          end
          if (written && write_bank == 1'(b)) begin
            write_offset[c][b] <= write_offset_next[b];
            write_lap[c][b] <= write_lap[c][b] ^ write_wrap[b];
          end
        end
      end
    end

    // A write into a class with nothing to read names the head bank itself. Otherwise the
    // read in P1 fetches the order bit of the descriptor it takes.
    always_ff @(posedge clk) begin
      if (rst) begin
        head_bank[c] <= 1'b0;
        tail_bank[c] <= 1'b0;
      end else begin
        if (written && !readable[c]) begin
          head_bank[c] <= write_bank;
        end
        if (read_valid && read_grant[c] && readable[c]) begin
          head_bank[c] <= order_bit;
        end
        if (written) begin
          tail_bank[c] <= write_bank;
        end
      end
    end
  end

  // dropped pulls
  always_ff @(posedge clk) begin
    if (rst) begin
      pull_dropped <= 1'b0;
    end else begin
      pull_dropped <= |(pull_hit & ~pull_taken);
    end
  end

  // TXQ banks
  logic [63:0]           write_word;
  logic [63:0]           txq0_read_data;
  logic [63:0]           txq1_read_data;
  logic                  txq0_write;
  logic                  txq1_write;

  assign write_word = {write_entry[ENTRY_BITS +: CHECK_BITS], DATA_BITS'(write_entry[ENTRY_BITS-1:0])};
  assign txq0_write = write_enable & ~write_bank;
  assign txq1_write = write_enable & write_bank;

  psch_sram_single_port u_txq0 (
    .clk        (clk),
    .enable     ((read_valid & ~read_bank) | txq0_write),
    .write      (txq0_write),
    .address    (txq0_write ? write_address[0] : read_address[0]),
    .write_data (write_word),
    .read_data  (txq0_read_data)
  );

  psch_sram_single_port u_txq1 (
    .clk        (clk),
    .enable     ((read_valid & read_bank) | txq1_write),
    .write      (txq1_write),
    .address    (txq1_write ? write_address[1] : read_address[1]),
    .write_data (write_word),
    .read_data  (txq1_read_data)
  );

  // P2 decode
  logic [63:0]           read_word;
  // verilator lint_off UNUSEDSIGNAL
  logic [DATA_BITS-1:0]  corrected;
  // verilator lint_on UNUSEDSIGNAL
  logic                  single_error;
  logic                  double_error;
  logic [TXD_BITS-1:0]   decoded;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
      decode_bank <= 1'b0;
      ecc_corrected_txq <= 1'b0;
      ecc_uncorrectable_txq <= 1'b0;
    end else begin
      decode_valid <= read_valid;
      decode_bank <= read_bank;
      ecc_corrected_txq <= decode_valid & single_error;
      ecc_uncorrectable_txq <= decode_valid & double_error;
    end
  end

  assign read_word = decode_bank ? txq1_read_data : txq0_read_data;

  psch_secded_decode #(
    .DATA_BITS  (DATA_BITS),
    .CHECK_BITS (CHECK_BITS)
  ) u_decode (
    .data         (read_word[DATA_BITS-1:0]),
    .check        (read_word[63:DATA_BITS]),
    .corrected    (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

  // poison on an uncorrectable word
  assign decoded = {double_error, corrected[ENTRY_BITS-1:0]};

  // txd FIFO
  logic [FIFO_DEPTH-1:0][TXD_BITS-1:0] fifo_entry;
  logic [1:0]                          fifo_write;
  logic [1:0]                          fifo_read;
  logic                                output_take;
  logic                                fifo_push;
  logic                                fifo_pop;

  assign output_take = ~output_valid | txd_ready;
  assign fifo_push = decode_valid & ((fifo_count != 2'd0) | ~output_take);
  assign fifo_pop = (fifo_count != 2'd0) & output_take;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic                entry_clk;
    logic [TXD_BITS-1:0] entry;

    psch_clock_gate u_fifo_gate (
      .clk         (clk),
      .enable      (fifo_push & (fifo_write == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= decoded;
    end

    assign fifo_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 2'd0;
    end else begin
      if (fifo_push) begin
        fifo_write <= (fifo_write == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= (fifo_read == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(fifo_pop);
    end
  end

  // east output register
  logic                output_load;
  logic                output_clk;
  logic [TXD_BITS-1:0] output_entry;

  assign output_load = output_take & ((fifo_count != 2'd0) | decode_valid);

  psch_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_entry <= (fifo_count != 2'd0) ? fifo_entry[fifo_read] : decoded;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
    end else if (output_take) begin
      output_valid <= (fifo_count != 2'd0) | decode_valid;
    end
  end

  assign txd_valid = output_valid & ~rst;
  assign txd_data = 64'(output_entry);

  // checks
  // A class with a pull and a descriptor waits for at most three skid writes and seven
  // releases of other classes, and a cycle of txd_ready without a release is always followed
  // by a release. That is about 20 cycles of txd_ready, and the check allows 24. Only the
  // check reads the wait counters, so synthesis drops them with it.
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_service
    logic                    pending;
    logic [SERVICE_BITS-1:0] service_wait;

    assign pending = waiting_any[c] & ~class_empty[c];

    always_ff @(posedge clk) begin
      if (rst || !pending || (release_fire && grant[c])) begin
        service_wait <= '0;
      end else if (txd_ready) begin
        service_wait <= service_wait + 1'b1;
      end
    end

    class_served: assert property (@(posedge clk) disable iff (rst)
      service_wait < SERVICE_BITS'(SERVICE_LIMIT));
  end

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid_check
    logic [CLASS_BITS-1:0] entry_class;

    assign entry_class = skid_entry[i][DESC_CLASS_LSB +: CLASS_BITS];

    room_written: assert property (@(posedge clk) disable iff (rst)
      !(2'(i) < skid_count && bank_full[entry_class] == 2'b00) || write_enable);
  end

endmodule
