`timescale 1ns/1ps

// Self-checking testbench of psch

// Inputs of psch, driven by the bench. The outputs reach the bench as
// arguments of its monitor instead, because Verilator re-triggers without
// end on an interface member that the design drives from another member.
interface psch_bench_if;
  logic         clk = 1'b0;
  logic         token_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         token_rst_n = 1'b1;
  logic         hdr_valid = 1'b0;
  logic [127:0] hdr_data = '0;
  logic         desc_valid = 1'b0;
  logic [63:0]  desc_data = '0;
  logic         tok_ready = 1'b0;
  logic         txd_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
endinterface

// Test sequences. They live in a class because Verilator inlines module
// tasks at every call, which made one C++ function too large to compile.
package psch_bench_pkg;

  import psch_reference_pkg::*;

  localparam longint WATCHDOG_CYCLES = 200000;
  localparam int SWEEP_LIMIT = 140;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int TOKEN_RESET_CYCLES = 4;
  localparam int REPULL_LATENCY_LIMIT = 10;
  localparam int TURN_LIMIT = 4;
  localparam int TRANSMIT_LATENCY_LIMIT = 8;

  // Round robin over eight classes plus the txd FIFO and release pipeline
  // ahead of a class that has just become ready.
  localparam int STARVATION_LIMIT = 40;

  // granted pulls and headers held beyond the pull queue with tok_ready low
  localparam int PACED_FIFO_ENTRIES = 16;
  localparam int OUTPUT_REGISTERS = 2;
  localparam int INPUT_STAGE_HEADERS = 3;

  // headers in I0 to E2 and the skid buffer, which hdr_ready leaves room for
  localparam int HEADERS_IN_BLOCK = 8;

  // bursts of new lists at random offsets after the fixed HEAD buffer overruns
  localparam int RANDOM_BURSTS = 150;

  // bursts that fill all twelve HEAD buffer entries
  localparam int HEAD_FULL_BURSTS = 12;

  // Stream windows of workload and sustained, after one window to settle.
  // The backlogs last through every window: the workload's headers are 10%
  // pull headers, so its pull queue loses 100 pulls and its waiting counts
  // 900 pulls every 1,000 cycles, and sustained has no pull headers at all.
  localparam int STREAM_SOURCES = 128;
  localparam int STREAM_WINDOW_CYCLES = 1000;
  localparam int WORKLOAD_WINDOWS = 3;
  localparam int WORKLOAD_BACKLOG = 720;
  localparam int WORKLOAD_WAITING = 4400;
  localparam int SUSTAINED_WINDOWS = 3;
  localparam int SUSTAINED_BACKLOG = 600;
  localparam int SUSTAINED_WAITING = 4400;

  // Sustained phase B: grants read one bank for 16 in a row, lists of six
  // pulls, and a data header only for a list that the model sees with three
  // or more. That covers a pull granted and not yet shown, and one more
  // grant before the header reaches E2.
  localparam int BANK_RUN = 16;
  localparam int BANK_DEPTH = 6;
  localparam int ACTIVE_MARGIN = 3;

  // sources in one group of the round-robin search
  localparam int SEARCH_GROUP_SIZE = 32;

  // the list engine's slot sequence after a core reset, and the PQ banks
  localparam logic [15:0] SLOT_SEQUENCE_RESET = 16'hace0;
  localparam int PQ_BANKS = 4;
  localparam int PQ_BANK_WORDS = 256;

  // bank_order: sources, the backlog queued with tok_ready low, and the
  // windows judged. 512 pulls are four a source at 128 sources and leave the
  // pull queue room at 384.
  localparam int BANK_ORDER_SIZES[3] = '{128, 256, 384};
  localparam int BANK_ORDER_BACKLOG = 512;
  localparam int BANK_ORDER_WINDOWS = 6;

  // sustained, the short pass of the bank_order stimulus
  localparam int POOL_STREAM_CYCLES = 1000;

  // Fill: the pulls held below a full block in the two near-full parts.
  // Beyond the 18 granted pulls and 3 input-stage headers, 40 leave the pull
  // queue at least 19 entries and 32 at least 11.
  localparam int FILL_STUCK_CYCLES = 100;
  localparam int FILL_LOOSE_MARGIN = 40;
  localparam int FILL_TIGHT_MARGIN = 32;
  localparam int FILL_WINDOWS = 20;

  // Fill after grants freed one bank: sources 0 to 31 for PQ0 and 65 to 67
  // at a quantum of 1 for the other banks, the tokens let out between the
  // two fills, and the draws of the second fill. Beyond the 18 granted pulls
  // and 3 input-stage headers, 15 pulls short of the second fill leave the
  // pull queue at least 11 entries.
  localparam int FREED_BANK_SOURCES = 32;
  localparam int FREED_BANK_BASE = 64;
  localparam int FREED_BANK_TOKENS = 200;
  localparam int FREED_BANK_SETTLE = 50;
  localparam int FREED_BANK_MARGIN = 15;
  localparam int FREED_BANK_DRAWS = 6;

  // Errors, new lists after a core reset. With 20 lists every bank gives a
  // slot A at word 5 or above, where the lowest free odd word can lie below
  // the lowest free even word.
  localparam int SLOT_LISTS = 20;

  // Errors, lists followed across the zero state of the slot sequence. From
  // ace0 the sequence reaches 8000 (hex) after 31,795 enqueues and passes
  // 0000 in the next one, so the start banks from enqueue 31,797 on depend
  // on the zero-state term. We follow enqueues 31,781 to 31,804 after the
  // core reset, 16 up to the zero state and 8 after it.
  localparam int ZERO_STATE_ENQUEUES = 31780;
  localparam int ZERO_STATE_LISTS = 24;
  localparam int BULK_SOURCES = 32;

  class psch_bench;

    virtual psch_bench_if vif;
    real  clk_period_ns = 1.25;
    real  token_period_ns = 2.56;
    psch_reference model;
    string         run_name = "workload";
    string         test_name = "workload";
    int            seed = 1;
    longint        cycle = 0;
    bit            finished = 1'b0;
    string         deferred = "";

    // driver queues and knobs
    typedef struct {
      logic [127:0] data;
      longint       not_before;
    } header_item_t;

    typedef struct {
      logic [63:0] data;
      longint      not_before;
    } descriptor_item_t;

    header_item_t     header_queue[$];
    descriptor_item_t descriptor_queue[$];
    int               header_gap_permille = 0;
    int               descriptor_gap_permille = 0;
    int               token_stall_permille = 0;
    int               transmit_stall_permille = 0;
    bit               token_hold = 1'b0;
    bit               transmit_hold = 1'b0;

    // outputs of psch before the last edge
    logic        hdr_ready = 1'b0;
    logic        desc_ready = 1'b0;
    logic        tok_valid = 1'b0;
    logic [63:0] tok_data = '0;
    logic        txd_valid = 1'b0;
    logic [63:0] txd_data = '0;

    // monitor state
    bit          header_taken = 1'b0;
    bit          descriptor_taken = 1'b0;
    longint      header_taken_cycle = 0;
    longint      descriptor_taken_cycle = 0;
    longint      descriptor_stuck = 0;
    bit          token_waiting = 1'b0;
    logic [63:0] token_held = '0;
    longint      token_shown = 0;
    longint      token_taken = 0;
    bit          transmit_waiting = 1'b0;
    logic [63:0] transmit_held = '0;
    longint      transmit_shown = 0;
    longint      transmit_taken = 0;
    longint      last_token_latency = 0;
    longint      last_transmit_latency = 0;
    longint      header_count = 0;
    longint      descriptor_count = 0;
    longint      token_count = 0;
    longint      transmit_count = 0;
    longint      token_ticks = 0;
    longint      header_refused = 0;
    longint      header_idle = 0;
    longint      descriptor_refused = 0;
    longint      descriptor_idle = 0;
    longint      first_hdr_ready = -1;
    longint      first_desc_ready = -1;
    longint      first_header_taken = -1;
    longint      first_descriptor_taken = -1;
    longint      release_cycle = 0;
    realtime     reset_fall_ns = 0;
    longint      enqueues = 0;
    int          others_served[NUM_CLASSES];

    // Two backlogged sources with a quantum of one unit and pulls of one
    // unit send one pull token each per round. A source may be granted for
    // its next round while the other still holds the current one open, and a
    // grant picked in one round may commit two rounds later, so one source
    // can send four tokens in a row (its rounds r to r + 3 between the
    // other's rounds r + 1 and r + 2). Each source has sent every round
    // before the current one and none beyond the next, so from any start the
    // two counts stay within four of each other.
    bit          turns_on = 1'b0;
    int          turn_sources[2];
    int          turn_last = -1;
    int          turn_run = 0;
    int          turn_counts[2];
    int          turn_tokens = 0;
    int          turn_longest = 0;
    int          turn_widest = 0;
    int          next_tag = 0;
    int          psn_next[NUM_SOURCES];

    // last pull token seen, for stimulus timed against the grant order
    int          pull_token_source = -1;
    longint      pull_token_cycle = -1;

    // longest wait between two pull tokens of each watched source
    bit          gap_watch[NUM_SOURCES];
    longint      gap_last[NUM_SOURCES];
    longint      gap_worst[NUM_SOURCES];

    // end of run
    function void fail(string message);
      if (finished) return;
      finished = 1'b1;
      $display("MISMATCH test=%s seed=%0d cycle=%0d time=%0.3fns: %s", test_name, seed, cycle, $realtime, message);
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
      $finish;
    endfunction

    function void check(string message);
      if (message != "") fail(message);
    endfunction

    // A check that leaves the stimulus and the model intact prints its miss
    // here and keeps the first for the last line, and the run goes on.
    function void defer(string message);
      $display("MISMATCH test=%s seed=%0d cycle=%0d: %s", test_name, seed, cycle, message);
      if (deferred == "") deferred = $sformatf("%s (cycle %0d)", message, cycle);
    endfunction

    task pass();
      if (finished) return;
      if (model.pacing_failures > 0)
        defer($sformatf("%0d paced tokens left with the bucket empty, the first %s", model.pacing_failures, model.pacing_failure));
      $display("FIGURE cycles %0d", cycle);
      $display("run %s seed %0d: %0d headers, %0d descriptors, %0d tokens, %0d transmit descriptors",
               run_name, seed, header_count, descriptor_count, token_count, transmit_count);
      finished = 1'b1;
      if (deferred != "") $display("BENCH FAIL %s: %s", run_name, deferred);
      else $display("BENCH PASS");
      $finish;
    endtask

    // monitor, on the values before each edge
    function void sample(logic hdr_ready_now, logic desc_ready_now, logic tok_valid_now, logic [63:0] tok_data_now,
                         logic txd_valid_now, logic [63:0] txd_data_now);
      cycle++;
      hdr_ready = hdr_ready_now;
      desc_ready = desc_ready_now;
      tok_valid = tok_valid_now;
      tok_data = tok_data_now;
      txd_valid = txd_valid_now;
      txd_data = txd_data_now;
      header_taken = vif.hdr_valid && hdr_ready;
      descriptor_taken = vif.desc_valid && desc_ready;

      // An edge at the same instant as the fall is not judged, since either order of the two is right.
      if (!vif.rst_n) begin
        if ($realtime > reset_fall_ns && (hdr_ready || desc_ready || tok_valid || txd_valid))
          fail($sformatf("core reset: hdr_ready %0d desc_ready %0d tok_valid %0d txd_valid %0d at the edge %0.3f ns after rst_n fell, all must be low",
                         hdr_ready, desc_ready, tok_valid, txd_valid, $realtime - reset_fall_ns));
        token_waiting = 1'b0;
        transmit_waiting = 1'b0;
        enqueues = 0;
      end
      else begin
        if (first_hdr_ready < 0 && hdr_ready) first_hdr_ready = cycle;
        if (first_desc_ready < 0 && desc_ready) first_desc_ready = cycle;

        if (header_taken) begin
          header_count++;
          header_taken_cycle = cycle;
          if (first_header_taken < 0) first_header_taken = cycle;
          if ((vif.hdr_data[1:0] == KIND_DATA || vif.hdr_data[1:0] == KIND_TRIMMED) && vif.hdr_data[13:2] < NUM_SOURCES)
            enqueues++;
          model.header(vif.hdr_data, cycle);
        end

        if (descriptor_taken) begin
          descriptor_count++;
          descriptor_taken_cycle = cycle;
          if (first_descriptor_taken < 0) first_descriptor_taken = cycle;
          model.descriptor(vif.desc_data, cycle);
        end
        descriptor_stuck = (vif.desc_valid && !desc_ready) ? descriptor_stuck + 1 : 0;
        if (!vif.hdr_valid) header_idle++;
        else if (!hdr_ready) header_refused++;
        if (!vif.desc_valid) descriptor_idle++;
        else if (!desc_ready) descriptor_refused++;

        monitor_tokens();
        monitor_transmit();
      end
    endfunction

    function void monitor_tokens();
      if (token_waiting && (!tok_valid || tok_data != token_held))
        fail($sformatf("token %h withdrawn before its transfer, now valid %0d data %h", token_held, tok_valid, tok_data));
      if (!tok_valid) return;
      if (!token_waiting) begin
        // shown right after a transfer, it may have waited in the skid since its predecessor was shown
        model.token_shown(tok_data, cycle, (cycle == token_taken + 1) ? token_shown : cycle - 1);
        token_shown = cycle;
      end
      if (vif.tok_ready) begin
        token_count++;
        if (tok_data[1:0] == TOKEN_PULL) begin
          pull_token_source = int'(tok_data[13:2]);
          pull_token_cycle = cycle;
          if (pull_token_source < NUM_SOURCES && gap_watch[pull_token_source]) begin
            if (cycle - gap_last[pull_token_source] > gap_worst[pull_token_source])
              gap_worst[pull_token_source] = cycle - gap_last[pull_token_source];
            gap_last[pull_token_source] = cycle;
          end
        end
        if (turns_on && tok_data[1:0] == TOKEN_PULL
            && (int'(tok_data[13:2]) == turn_sources[0] || int'(tok_data[13:2]) == turn_sources[1])) begin
          if (int'(tok_data[13:2]) != turn_last) turn_run = 1;
          else turn_run++;
          turn_last = tok_data[13:2];
          turn_counts[turn_last == turn_sources[1]]++;
          turn_tokens++;
          if (turn_run > turn_longest) turn_longest = turn_run;
          if (turn_counts[0] - turn_counts[1] > turn_widest) turn_widest = turn_counts[0] - turn_counts[1];
          if (turn_counts[1] - turn_counts[0] > turn_widest) turn_widest = turn_counts[1] - turn_counts[0];
          if (turn_run > TURN_LIMIT)
            fail($sformatf("deficit rounds: source %0d sent %0d pull tokens in a row while source %0d was backlogged, both with quantum and cost 1",
                           turn_last, turn_run, turn_sources[0] + turn_sources[1] - turn_last));
          if (turn_counts[0] - turn_counts[1] > TURN_LIMIT || turn_counts[1] - turn_counts[0] > TURN_LIMIT)
            fail($sformatf("deficit rounds: sources %0d and %0d, both backlogged with quantum and cost 1, sent %0d and %0d pull tokens since the watch began",
                           turn_sources[0], turn_sources[1], turn_counts[0], turn_counts[1]));
        end
        check(model.token(tok_data, cycle));
          last_token_latency = token_shown - 1 - model.matched_cycle;
        token_waiting = 1'b0;
        token_taken = cycle;
      end
      else begin
        token_waiting = 1'b1;
        token_held = tok_data;
      end
    endfunction

    function void monitor_transmit();
      int class_id;
      if (transmit_waiting && (!txd_valid || txd_data != transmit_held))
        fail($sformatf("transmit descriptor %h withdrawn before its transfer, now valid %0d data %h",
                       transmit_held, txd_valid, txd_data));
      if (!txd_valid) return;
      if (!transmit_waiting) transmit_shown = cycle;
      if (vif.txd_ready) begin
        transmit_count++;
        class_id = txd_data[51] ? -1 : int'(txd_data[50:48]);
        for (int c = 0; c < NUM_CLASSES; c++) begin
          if (c == class_id || !model.releasable(c)) others_served[c] = 0;
          else begin
            others_served[c]++;
            if (others_served[c] > STARVATION_LIMIT)
              fail($sformatf("class %0d starved: %0d descriptors of other classes left while it had %0d stored and %0d pulls waiting",
                             c, others_served[c], model.posted[c].size(), model.waiting[c]));
          end
        end
        check(model.transmit(txd_data, cycle));
        last_transmit_latency = transmit_shown - 1 - model.matched_cycle;
        transmit_waiting = 1'b0;
        transmit_taken = cycle;
      end
      else begin
        transmit_waiting = 1'b1;
        transmit_held = txd_data;
      end
    endfunction

    // drivers, half a cycle away from the sampling edge
    function void drive();
      if (header_taken) vif.hdr_valid = 1'b0;
      header_taken = 1'b0;
      if (!vif.hdr_valid) begin
        vif.hdr_data = {$urandom, $urandom, $urandom, $urandom};
        if (header_queue.size() > 0 && header_queue[0].not_before <= cycle + 1
            && $urandom_range(999) >= header_gap_permille) begin
          vif.hdr_data = header_queue[0].data;
          vif.hdr_valid = 1'b1;
          void'(header_queue.pop_front());
        end
      end

      if (descriptor_taken) vif.desc_valid = 1'b0;
      descriptor_taken = 1'b0;
      if (!vif.desc_valid) begin
        vif.desc_data = {$urandom, $urandom};
        if (descriptor_queue.size() > 0 && descriptor_queue[0].not_before <= cycle + 1
            && $urandom_range(999) >= descriptor_gap_permille) begin
          vif.desc_data = descriptor_queue[0].data;
          vif.desc_valid = 1'b1;
          void'(descriptor_queue.pop_front());
        end
      end

      vif.tok_ready = !token_hold && $urandom_range(999) >= token_stall_permille;
      vif.txd_ready = !transmit_hold && $urandom_range(999) >= transmit_stall_permille;
      vif.scan_in = 9'($urandom);
    endfunction

    // stimulus helpers
    task wait_cycles(int count);
      repeat (count) @(negedge vif.clk);
    endtask

    task send_header(logic [127:0] header, longint not_before = 0);
      header_item_t item;
      item.data = header;
      item.not_before = not_before;
      header_queue.push_back(item);
    endtask

    task send_descriptor(logic [47:0] descriptor, int class_id, longint not_before = 0);
      descriptor_item_t item;
      item.data = descriptor_word(descriptor, class_id);
      item.not_before = not_before;
      descriptor_queue.push_back(item);
    endtask

    function logic [47:0] random_descriptor();
      return {$urandom, $urandom};
    endfunction

    task send_data(int source, int length, int class_id = -1);
      if (class_id < 0) class_id = $urandom_range(7);
      send_header(data_header(source, length, psn_next[source % NUM_SOURCES], class_id));
      psn_next[source % NUM_SOURCES]++;
    endtask

    task send_trimmed(int source, int length);
      send_header(trimmed_header(source, length, $urandom, $urandom_range(7)));
    endtask

    function int random_length();
      int pick;
      pick = $urandom_range(99);
      if (pick < 40) return 64;
      if (pick < 90) return $urandom_range(65, 1518);
      return $urandom_range(1519, 4096);
    endfunction

    task wait_sent(int timeout = 20000, bit headers_only = 1'b0);
      int waited;
      waited = 0;
      while (header_queue.size() > 0 || vif.hdr_valid
             || (!headers_only && (descriptor_queue.size() > 0 || vif.desc_valid))) begin
        @(negedge vif.clk);
        waited++;
        if (waited > timeout)
          fail($sformatf("west ports stalled for %0d cycles: %0d headers and %0d descriptors unsent, hdr_ready %0d desc_ready %0d",
                         timeout, header_queue.size(), descriptor_queue.size(), hdr_ready, desc_ready));
      end
    endtask

    // Everything sent must come out. A descriptor stuck at a full ring gets
    // a pull of its class, and so does every class beyond its ring in the
    // skid buffer, because only a release can make room for them.
    task drain(int timeout = 30000);
      int  waited;
      bit  saved_token_hold;
      bit  saved_transmit_hold;
      int  saved_token_stall;
      int  saved_transmit_stall;
      saved_token_hold = token_hold;
      saved_transmit_hold = transmit_hold;
      saved_token_stall = token_stall_permille;
      saved_transmit_stall = transmit_stall_permille;
      token_hold = 1'b0;
      transmit_hold = 1'b0;
      token_stall_permille = 0;
      transmit_stall_permille = 0;
      waited = 0;
      while (header_queue.size() > 0 || descriptor_queue.size() > 0 || vif.hdr_valid || vif.desc_valid
             || model.outstanding() != "") begin
        @(negedge vif.clk);
        waited++;
        if (vif.desc_valid && descriptor_stuck > 200 && header_queue.size() == 0) begin
          if (model.waiting[vif.desc_data[50:48]] == 0) send_header(pull_header(vif.desc_data[50:48]));
          // a class beyond its ring holds the skid buffer, and only its own release frees it
          for (int c = 0; c < NUM_CLASSES; c++)
            if (model.posted[c].size() > model.ring_size(c) && model.waiting[c] == 0) send_header(pull_header(c));
          descriptor_stuck = 0;
        end
        if (waited > timeout) begin
          for (int c = 0; c < NUM_CLASSES; c++)
            $display("drain: class %0d stored %0d of %0d, waiting %0d, base %0d, released %0d", c, model.posted[c].size(),
                     model.ring_size(c), model.waiting[c], model.class_base[c], model.released_by_class[c]);
          $display("drain: desc_valid %0d desc_ready %0d held %0d cycles, last descriptor taken at %0d, txd_valid %0d",
                   vif.desc_valid, desc_ready, descriptor_stuck, descriptor_taken_cycle, txd_valid);
          if (model.outstanding() != "") fail($sformatf("drain timed out: %s", model.outstanding()));
          else if (vif.desc_valid) begin
            fail($sformatf("drain timed out: descriptor of class %0d held at the port, desc_ready %0d, class with %0d of %0d stored and %0d pulls waiting",
                           vif.desc_data[50:48], desc_ready, model.posted[vif.desc_data[50:48]].size(),
                           model.ring_size(vif.desc_data[50:48]), model.waiting[vif.desc_data[50:48]]));
          end
          else fail($sformatf("drain timed out: %0d headers and %0d descriptors unsent, hdr_ready %0d desc_ready %0d",
                              header_queue.size(), descriptor_queue.size(), hdr_ready, desc_ready));
        end
      end
      wait_cycles(40);
      check(model.outstanding());
      token_hold = saved_token_hold;
      transmit_hold = saved_transmit_hold;
      token_stall_permille = saved_token_stall;
      transmit_stall_permille = saved_transmit_stall;
    endtask

    // configuration access
    function int take_tag();
      int tag;
      tag = next_tag;
      next_tag = (next_tag + 1) % 256;
      return tag;
    endfunction

    task config_write(int address, logic [31:0] data);
      send_header(config_header(take_tag(), address, 1'b1, data));
    endtask

    task config_read(int address);
      send_header(config_header(take_tag(), address, 1'b0, $urandom));
    endtask

    task config_access(int address, bit write, logic [31:0] data, output logic [63:0] response);
      int tag;
      int waited;
      tag = take_tag();
      model.response_token.delete(tag);
      send_header(config_header(tag, address, write, data));
      waited = 0;
      while (!model.response_token.exists(tag)) begin
        @(negedge vif.clk);
        waited++;
        if (waited > 5000) fail($sformatf("no response to the request for address %h", address));
      end
      response = model.response_token[tag];
    endtask

    // every volatile register against the model, with the block idle
    task check_status();
      drain();
      model.quiet = 1'b1;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        config_read(REG_WAITING + c);
        config_read(REG_STORED + c);
      end
      for (int m = 0; m < NUM_MEMORIES; m++) begin
        config_read(REG_CORRECTED + m);
        config_read(REG_UNCORRECTABLE + m);
      end
      config_read(REG_REPULLS);
      config_read(REG_DROPPED_SOURCE);
      config_read(REG_DROPPED_PULLS);
      config_read(REG_LOST_ERRORS);
      wait_sent();
      model.quiet = 1'b0;
      drain();
    endtask

    task check_static_registers();
      for (int address = 0; address < REG_WAITING; address++) config_read(address);
      config_read(8'h2E);
      config_read(8'h37);
      config_read(8'h3C);
      config_read(8'h80);
      config_read(8'hFF);
      drain();
    endtask

    // West readiness after a core reset: both ready outputs must rise within
    // the sweep limit, and a header and descriptor held valid from the first
    // cycle must be taken in the first cycle that ready is high.
    task wait_ready_after_reset(bit access_first_cycle);
      first_hdr_ready = -1;
      first_desc_ready = -1;
      first_header_taken = -1;
      first_descriptor_taken = -1;
      if (access_first_cycle) begin
        config_read(REG_ID);
        send_descriptor(random_descriptor(), $urandom_range(7));
      end
      while (first_hdr_ready < 0 || first_desc_ready < 0) begin
        @(negedge vif.clk);
        if (cycle > release_cycle + SWEEP_LIMIT + 1)
          fail($sformatf("ready outputs still low %0d cycles after rst_n rose (hdr_ready %0d desc_ready %0d)",
                         cycle - release_cycle, hdr_ready, desc_ready));
      end
      if (access_first_cycle) begin
        wait_cycles(2);
        if (first_header_taken != first_hdr_ready)
          fail($sformatf("header held valid since reset was taken at cycle %0d, hdr_ready first high at %0d",
                         first_header_taken, first_hdr_ready));
        if (first_descriptor_taken != first_desc_ready)
          fail($sformatf("descriptor held valid since reset was taken at cycle %0d, desc_ready first high at %0d",
                         first_descriptor_taken, first_desc_ready));
      end
    endtask

    // The resets fall just after time 0 so that the asynchronous reset
    // synchronizers see an edge before the first clock, whatever state the
    // flip-flops start in.
    task start_block();
      #0.1;
      vif.rst_n = 1'b0;
      vif.token_rst_n = 1'b0;
      wait_cycles(16);
      vif.token_rst_n = 1'b1;
      wait_cycles(3);
      vif.rst_n = 1'b1;
      wait_ready_after_reset(1'b0);
    endtask

    task pacing_off();
      config_write(REG_CONTROL, 2);
      drain();
    endtask

    task set_quantum(int source, int quantum);
      config_write(REG_QUANTUM_INDEX, source);
      config_write(REG_QUANTUM_DATA, quantum);
    endtask

    // fault injection through the macro models
    task arm_flip(string target, logic [63:0] mask);
      psch_fault_pkg::flip_target = target;
      psch_fault_pkg::flip_mask = mask;
      psch_fault_pkg::flip_next_read = 1'b1;
    endtask

    task plant_flip(string target, int address, logic [63:0] mask);
      psch_fault_pkg::flip_target = target;
      psch_fault_pkg::flip_address = address;
      psch_fault_pkg::flip_mask = mask;
      psch_fault_pkg::flip_stored = 1'b1;
    endtask

    function logic [63:0] flip_mask(int width, int offset, bit double_error);
      logic [63:0] mask;
      int first;
      int second;
      first = $urandom_range(width - 1);
      second = (first + 1 + $urandom_range(width - 2)) % width;
      mask = '0;
      mask[offset + first] = 1'b1;
      if (double_error) mask[offset + second] = 1'b1;
      return mask;
    endfunction

    // ------------------------------------------------------------------
    // stream windows: the four streams counted over windows of sustained traffic
    // ------------------------------------------------------------------

    int workload_sources[$];
    bit feeding = 1'b0;
    int class_bag[$];

    function int balanced_class();
      int index;
      if (class_bag.size() == 0) for (int c = 0; c < NUM_CLASSES; c++) class_bag.push_back(c);
      index = $urandom_range(class_bag.size() - 1);
      balanced_class = class_bag[index];
      class_bag.delete(index);
    endfunction

    int pull_bag[$];

    function int balanced_pull_class();
      int index;
      if (pull_bag.size() == 0) for (int c = 0; c < NUM_CLASSES; c++) pull_bag.push_back(c);
      index = $urandom_range(pull_bag.size() - 1);
      balanced_pull_class = pull_bag[index];
      pull_bag.delete(index);
    endfunction

    function int workload_source();
      return workload_sources[$urandom_range(workload_sources.size() - 1)];
    endfunction

    function void pick_workload_sources();
      int order[NUM_SOURCES];
      foreach (order[s]) order[s] = s;
      order.shuffle();
      workload_sources.delete();
      for (int i = 0; i < STREAM_SOURCES; i++) workload_sources.push_back(order[i]);
    endfunction

    // The waiting pulls go in first, while no descriptor is stored, and then
    // data headers until the pull queue holds the backlog. DEFICIT_LIMIT
    // stays at 1,024 meanwhile, which leaves a quantum in force of 1, so
    // nearly every grant is a visit that sends nothing. The backlog thus
    // builds with tok_ready high and the paced FIFO empty, and the windows
    // see only what the traffic itself leaves in the FIFO.
    task build_backlog(string name, int waiting, int backlog, bit mixed_lengths);
      longint tokens_before;
      longint start;
      int     busy;

      config_write(REG_DEFICIT_LIMIT, COST_MAX);
      for (int i = 0; i < waiting; i++) send_header(pull_header(balanced_pull_class()));
      wait_sent();

      tokens_before = token_count;
      start = cycle;
      busy = 0;
      while (model.pending_pulls() < backlog) begin
        if (header_queue.size() < 2) send_data(workload_source(), mixed_lengths ? random_length() : 64);
        @(negedge vif.clk);
        busy = (token_taken == cycle) ? busy + 1 : 0;
        if (cycle - start > 4 * backlog) fail($sformatf("%s: the backlog stopped at %0d pulls", name, model.pending_pulls()));
      end
      $display("%s: %0d waiting pulls, and %0d pulls queued in %0d cycles while %0d tokens left",
               name, waiting, model.pending_pulls(), cycle - start, token_count - tokens_before);
      if (busy > 20)
        defer($sformatf("%s: a token left in each of the last %0d cycles of the backlog, so the paced FIFO may hold granted pulls",
                        name, busy));
      config_write(REG_DEFICIT_LIMIT, DEFAULT_DEFICIT_LIMIT);
    endtask

    longint window_transfers[4];
    longint window_refused[2];
    longint window_idle[2];
    int     window_token_gap;
    int     window_most_pulls;

    // Transfers of each stream in one window, the cycles in which a header or
    // descriptor was held at the port or none was offered, the longest run of
    // cycles without a token and the most pulls held.
    task stream_window(int length);
      longint transfers_before[4];
      longint refused_before[2];
      longint idle_before[2];
      int     run;

      transfers_before = '{header_count, descriptor_count, token_count, transmit_count};
      refused_before = '{header_refused, descriptor_refused};
      idle_before = '{header_idle, descriptor_idle};
      window_token_gap = 0;
      window_most_pulls = 0;
      run = 0;
      repeat (length) begin
        @(negedge vif.clk);
        if (model.pending_pulls() > window_most_pulls) window_most_pulls = model.pending_pulls();
        if (token_taken == cycle) run = 0;
        else begin
          run++;
          if (run > window_token_gap) window_token_gap = run;
        end
      end
      window_transfers = '{header_count - transfers_before[0], descriptor_count - transfers_before[1],
                           token_count - transfers_before[2], transmit_count - transfers_before[3]};
      window_refused = '{header_refused - refused_before[0], descriptor_refused - refused_before[1]};
      window_idle = '{header_idle - idle_before[0], descriptor_idle - idle_before[1]};
    endtask

    function void show_window(string name, int window, int length);
      int shortest;
      int longest;
      shortest = 1 << 30;
      longest = 0;
      foreach (workload_sources[i]) begin
        if (model.pulls[workload_sources[i]].size() < shortest) shortest = model.pulls[workload_sources[i]].size();
        if (model.pulls[workload_sources[i]].size() > longest) longest = model.pulls[workload_sources[i]].size();
      end
      $display("%s: window %0d of %0d cycles: hdr %0d, desc %0d, tok %0d, txd %0d; hdr_ready low %0d, desc_ready low %0d, nothing offered %0d and %0d; longest token gap %0d, pulls held up to %0d and %0d at the end, %0d to %0d a list, %0d waiting",
               name, window, length, window_transfers[0], window_transfers[1], window_transfers[2], window_transfers[3],
               window_refused[0], window_refused[1], window_idle[0], window_idle[1], window_token_gap,
               window_most_pulls, model.pending_pulls(), shortest, longest, waiting_pulls());
    endfunction

    // The stimulus must leave room in the pull queue and keep the west
    // streams offered, so that no stream stops for a reason of its own.
    function void check_window_stimulus(string name, int window, int sources = STREAM_SOURCES,
                                        bit descriptors_offered = 1'b1);
      int room;
      room = PQ_ENTRIES - sources - 2 - HEADERS_IN_BLOCK;
      if (window_most_pulls > room)
        defer($sformatf("%s: %0d pulls held in window %0d, above the %0d that leave the pull queue room for every header inside the block, the stimulus is wrong",
                        name, window_most_pulls, window, room));
      if (descriptors_offered && (window_idle[0] > 0 || window_idle[1] > 0))
        defer($sformatf("%s: no header in %0d cycles and no descriptor in %0d cycles of window %0d, the stimulus is wrong",
                        name, window_idle[0], window_idle[1], window));
      if (!descriptors_offered && window_idle[0] > 0)
        defer($sformatf("%s: no header in %0d cycles of window %0d, the stimulus is wrong", name, window_idle[0], window));
    endfunction

    function int waiting_pulls();
      int total;
      total = 0;
      foreach (model.waiting[c]) total += model.waiting[c];
      return total;
    endfunction

    // ------------------------------------------------------------------
    // workload: all four streams every cycle, pacing off
    // ------------------------------------------------------------------

    task workload_feed();
      int pick;
      while (feeding) begin
        while (header_queue.size() < 4) begin
          pick = $urandom_range(99);
          if (pick < 86) send_data(workload_source(), random_length());
          else if (pick < 96) send_header(pull_header(balanced_pull_class()));
          else if (pick < 98) send_trimmed(workload_source(), random_length());
          else config_read($urandom_range(8'h3B));
        end
        while (descriptor_queue.size() < 4) send_descriptor(random_descriptor(), balanced_class());
        @(negedge vif.clk);
      end
    endtask

    task test_workload();
      real start_ns;
      int  rate;
      int  least;
      bit  short_stream;

      pacing_off();
      pick_workload_sources();

      // the largest quanta that the reset limit allows
      foreach (workload_sources[i]) set_quantum(workload_sources[i], 1024);
      drain();

      build_backlog("workload", WORKLOAD_WAITING, WORKLOAD_BACKLOG, 1'b1);

      // streaming, with one window for the limit write to settle
      feeding = 1'b1;
      fork
        workload_feed();
      join_none
      stream_window(STREAM_WINDOW_CYCLES);
      show_window("workload", 0, STREAM_WINDOW_CYCLES);

      start_ns = $realtime;
      least = 1000000;
      for (int window = 1; window <= WORKLOAD_WINDOWS; window++) begin
        stream_window(STREAM_WINDOW_CYCLES);
        show_window("workload", window, STREAM_WINDOW_CYCLES);
        check_window_stimulus("workload", window);
        short_stream = 1'b0;
        foreach (window_transfers[i]) begin
          rate = int'(window_transfers[i] * 1000 / STREAM_WINDOW_CYCLES);
          if (rate < least) least = rate;
          if (window_transfers[i] != STREAM_WINDOW_CYCLES) short_stream = 1'b1;
        end
        if (short_stream)
          defer($sformatf("workload: window %0d of %0d cycles took %0d headers and %0d descriptors and carried %0d tokens and %0d transmit descriptors",
                          window, STREAM_WINDOW_CYCLES, window_transfers[0], window_transfers[1], window_transfers[2], window_transfers[3]));
      end
      feeding = 1'b0;

      $display("FIGURE workload_start_ns %0d", longint'(start_ns));
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
      $display("FIGURE stream_rate_permille %0d", least);

      wait_cycles(2);
      check_status();
      check_static_registers();
    endtask

    // ------------------------------------------------------------------
    // latency: isolated trimmed headers and pulls, pacing off
    // ------------------------------------------------------------------

    task test_latency();
      longint worst_repull;
      longint worst_transmit;
      longint previous;
      int     source;
      int     class_id;

      pacing_off();
      worst_repull = 0;
      worst_transmit = 0;

      for (int i = 0; i < 12; i++) begin
        source = $urandom_range(NUM_SOURCES - 1);
        previous = model.repull_tokens;
        send_trimmed(source, (i % 2) ? 64 : $urandom_range(16383));
        drain();
        if (model.repull_tokens != previous + 1) fail("latency: repull token missing");
        $display("latency: trimmed header of source %0d to repull token, %0d cycles", source, last_token_latency);
        if (last_token_latency > worst_repull) worst_repull = last_token_latency;
        wait_cycles($urandom_range(3, 20));
      end

      for (int i = 0; i < 16; i++) begin
        class_id = i % NUM_CLASSES;
        send_descriptor(random_descriptor(), class_id);
        wait_sent();
        wait_cycles(30);
        previous = model.transmit_tokens;
        send_header(pull_header(class_id));
        drain();
        if (model.transmit_tokens != previous + 1) fail("latency: transmit descriptor missing");
        $display("latency: pull of class %0d to transmit descriptor, %0d cycles", class_id, last_transmit_latency);
        if (last_transmit_latency > worst_transmit) worst_transmit = last_transmit_latency;
        wait_cycles($urandom_range(3, 20));
      end

      $display("FIGURE repull_latency_cycles %0d", worst_repull);
      $display("FIGURE pull_txd_latency_cycles %0d", worst_transmit);
      if (worst_repull > REPULL_LATENCY_LIMIT)
        defer($sformatf("repull latency %0d cycles, limit %0d", worst_repull, REPULL_LATENCY_LIMIT));
      if (worst_transmit > TRANSMIT_LATENCY_LIMIT)
        defer($sformatf("pull to transmit descriptor latency %0d cycles, limit %0d", worst_transmit, TRANSMIT_LATENCY_LIMIT));
      check_status();
    endtask

    // ------------------------------------------------------------------
    // random traffic with backpressure
    // ------------------------------------------------------------------

    typedef struct {
      int header_permille;
      int data_weight;
      int pull_weight;
      int trimmed_weight;
      int config_weight;
      int bad_source_permille;
      int descriptor_permille;
      int source_count;
      int length_max;
      bit pacer_writes;
      bit refused_writes;
    } traffic_t;

    int traffic_sources[$];

    function int traffic_length(traffic_t traffic);
      int pick;
      pick = $urandom_range(99);
      if (pick < 5) return 0;
      if (pick < 50) return 64;
      if (pick < 55) return traffic.length_max;
      return $urandom_range(1, traffic.length_max);
    endfunction

    // Lowest and highest DEFICIT_LIMIT that a write queued now can meet:
    // the model's, and those of the limit writes still waiting at the port
    // that will be taken.
    function void note_limit(logic [127:0] header, inout int lowest, inout int highest);
      int limit;
      if (header[1:0] != KIND_CONFIG || !header[18] || header[17:10] != REG_DEFICIT_LIMIT) return;
      limit = header[42:32];
      if (limit < COST_MAX) return;
      if (limit < lowest) lowest = limit;
      if (limit > highest) highest = limit;
    endfunction

    function void pending_limits(output int lowest, output int highest);
      lowest = model.deficit_limit;
      highest = model.deficit_limit;
      foreach (header_queue[i]) note_limit(header_queue[i].data, lowest, highest);
      if (vif.hdr_valid) note_limit(vif.hdr_data, lowest, highest);
    endfunction

    // Largest quantum that a write can carry and be taken. Limits are
    // written from 1,280 up, which keeps this at 257 or more, so that a
    // 16,383-byte pull needs at most four rounds.
    function int quantum_ceiling();
      int lowest;
      int highest;
      pending_limits(lowest, highest);
      return lowest - (COST_MAX - 1);
    endfunction

    // A write that the register rules refuse, whatever limit it meets, and
    // a read of the same register behind it. The model refuses it too, so
    // the response must carry the error bit and the old value. Half of them
    // carry noise above the field, which plays no part.
    task refused_write();
      int          lowest;
      int          highest;
      int          address;
      logic [31:0] value;
      logic [31:0] field;
      pending_limits(lowest, highest);
      value = $urandom;
      case ($urandom_range(5))
        0: begin
          address = REG_DEFICIT_LIMIT;
          value[10] = 1'b0;
          field = 32'h7FF;
        end
        1: begin
          address = REG_QUANTUM_DATA;
          value[10:0] = 0;
          field = 32'h7FF;
        end
        2: begin
          address = REG_QUANTUM_DATA;
          value[10:0] = $urandom_range(highest - (COST_MAX - 1) + 1, 2047);
          field = 32'h7FF;
        end
        3: begin
          address = REG_TICK_CREDIT;
          value[11:0] = 0;
          field = 32'hFFF;
        end
        4: begin
          address = REG_BURST_LIMIT;
          value[19:0] = 0;
          field = 32'hF_FFFF;
        end
        default: begin
          address = REG_CLASS_HALF + $urandom_range(7);
          value = $urandom_range(1) ? 0 : $urandom_range(257, 32'hFFFF_FFFF);
          field = 32'hFFFF_FFFF;
        end
      endcase
      if ($urandom_range(1)) value &= field;
      config_write(address, value);
      config_read(address);
    endtask

    task traffic_config(traffic_t traffic);
      int pick;
      pick = $urandom_range(99);
      if (pick < 50) config_read($urandom_range(8'h3F));
      else if (pick < 55) config_read($urandom_range(8'h40, 8'hFF));
      else if (pick < 70) config_write(REG_QUANTUM_INDEX, traffic_sources[$urandom_range(traffic_sources.size() - 1)]);
      else if (pick < 80) config_write(REG_QUANTUM_DATA, $urandom_range(64, quantum_ceiling()));
      else if (pick < 85) config_write(REG_DEFICIT_LIMIT, $urandom_range(1280, 2047));
      else if (pick < 90) config_write(REG_CONTROL, traffic.pacer_writes ? 2 | $urandom_range(1) : 2 * $urandom_range(1));
      else if (pick < 95 && traffic.pacer_writes) begin
        case ($urandom_range(2))
          0: config_write(REG_TICK_CREDIT, $urandom_range(64, 1024));
          1: config_write(REG_OVERHEAD, $urandom_range(0, 40));
          default: config_write(REG_BURST_LIMIT, $urandom_range(2048, 16384));
        endcase
      end
      else config_read(REG_QUANTUM_DATA);
      if (traffic.refused_writes && $urandom_range(5) == 0) refused_write();
    endtask

    task run_traffic(traffic_t traffic, int cycles);
      int total;
      int pick;
      int source;
      total = traffic.data_weight + traffic.pull_weight + traffic.trimmed_weight + traffic.config_weight;
      repeat (cycles) begin
        if (header_queue.size() < 2 && $urandom_range(999) < traffic.header_permille) begin
          pick = $urandom_range(total - 1);
          source = traffic_sources[$urandom_range(traffic_sources.size() - 1)];
          if ($urandom_range(999) < traffic.bad_source_permille) source = $urandom_range(NUM_SOURCES, 4095);
          if (pick < traffic.data_weight) send_data(source, traffic_length(traffic));
          else if (pick < traffic.data_weight + traffic.pull_weight) send_header(pull_header($urandom_range(7)));
          else if (pick < traffic.data_weight + traffic.pull_weight + traffic.trimmed_weight)
            send_trimmed(source, traffic_length(traffic));
          else traffic_config(traffic);
        end
        if (descriptor_queue.size() < 2 && $urandom_range(999) < traffic.descriptor_permille)
          send_descriptor(random_descriptor(), $urandom_range(7));
        @(negedge vif.clk);
      end
    endtask

    function void pick_sources(int count);
      int order[NUM_SOURCES];
      traffic_sources.delete();
      foreach (order[s]) order[s] = s;
      order.shuffle();
      for (int i = 0; i < count; i++) traffic_sources.push_back(order[i]);
    endfunction

    function traffic_t random_traffic(int flavour);
      traffic_t traffic;
      int counts[5] = '{1, 2, 9, 64, NUM_SOURCES};
      traffic.header_permille = $urandom_range(300, 1000);
      traffic.data_weight = $urandom_range(30, 60);
      traffic.pull_weight = $urandom_range(20, 40);
      traffic.trimmed_weight = $urandom_range(2, 15);
      traffic.config_weight = $urandom_range(2, 10);
      traffic.bad_source_permille = $urandom_range(0, 30);
      traffic.descriptor_permille = $urandom_range(200, 900);
      traffic.source_count = counts[$urandom_range(4)];
      traffic.length_max = (flavour == 2) ? 256 : ($urandom_range(1) ? 1518 : 16383);
      traffic.pacer_writes = flavour == 2;
      traffic.refused_writes = 1'b0;
      return traffic;
    endfunction

    task test_random();
      traffic_t traffic;
      int       flavour;
      flavour = (seed - 1) % 3;

      // flavour 0 pacing off with heavy stalls, 1 mixed, 2 pacing on with short frames
      if (flavour != 2) pacing_off();
      for (int phase = 0; phase < 4; phase++) begin
        traffic = random_traffic(flavour);
        traffic.refused_writes = 1'b1;
        if (flavour == 2) traffic.header_permille = $urandom_range(200, 500);
        pick_sources(traffic.source_count);
        for (int i = 0; i < 4; i++) set_quantum(traffic_sources[$urandom_range(traffic_sources.size() - 1)], $urandom_range(64, quantum_ceiling()));
        header_gap_permille = $urandom_range(0, 300);
        descriptor_gap_permille = $urandom_range(0, 300);
        token_stall_permille = (flavour == 0) ? $urandom_range(300, 700) : $urandom_range(0, 400);
        transmit_stall_permille = (flavour == 0) ? $urandom_range(300, 700) : $urandom_range(0, 400);
        $display("random phase %0d: %0d sources, header %0d/1000, weights %0d %0d %0d %0d, stalls %0d %0d, length up to %0d",
                 phase, traffic.source_count, traffic.header_permille, traffic.data_weight, traffic.pull_weight,
                 traffic.trimmed_weight, traffic.config_weight, token_stall_permille, transmit_stall_permille,
                 traffic.length_max);
        for (int burst = 0; burst < 4; burst++) begin
          run_traffic(traffic, 400);
          token_hold = $urandom_range(1);
          transmit_hold = $urandom_range(1);
          run_traffic(traffic, $urandom_range(50, 300));
          token_hold = 1'b0;
          transmit_hold = 1'b0;
        end
        if (phase % 2 == 1) check_status();
      end
      header_gap_permille = 0;
      descriptor_gap_permille = 0;
      check_status();
      check_static_registers();
      $display("random: %0d writes refused", model.refused_writes);
      if (model.refused_writes == 0) defer("random: no write was refused, the stimulus is wrong");
    endtask

    // ------------------------------------------------------------------
    // resets: each alone in mid-traffic, both together, token reset phases
    // ------------------------------------------------------------------

    traffic_t background;

    task background_traffic(int cycles);
      run_traffic(background, cycles);
    endtask

    // the first packets of many new sources straight after reset
    task new_sources_after_reset();
      pick_sources(200);
      foreach (traffic_sources[i]) send_data(traffic_sources[i], $urandom_range(1, 256));
      drain(40000);
      check_status();
    endtask

    task core_reset_mid_traffic();
      real offset;
      int  stop;
      stop = $urandom_range(100, 600);
      fork
        background_traffic(stop + 40);
        begin
          wait_cycles(stop);
          offset = $urandom_range(0, 999) * clk_period_ns / 1000.0;
          #(offset);
          vif.rst_n = 1'b0;
          $display("reset: rst_n low alone at cycle %0d", cycle);
          #(CORE_RESET_CYCLES * clk_period_ns);
          vif.rst_n = 1'b1;
        end
      join
      resume_after_core_reset();
      new_sources_after_reset();
    endtask

    // queued stimulus dropped, then the block back from the reset
    task resume_after_core_reset();
      header_queue.delete();
      descriptor_queue.delete();
      token_hold = 1'b0;
      transmit_hold = 1'b0;
      wait_ready_after_reset(1'b1);
      drain();
      check_static_registers();
    endtask

    // A core reset that falls between two edges while both east outputs are
    // valid, held with their ready low or moving one a cycle. The reset
    // synchronizer asserts at once, so the first edge after the fall must
    // already find all four outputs low.
    task core_reset_east_valid(bit held);
      real   offset;
      string state;
      pacing_off();
      token_hold = 1'b1;
      transmit_hold = 1'b1;
      for (int k = 0; k < 40; k++) send_descriptor(random_descriptor(), 3);
      wait_sent();
      for (int k = 0; k < 40; k++) begin
        send_header(pull_header(3));
        send_data(60, 64);
        send_data(61, 64);
      end
      wait_sent();
      wait_cycles(20);
      if (!held) begin
        token_hold = 1'b0;
        transmit_hold = 1'b0;
        wait_cycles(10);
      end
      if (!(tok_valid && txd_valid && hdr_ready && desc_ready))
        fail($sformatf("core reset with the east outputs valid: tok_valid %0d txd_valid %0d hdr_ready %0d desc_ready %0d before it, the stimulus is wrong",
                       tok_valid, txd_valid, hdr_ready, desc_ready));
      if (!held && !(token_taken == cycle && transmit_taken == cycle))
        fail("core reset with both east streams moving: no token or transmit descriptor taken at the last edge, the stimulus is wrong");

      offset = $urandom_range(0, 400) * clk_period_ns / 1000.0;
      #(offset);
      vif.rst_n = 1'b0;
      if (held) state = "held";
      else state = "moving";
      $display("reset: rst_n low %0.3f ns before the edge of cycle %0d, east outputs %s", clk_period_ns / 2.0 - offset, cycle + 1, state);
      #(CORE_RESET_CYCLES * clk_period_ns);
      vif.rst_n = 1'b1;
      resume_after_core_reset();
    endtask

    // Token reset alone with a paced backlog. The bucket bound in the model
    // gains nothing while vif.token_rst_n is low, so any tick that the core
    // counts in that time, or phantom ticks after it, show up as a paced
    // token that leaves with the bucket empty.
    task token_reset_mid_traffic(real offset, int low_cycles);
      longint expected;
      wait_sent();
      @(posedge vif.token_clk);
      #(offset);
      vif.token_rst_n = 1'b0;
      #(low_cycles * token_period_ns);
      vif.token_rst_n = 1'b1;
      config_read(REG_ID);
      @(negedge vif.clk);
      expected = cycle + 1;
      @(negedge vif.clk);
      if (header_taken_cycle != expected)
        fail($sformatf("configuration read presented in the first cycle after token_rst_n rose was taken at cycle %0d, not %0d",
                       header_taken_cycle, expected));
    endtask

    task paced_backlog(int sources, int depth);
      for (int k = 0; k < depth; k++)
        for (int s = 0; s < sources; s++) send_data(40 + s, 64);
    endtask

    task test_reset();
      real    offset;
      longint tokens_before;
      longint bound_before;
      longint tokens_allowed;
      longint tokens_spent;
      int     charge;
      bit     core_first;

      background.header_permille = 700;
      background.data_weight = 50;
      background.pull_weight = 30;
      background.trimmed_weight = 10;
      background.config_weight = 5;
      background.bad_source_permille = 10;
      background.descriptor_permille = 500;
      background.source_count = 32;
      background.length_max = 512;
      background.pacer_writes = 1'b0;
      pick_sources(32);

      // core reset alone, pacing on and then off
      for (int i = 0; i < 3; i++) begin
        if (i == 2) pacing_off();
        token_stall_permille = 200;
        transmit_stall_permille = 200;
        core_reset_mid_traffic();
        pick_sources(32);
      end
      token_stall_permille = 0;
      transmit_stall_permille = 0;

      // core reset with a token and a transmit descriptor held, and with both streams moving
      core_reset_east_valid(1'b1);
      core_reset_east_valid(1'b0);

      // token reset alone at its minimum length, across the phases of a tick
      paced_backlog(6, 40);
      wait_cycles(200);
      for (int phase = 0; phase < 10; phase++) begin
        token_reset_mid_traffic(phase * token_period_ns / 10.0, TOKEN_RESET_CYCLES);
        wait_cycles($urandom_range(5, 40));
        if (model.pending_pulls() < 60) paced_backlog(6, 20);
      end

      // a long token reset: the paced stream must stop once the bucket is spent
      // The bucket keeps what it held when the reset fell, and the backlog need not have spent
      // it. So the tokens may spend what the bound covers 40 cycles in, plus two, and the last
      // 100 cycles may carry only the two that follow a positive reading.
      paced_backlog(6, 30);
      wait_cycles(100);
      vif.token_rst_n = 1'b0;
      wait_cycles(40);
      tokens_before = model.pull_tokens;
      bound_before = model.bucket_bound + 2 * model.tick_credit;
      charge = 64 + model.overhead;
      tokens_allowed = 2;
      if (bound_before > 0) tokens_allowed += (bound_before + charge - 1) / charge;
      wait_cycles(300);
      tokens_spent = model.pull_tokens;
      wait_cycles(100);
      $display("reset: %0d paced tokens in a token reset of 400 cycles, %0d in its last 100, %0d allowed by a bound of %0d bytes",
               model.pull_tokens - tokens_before, model.pull_tokens - tokens_spent, tokens_allowed, bound_before);
      if (model.pull_tokens - tokens_before > tokens_allowed)
        fail($sformatf("%0d paced tokens left during a token reset of 400 cycles, with the bucket at most %0d bytes at its start (%0d allowed)",
                       model.pull_tokens - tokens_before, bound_before, tokens_allowed));
      if (model.pull_tokens - tokens_spent > 2)
        fail($sformatf("%0d paced tokens left in the last 100 cycles of a token reset of 400 cycles", model.pull_tokens - tokens_spent));
      if (hdr_ready !== 1'b1) fail("hdr_ready low during a token reset with room in the pull queue");
      vif.token_rst_n = 1'b1;
      tokens_before = model.pull_tokens;
      wait_cycles(300);
      if (model.pull_tokens == tokens_before) fail("paced tokens did not resume after the token reset");
      drain();
      check_status();

      // both together, in random order, from a random state
      for (int i = 0; i < 4; i++) begin
        background = random_traffic(1);
        pick_sources(background.source_count);
        token_stall_permille = $urandom_range(0, 500);
        transmit_stall_permille = $urandom_range(0, 500);
        run_traffic(background, $urandom_range(100, 1200));
        core_first = $urandom_range(1);
        offset = $urandom_range(0, 4000) / 1000.0;
        $display("reset: both resets at cycle %0d, %s first, %0.3f ns apart", cycle, core_first ? "rst_n" : "token_rst_n", offset);
        fork
          begin
            if (!core_first) #(offset);
            vif.rst_n = 1'b0;
            #(CORE_RESET_CYCLES * clk_period_ns);
            vif.rst_n = 1'b1;
          end
          begin
            if (core_first) #(offset);
            vif.token_rst_n = 1'b0;
            #(TOKEN_RESET_CYCLES * token_period_ns);
            vif.token_rst_n = 1'b1;
          end
        join
        header_queue.delete();
        descriptor_queue.delete();
        token_stall_permille = 0;
        transmit_stall_permille = 0;
        wait_ready_after_reset(1'b1);
        drain();
        check_static_registers();
        new_sources_after_reset();
      end

      // the bucket starts empty after both resets
      paced_backlog(4, 30);
      drain();
      check_status();
    endtask

    // ------------------------------------------------------------------
    // error injection in every memory kind
    // ------------------------------------------------------------------

    // Hold a backlog behind a stopped token port, arm a flip on the next read
    // of one macro, and let the backlog go. Retries with a new backlog cover
    // a bank that the first backlog did not touch.
    task inject(string target, logic [63:0] mask, int sources[$], bit repull_list, output bit applied);
      int previous;
      int waited;
      applied = 1'b0;
      for (int attempt = 0; attempt < 3 && !applied; attempt++) begin
        token_hold = 1'b1;
        for (int k = 0; k < 24; k++)
          foreach (sources[i]) begin
            if (repull_list) send_trimmed(sources[i], $urandom_range(64, 1518));
            else send_data(sources[i], $urandom_range(64, 1518));
          end
        wait_sent();
        wait_cycles(60);
        previous = psch_fault_pkg::flips_done;
        arm_flip(target, mask);
        token_hold = 1'b0;
        waited = 0;
        while (psch_fault_pkg::flips_done == previous && waited < 2000 && model.pending_pulls() + model.repulls.size() > 0) begin
          @(negedge vif.clk);
          waited++;
        end
        applied = psch_fault_pkg::flips_done != previous;
        if (!applied) begin
          psch_fault_pkg::flip_next_read = 1'b0;
          drain();
        end
      end
      if (!applied) fail($sformatf("no read of %s came while three backlogs drained", target));
    endtask

    // an error counter after one flip: unchanged when the value went unused, else one up
    function int counter_value(int address);
      if (address >= REG_UNCORRECTABLE) return model.uncorrectable[address - REG_UNCORRECTABLE];
      return model.corrected[address - REG_CORRECTED];
    endfunction

    task count_after_flip(int address, output bit moved);
      logic [63:0] response;
      int          expected;
      expected = counter_value(address);
      config_access(address, 1'b0, 0, response);
      if (response[63:32] == expected + 1) begin
        moved = 1'b1;
        if (address >= REG_UNCORRECTABLE) model.uncorrectable[address - REG_UNCORRECTABLE]++;
        else model.corrected[address - REG_CORRECTED]++;
      end
      else if (response[63:32] == expected) moved = 1'b0;
      else fail($sformatf("counter at address %h is %0d after one flip, expected %0d or %0d",
                          address, response[63:32], expected, expected + 1));
    endtask

    // after a double error in a list: its token, then the loss of its entries
    task settle_lost_list(int known_source);
      int waited;
      int source;
      int lost;
      waited = 0;
      while (model.errors_expected.size() > 0) begin
        @(negedge vif.clk);
        waited++;
        if (waited > 5000) fail("error token for a double error never came");
      end
      source = (known_source >= 0) ? known_source : model.error_sources[$];
      if ((model.error_memories[$] == MEMORY_HEAD || model.error_memories[$] == MEMORY_TAIL)
          && model.error_addresses[$] != source / 4)
        fail($sformatf("error token of memory %0d names word %0d for source %0d", model.error_memories[$],
                       model.error_addresses[$], source));
      wait_cycles(200);
      lost = model.drop_source(source);
      $display("errors: list of source %0d dropped with %0d entries", source, lost);
      if (lost == 0) fail($sformatf("double error in the list of source %0d lost no entry", source));
    endtask

    task liveness(int sources[$]);
      foreach (sources[i]) begin
        send_data(sources[i], 64);
        send_data(sources[i], 1500);
      end
      send_trimmed(7, 100);
      drain();
    endtask

    // A single error in each bit of one DEF0 field, read by the first grant
    // after a hold. Sources 324 and 360 share that field in two words and
    // take turns while both are backlogged, so a deficit bit that is not
    // corrected lets one of them send several pull tokens in a row.
    task deficit_bit_sweep();
      int          pair[$];
      logic [63:0] mask;
      int          previous;
      int          waited;
      bit          used;

      pair = '{324, 360};
      foreach (pair[i]) begin
        set_quantum(pair[i], 1);
        backlog_lengths[pair[i]] = 16;
      end
      drain();

      for (int position = 0; position < 16; position++) begin
        used = 1'b0;
        for (int attempt = 0; attempt < 3 && !used; attempt++) begin
          backlog_sources = pair;
          backlog_depth = 30;
          backlog_repulls = 0;
          backlog_on = 1'b1;
          fork
            backlog_feed();
          join_none
          wait_cycles(100);
          turn_sources = '{pair[0], pair[1]};
          turn_last = -1;
          turn_run = 0;
          turn_counts = '{0, 0};
          turns_on = 1'b1;
          token_hold = 1'b1;
          wait_cycles(60);

          mask = '0;
          mask[16 * (pair[0] % 4) + position] = 1'b1;
          previous = psch_fault_pkg::flips_done;
          arm_flip("u_def0.", mask);
          token_hold = 1'b0;
          waited = 0;
          while (psch_fault_pkg::flips_done == previous && waited < 500) begin
            @(negedge vif.clk);
            waited++;
          end
          if (psch_fault_pkg::flips_done == previous) fail("no DEF0 read after a hold of two backlogged sources");
          wait_cycles(200);
          turns_on = 1'b0;
          backlog_on = 1'b0;
          drain();
          count_after_flip(REG_CORRECTED + MEMORY_DEF0, used);
          if (!used) $display("errors: DEF0 bit %0d flip was replaced by a buffered write, attempt %0d", position, attempt);
        end
        if (!used) fail($sformatf("three single errors in DEF0 bit %0d were never counted", position));
      end
      $display("errors: %0d pull tokens of two sources with quantum 1, at most %0d of one source in a row and %0d apart",
               turn_tokens, turn_longest, turn_widest);

      foreach (pair[i]) begin
        set_quantum(pair[i], DEFAULT_QUANTUM);
        backlog_lengths[pair[i]] = 64;
      end
      check_status();
    endtask

    task test_errors();
      int             sources[$];
      int             source;
      int             field;
      bit             applied;
      bit             double_error;
      string          names[4];
      longint         error_tokens_before;
      longint         flips_before;
      int             lost;
      int             live[$];
      logic [63:0]    response;

      pacing_off();

      // pull queue banks, single then double
      for (int bank = 0; bank < 4; bank++) begin
        for (int kind = 0; kind < 2; kind++) begin
          double_error = kind == 1;
          sources = '{8 + bank * 16, 9 + bank * 16, 10 + bank * 16, 11 + bank * 16};
          if (double_error) model.errors_expected.push_back('{MEMORY_PQ, -1, -1});
          inject($sformatf("u_pq%0d.", bank), flip_mask(64, 0, double_error), sources, 1'b0, applied);
          if (double_error) begin
            model.uncorrectable[MEMORY_PQ]++;
            settle_lost_list(-1);
          end
          else model.corrected[MEMORY_PQ]++;
          check_status();
          liveness(sources);
        end
      end

      // HEAD, TAIL and the deficit tables, one field of a word each. A read
      // whose value is replaced by a buffered write is neither used nor
      // counted, so each case is tried until its flip lands on a used read.
      names = '{"u_head.", "u_tail.", "u_def0.", "u_def1."};
      for (int memory = MEMORY_HEAD; memory <= MEMORY_DEF1; memory++) begin
        for (int kind = 0; kind < 2; kind++) begin
          bit used;
          double_error = kind == 1;
          source = 100 + memory * 37 + kind * 5;
          field = source % 4;
          used = 1'b0;
          for (int attempt = 0; attempt < 3 && !used; attempt++) begin
            if (double_error && (memory == MEMORY_HEAD || memory == MEMORY_TAIL))
              model.errors_expected.push_back('{memory, -1, -1});
            if (memory == MEMORY_TAIL) begin
              // TAIL is read by an enqueue to an active list, after an
              // enqueue to another word has pushed this list's last write
              token_hold = 1'b1;
              for (int k = 0; k < 40; k++) send_data(source, 200);
              send_data(source + 36, 200);
              wait_sent();
              wait_cycles(60);
              arm_flip(names[memory - 1], flip_mask(16, 16 * field, double_error));
              send_data(source, 300);
              wait_sent();
              wait_cycles(10);
              if (psch_fault_pkg::flip_next_read) fail("a data header for an active source did not read TAIL");
              token_hold = 1'b0;
            end
            else begin
              // two backlogged sources in one field of different words, so
              // the first grant after the hold reads the one whose last
              // HEAD and DEF0 writes have left the write buffers
              sources = '{source, source + 36};
              inject(names[memory - 1], flip_mask(16, 16 * field, double_error), sources, 1'b0, applied);
            end
            wait_cycles(300);
            count_after_flip(double_error ? REG_UNCORRECTABLE + memory : REG_CORRECTED + memory, used);
            if (used && double_error && (memory == MEMORY_HEAD || memory == MEMORY_TAIL)) settle_lost_list(-1);
            if (!used) begin
              model.errors_expected.delete();
              $display("errors: %s flip was replaced by a buffered write, attempt %0d", names[memory - 1], attempt);
            end
            check_status();
          end
          if (!used) fail($sformatf("three %s errors in %s were never counted", double_error ? "double" : "single", names[memory - 1]));
          live = '{source, source + 36, source + 1};
          liveness(live);
        end
      end

      deficit_bit_sweep();

      // transmit banks: a corrected descriptor, then a poisoned one
      for (int bank = 0; bank < 2; bank++) begin
        for (int kind = 0; kind < 2; kind++) begin
          int class_id;
          double_error = kind == 1;
          class_id = 2 + bank;
          for (int i = 0; i < 40; i++) send_descriptor(random_descriptor(), class_id);
          wait_sent();
          wait_cycles(40);
          flips_before = psch_fault_pkg::flips_done;
          arm_flip($sformatf("u_txq%0d.", bank), flip_mask(64, 0, double_error));
          if (double_error) model.poison_expected[class_id] = 1;
          for (int i = 0; i < 40; i++) send_header(pull_header(class_id));
          drain();
          if (psch_fault_pkg::flips_done == flips_before)
            fail($sformatf("forty releases of class %0d never read u_txq%0d", class_id, bank));
          if (double_error) model.uncorrectable[MEMORY_TXQ]++;
          else model.corrected[MEMORY_TXQ]++;
          check_status();
        end
      end

      // a double error in the repull list
      model.errors_expected.push_back('{MEMORY_PQ, -1, REPULL_SOURCE});
      live = '{3, 77, 300};
      inject("u_pq1.", flip_mask(64, 0, 1'b1), live, 1'b1, applied);
      model.uncorrectable[MEMORY_PQ]++;
      settle_lost_list(REPULL_SOURCE);
      check_status();
      liveness(live);

      // error tokens disabled: the counter counts, no token is sent, and
      // the list that read the error is the one left holding pulls
      config_write(REG_CONTROL, 0);
      drain();
      source = 222;
      begin
        bit used;
        used = 1'b0;
        for (int attempt = 0; attempt < 3 && !used; attempt++) begin
          live = '{source, source + 36};
          inject("u_head.", flip_mask(16, 16 * (source % 4), 1'b1), live, 1'b0, applied);
          wait_cycles(400);
          count_after_flip(REG_UNCORRECTABLE + MEMORY_HEAD, used);
          if (used) begin
            if ((model.pulls[source].size() > 0) == (model.pulls[source + 36].size() > 0))
              fail($sformatf("double error in HEAD with error tokens off left %0d and %0d pulls in its two lists",
                             model.pulls[source].size(), model.pulls[source + 36].size()));
            lost = model.drop_source(model.pulls[source].size() > 0 ? source : source + 36);
            $display("errors: with error tokens off a list was dropped with %0d entries", lost);
          end
          check_status();
        end
        if (!used) fail("three double errors in HEAD with error tokens off were never counted");
      end
      config_write(REG_CONTROL, 2);
      drain();

      // Eight double errors in TAIL with the token port stopped. Error
      // tokens that find no room are dropped and counted, so the tokens
      // seen and LOST_ERRORS together must make up every counted error.
      begin
        int          errors_before;
        int          counted;
        logic [63:0] response;
        config_access(REG_UNCORRECTABLE + MEMORY_TAIL, 1'b0, 0, response);
        errors_before = response[63:32];
        error_tokens_before = model.error_tokens;
        token_hold = 1'b1;
        for (int k = 0; k < 8; k++) for (int i = 0; i < 20; i++) send_data(301 + 8 * k, 100);
        wait_sent();
        wait_cycles(40);
        for (int k = 0; k < 8; k++) begin
          model.errors_expected.push_back('{MEMORY_TAIL, -1, -1});
          send_data(305 + 8 * k, 100);
          wait_sent();
          wait_cycles(10);
          arm_flip("u_tail.", flip_mask(16, 16, 1'b1));
          send_data(301 + 8 * k, 100);
          wait_sent();
          wait_cycles(10);
          if (psch_fault_pkg::flip_next_read) fail("a data header for an active source did not read TAIL");
        end
        wait_cycles(100);
        token_hold = 1'b0;
        wait_cycles(600);
        model.errors_expected.delete();
        config_access(REG_UNCORRECTABLE + MEMORY_TAIL, 1'b0, 0, response);
        counted = int'(response[63:32]) - errors_before;
        $display("errors: %0d of 8 TAIL double errors counted, %0d error tokens seen", counted,
                 model.error_tokens - error_tokens_before);
        if (counted < 1 || counted > 8) fail($sformatf("%0d TAIL double errors counted for 8 flips", counted));
        if (model.error_tokens - error_tokens_before > counted)
          fail($sformatf("%0d error tokens for %0d counted errors", model.error_tokens - error_tokens_before, counted));
        if (model.error_tokens - error_tokens_before == counted)
          $display("errors: no error token was dropped, so LOST_ERRORS is not reached");
        model.uncorrectable[MEMORY_TAIL] += counted;
        model.lost_errors += counted - int'(model.error_tokens - error_tokens_before);
        for (int k = 0; k < 8; k++) void'(model.drop_source(301 + 8 * k));
        check_status();
      end

      // still live: full traffic after all of it
      background = random_traffic(0);
      pick_sources(64);
      run_traffic(background, 1500);
      check_status();
      check_static_registers();
      config_access(REG_ID, 1'b0, 0, response);

      slots_after_reset();
      slots_across_zero_state();
    endtask

    // After a core reset, new lists one at a time, each of one 1,024-byte
    // pull on a source with a quantum of 1, so its 64 visits send nothing and
    // keep reading the list's first entry. Nothing is freed in the phase and
    // every enqueue takes one slot from each of two banks, so a bank hands out
    // its words in increasing order. Slot A of each list is
    // the next word of bank r and B the next of bank r + 1, with r from the
    // slot sequence. We plant a double error in the predicted A between the
    // write and the pull's departure, and the token must name that slot. The
    // first 13 start banks span 24 shifts of the sequence, so every bit of its
    // reset value and every tap moves one.
    function int handed_word(int handed);
      return handed;
    endfunction

    task slots_after_reset();
      int          sources[$];
      int          handed[PQ_BANKS];
      int          bank;
      int          slot;
      int          waited;
      int          slowest;
      int          flips_before;
      longint      pulls_before;
      logic [15:0] state;
      string       banks;
      string       slots;
      string       where;

      drain();
      vif.rst_n = 1'b0;
      wait_cycles(CORE_RESET_CYCLES);
      vif.rst_n = 1'b1;
      wait_ready_after_reset(1'b0);
      for (int k = 0; k < SLOT_LISTS; k++) sources.push_back(57 + 15 * k);
      foreach (sources[k]) set_quantum(sources[k], 1);
      drain();

      plan_enqueues();
      state = slot_sequence;
      banks = "";
      foreach (sources[k]) begin
        banks = {banks, $sformatf(" %0d", state[1:0])};
        state = sequence_step(sequence_step(state));
      end
      $display("errors: start banks of %0d lists after a core reset:%s", sources.size(), banks);

      foreach (handed[b]) handed[b] = 0;
      slots = "";
      pulls_before = model.pull_tokens;
      slowest = 0;
      foreach (sources[k]) begin
        bank = slot_sequence[1:0];
        slot = bank * PQ_BANK_WORDS + handed_word(handed[bank]);
        handed[bank]++;
        handed[(bank + 1) % PQ_BANKS]++;
        where = $sformatf("list %0d after a core reset (source %0d, start bank %0d, slot A %0d in PQ%0d word %0d)",
                          k, sources[k], bank, slot, bank, slot % PQ_BANK_WORDS);

        model.errors_expected.push_back('{MEMORY_PQ, slot, sources[k]});
        send_planned(sources[k], 1024);
        wait_sent();
        if (enqueues != planned_enqueues)
          fail($sformatf("%0d enqueues since the core reset, %0d planned, the stimulus is wrong", enqueues, planned_enqueues));
        wait_cycles(30);
        flips_before = psch_fault_pkg::flips_done;
        plant_flip($sformatf("u_pq%0d.", bank), slot % PQ_BANK_WORDS, flip_mask(64, 0, 1'b1));

        waited = 0;
        while (model.errors_expected.size() > 0) begin
          @(negedge vif.clk);
          waited++;
          if (model.pull_tokens != pulls_before)
            fail($sformatf("%s: a pull token of source %0d left %0d cycles after a double error was planted in slot A, so the list's entry was not there",
                           where, pull_token_source, waited));
          if (waited > 2000)
            fail($sformatf("%s: no error token %0d cycles after a double error was planted in slot A", where, waited));
        end
        if (psch_fault_pkg::flips_done == flips_before) fail($sformatf("%s: the double error was never planted", where));
        if (waited > slowest) slowest = waited;
        slots = {slots, $sformatf(" %0d", slot)};
      end
      $display("errors: %0d lists after a core reset read slot A with a double error (slots%s), error tokens at most %0d cycles after the flip",
               sources.size(), slots, slowest);

      lists_dropped(sources, pulls_before, "after a core reset");
    endtask

    // The slot sequence only reaches its zero state after 31,795 enqueues, so
    // one-pull lists on a few sources bring the count close to it first. Once
    // they have drained, every bank holds two prefetched slots, and slot A of
    // a new list lies in start bank r whatever its word. Each followed list
    // has one 1,024-byte pull at a quantum of 1, as in slots_after_reset, and
    // a flip armed on the next read of any PQ bank shows in the error token
    // which slot the list took. Grants that send nothing squash the younger
    // grants of their source, and a squashed read is neither used nor
    // counted, so the flip is armed again until a token comes.
    task slots_across_zero_state();
      int          sources[$];
      int          bank;
      int          slot;
      int          waited;
      int          flipped_reads;
      int          most_reads;
      longint      count;
      longint      flips_seen;
      longint      flipped_cycle;
      longint      pulls_before;
      string       where;
      string       slots;

      pacing_off();

      // one-pull lists up to the first followed enqueue
      count = ZERO_STATE_ENQUEUES - enqueues;
      for (longint n = 0; n < count; n++) send_data(int'(n % BULK_SOURCES), 64);
      wait_sent(4 * count);
      drain();
      if (enqueues != ZERO_STATE_ENQUEUES)
        fail($sformatf("%0d enqueues since the core reset, %0d planned, the stimulus is wrong", enqueues, ZERO_STATE_ENQUEUES));
      $display("errors: %0d enqueues since the core reset, %0d cycles of it", enqueues, cycle - release_cycle);

      // sources that no header has reached since the core reset, so each deficit is still 0
      for (int k = 0; k < ZERO_STATE_LISTS; k++) sources.push_back(NUM_SOURCES - ZERO_STATE_LISTS + k);
      foreach (sources[k]) set_quantum(sources[k], 1);
      drain();

      plan_enqueues();
      pulls_before = model.pull_tokens;
      most_reads = 0;
      slots = "";
      foreach (sources[k]) begin
        bank = slot_sequence[1:0];
        where = $sformatf("list %0d across the zero state (enqueue %0d after the core reset, source %0d, start bank %0d)",
                          k, planned_enqueues + 1, sources[k], bank);

        model.errors_expected.push_back('{MEMORY_PQ, -1, sources[k]});
        send_planned(sources[k], 1024);
        wait_sent();
        if (enqueues != planned_enqueues)
          fail($sformatf("%0d enqueues since the core reset, %0d planned, the stimulus is wrong", enqueues, planned_enqueues));
        wait_cycles(30);

        // arm again 12 cycles after a flipped read that brought no token
        waited = 0;
        flipped_reads = 0;
        flips_seen = psch_fault_pkg::flips_done;
        flipped_cycle = -100;
        while (model.errors_expected.size() > 0) begin
          if (!psch_fault_pkg::flip_next_read && cycle - flipped_cycle > 12) begin
            arm_flip(".u_pq", flip_mask(64, 0, 1'b1));
          end
          @(negedge vif.clk);
          waited++;
          if (psch_fault_pkg::flips_done != flips_seen) begin
            flips_seen = psch_fault_pkg::flips_done;
            flipped_cycle = cycle;
            flipped_reads++;
          end
          if (model.pull_tokens != pulls_before)
            fail($sformatf("%s: a pull token of source %0d left after %0d flipped PQ reads and no error token",
                           where, pull_token_source, flipped_reads));
          if (waited > 2000) fail($sformatf("%s: no error token %0d cycles after the first flip was armed", where, waited));
        end
        psch_fault_pkg::flip_next_read = 1'b0;
        if (flipped_reads > most_reads) most_reads = flipped_reads;

        slot = model.error_addresses[$];
        if (slot / PQ_BANK_WORDS != bank)
          fail($sformatf("%s: the error token names slot %0d in PQ%0d, expected slot A in PQ%0d", where, slot, slot / PQ_BANK_WORDS, bank));
        slots = {slots, $sformatf(" %0d", slot)};
      end
      $display("errors: slots A of %0d lists across the zero state:%s, at most %0d flipped reads for one list",
               sources.size(), slots, most_reads);

      lists_dropped(sources, pulls_before, "across the zero state");
    endtask

    // every followed list dropped with its one pull
    task lists_dropped(int sources[$], longint pulls_before, string phase);
      int lost;

      wait_cycles(200);
      if (model.pull_tokens != pulls_before)
        fail($sformatf("a pull token of source %0d left after its list was dropped on a double error", pull_token_source));
      foreach (sources[k]) begin
        lost = model.drop_source(sources[k]);
        if (lost != 1) fail($sformatf("list %0d %s (source %0d) dropped with %0d entries, expected 1", k, phase, sources[k], lost));
        set_quantum(sources[k], DEFAULT_QUANTUM);
      end
      model.uncorrectable[MEMORY_PQ] += sources.size();
      check_status();
      liveness(sources);
    endtask

    // ------------------------------------------------------------------
    // token rate with one, two and many sources
    // ------------------------------------------------------------------

    int  backlog_sources[$];
    int  backlog_depth = 40;
    int  backlog_repulls = 0;
    bit  backlog_on = 1'b0;
    int  backlog_lengths[NUM_SOURCES];

    task backlog_feed();
      int turn;
      turn = 0;
      while (backlog_on) begin
        if (header_queue.size() < 2) begin
          if (backlog_repulls > 0 && model.repulls.size() < backlog_repulls && turn % 2 == 0)
            send_trimmed($urandom_range(NUM_SOURCES - 1), 64);
          else
            foreach (backlog_sources[i]) begin
              int source;
              source = backlog_sources[(turn + i) % backlog_sources.size()];
              if (model.pulls[source].size() < backlog_depth && header_queue.size() < 2)
                send_data(source, backlog_lengths[source]);
            end
          turn++;
        end
        @(negedge vif.clk);
      end
    endtask

    task measure_rate(string name, int sources[$], int repulls, output int rate);
      longint previous;
      longint start;
      backlog_sources = sources;
      backlog_repulls = repulls;
      foreach (sources[i]) backlog_lengths[sources[i]] = 64;
      token_hold = 1'b1;
      backlog_on = 1'b1;
      fork
        backlog_feed();
      join_none
      wait_cycles(sources.size() > 8 ? 900 : 300);
      token_hold = 1'b0;
      wait_cycles(200);
      previous = model.pull_tokens + model.repull_tokens;
      start = cycle;
      wait_cycles(1000);
      rate = int'((model.pull_tokens + model.repull_tokens - previous) * 1000 / (cycle - start));
      backlog_on = 1'b0;
      if (backlog_depth < 8) $display("rates: %s got %0d tokens per 1000 cycles", name, rate);
      else $display("FIGURE %s_rate_permille %0d", name, rate);
      drain();
    endtask

    // Sources 10 and 201 at the reset quantum, each served once so that both
    // start a round with their quantum, then 400 data headers of 64 bytes for
    // each, one a cycle in turn. Each round of the two carries 128 tokens.
    // Both lists hold pulls from their first enqueue until after the last
    // header, so every cycle must carry a token. The span opens once each
    // source has sent a token. The second source's first header is taken a
    // cycle after the first's and passes I0 to E2, G0 to G4 and the output
    // register in as many cycles, so before its first token only one list
    // can be granted. The span closes when the last header is taken.
    task round_change_pair();
      int     pair[2];
      longint sent_before[2];
      longint headers_end;
      longint start;
      longint tokens_before;
      longint empty;
      longint first_empty;
      int     run;
      int     longest;
      int     rate;

      pair = '{10, 201};
      foreach (pair[i]) send_data(pair[i], 64);
      drain();

      foreach (pair[i]) sent_before[i] = model.pulls_by_source[pair[i]];
      headers_end = header_count + 800;
      for (int k = 0; k < 400; k++) foreach (pair[i]) send_data(pair[i], 64);
      while (model.pulls_by_source[pair[0]] == sent_before[0] || model.pulls_by_source[pair[1]] == sent_before[1]) begin
        @(negedge vif.clk);
        if (header_count > headers_end - 700) fail("round change: no pull token of one of the two sources after 100 headers");
      end

      start = cycle;
      tokens_before = token_count;
      empty = 0;
      first_empty = -1;
      run = 0;
      longest = 0;
      while (header_count < headers_end) begin
        @(negedge vif.clk);
        if (token_taken == cycle) run = 0;
        else begin
          empty++;
          if (first_empty < 0) first_empty = cycle;
          run++;
          if (run > longest) longest = run;
        end
      end
      rate = int'((token_count - tokens_before) * 1000 / (cycle - start));
      $display("round change: sources %0d and %0d sent %0d tokens in the %0d cycles from cycle %0d, %0d cycles without one, longest gap %0d",
               pair[0], pair[1], token_count - tokens_before, cycle - start, start + 1, empty, longest);
      $display("FIGURE two_source_round_rate_permille %0d", rate);
      $display("FIGURE round_change_gap_cycles %0d", longest);
      if (empty > 0)
        defer($sformatf("two sources with pulls queued: %0d of %0d cycles carried no token, the first at cycle %0d, the longest gap %0d cycles",
                        empty, cycle - start, first_empty, longest));
      drain();
    endtask

    task test_rates();
      int rate;
      int one[$];
      int two[$];
      int many[$];
      pacing_off();
      round_change_pair();

      one = '{5};
      two = '{6, 300};
      measure_rate("one_source", one, 0, rate);
      if (rate > 501) defer($sformatf("one source got %0d tokens per 1000 cycles, above one every second cycle", rate));

      measure_rate("two_source", two, 0, rate);
      if (rate < 950) defer($sformatf("two sources got %0d tokens per 1000 cycles, below 950", rate));

      for (int s = 0; s < 64; s++) many.push_back(s * 8 + 1);
      measure_rate("many_source", many, 0, rate);
      if (rate < 950) defer($sformatf("64 sources got %0d tokens per 1000 cycles, below 950", rate));

      // grants of one source three and four cycles apart, with lists that
      // empty and refill all the time
      many = '{40, 41, 42};
      measure_rate("three_source", many, 0, rate);
      many = '{40, 41, 42, 43};
      backlog_depth = 2;
      measure_rate("four_short_source", many, 0, rate);
      backlog_depth = 40;

      one = '{9};
      measure_rate("repull_one_source", one, 40, rate);
      if (rate < 950) defer($sformatf("the repull list and one source got %0d tokens per 1000 cycles, below 950", rate));

      check_status();
    endtask

    // ------------------------------------------------------------------
    // sustained: busy lists and a data header every cycle
    // ------------------------------------------------------------------

    bit sustained_on = 1'b0;
    int bank_order[$];
    int short_list_headers = 0;
    int order_sources[$];

    // Random sources, so that lists empty now and then and rounds end.
    task sustained_feed();
      while (sustained_on) begin
        while (header_queue.size() < 4) begin
          if ($urandom_range(99) < 2) send_trimmed(workload_source(), 64);
          else send_data(workload_source(), 64);
        end
        while (descriptor_queue.size() < 4) send_descriptor(random_descriptor(), balanced_class());
        @(negedge vif.clk);
      end
    endtask

    // Data headers come round robin over the sources in a fixed order of 128,
    // with sources 16j to 16j + 15 (in index order) on the places j modulo 4.
    // Were the slots handed out over the banks in turn, each list would keep
    // its pulls in one bank and the grants, which visit the sources in index
    // order, would read one bank for 16 grants in a row. The list engine
    // starts each enqueue at a bank from its LFSR, so here the order only
    // keeps every list busy.
    function void arrange_bank_order();
      int sorted[$];
      int block;
      sorted = workload_sources;
      sorted.sort();
      bank_order.delete();
      for (int place = 0; place < STREAM_SOURCES; place++) begin
        block = place % 4 + 4 * (place / 4 / BANK_RUN);
        bank_order.push_back(sorted[block * BANK_RUN + place / 4 % BANK_RUN]);
      end
    endfunction

    // Every header goes to a list that holds pulls, so no HEAD write of a
    // new list joins the commits. A trimmed header goes in ahead of the
    // next data header.
    task bank_feed();
      int place;
      int source;
      place = 0;
      while (sustained_on) begin
        while (header_queue.size() < 4) begin
          source = bank_order[place % STREAM_SOURCES];
          if ($urandom_range(99) < 2) send_trimmed(source, 64);
          else begin
            if (model.pulls[source].size() < ACTIVE_MARGIN) short_list_headers++;
            send_data(source, 64);
            place++;
          end
        end
        while (descriptor_queue.size() < 4) send_descriptor(random_descriptor(), balanced_class());
        @(negedge vif.clk);
      end
    endtask

    // Phase A: 600 pulls of 64 bytes on random sources, then data headers on
    // random sources, 2% of them trimmed, and a descriptor every cycle. Each
    // window after the first must carry a token and a transmit descriptor in
    // every cycle.
    task sustained_busy();
      int rate;
      int least;
      int longest;

      pick_workload_sources();
      build_backlog("sustained", SUSTAINED_WAITING, SUSTAINED_BACKLOG, 1'b0);
      sustained_on = 1'b1;
      fork
        sustained_feed();
      join_none
      stream_window(STREAM_WINDOW_CYCLES);
      show_window("sustained", 0, STREAM_WINDOW_CYCLES);

      least = 1000000;
      longest = 0;
      for (int window = 1; window <= SUSTAINED_WINDOWS; window++) begin
        stream_window(STREAM_WINDOW_CYCLES);
        show_window("sustained", window, STREAM_WINDOW_CYCLES);
        check_window_stimulus("sustained", window);
        foreach (window_transfers[i]) begin
          rate = int'(window_transfers[i] * 1000 / STREAM_WINDOW_CYCLES);
          if (rate < least) least = rate;
        end
        if (window_transfers[0] != STREAM_WINDOW_CYCLES || window_transfers[1] != STREAM_WINDOW_CYCLES)
          defer($sformatf("sustained: %0d headers and %0d descriptors taken in window %0d of %0d cycles, hdr_ready low in %0d cycles",
                          window_transfers[0], window_transfers[1], window, STREAM_WINDOW_CYCLES, window_refused[0]));
        if (window_transfers[2] != STREAM_WINDOW_CYCLES)
          defer($sformatf("sustained: %0d tokens in window %0d of %0d cycles, longest gap %0d cycles",
                          window_transfers[2], window, STREAM_WINDOW_CYCLES, window_token_gap));
        if (window_transfers[3] != STREAM_WINDOW_CYCLES)
          defer($sformatf("sustained: %0d transmit descriptors in window %0d of %0d cycles",
                          window_transfers[3], window, STREAM_WINDOW_CYCLES));
        if (window_token_gap > longest) longest = window_token_gap;
      end
      sustained_on = 1'b0;
      $display("FIGURE sustained_rate_permille %0d", least);
      $display("FIGURE sustained_token_gap_cycles %0d", longest);
      check_status();
    endtask

    // Phase B: the 128 sources at the reset quantum, each served once, and
    // six pulls of 64 bytes on each in the bank order, queued with tok_ready
    // low. Then data headers in that order, 2% trimmed, and a descriptor
    // every cycle. A round lasts 64 grants of each source, longer than the
    // phase, so every source is granted once in each pass of the order and
    // its list keeps its length. Two other sources fill the paced FIFO
    // before the backlog goes in, because a grant that emptied a list of
    // the 128 would leave that source done for the rest of the round. The
    // write queues must absorb the bank conflicts, so hdr_ready must stay
    // high in every window after the first.
    task sustained_banks();
      int low;
      int filler[$];

      pick_workload_sources();
      arrange_bank_order();
      foreach (workload_sources[i]) send_data(workload_sources[i], 64);
      drain();
      for (int i = 0; i < SUSTAINED_WAITING; i++) send_header(pull_header(balanced_pull_class()));
      wait_sent();

      for (int s = 0; filler.size() < 2; s++) if (!(s inside {workload_sources})) filler.push_back(s);
      token_hold = 1'b1;
      for (int k = 0; k < PACED_FIFO_ENTRIES + OUTPUT_REGISTERS + 4; k++) send_data(filler[k % 2], 64);
      wait_sent();
      wait_cycles(20);
      for (int k = 0; k < BANK_DEPTH; k++) foreach (bank_order[i]) send_data(bank_order[i], 64);
      wait_sent();
      token_hold = 1'b0;
      $display("banks: %0d waiting pulls and %0d pulls queued", waiting_pulls(), model.pending_pulls());

      short_list_headers = 0;
      sustained_on = 1'b1;
      fork
        bank_feed();
      join_none
      stream_window(STREAM_WINDOW_CYCLES);
      show_window("banks", 0, STREAM_WINDOW_CYCLES);

      low = 0;
      for (int window = 1; window <= SUSTAINED_WINDOWS; window++) begin
        stream_window(STREAM_WINDOW_CYCLES);
        show_window("banks", window, STREAM_WINDOW_CYCLES);
        check_window_stimulus("banks", window);
        if (window_refused[0] > 0 || window_transfers[0] != STREAM_WINDOW_CYCLES)
          defer($sformatf("banks: hdr_ready low in %0d cycles of window %0d, %0d headers taken in %0d cycles",
                          window_refused[0], window, window_transfers[0], STREAM_WINDOW_CYCLES));
        if (window_transfers[2] != STREAM_WINDOW_CYCLES)
          defer($sformatf("banks: %0d tokens in window %0d of %0d cycles, longest gap %0d cycles",
                          window_transfers[2], window, STREAM_WINDOW_CYCLES, window_token_gap));
        low += window_refused[0];
      end
      sustained_on = 1'b0;
      $display("banks: %0d data headers went to lists with fewer than %0d pulls", short_list_headers, ACTIVE_MARGIN);
      if (short_list_headers > 0)
        defer($sformatf("banks: %0d data headers went to lists with fewer than %0d pulls, the stimulus is wrong",
                        short_list_headers, ACTIVE_MARGIN));
      $display("FIGURE bank_hdr_ready_low_cycles %0d", low);
      check_status();
    endtask

    task order_feed();
      int place;
      place = 0;
      while (sustained_on) begin
        while (header_queue.size() < 4) begin
          send_data(order_sources[place % order_sources.size()], 64);
          place++;
        end
        @(negedge vif.clk);
      end
    endtask

    // Phase C: the sources in four quarters, the (4j + g)-th data header
    // going to source j of quarter g. Each source gets one 64-byte pull, then
    // depth more with tok_ready low, then headers come one a cycle in that
    // order with tok_ready high. Nothing in the interface lets the header
    // order slow the west port, so every window after the first must take a
    // header and carry a token in every cycle. Only these two streams are
    // judged, and no descriptor is offered.
    //
    // Phase D runs the same way with the sources in reverse index order and
    // one pull each in the backlog. The grants then fill HEAD words upwards
    // while the new lists fill them downwards, and in most cycles HEAD takes
    // a write from each.
    task sustained_order(int sources, int depth, bit reverse = 1'b0);
      string name;
      int    quarter;
      int    low;
      int    least_headers;
      int    least_tokens;
      int    offered;

      if (reverse) name = $sformatf("reverse_%0d", sources);
      else name = $sformatf("order_%0d", sources);
      quarter = sources / 4;
      order_sources.delete();
      for (int place = 0; place < sources; place++)
        order_sources.push_back(reverse ? sources - 1 - place : quarter * (place % 4) + place / 4);
      workload_sources = order_sources;

      foreach (order_sources[i]) send_data(order_sources[i], 64);
      drain();

      token_hold = 1'b1;
      for (int k = 0; k < depth; k++) foreach (order_sources[i]) send_data(order_sources[i], 64);
      wait_sent(20000, 1'b1);
      $display("%s: %0d pulls queued with tok_ready low", name, model.pending_pulls());

      token_hold = 1'b0;
      sustained_on = 1'b1;
      fork
        order_feed();
      join_none
      stream_window(STREAM_WINDOW_CYCLES);
      show_window(name, 0, STREAM_WINDOW_CYCLES);

      low = 0;
      least_headers = STREAM_WINDOW_CYCLES;
      least_tokens = STREAM_WINDOW_CYCLES;
      offered = 0;
      for (int window = 1; window <= SUSTAINED_WINDOWS; window++) begin
        stream_window(STREAM_WINDOW_CYCLES);
        show_window(name, window, STREAM_WINDOW_CYCLES);
        check_window_stimulus(name, window, sources, 1'b0);
        if (window_refused[0] > 0 || window_transfers[0] != STREAM_WINDOW_CYCLES)
          defer($sformatf("%s: %0d headers taken in window %0d of %0d cycles, hdr_ready low in %0d cycles",
                          name, window_transfers[0], window, STREAM_WINDOW_CYCLES, window_refused[0]));
        if (window_transfers[2] != STREAM_WINDOW_CYCLES)
          defer($sformatf("%s: %0d tokens in window %0d of %0d cycles, longest gap %0d cycles",
                          name, window_transfers[2], window, STREAM_WINDOW_CYCLES, window_token_gap));
        low += window_refused[0];
        offered += STREAM_WINDOW_CYCLES - window_idle[0];
        if (window_transfers[0] < least_headers) least_headers = window_transfers[0];
        if (window_transfers[2] < least_tokens) least_tokens = window_transfers[2];
      end
      sustained_on = 1'b0;
      $display("%s: a header offered in %0d of %0d checked cycles", name, offered, SUSTAINED_WINDOWS * STREAM_WINDOW_CYCLES);
      $display("FIGURE %s_hdr_ready_low_cycles %0d", name, low);
      $display("FIGURE %s_hdr_rate_permille %0d", name, least_headers * 1000 / STREAM_WINDOW_CYCLES);
      $display("FIGURE %s_token_rate_permille %0d", name, least_tokens * 1000 / STREAM_WINDOW_CYCLES);
      check_status();
    endtask

    // Bank of the spare tail slot B of each enqueue, from the list engine's
    // slot sequence since the core reset. Every bank keeps prefetched slots
    // here, so B lies in the bank after the start bank r.
    logic [15:0] slot_sequence;
    longint      planned_enqueues;
    int          bank_turn[PQ_BANKS];
    int          quarter_sources;

    function logic [15:0] sequence_step(logic [15:0] state);
      return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10] ^ (state[14:0] == '0)};
    endfunction

    function void plan_enqueues();
      slot_sequence = SLOT_SEQUENCE_RESET;
      for (longint n = 0; n < enqueues; n++) slot_sequence = sequence_step(sequence_step(slot_sequence));
      planned_enqueues = enqueues;
      foreach (bank_turn[b]) bank_turn[b] = 0;
    endfunction

    task send_planned(int source, int length = 64, bit trimmed = 1'b0);
      if (trimmed) send_trimmed(source, length);
      else send_data(source, length);
      slot_sequence = sequence_step(sequence_step(slot_sequence));
      planned_enqueues++;
    endtask

    // The next data header goes to the next source of the quarter whose
    // pulls lie in the bank of its B, so the list's next entry goes there too.
    task send_one_bank();
      int bank;
      int source;
      bank = (int'(slot_sequence[1:0]) + 1) % PQ_BANKS;
      source = quarter_sources * bank + bank_turn[bank];
      bank_turn[bank] = (bank_turn[bank] + 1) % quarter_sources;
      send_planned(source);
    endtask

    task one_bank_feed();
      while (sustained_on) begin
        while (header_queue.size() < 4) send_one_bank();
        @(negedge vif.clk);
      end
    endtask

    // Phase E: the bank_order stimulus at 128 sources for one window,
    // judged on its tokens alone, since the rate of this order is
    // bank_order's miss. The grants read one bank for 32 grants in a row
    // while a quarter of the writes go to that bank, so every bank in turn
    // has many writes waiting in the write pool. A write that leaves the
    // pool for a wrong word shows as a wrong pull token once a grant reads
    // its slot from the macro.
    task sustained_pool();
      bank_order_start(STREAM_SOURCES, "pool");
      stream_window(POOL_STREAM_CYCLES);
      show_window("pool", 0, POOL_STREAM_CYCLES);
      check_window_stimulus("pool", 0, STREAM_SOURCES + 1, 1'b0);
      sustained_on = 1'b0;
      wait_sent(20000, 1'b1);
      if (enqueues != planned_enqueues)
        fail($sformatf("pool: %0d enqueues since the core reset, %0d planned, the stimulus is wrong", enqueues, planned_enqueues));
      drain();
      check_status();
    endtask

    task test_sustained();
      pacing_off();
      sustained_busy();
      restart_block();
      pacing_off();
      sustained_banks();
      restart_block();
      pacing_off();
      sustained_order(128, 4);
      restart_block();
      pacing_off();
      sustained_order(256, 2);
      restart_block();
      pacing_off();
      sustained_order(256, 1, 1'b1);
      restart_block();
      pacing_off();
      sustained_order(NUM_SOURCES, 1, 1'b1);
      restart_block();
      pacing_off();
      sustained_pool();
    endtask

    // ------------------------------------------------------------------
    // bank_order: headers ordered by the list engine's slot sequence
    // ------------------------------------------------------------------

    // Sources gN/4 to gN/4 + N/4 - 1 form quarter g. Each data header goes to
    // the next source of the quarter whose bank holds its B, so every pull of
    // a list but its first lies in the quarter's bank. The grants visit the
    // sources in index order and read one bank for N/4 grants in a row while
    // a quarter of the writes go to it. Each source is served once, the
    // backlog is queued with tok_ready low behind repulls that fill the paced
    // FIFO, and then headers come one a cycle with tok_ready high. The repulls
    // stand in for other sources, of which none is left at 384, and keep the
    // first grants from emptying a list, which would leave its source done
    // for the rest of the round.
    task bank_order_start(int sources, string name);
      quarter_sources = sources / PQ_BANKS;
      workload_sources.delete();
      for (int s = 0; s < sources; s++) workload_sources.push_back(s);
      plan_enqueues();
      foreach (workload_sources[i]) send_planned(workload_sources[i]);
      drain();

      token_hold = 1'b1;
      for (int k = 0; k < PACED_FIFO_ENTRIES + OUTPUT_REGISTERS + 4; k++) send_planned(0, 64, 1'b1);
      wait_sent();
      wait_cycles(20);
      for (int k = 0; k < BANK_ORDER_BACKLOG; k++) send_one_bank();
      wait_sent(20000, 1'b1);
      $display("%s: %0d pulls and %0d repulls queued with tok_ready low", name, model.pending_pulls(), model.repulls.size());

      token_hold = 1'b0;
      sustained_on = 1'b1;
      fork
        one_bank_feed();
      join_none
      wait_cycles(1);
    endtask

    // Every window must take a header and carry a token in every cycle.
    task bank_order_phase(int sources, output int least_headers, output int least_tokens);
      string name;
      int    taken;

      name = $sformatf("bank_order_%0d", sources);
      bank_order_start(sources, name);
      least_headers = STREAM_WINDOW_CYCLES;
      least_tokens = STREAM_WINDOW_CYCLES;
      for (int window = 0; window < BANK_ORDER_WINDOWS; window++) begin
        stream_window(STREAM_WINDOW_CYCLES);
        show_window(name, window, STREAM_WINDOW_CYCLES);
        check_window_stimulus(name, window, sources + 1, 1'b0);
        if (window_transfers[0] < least_headers) least_headers = window_transfers[0];
        if (window_transfers[2] < least_tokens) least_tokens = window_transfers[2];
      end
      sustained_on = 1'b0;
      wait_sent(20000, 1'b1);
      if (enqueues != planned_enqueues)
        defer($sformatf("%s: %0d enqueues since the core reset, %0d planned, the stimulus is wrong", name, enqueues, planned_enqueues));
      $display("FIGURE %s_hdr_rate_permille %0d", name, least_headers * 1000 / STREAM_WINDOW_CYCLES);
      $display("FIGURE %s_token_rate_permille %0d", name, least_tokens * 1000 / STREAM_WINDOW_CYCLES);
      check_status();

      fill_capacity(taken);
      if (fill_held != fill_allowed)
        defer($sformatf("%s: %0d pulls held at a full pull queue after the phase, %0d expected", name, fill_held, fill_allowed));
    endtask

    // The rates are judged once every size has run, so that each one prints its figures.
    task test_bank_order();
      int least_headers[$];
      int least_tokens[$];
      foreach (BANK_ORDER_SIZES[i]) begin
        int headers;
        int tokens;
        if (i > 0) restart_block();
        pacing_off();
        bank_order_phase(BANK_ORDER_SIZES[i], headers, tokens);
        least_headers.push_back(headers);
        least_tokens.push_back(tokens);
      end
      foreach (BANK_ORDER_SIZES[i])
        if (least_headers[i] < STREAM_WINDOW_CYCLES || least_tokens[i] < STREAM_WINDOW_CYCLES)
          defer($sformatf("bank_order_%0d: the least window of %0d cycles took %0d headers and carried %0d tokens",
                          BANK_ORDER_SIZES[i], STREAM_WINDOW_CYCLES, least_headers[i], least_tokens[i]));
    endtask

    // ------------------------------------------------------------------
    // deficit fairness: 64-byte against 4,096-byte pulls
    // ------------------------------------------------------------------

    task fairness_phase(int quantum_small, int quantum_large, output int error_permille);
      longint small_before;
      longint large_before;
      longint small_bytes;
      longint large_bytes;
      real    share;
      real    expected;
      set_quantum(20, quantum_small);
      set_quantum(21, quantum_large);
      drain();
      backlog_sources = '{20, 21};
      backlog_repulls = 0;
      backlog_depth = 100;
      backlog_lengths[20] = 64;
      backlog_lengths[21] = 4096;
      backlog_on = 1'b1;
      fork
        backlog_feed();
      join_none
      wait_cycles(600);
      small_before = model.bytes_by_source[20];
      large_before = model.bytes_by_source[21];
      wait_cycles(5000);
      small_bytes = model.bytes_by_source[20] - small_before;
      large_bytes = model.bytes_by_source[21] - large_before;
      backlog_on = 1'b0;
      share = real'(small_bytes) / real'(small_bytes + large_bytes);
      expected = real'(quantum_small) / real'(quantum_small + quantum_large);
      error_permille = int'((share - expected) * 1000.0);
      if (error_permille < 0) error_permille = -error_permille;
      $display("fairness: quanta %0d and %0d, pull bytes %0d and %0d, share of the first %0.3f against %0.3f",
               quantum_small, quantum_large, small_bytes, large_bytes, share, expected);
      if (small_bytes + large_bytes == 0) fail("fairness: no pull bytes in the window");
      drain();
    endtask

    task test_fairness();
      int error_permille;
      int worst;
      pacing_off();
      worst = 0;
      fairness_phase(256, 256, error_permille);
      if (error_permille > worst) worst = error_permille;
      fairness_phase(256, 512, error_permille);
      if (error_permille > worst) worst = error_permille;
      fairness_phase(512, 256, error_permille);
      if (error_permille > worst) worst = error_permille;
      $display("FIGURE fairness_error_permille %0d", worst);

      // a lone source of 4,096-byte pulls keeps up with the paced line rate
      begin
        longint ticks_previous;
        longint bytes_previous;
        int     rate;
        config_write(REG_CONTROL, 3);
        drain();
        backlog_sources = '{22};
        backlog_depth = 40;
        backlog_lengths[22] = 4096;
        backlog_on = 1'b1;
        fork
          backlog_feed();
        join_none
        wait_cycles(500);
        ticks_previous = token_ticks;
        bytes_previous = model.paced_bytes;
        wait_cycles(2000);
        rate = int'((model.paced_bytes - bytes_previous) * 1000 / ((token_ticks - ticks_previous) * model.tick_credit));
        backlog_on = 1'b0;
        $display("FIGURE lone_source_line_permille %0d", rate);
        if (rate < 950) defer($sformatf("a lone source of 4,096-byte pulls used %0d per 1000 of the line rate", rate));
        drain();
      end
      if (worst > 50) defer($sformatf("pull byte shares off their quanta by %0d per 1000, tolerance 50", worst));
      check_status();
    endtask

    // ------------------------------------------------------------------
    // lists: pull queue capacity, new-source and emptying-grant races
    // ------------------------------------------------------------------

    int fill_held;
    int fill_allowed;

    // Fill every source with the token port stopped until a header waits at
    // the port for 300 cycles, then let everything go.
    task fill_capacity(output int taken);
      longint previous;
      longint granted;
      int     turn;
      int     stuck;
      int     queue_pulls;
      int     granted_pulls;
      int     held_limit;
      token_hold = 1'b1;
      previous = header_count;
      turn = 0;
      stuck = 0;
      while (stuck < 300) begin
        if (header_queue.size() < 2) begin
          send_data(turn % NUM_SOURCES, 64);
          turn++;
        end
        @(negedge vif.clk);
        stuck = (vif.hdr_valid && !hdr_ready) ? stuck + 1 : 0;
      end
      taken = int'(header_count - previous);
      granted = model.pull_tokens;
      $display("lists: %0d data headers taken before hdr_ready stayed low", taken);
      if (taken < NUM_SOURCES) fail($sformatf("only %0d data headers taken, fewer than one for each of %0d sources", taken, NUM_SOURCES));
      if (model.active_sources() != NUM_SOURCES) fail($sformatf("%0d sources hold pulls, not all %0d", model.active_sources(), NUM_SOURCES));

      // capacity as the interface gives it
      // The pulls granted at the start of the fill belong to the first sources, which the
      // fill has refilled since, so every source holds a list and the newest enqueue appended.
      queue_pulls = PQ_ENTRIES - model.active_sources() - 1;
      granted_pulls = PACED_FIFO_ENTRIES + OUTPUT_REGISTERS;
      held_limit = queue_pulls + granted_pulls + INPUT_STAGE_HEADERS;
      $display("lists: %0d pulls held, at most %0d allowed (%0d in the pull queue, %0d granted, %0d in the input stages)",
               model.pending_pulls(), held_limit, queue_pulls, granted_pulls, INPUT_STAGE_HEADERS);
      if (model.pending_pulls() > held_limit)
        defer($sformatf("%0d pulls held in %0d lists, %0d allowed", model.pending_pulls(), model.active_sources(), held_limit));
      fill_held = model.pending_pulls();
      fill_allowed = held_limit;
      token_hold = 1'b0;
      drain(40000);
    endtask

    // Four backlogged sources in four words keep a HEAD write going every
    // cycle, and bursts of nine new lists add their own HEAD writes, eight
    // in other words and the last in the word of a backlogged source. The
    // HEAD write buffer fills past its busy mark while commits go on. A second
    // source in each backlogged word keeps a list too, so that a head write
    // that lands in the wrong word or field shows up in its tokens.
    task head_buffer_stress();
      int backlogged[$];
      int filler;

      backlogged = '{100, 140, 180, 220};
      foreach (backlogged[i]) set_quantum(backlogged[i], 1024);
      drain();
      token_hold = 1'b1;
      for (int k = 0; k < 150; k++) foreach (backlogged[i]) send_data(backlogged[i], 64);
      wait_sent();
      wait_cycles(20);
      token_hold = 1'b0;
      wait_cycles(50);

      filler = 0;
      for (int burst = 0; burst < 40; burst++) begin
        for (int k = 0; k < 8; k++) begin
          send_data(4 * (60 + filler % 36) + 1 + (filler / 36 + filler) % 3, 64);
          filler++;
        end
        send_data(backlogged[$urandom_range(3)] + 1 + $urandom_range(2), 64);
        foreach (backlogged[i]) send_data(backlogged[i] + 2, 64);
        wait_cycles(20);
      end
      drain();
      foreach (backlogged[i]) set_quantum(backlogged[i], DEFAULT_QUANTUM);
    endtask

    // Bursts of new lists against four sources granted in turn, timed so that
    // entries 0 to 4 of the HEAD write buffer are full and entry 5 is free
    // when the entry being written out is claimed by a new list in its word
    // and a commit needs an entry of its own. A QUANTUM_DATA write (-1) takes
    // one grant slot. Under the four sources the buffer settles into one of two
    // patterns, each repeating every 12 cycles, so each fixed burst goes in at
    // each offset from a pull token of source 4.
    //
    // The first burst is for the buffer of 12 entries. Two pulls of source 40
    // empty the buffer before the backlog goes in, so the pattern is the same
    // every time, and the write moves it onto the one from which the data
    // headers 11 cycles later reach that state. The second burst was found for
    // eight entries. Random bursts of eight headers in the first nine words
    // follow.
    task head_buffer_overrun();
      int backlogged[$];
      int burst[$];
      int delay;
      backlogged = '{4, 16, 24, 28};
      burst = '{-1, 1, 31, 1, 0, 0, 6, 10, 27, 29, 25};
      delay = 11;
      foreach (backlogged[i]) set_quantum(backlogged[i], 1024);
      config_write(REG_QUANTUM_INDEX, 0);
      drain();

      for (int offset = 0; offset < 24 + RANDOM_BURSTS; offset++) begin
        longint start;
        if (offset == 12) begin
          burst = '{1, -1, 11, 11, 31, 7, 6, 20, 12, 5};
          delay = 0;
        end
        if (offset >= 24) begin
          burst = {};
          for (int k = 0; k < 8; k++) begin
            int source;
            if (k == 1 && $urandom_range(1)) source = -1;
            else begin
              do source = $urandom_range(35); while (source inside {backlogged});
            end
            burst.push_back(source);
          end
        end
        if (offset < 12) begin
          send_data(40, 64);
          send_data(40, 64);
          drain();
        end
        token_hold = 1'b1;
        for (int k = 0; k < 32; k++) foreach (backlogged[i]) send_data(backlogged[i], 64);
        wait_sent();
        token_hold = 1'b0;
        wait_cycles(40);
        while (!(pull_token_source == 4 && pull_token_cycle == cycle)) @(negedge vif.clk);

        start = cycle + offset % 12;
        foreach (burst[i]) begin
          longint slot;
          slot = start + i + (i > 0 ? delay : 0);
          if (burst[i] < 0) send_header(config_header(take_tag(), REG_QUANTUM_DATA, 1'b1, DEFAULT_QUANTUM), slot);
          else begin
            send_header(data_header(burst[i], 64, psn_next[burst[i]], 0), slot);
            psn_next[burst[i]]++;
          end
        end
        drain();
      end
      foreach (backlogged[i]) set_quantum(backlogged[i], DEFAULT_QUANTUM);
    endtask

    // Bursts of fourteen new lists, one a cycle and each in a word of its
    // own, while 24 backlogged sources in other words commit in turn. Nearly
    // every cycle then brings two HEAD writes to words that the write buffer
    // does not hold, and the enqueues already past enq_ready when the buffer
    // turns busy fill all twelve entries. The new lists are all in field 2,
    // so the entry allocated last holds a lone field. Each new source then
    // gets a second pull, and a head write lost or left stale in the buffer
    // shows as a wrong token at one of its grants. A burst starts 1 to 12
    // cycles after a pull token of the lowest backlogged source, while the
    // round robin is still among the backlogged sources.
    task head_buffer_full();
      int backlogged[$];
      int word;
      for (int i = 0; i < 24; i++) backlogged.push_back(4 * (48 + 2 * i) + i % 4);
      word = 0;
      drain();

      for (int burst = 0; burst < HEAD_FULL_BURSTS; burst++) begin
        longint start;
        token_hold = 1'b1;
        for (int k = 0; k < 6; k++) foreach (backlogged[i]) send_data(backlogged[i], 64);
        wait_sent();
        token_hold = 1'b0;
        wait_cycles(20);
        while (!(pull_token_source == backlogged[0] && pull_token_cycle == cycle)) @(negedge vif.clk);

        start = cycle + 1 + burst;
        for (int k = 0; k < 28; k++) begin
          int source;
          source = 4 * ((word + k % 14) % 48) + 2;
          send_header(data_header(source, 64, psn_next[source], $urandom_range(7)), start + k);
          psn_next[source]++;
        end
        word = (word + 14) % 48;
        drain();
      end
    endtask

    task test_lists();
      int capacity_first;
      int capacity_again;
      int source;
      pacing_off();
      fill_capacity(capacity_first);

      // headers for a new source back to back, and around its emptying grant
      source = 0;
      for (int count = 2; count <= 4; count++) begin
        for (int gap = 1; gap <= 24; gap++) begin
          longint start;
          start = cycle + 4;
          for (int k = 0; k < count; k++) begin
            send_header(data_header(source, 64 * (k + 1), psn_next[source], k),
                        start + (k == 0 ? 0 : (gap == 1 ? k : gap + k - 1)));
            psn_next[source]++;
          end
          drain();
          source = (source + 3) % NUM_SOURCES;
        end
      end

      // two pulls back to back, then a third 1 to 24 cycles after the second
      for (int gap = 1; gap <= 24; gap++) begin
        longint start;
        start = cycle + 4;
        for (int k = 0; k < 3; k++) begin
          send_header(data_header(500, 64, psn_next[500], k), start + (k == 2 ? gap + 1 : k));
          psn_next[500]++;
        end
        drain();
      end

      // idle-source pairs again while three other sources keep the grant
      // commits and the head write port busy
      backlog_sources = '{200, 201, 202};
      backlog_depth = 20;
      backlog_on = 1'b1;
      fork
        backlog_feed();
      join_none
      wait_cycles(100);
      for (int gap = 1; gap <= 16; gap++) begin
        longint start;
        start = cycle + 4;
        for (int k = 0; k < 2; k++) begin
          send_header(data_header(300 + gap, 64, psn_next[300 + gap], k), start + k * gap);
          psn_next[300 + gap]++;
        end
        wait_cycles(gap + 40);
      end
      backlog_on = 1'b0;
      drain();

      head_buffer_stress();
      head_buffer_overrun();
      head_buffer_full();

      // odd fields: lengths 0 and 16,383, sources out of range
      send_data(12, 0);
      send_data(12, 16383);
      send_data(NUM_SOURCES, 64);
      send_trimmed(4095, 64);
      send_data(13, 16383);
      send_trimmed(13, 0);
      drain();

      fill_capacity(capacity_again);
      if (capacity_again != capacity_first)
        fail($sformatf("pull queue took %0d headers after the races, %0d before", capacity_again, capacity_first));
      check_status();
    endtask

    // ------------------------------------------------------------------
    // fill: a header every cycle with the pull queue held near full
    // ------------------------------------------------------------------

    bit near_full_on = 1'b0;
    int near_full_target = 0;

    // A 64-byte data header for a random source in every cycle, with
    // tok_ready high only while the block holds the target or more.
    task near_full_feed();
      while (near_full_on) begin
        if (header_queue.size() < 2) send_data(workload_source(), 64);
        token_hold = model.pending_pulls() < near_full_target;
        @(negedge vif.clk);
      end
    endtask

    // Fill the block with tok_ready low until hdr_ready has stayed low for
    // FILL_STUCK_CYCLES, let tokens leave until it holds margin pulls fewer,
    // then hold it there under a header a cycle. The pull queue can then
    // take every header inside the block, so hdr_ready must stay high.
    task near_full(int margin);
      string name;
      int    full;
      int    stuck;
      int    low;
      int    most;
      int    least_free;
      int    room;

      name = $sformatf("fill_%0d", margin);
      token_hold = 1'b1;
      stuck = 0;
      while (stuck < FILL_STUCK_CYCLES) begin
        if (header_queue.size() < 2) send_data(workload_source(), 64);
        @(negedge vif.clk);
        stuck = hdr_ready ? 0 : stuck + 1;
      end
      full = model.pending_pulls();
      room = PQ_ENTRIES - model.active_sources() - 2 - HEADERS_IN_BLOCK;
      $display("%s: %0d pulls held in %0d lists once hdr_ready had been low for %0d cycles", name, full,
               model.active_sources(), FILL_STUCK_CYCLES);
      if (full < room)
        defer($sformatf("%s: hdr_ready stayed low with %0d pulls held, the pull queue has room for %0d", name, full, room));

      // the header held at the port goes in as tokens leave
      token_hold = 1'b0;
      while (model.pending_pulls() > full - margin) @(negedge vif.clk);
      token_hold = 1'b1;

      near_full_target = full - margin;
      near_full_on = 1'b1;
      fork
        near_full_feed();
      join_none
      wait_cycles(2);
      low = 0;
      most = 0;
      for (int window = 0; window < FILL_WINDOWS; window++) begin
        stream_window(STREAM_WINDOW_CYCLES);
        if (window == 0 || window == FILL_WINDOWS - 1) show_window(name, window, STREAM_WINDOW_CYCLES);
        if (window_idle[0] > 0)
          defer($sformatf("%s: no header in %0d cycles of window %0d, the stimulus is wrong", name, window_idle[0], window));
        low += window_refused[0];
        if (window_most_pulls > most) most = window_most_pulls;
      end
      near_full_on = 1'b0;
      token_hold = 1'b0;

      // free entries with every held pull in the pull queue and every list open
      least_free = PQ_ENTRIES - 1 - workload_sources.size() - most;
      $display("%s: target %0d pulls, at most %0d held, so at least %0d pull queue entries free; hdr_ready low in %0d of %0d cycles",
               name, full - margin, most, least_free, low, FILL_WINDOWS * STREAM_WINDOW_CYCLES);
      $display("FIGURE %s_hdr_ready_low_cycles %0d", name, low);
      if (least_free < 1)
        defer($sformatf("%s: %0d pulls held, the pull queue may have been full, the stimulus is wrong", name, most));
      if (low > 0)
        defer($sformatf("%s: hdr_ready low in %0d of %0d cycles with at least %0d pull queue entries free",
                        name, low, FILL_WINDOWS * STREAM_WINDOW_CYCLES, least_free));
      wait_sent(20000, 1'b1);
      drain();
    endtask

    int freed_turn;
    int freed_bag[$];

    // The next data header goes to the next of sources 0 to 31 when its B
    // lies in PQ0, and otherwise to the source of B's bank among 65 to 67.
    task send_bank_split();
      int bank;
      bank = (int'(slot_sequence[1:0]) + 1) % PQ_BANKS;
      if (bank == 0) begin
        send_planned(freed_turn);
        freed_turn = (freed_turn + 1) % FREED_BANK_SOURCES;
      end
      else send_planned(FREED_BANK_BASE + bank);
    endtask

    // Random sources of 0 to 31, each once in every 32 headers, so that
    // every source of the group holds a list when the second fill stops.
    task send_freed_random();
      int index;
      if (freed_bag.size() == 0) for (int s = 0; s < FREED_BANK_SOURCES; s++) freed_bag.push_back(s);
      index = $urandom_range(freed_bag.size() - 1);
      send_planned(freed_bag[index]);
      freed_bag.delete(index);
    endtask

    // After a core reset the pulls of sources 0 to 31 after their first go
    // to PQ0 and those of 65 to 67 to PQ1 to PQ3, with tok_ready low until
    // hdr_ready stays low. Tokens then let out are nearly all of sources 0
    // to 31, since 65 to 67 at a quantum of 1 send one pull in four grants,
    // so the free slots lie mostly in PQ0. A second fill of random sources
    // of 0 to 31 follows, and hdr_ready must stay high in it while the block
    // holds at least FREED_BANK_MARGIN pulls fewer than where that fill stops.
    task freed_bank_draw(int draw, output int low);
      string name;
      int    first_full;
      int    full;
      int    room;
      int    held_limit;
      int    stuck;
      int    closest;
      int    group_pulls;
      int    group_empty;
      int    refused_held[$];
      longint tokens_before;
      longint refused_before;
      longint idle_before;
      longint headers_before;

      name = $sformatf("fill_freed_bank draw %0d", draw);
      vif.rst_n = 1'b0;
      wait_cycles(CORE_RESET_CYCLES);
      vif.rst_n = 1'b1;
      wait_ready_after_reset(1'b0);
      pacing_off();
      for (int bank = 1; bank < PQ_BANKS; bank++) set_quantum(FREED_BANK_BASE + bank, 1);
      drain();

      // first fill, in the bank order
      plan_enqueues();
      token_hold = 1'b1;
      freed_turn = 0;
      stuck = 0;
      while (stuck < FILL_STUCK_CYCLES) begin
        if (header_queue.size() < 2) send_bank_split();
        @(negedge vif.clk);
        stuck = hdr_ready ? 0 : stuck + 1;
      end
      first_full = model.pending_pulls();

      // grants free the heads of sources 0 to 31
      tokens_before = token_count;
      token_hold = 1'b0;
      while (token_count - tokens_before < FREED_BANK_TOKENS) @(negedge vif.clk);
      token_hold = 1'b1;
      wait_cycles(FREED_BANK_SETTLE);
      group_pulls = 0;
      group_empty = 0;
      for (int s = 0; s < FREED_BANK_SOURCES; s++) begin
        group_pulls += model.pulls[s].size();
        if (model.pulls[s].size() == 0) group_empty++;
      end
      $display("%s: %0d pulls held after the first fill and %0d after %0d tokens left, %0d of them for sources 0 to %0d, of which %0d hold none",
               name, first_full, model.pending_pulls(), token_count - tokens_before, group_pulls, FREED_BANK_SOURCES - 1, group_empty);

      // Second fill, random sources of 0 to 31. Idle cycles count from the
      // second cycle on, since the first header reaches the port a cycle late.
      freed_bag.delete();
      headers_before = header_count;
      stuck = 0;
      refused_before = header_refused;
      idle_before = -1;
      while (stuck < FILL_STUCK_CYCLES) begin
        if (header_queue.size() < 2) send_freed_random();
        @(negedge vif.clk);
        if (idle_before < 0) idle_before = header_idle;
        if (header_refused != refused_before) refused_held.push_back(model.pending_pulls());
        refused_before = header_refused;
        stuck = hdr_ready ? 0 : stuck + 1;
      end
      full = model.pending_pulls();
      if (header_count - headers_before < FREED_BANK_SOURCES)
        defer($sformatf("%s: the second fill took %0d headers, fewer than one for each of sources 0 to %0d, the stimulus is wrong",
                        name, header_count - headers_before, FREED_BANK_SOURCES - 1));
      if (header_idle != idle_before)
        defer($sformatf("%s: no header in %0d cycles of the second fill, the stimulus is wrong", name, header_idle - idle_before));

      // capacity as the interface gives it, the newest enqueue an append
      room = PQ_ENTRIES - model.active_sources() - 2 - HEADERS_IN_BLOCK;
      held_limit = PQ_ENTRIES - model.active_sources() - 1 + PACED_FIFO_ENTRIES + OUTPUT_REGISTERS + INPUT_STAGE_HEADERS;
      $display("%s: %0d pulls held in %0d lists once hdr_ready had been low for %0d cycles, after %0d headers of the second fill, %0d to %0d allowed",
               name, full, model.active_sources(), FILL_STUCK_CYCLES, header_count - headers_before, room, held_limit);
      if (full < room)
        defer($sformatf("%s: hdr_ready stayed low with %0d pulls held, the pull queue has room for %0d", name, full, room));
      if (full > held_limit)
        defer($sformatf("%s: %0d pulls held in %0d lists, %0d allowed", name, full, model.active_sources(), held_limit));

      low = 0;
      closest = -1;
      foreach (refused_held[i])
        if (refused_held[i] <= full - FREED_BANK_MARGIN) begin
          low++;
          if (closest < 0) closest = full - refused_held[i];
        end
      $display("%s: hdr_ready low in %0d cycles of the second fill, %0d of them with %0d pulls or fewer held",
               name, refused_held.size(), low, full - FREED_BANK_MARGIN);
      if (low > 0)
        defer($sformatf("%s: hdr_ready low in %0d cycles of the second fill with %0d pulls or fewer held, the first %0d short of the %0d held at its end",
                        name, low, full - FREED_BANK_MARGIN, closest, full));

      token_hold = 1'b0;
      wait_sent(20000, 1'b1);
      if (enqueues != planned_enqueues)
        defer($sformatf("%s: %0d enqueues since the core reset, %0d planned, the stimulus is wrong", name, enqueues, planned_enqueues));

      // reset quanta for a short drain
      for (int bank = 1; bank < PQ_BANKS; bank++) set_quantum(FREED_BANK_BASE + bank, DEFAULT_QUANTUM);
      drain(40000);
    endtask

    task freed_bank();
      int low;
      int total;
      total = 0;
      for (int draw = 0; draw < FREED_BANK_DRAWS; draw++) begin
        freed_bank_draw(draw, low);
        total += low;
      end
      $display("FIGURE fill_freed_bank_hdr_ready_low_cycles %0d", total);
      check_status();
    endtask

    task test_fill();
      pacing_off();
      workload_sources.delete();
      for (int s = 0; s < STREAM_SOURCES; s++) workload_sources.push_back(s);
      near_full(FILL_LOOSE_MARGIN);
      near_full(FILL_TIGHT_MARGIN);
      check_status();
      freed_bank();
    endtask

    // ------------------------------------------------------------------
    // transmit: pull and descriptor meeting, held output, rings, starvation
    // ------------------------------------------------------------------

    // leave every class with no stored descriptor and no waiting pull
    task balance_classes();
      for (int c = 0; c < NUM_CLASSES; c++) begin
        for (int i = model.posted[c].size(); i < model.waiting[c]; i++) send_descriptor(random_descriptor(), c);
        for (int i = model.waiting[c]; i < model.posted[c].size(); i++) send_header(pull_header(c));
      end
      drain();
    endtask

    task test_transmit();
      logic [63:0] response;
      longint      start;
      int          waited;

      pacing_off();

      // a pull and a descriptor of an empty class, same cycle and near it
      for (int offset = -3; offset <= 3; offset++) begin
        for (int class_id = 0; class_id < NUM_CLASSES; class_id++) begin
          start = cycle + 4;
          send_header(pull_header(class_id), start + (offset > 0 ? offset : 0));
          send_descriptor(random_descriptor(), class_id, start + (offset < 0 ? -offset : 0));
          drain();
          if (offset == 0 && header_taken_cycle != descriptor_taken_cycle)
            $display("transmit: pull and descriptor of class %0d taken at cycles %0d and %0d", class_id,
                     header_taken_cycle, descriptor_taken_cycle);
        end
      end

      // transmit output held low under pull traffic
      transmit_hold = 1'b1;
      for (int i = 0; i < 40; i++) send_descriptor(random_descriptor(), i % NUM_CLASSES);
      for (int i = 0; i < 300; i++) begin
        send_header(pull_header($urandom_range(7)));
        if (i % 4 == 0) send_descriptor(random_descriptor(), $urandom_range(7));
      end
      wait_sent();
      wait_cycles(400);
      transmit_hold = 1'b0;
      drain();
      balance_classes();

      // class 1 kept ready while class 6 holds stored descriptors and pulls
      for (int i = 0; i < 12; i++) send_descriptor(random_descriptor(), 6);
      wait_sent();
      fork
        begin
          for (int i = 0; i < 600; i++) begin
            send_descriptor(random_descriptor(), 1);
            send_header(pull_header(1));
            if (i == 100) for (int k = 0; k < 12; k++) send_header(pull_header(6));
            @(negedge vif.clk);
          end
        end
        begin
          wait_cycles(150);
          waited = 0;
          while (model.posted[6].size() > 0) begin
            @(negedge vif.clk);
            waited++;
            if (waited > 400) fail("class 6 kept its descriptors while class 1 was served");
          end
        end
      join
      drain();
      balance_classes();

      // one class with all 512 descriptors
      config_access(REG_CLASS_BASE + 3, 1'b1, 0, response);
      config_access(REG_CLASS_HALF + 3, 1'b1, 256, response);
      for (int i = 0; i < 512 + SKID_DESCRIPTORS + 1; i++) send_descriptor(random_descriptor(), 3);
      waited = 0;
      while (model.posted[3].size() < 512 + SKID_DESCRIPTORS && waited < 3000) begin
        @(negedge vif.clk);
        waited++;
      end
      wait_cycles(100);
      if (model.posted[3].size() != 512 + SKID_DESCRIPTORS) fail($sformatf("class 3 with a ring of 512 took %0d descriptors", model.posted[3].size()));
      if (!vif.desc_valid || desc_ready) fail("the descriptor after a full ring and skid buffer was not held at the port");
      model.quiet = 1'b1;
      config_read(REG_STORED + 3);
      wait_sent(50, 1'b1);
      model.quiet = 1'b0;
      config_write(REG_CLASS_HALF + 3, 100);
      config_write(REG_CLASS_BASE + 3, 7);
      config_write(REG_CLASS_HALF + 5, 0);
      config_write(REG_CLASS_HALF + 5, 257);
      config_write(REG_CLASS_HALF + 5, 1000);
      for (int i = 0; i < 512 + SKID_DESCRIPTORS + 1; i++) send_header(pull_header(3));
      drain();

      // resize while empty
      config_access(REG_CLASS_BASE + 3, 1'b1, 200, response);
      config_access(REG_CLASS_HALF + 3, 1'b1, 5, response);
      for (int i = 0; i < 10 + SKID_DESCRIPTORS + 2; i++) send_descriptor(random_descriptor(), 3);
      wait_cycles(200);
      if (model.posted[3].size() != 10 + SKID_DESCRIPTORS) fail($sformatf("class 3 with a ring of 10 took %0d descriptors", model.posted[3].size()));
      for (int i = 0; i < 10 + SKID_DESCRIPTORS + 2; i++) send_header(pull_header(3));
      drain();
      config_write(REG_CLASS_BASE + 3, 96);
      config_write(REG_CLASS_HALF + 3, 32);
      drain();

      // default ring of 64 and the skid buffer hold the next descriptor at the port
      for (int i = 0; i < 64 + SKID_DESCRIPTORS + 1; i++) send_descriptor(random_descriptor(), 6);
      wait_cycles(200);
      if (model.posted[6].size() != 64 + SKID_DESCRIPTORS) fail($sformatf("class 6 with the default ring took %0d descriptors", model.posted[6].size()));
      for (int i = 0; i < 64 + SKID_DESCRIPTORS + 1; i++) send_header(pull_header(6));
      drain();

      // waiting count saturates and counts dropped pulls
      for (int i = 0; i < WAITING_LIMIT + 7; i++) send_header(pull_header(5));
      wait_sent();
      check_status();
      for (int i = 0; i < WAITING_LIMIT; i++) send_descriptor(random_descriptor(), 5);
      drain(40000);
      check_status();
    endtask

    // ------------------------------------------------------------------
    // control: registers, reads with the token port stopped, paced incast
    // ------------------------------------------------------------------

    task test_control();
      logic [63:0] response;
      longint      ticks_before;
      longint      bytes_before;
      longint      tokens_before;
      longint      start;
      int          rate;
      int          writable[$];

      // reset values, masks, refused and out-of-map accesses
      check_static_registers();
      writable = '{REG_CONTROL, REG_DEFICIT_LIMIT, REG_QUANTUM_INDEX, REG_QUANTUM_DATA, REG_TICK_CREDIT,
                   REG_OVERHEAD, REG_BURST_LIMIT};
      for (int c = 0; c < NUM_CLASSES; c++) writable.push_back(REG_CLASS_BASE + c);
      foreach (writable[i]) config_write(writable[i], 32'hFFFF_FFFF);
      for (int c = 0; c < NUM_CLASSES; c++) config_write(REG_CLASS_HALF + c, 32'hFFFF_FFFF);
      check_static_registers();
      for (int c = 0; c < NUM_CLASSES; c++) config_write(REG_CLASS_BASE + c, 32 * c);
      config_write(REG_QUANTUM_INDEX, 7);
      config_write(REG_QUANTUM_DATA, 100);
      config_write(REG_QUANTUM_INDEX, 8);
      config_write(REG_QUANTUM_DATA, 200);
      config_write(REG_QUANTUM_INDEX, 7);
      config_read(REG_QUANTUM_DATA);
      config_write(REG_QUANTUM_INDEX, 8);
      config_read(REG_QUANTUM_DATA);
      config_write(REG_QUANTUM_INDEX, 9);
      config_read(REG_QUANTUM_DATA);
      config_write(REG_ID, 0);
      config_write(REG_WAITING + 2, 5);
      config_write(REG_STORED + 4, 5);
      config_write(8'h2F, 5);
      config_write(8'h90, 5);
      for (int address = REG_CORRECTED; address <= REG_LOST_ERRORS; address++) config_write(address, $urandom);
      config_write(REG_CONTROL, 3);
      config_write(REG_DEFICIT_LIMIT, 2047);
      config_write(REG_TICK_CREDIT, 128);
      config_write(REG_OVERHEAD, 20);
      config_write(REG_BURST_LIMIT, 8192);
      config_write(REG_QUANTUM_INDEX, 0);
      drain();
      check_static_registers();

      // configuration reads with the token port stopped for long stretches
      pacing_off();
      for (int stretch = 0; stretch < 6; stretch++) begin
        token_hold = 1'b1;
        for (int i = 0; i < 40; i++) begin
          if (i % 5 == 4) send_data($urandom_range(NUM_SOURCES - 1), 64);
          else if (i % 7 == 6) send_trimmed($urandom_range(NUM_SOURCES - 1), 64);
          else config_read($urandom_range(8'h17));
        end
        wait_cycles(300);
        token_hold = 1'b0;
        wait_cycles($urandom_range(2, 30));
      end
      drain();

      // paced incast of trimmed headers
      config_write(REG_CONTROL, 3);
      drain();
      wait_cycles(100);
      for (int s = 0; s < 8; s++) for (int k = 0; k < 10; k++) send_data(200 + s, 64);
      for (int i = 0; i < 400; i++) send_trimmed($urandom_range(NUM_SOURCES - 1), (i % 3 == 0) ? $urandom_range(64, 512) : 64);
      for (int s = 0; s < 8; s++) for (int k = 0; k < 10; k++) send_data(200 + s, 64);
      wait_cycles(400);
      ticks_before = token_ticks;
      bytes_before = model.paced_bytes;
      tokens_before = model.pull_tokens + model.repull_tokens;
      start = cycle;
      wait_cycles(300);
      rate = int'((model.paced_bytes - bytes_before) * 1000 / ((token_ticks - ticks_before) * model.tick_credit));
      $display("FIGURE paced_rate_permille %0d", rate);
      $display("control: %0d paced tokens in %0d cycles", model.pull_tokens + model.repull_tokens - tokens_before, cycle - start);
      if (rate < 950) defer($sformatf("paced incast used %0d per 1000 of the credited bytes", rate));
      drain();
      check_status();

      // any write clears a counter
      for (int address = REG_CORRECTED; address <= REG_LOST_ERRORS; address++)
        if (model.in_map(address)) config_write(address, $urandom);
      check_status();

      // other pacer settings
      config_write(REG_TICK_CREDIT, 300);
      config_write(REG_OVERHEAD, 0);
      config_write(REG_BURST_LIMIT, 2000);
      drain();
      wait_cycles(PACING_SETTLE_CYCLES + 10);
      // The bucket can hold up to 2,000 bytes at either end of the window, and three tokens of up
      // to 1,500 bytes may overdraw it, so over 300 cycles (about 44 KB of credit) the window's
      // ends alone moved the rate by up to 15%. Over 2,000 cycles they move it by about 2%.
      for (int i = 0; i < 200; i++) send_trimmed($urandom_range(NUM_SOURCES - 1), $urandom_range(500, 1500));
      for (int s = 0; s < 4; s++) for (int k = 0; k < 60; k++) send_data(250 + s, $urandom_range(500, 1500));
      wait_cycles(300);
      ticks_before = token_ticks;
      bytes_before = model.paced_bytes;
      wait_cycles(2000);
      if (model.pending_pulls() < 20) defer("paced traffic: the backlog ran out inside the window");
      rate = int'((model.paced_bytes - bytes_before) * 1000 / ((token_ticks - ticks_before) * model.tick_credit));
      $display("control: paced at %0d per 1000 of the credited bytes with a credit of 300", rate);
      if (rate < 950) defer($sformatf("paced traffic used %0d per 1000 of the credited bytes", rate));
      drain();

      // A burst limit of 8, below one token's charge of 84. Every tick lifts
      // a bucket above -120 to the limit, so a backlog of 64-byte pulls gets
      // about one token a tick, and credit that reaches the bucket in bursts
      // is lost to the cap.
      config_write(REG_TICK_CREDIT, 128);
      config_write(REG_OVERHEAD, 20);
      config_write(REG_BURST_LIMIT, 8);
      drain();
      wait_cycles(PACING_SETTLE_CYCLES + 10);
      backlog_sources = '{260, 261};
      backlog_depth = 40;
      backlog_repulls = 0;
      backlog_on = 1'b1;
      fork
        backlog_feed();
      join_none
      wait_cycles(300);
      ticks_before = token_ticks;
      tokens_before = model.pull_tokens;
      wait_cycles(1000);
      rate = int'((model.pull_tokens - tokens_before) * 1000 / (token_ticks - ticks_before));
      backlog_on = 1'b0;
      $display("FIGURE capped_tokens_per_tick_permille %0d", rate);
      if (rate < 900) defer($sformatf("with a burst limit of 8 a backlog got %0d tokens per 1000 ticks", rate));
      drain();
      config_write(REG_TICK_CREDIT, 128);
      config_write(REG_OVERHEAD, 20);
      config_write(REG_BURST_LIMIT, 8192);
      drain();
      check_status();
    endtask

    // ------------------------------------------------------------------
    // rounds: wait bound and shares against lists that empty and refill
    // ------------------------------------------------------------------

    function void watch_gaps(int sources[$]);
      foreach (gap_watch[s]) gap_watch[s] = 1'b0;
      foreach (sources[i]) begin
        gap_watch[sources[i]] = 1'b1;
        gap_last[sources[i]] = cycle;
        gap_worst[sources[i]] = 0;
      end
    endfunction

    // a gap still open at the end of the window counts as well
    function void close_gaps();
      foreach (gap_watch[s])
        if (gap_watch[s]) begin
          if (cycle - gap_last[s] > gap_worst[s]) gap_worst[s] = cycle - gap_last[s];
          gap_watch[s] = 1'b0;
        end
    endfunction

    // the interface's wait bound W for sources[index] against all the others
    function longint wait_bound(int index, int quanta[$], int least_costs[$]);
      longint total;
      total = 0;
      foreach (quanta[i])
        if (i != index) total += (quanta[i] + COST_MAX - 1) / least_costs[i] + 2;
      return 2 * total + 16;
    endfunction

    function void check_gaps(string name, int sources[$], int quanta[$], int least_costs[$], output int worst_permille);
      longint bound;
      int     permille;
      worst_permille = 0;
      foreach (sources[i]) begin
        bound = wait_bound(i, quanta, least_costs);
        permille = int'(gap_worst[sources[i]] * 1000 / bound);
        if (permille > worst_permille) worst_permille = permille;
        $display("%s: source %0d waited at most %0d cycles between pull tokens, bound %0d", name, sources[i],
                 gap_worst[sources[i]], bound);
        if (gap_worst[sources[i]] > bound)
          defer($sformatf("%s: backlogged source %0d waited %0d cycles between two pull tokens, bound W = %0d",
                          name, sources[i], gap_worst[sources[i]], bound));
      end
    endfunction

    // Every backlogged source gains its quantum Q once a round, and its
    // deficit stays within 0 to Q + c - 1 (c its largest cost), so over a
    // window it is charged r Q units give or take Q + c, where r is the same
    // for every source to within one round. One pull of each source may be
    // in flight at either end of the window, which adds 2c. The units over
    // Q, the rounds each source was served for, therefore differ between
    // two sources by at most 1 + e_a + e_b, with e = (Q + 3c) / Q.
    function void check_shares(string name, int sources[$], int quanta[$], int most_costs[$], longint units_before[$],
                               longint bytes_before[$], output int error_permille);
      real    rounds[$];
      real    slack[$];
      real    least;
      real    most;
      real    first;
      real    second;
      real    tolerance;
      longint units;
      longint total_bytes;
      int     total_quanta;
      int     share;
      int     expected;
      total_bytes = 0;
      total_quanta = 0;
      foreach (sources[i]) begin
        total_bytes += model.bytes_by_source[sources[i]] - bytes_before[i];
        total_quanta += quanta[i];
      end
      error_permille = 0;
      first = 0.0;
      second = 0.0;
      foreach (sources[i]) begin
        units = model.units_by_source[sources[i]] - units_before[i];
        rounds.push_back(real'(units) / quanta[i]);
        slack.push_back(real'(quanta[i] + 3 * most_costs[i]) / quanta[i]);
        if (slack[i] > first) begin
          second = first;
          first = slack[i];
        end
        else if (slack[i] > second) second = slack[i];
        share = (total_bytes == 0) ? 0 : int'((model.bytes_by_source[sources[i]] - bytes_before[i]) * 1000 / total_bytes);
        expected = quanta[i] * 1000 / total_quanta;
        if (share - expected > error_permille) error_permille = share - expected;
        if (expected - share > error_permille) error_permille = expected - share;
        $display("%s: source %0d quantum %0d, %0d units, %0d bytes, %0.2f rounds, byte share %0d against %0d per 1000",
                 name, sources[i], quanta[i], units, model.bytes_by_source[sources[i]] - bytes_before[i], rounds[i],
                 share, expected);
      end
      tolerance = 1.0 + first + second;
      least = rounds[0];
      most = rounds[0];
      foreach (rounds[i]) begin
        if (rounds[i] < least) least = rounds[i];
        if (rounds[i] > most) most = rounds[i];
      end
      $display("%s: rounds spread %0.2f, tolerance %0.2f, byte shares off by up to %0d per 1000", name, most - least,
               tolerance, error_permille);
      if (most - least > tolerance)
        defer($sformatf("%s: units over quantum spread from %0.2f to %0.2f rounds, tolerance %0.2f (byte shares off by %0d per 1000)",
                        name, least, most, tolerance, error_permille));
      else if (least < 4.0 * tolerance)
        defer($sformatf("%s: the least served source had %0.2f rounds in the window, too few against a tolerance of %0.2f",
                        name, least, tolerance));
    endfunction

    function void snapshot_units(int sources[$], output longint units[$], output longint bytes[$]);
      units.delete();
      bytes.delete();
      foreach (sources[i]) begin
        units.push_back(model.units_by_source[sources[i]]);
        bytes.push_back(model.bytes_by_source[sources[i]]);
      end
    endfunction

    int  round_backlogged[$];
    int  round_depth[$];
    int  round_choice[4][3];
    int  round_refill[$];
    int  round_refill_period = 9;
    bit  rounds_on = 1'b0;

    task rounds_feed();
      longint due[$];
      foreach (round_refill[i]) due.push_back(cycle + 4 + i * round_refill_period / round_refill.size());
      while (rounds_on) begin
        foreach (round_refill[i])
          if (cycle + 1 >= due[i]) begin
            send_data(round_refill[i], 64);
            due[i] += round_refill_period;
          end
        foreach (round_backlogged[i])
          if (model.pulls[round_backlogged[i]].size() < round_depth[i] && header_queue.size() < 2)
            send_data(round_backlogged[i], round_choice[i][$urandom_range(2)]);
        @(negedge vif.clk);
      end
    endtask

    // Four backlogged sources with mixed lengths and unequal quanta, against
    // three sources that get a 64-byte data header every nine cycles each.
    // Every length is a multiple of 16 bytes, so byte and cost shares agree.
    task rounds_refilling();
      int     quanta[$];
      int     least_costs[$];
      int     most_costs[$];
      int     all_quanta[$];
      int     all_least[$];
      longint units_before[$];
      longint bytes_before[$];
      longint refill_before;
      int     dry[4];
      int     gap_permille;
      int     share_permille;

      round_backlogged = '{64, 65, 66, 67};
      quanta = '{128, 256, 512, 1024};
      round_choice = '{'{64, 64, 64}, '{64, 256, 1024}, '{4096, 4096, 4096}, '{512, 1504, 9008}};
      least_costs = '{4, 4, 256, 32};
      most_costs = '{4, 64, 256, 563};
      round_depth = '{48, 80, 12, 48};
      round_refill = '{200, 201, 202};
      foreach (round_backlogged[i]) set_quantum(round_backlogged[i], quanta[i]);
      foreach (round_refill[i]) set_quantum(round_refill[i], DEFAULT_QUANTUM);
      drain();

      // W counts every other source that can be active, the refilling ones included
      all_quanta = quanta;
      all_least = least_costs;
      foreach (round_refill[i]) begin
        all_quanta.push_back(DEFAULT_QUANTUM);
        all_least.push_back(4);
      end

      rounds_on = 1'b1;
      fork
        rounds_feed();
      join_none
      wait_cycles(2000);

      snapshot_units(round_backlogged, units_before, bytes_before);
      refill_before = 0;
      foreach (round_refill[i]) refill_before += model.pulls_by_source[round_refill[i]];
      watch_gaps(round_backlogged);
      foreach (dry[i]) dry[i] = 0;
      repeat (10000) begin
        @(negedge vif.clk);
        foreach (round_backlogged[i]) if (model.pulls[round_backlogged[i]].size() == 0) dry[i]++;
      end
      close_gaps();
      rounds_on = 1'b0;
      foreach (round_refill[i]) refill_before -= model.pulls_by_source[round_refill[i]];
      $display("rounds: the three refilling sources sent %0d pull tokens in the window of 10000 cycles", -refill_before);

      foreach (dry[i])
        if (dry[i] > 0)
          defer($sformatf("rounds: source %0d held no pull for %0d cycles of the window, so it was not backlogged",
                          round_backlogged[i], dry[i]));
      check_gaps("rounds", round_backlogged, all_quanta, all_least, gap_permille);
      $display("FIGURE rounds_gap_permille %0d", gap_permille);
      check_shares("rounds", round_backlogged, quanta, most_costs, units_before, bytes_before, share_permille);
      $display("FIGURE rounds_share_error_permille %0d", share_permille);
      drain(60000);
      foreach (round_backlogged[i]) set_quantum(round_backlogged[i], DEFAULT_QUANTUM);
    endtask

    // Sources 1 and 2 with 4,096-byte pulls against source 3 with a growing
    // backlog of zero-length pulls. At one unit a pull, source 3 sends
    // exactly its quantum of pulls between two tokens of source 1. We allow
    // two either way for a grant at the ends of a round that we cannot see.
    // Source 3 is alone for most of a round and granted every second cycle,
    // so a round lasts about 2 x (256 + 5) = 522 cycles. The share check
    // needs 36 rounds (four times its tolerance of 9), and 21,000 cycles
    // give 40.
    task rounds_zero_length();
      int     sources[$];
      int     quanta[$];
      int     costs[$];
      int     most_costs[$];
      longint units_before[$];
      longint bytes_before[$];
      longint next_zero;
      longint zero_before;
      int     per_round[$];
      int     gap_permille;
      int     share_permille;
      int     least;
      int     most;
      longint total;
      int     window;

      sources = '{1, 2, 3};
      quanta = '{256, 256, 256};
      costs = '{256, 256, 1};
      most_costs = '{256, 256, 1};
      foreach (sources[i]) set_quantum(sources[i], quanta[i]);
      drain();

      for (int k = 0; k < 64; k++) send_data(3, 0);
      for (int k = 0; k < 4; k++) begin
        send_data(1, 4096);
        send_data(2, 4096);
      end
      next_zero = cycle + 80;
      backlog_on = 1'b1;
      fork
        while (backlog_on) begin
          if (header_queue.size() < 2) begin
            send_header(data_header(3, 0, psn_next[3], $urandom_range(7)), next_zero);
            psn_next[3]++;
            next_zero += 2;
            if (model.pulls[1].size() < 4) send_data(1, 4096);
            else if (model.pulls[2].size() < 4) send_data(2, 4096);
          end
          @(negedge vif.clk);
        end
      join_none
      wait_cycles(1500);

      snapshot_units(sources, units_before, bytes_before);
      watch_gaps(sources[0:1]);
      zero_before = -1;
      window = 21000;
      repeat (window) begin
        @(negedge vif.clk);
        if (pull_token_cycle == cycle && pull_token_source == 1) begin
          if (zero_before >= 0) per_round.push_back(int'(model.pulls_by_source[3] - zero_before));
          zero_before = model.pulls_by_source[3];
        end
        if (model.pulls[3].size() == 0) fail("zero length: source 3 ran out of pulls, the stimulus is wrong");
      end
      close_gaps();
      backlog_on = 1'b0;

      check_gaps("zero length", sources[0:1], quanta, costs, gap_permille);
      $display("FIGURE zero_length_gap_permille %0d", gap_permille);
      check_shares("zero length", sources, quanta, most_costs, units_before, bytes_before, share_permille);

      // the first round measured may have begun before the window
      if (per_round.size() > 0) void'(per_round.pop_front());
      least = 1 << 30;
      most = 0;
      total = 0;
      foreach (per_round[i]) begin
        if (per_round[i] < least) least = per_round[i];
        if (per_round[i] > most) most = per_round[i];
        total += per_round[i];
      end
      if (per_round.size() > 0)
        $display("zero length: %0d rounds between pull tokens of source 1, %0d to %0d zero-length pulls of source 3 in each",
                 per_round.size(), least, most);
      if (per_round.size() < 5)
        defer($sformatf("zero length: only %0d rounds of source 1 in %0d cycles, %0d pulls of source 3 in the window",
                        per_round.size(), window, model.pulls_by_source[3] - units_before[2]));
      else begin
        $display("FIGURE zero_length_pulls_per_round %0d", total / per_round.size());
        if (least < quanta[2] - 2 || most > quanta[2] + 2)
          defer($sformatf("zero length: source 3 sent %0d to %0d zero-length pulls a round with quantum %0d, so a pull did not cost one unit",
                          least, most, quanta[2]));
      end
      drain(60000);
    endtask

    // Each cycle's header goes to the shortest of the four lists, up to 200
    // pulls, so the headers keep pace with the tokens and no list runs dry.
    int  group_sources[$];
    int  group_lengths[$];
    bit  group_on = 1'b0;

    task group_feed();
      int shortest;
      while (group_on) begin
        if (header_queue.size() < 2) begin
          shortest = 0;
          foreach (group_sources[i])
            if (model.pulls[group_sources[i]].size() < model.pulls[group_sources[shortest]].size()) shortest = i;
          if (model.pulls[group_sources[shortest]].size() < 200) send_data(group_sources[shortest], group_lengths[shortest]);
        end
        @(negedge vif.clk);
      end
    endtask

    // The backlog builds with the token port stopped, and the window opens
    // when the port has run for the settling cycles.
    task group_backlog(int quanta[$], int depth, int settle);
      foreach (group_sources[i]) set_quantum(group_sources[i], quanta[i]);
      drain();
      token_hold = 1'b1;
      for (int k = 0; k < depth; k++) foreach (group_sources[i]) send_data(group_sources[i], group_lengths[i]);
      wait_sent();
      token_hold = 1'b0;
      group_on = 1'b1;
      fork
        group_feed();
      join_none
      wait_cycles(settle);
    endtask

    function int group_dry();
      group_dry = 0;
      foreach (group_sources[i]) if (model.pulls[group_sources[i]].size() == 0) group_dry++;
    endfunction

    // Sources 32g + 3, 7, 11 and 15 of group g of the round-robin search. From
    // equal deficits at equal quanta and pulls, with at least two pulls a
    // round, the four end their rounds on four grants in a row, and the grant
    // after a round end is a plain send that squashes nothing, so they keep
    // strict turns through every round change.
    task group_turns(int group, output int breaks, output string first_break);
      int turn[$];
      int tokens;
      int dry;
      breaks = 0;
      first_break = "";
      group_sources.delete();
      for (int i = 0; i < 4; i++) group_sources.push_back(SEARCH_GROUP_SIZE * group + 4 * i + 3);
      group_lengths = '{64, 64, 64, 64};
      group_backlog('{64, 64, 64, 64}, 60, 100);
      tokens = 0;
      dry = 0;
      repeat (400) begin
        @(negedge vif.clk);
        dry += group_dry();
        if (pull_token_cycle != cycle) continue;
        tokens++;
        if (turn.size() == 4) begin
          if (pull_token_source != turn[0]) begin
            breaks++;
            if (first_break == "")
              first_break = $sformatf("source %0d at cycle %0d after %0d, %0d and %0d, where %0d had the turn",
                                      pull_token_source, cycle, turn[1], turn[2], turn[3], turn[0]);
          end
          void'(turn.pop_front());
        end
        else if (pull_token_source inside {turn}) begin
          breaks++;
          if (first_break == "")
            first_break = $sformatf("source %0d again at cycle %0d before all four had a turn", pull_token_source, cycle);
        end
        turn.push_back(pull_token_source);
      end
      group_on = 1'b0;
      if (dry > 0 || tokens < 395)
        defer($sformatf("groups: sources %0d to %0d sent %0d pull tokens in 400 cycles, lists empty in %0d source cycles, so not all four were backlogged",
                        group_sources[0], group_sources[3], tokens, dry));
      drain();
      foreach (group_sources[i]) set_quantum(group_sources[i], DEFAULT_QUANTUM);
    endtask

    // Strict turns in every group first. Then sources 195, 199, 203 and 207,
    // field 3 of DEF0 words 48 to 51, at unequal quanta. Their turns break at
    // the round ends, and each grant after a gap reads its deficit from DEF0
    // or its write buffer, so the shares show a deficit that went to the
    // wrong source.
    task rounds_in_turn();
      int     quanta[$];
      int     costs[$];
      longint units_before[$];
      longint bytes_before[$];
      int     dry;
      int     gap_permille;
      int     share_permille;
      int     breaks;
      int     total_breaks;
      string  first_break;

      total_breaks = 0;
      for (int group = 0; group < NUM_SOURCES / SEARCH_GROUP_SIZE; group++) begin
        group_turns(group, breaks, first_break);
        if (breaks > 0) begin
          $display("groups: group %0d broke its turns %0d times, first by %s", group, breaks, first_break);
          if (total_breaks == 0) defer($sformatf("groups: round robin broken in group %0d, first by %s", group, first_break));
        end
        total_breaks += breaks;
      end
      $display("groups: %0d groups of four sources at equal quanta, %0d pull tokens out of turn",
               NUM_SOURCES / SEARCH_GROUP_SIZE, total_breaks);
      $display("FIGURE group_turn_breaks %0d", total_breaks);

      // shares at quanta of 10, 15, 20 and 25 pulls
      group_sources = '{195, 199, 203, 207};
      group_lengths = '{64, 64, 64, 64};
      quanta = '{40, 60, 80, 100};
      costs = '{4, 4, 4, 4};
      group_backlog(quanta, 180, 300);
      snapshot_units(group_sources, units_before, bytes_before);
      watch_gaps(group_sources);
      dry = 0;
      repeat (4000) begin
        @(negedge vif.clk);
        dry += group_dry();
      end
      close_gaps();
      group_on = 1'b0;
      if (dry > 0)
        defer($sformatf("groups: lists empty in %0d source cycles of the share window, so not all four were backlogged", dry));
      check_gaps("groups", group_sources, quanta, costs, gap_permille);
      check_shares("groups", group_sources, quanta, costs, units_before, bytes_before, share_permille);
      $display("FIGURE group_share_error_permille %0d", share_permille);
      drain(60000);
      foreach (group_sources[i]) set_quantum(group_sources[i], DEFAULT_QUANTUM);
    endtask

    task test_rounds();
      pacing_off();
      rounds_in_turn();
      rounds_refilling();
      rounds_zero_length();
      check_status();
    endtask

    // ------------------------------------------------------------------
    // limits: refused register writes, exact shares, a lowered limit
    // ------------------------------------------------------------------

    // A write and a read back that the bench judges itself. When the block
    // takes a value that it should refuse, we report it and write the old
    // value back, so that the block and the model agree again.
    task wait_config_taken();
      bit queued;
      int waited;
      waited = 0;
      do begin
        queued = vif.hdr_valid && vif.hdr_data[1:0] == KIND_CONFIG;
        foreach (header_queue[i]) if (header_queue[i].data[1:0] == KIND_CONFIG) queued = 1'b1;
        if (queued) @(negedge vif.clk);
        waited++;
        if (waited > 5000) fail("configuration requests held at the port for 5000 cycles");
      end while (queued);
    endtask

    task rule_write(int address, int value, bit refused, string name);
      logic [63:0] response;
      logic [63:0] readback;
      int          expected;
      int          restore;

      // Configuration requests still queued at the port must reach the
      // model before we read the old value from it.
      wait_config_taken();
      expected = refused ? model.register_value(address) : value;
      model.unchecked_tag[next_tag] = 1'b1;
      config_access(address, 1'b1, value, response);
      model.unchecked_tag[next_tag] = 1'b1;
      config_access(address, 1'b0, 0, readback);
      $display("limits: %s gave error %0d data %0d, read back %0d", name, response[19], response[63:32], readback[63:32]);
      if (response[19] != refused || response[63:32] != expected || readback[63:32] != expected) begin
        defer($sformatf("%s: response error %0d data %0d, read back %0d, expected error %0d and %0d",
                        name, response[19], response[63:32], readback[63:32], refused, expected));
        restore = model.register_value(address);
        model.unchecked_tag[next_tag] = 1'b1;
        config_access(address, 1'b1, restore, response);
        if (response[63:32] != restore) fail($sformatf("%s: the old value %0d could not be written back", name, restore));
      end
    endtask

    task limits_refused();
      logic [63:0] response;
      longint      ticks_before;
      longint      bytes_before;
      int          rate;

      // pacing on at the reset values, four sources of 64-byte pulls
      backlog_sources = '{30, 31, 32, 33};
      backlog_depth = 40;
      backlog_repulls = 0;
      backlog_on = 1'b1;
      fork
        backlog_feed();
      join_none
      wait_cycles(300);

      rule_write(REG_BURST_LIMIT, 0, 1'b1, "BURST_LIMIT 0");
      rule_write(REG_TICK_CREDIT, 0, 1'b1, "TICK_CREDIT 0");
      config_write(REG_QUANTUM_INDEX, 90);
      rule_write(REG_QUANTUM_DATA, 0, 1'b1, "QUANTUM_DATA 0");
      rule_write(REG_QUANTUM_DATA, 1025, 1'b1, "QUANTUM_DATA 1025 with DEFICIT_LIMIT 2047");
      rule_write(REG_QUANTUM_DATA, 1024, 1'b0, "QUANTUM_DATA 1024 with DEFICIT_LIMIT 2047");
      rule_write(REG_DEFICIT_LIMIT, 1023, 1'b1, "DEFICIT_LIMIT 1023");
      rule_write(REG_DEFICIT_LIMIT, 0, 1'b1, "DEFICIT_LIMIT 0");
      rule_write(REG_DEFICIT_LIMIT, 1500, 1'b0, "DEFICIT_LIMIT 1500");
      rule_write(REG_QUANTUM_DATA, 478, 1'b1, "QUANTUM_DATA 478 with DEFICIT_LIMIT 1500");
      rule_write(REG_QUANTUM_DATA, 477, 1'b0, "QUANTUM_DATA 477 with DEFICIT_LIMIT 1500");
      rule_write(REG_DEFICIT_LIMIT, 2047, 1'b0, "DEFICIT_LIMIT 2047");
      rule_write(REG_QUANTUM_DATA, DEFAULT_QUANTUM, 1'b0, "QUANTUM_DATA 256");
      config_write(REG_QUANTUM_INDEX, 0);

      // paced traffic goes on, and a later read is answered
      wait_cycles(PACING_SETTLE_CYCLES + 100);
      ticks_before = token_ticks;
      bytes_before = model.paced_bytes;
      wait_cycles(1000);
      rate = int'((model.paced_bytes - bytes_before) * 1000 / ((token_ticks - ticks_before) * model.tick_credit));
      backlog_on = 1'b0;
      $display("FIGURE limits_paced_rate_permille %0d", rate);
      if (rate < 900) defer($sformatf("limits: after the refused writes paced traffic used %0d per 1000 of the credited bytes", rate));
      config_access(REG_ID, 1'b0, 0, response);
      drain();
    endtask

    task share_phase(string name, int sources[$], int length, int cycles, output int error_permille);
      int     quanta[$];
      int     most_costs[$];
      longint units_before[$];
      longint bytes_before[$];
      foreach (sources[i]) begin
        quanta.push_back(model.quantum_in_force(sources[i]));
        most_costs.push_back(cost_units(length));
        backlog_lengths[sources[i]] = length;
      end
      backlog_sources = sources;
      backlog_depth = 6;
      backlog_repulls = 0;
      backlog_on = 1'b1;
      fork
        backlog_feed();
      join_none
      wait_cycles(500);
      snapshot_units(sources, units_before, bytes_before);
      wait_cycles(cycles);
      backlog_on = 1'b0;
      check_shares(name, sources, quanta, most_costs, units_before, bytes_before, error_permille);
      drain();
      foreach (sources[i]) backlog_lengths[sources[i]] = 64;
    endtask

    // Pulls of 16,383 bytes cost 1,024 units, the largest quantum that a
    // limit of 2,047 allows. The quantum of 2,047 that the old rules took
    // lost its carry-over at the ceiling and gave 1 to 1.
    task limits_exact_shares();
      int pair[$];
      int error_permille;
      pair = '{40, 41};
      set_quantum(40, 1024);
      set_quantum(41, 512);
      drain();
      share_phase("exact shares", pair, 16383, 4000, error_permille);
      $display("FIGURE limits_share_error_permille %0d", error_permille);

      set_quantum(41, 1024);
      config_write(REG_QUANTUM_INDEX, 40);
      rule_write(REG_QUANTUM_DATA, 2047, 1'b1, "QUANTUM_DATA 2047 with DEFICIT_LIMIT 2047");
      drain();
      share_phase("exact shares after the refused write", pair, 16383, 2000, error_permille);
      set_quantum(40, DEFAULT_QUANTUM);
      set_quantum(41, DEFAULT_QUANTUM);
      drain();
    endtask

    // Under the round rules a deficit never exceeds 1,024, so a lowered limit
    // acts through the quantum in force alone. Source 50 has the reset
    // quantum and a deficit of 256 from its last emptying commit. A 64-byte
    // pull takes 4, and a 16,383-byte one (cost 1,024) finds 252 and then
    // 508, short of the cost with the quantum added both times, so its visits
    // in the round that source 51 holds open and in the next one send nothing
    // and leave it done for both at 764. We lower the limit to 1,100 then,
    // which leaves a quantum in force of 77. The long pull leaves on the
    // refill that first covers it, which brings D to at most 1,023 + 77 =
    // 1,100 for it and the 64-byte pulls behind it. Those follow in the
    // source's next round, which ends with one more pull on a refill, and a
    // quantum of 256 in force would give 1,280. We allow 8 units beyond the
    // 1,100 for that last pull and one grant in flight. The long pull may
    // leave as a grant for the next round, and the source then waits for
    // the round to change before its 64-byte pulls, so the burst ends at the
    // first gap of more than three cycles after a 64-byte pull. Two sources
    // backlogged alone are granted every second cycle.
    task limits_lowered();
      logic [63:0] response;
      int          lowered;
      int          allowed;
      int          burst_units;
      int          burst_tokens;
      longint      last_token;
      longint      first_cycle;
      longint      pulls_before;
      int          waited;
      int          pair[$];
      int          error_permille;

      lowered = 1100;
      allowed = lowered + 8;
      set_quantum(50, DEFAULT_QUANTUM);
      set_quantum(51, 1024);
      send_data(50, 64);
      send_data(51, 64);
      drain();

      token_hold = 1'b1;
      for (int k = 0; k < 120; k++) send_data(51, 64);
      send_data(50, 64);
      send_data(50, 16383);
      for (int k = 0; k < 100; k++) send_data(50, 64);
      wait_sent();
      wait_cycles(20);
      backlog_sources = '{51};
      backlog_depth = 120;
      backlog_repulls = 0;
      backlog_lengths[51] = 64;
      backlog_on = 1'b1;
      fork
        backlog_feed();
      join_none
      pulls_before = model.pulls_by_source[50];
      token_hold = 1'b0;
      waited = 0;
      while (model.pulls_by_source[50] == pulls_before) begin
        @(negedge vif.clk);
        waited++;
        if (waited > 2000) fail("lowered limit: source 50 sent no pull token");
      end
      wait_cycles(20);
      config_access(REG_DEFICIT_LIMIT, 1'b1, lowered, response);
      if (model.pulls_by_source[50] != pulls_before + 1)
        defer($sformatf("lowered limit: source 50 sent %0d pull tokens before the write took effect, the stimulus needs it done for two rounds with its long pull at the head",
                        model.pulls_by_source[50] - pulls_before));

      burst_units = 0;
      burst_tokens = 0;
      last_token = -1;
      first_cycle = -1;
      waited = 0;
      while (burst_tokens < 2 || cycle - last_token <= 3) begin
        @(negedge vif.clk);
        if (pull_token_cycle == cycle && pull_token_source == 50) begin
          if (first_cycle < 0) first_cycle = cycle;
          burst_units += cost_units(int'(tok_data[27:14]));
          burst_tokens++;
          last_token = cycle;
        end
        waited++;
        if (waited > 5000) fail("lowered limit: source 50 sent no burst after the write");
      end
      $display("lowered limit: source 50 sent %0d pulls, %0d units, from cycle %0d to the first gap after its long pull and a 64-byte one, limit %0d",
               burst_tokens, burst_units, first_cycle, lowered);
      $display("FIGURE limits_lowered_burst_units %0d", burst_units);
      if (burst_units > allowed)
        defer($sformatf("lowered limit: source 50 spent %0d units on its long pull and the round after it, with DEFICIT_LIMIT lowered to %0d, allowed %0d",
                        burst_units, lowered, allowed));
      backlog_on = 1'b0;
      drain();

      // quantum in force min(Q, 1,100 - 1,023) = 77 against a quantum of 40
      config_write(REG_QUANTUM_INDEX, 50);
      config_access(REG_QUANTUM_DATA, 1'b0, 0, response);
      if (response[63:32] != DEFAULT_QUANTUM)
        defer($sformatf("lowered limit: QUANTUM_DATA of source 50 reads %0d, written %0d", response[63:32], DEFAULT_QUANTUM));
      set_quantum(51, 40);
      drain();
      pair = '{50, 51};
      share_phase("lowered limit", pair, 64, 3000, error_permille);
      $display("FIGURE limits_lowered_share_error_permille %0d", error_permille);

      config_write(REG_DEFICIT_LIMIT, DEFAULT_DEFICIT_LIMIT);
      set_quantum(50, DEFAULT_QUANTUM);
      set_quantum(51, DEFAULT_QUANTUM);
      drain();
    endtask

    // ring writes against stored descriptors
    int  ring_traffic_classes[$];
    bit  ring_traffic_on = 1'b0;
    bit  ring_traffic_descriptors = 1'b1;

    // a descriptor and its pull together, so the other classes stay balanced
    task ring_traffic_feed();
      int class_id;
      while (ring_traffic_on) begin
        if (ring_traffic_descriptors && descriptor_queue.size() < 2 && header_queue.size() < 2) begin
          class_id = ring_traffic_classes[$urandom_range(ring_traffic_classes.size() - 1)];
          send_descriptor(random_descriptor(), class_id);
          send_header(pull_header(class_id));
        end
        if (header_queue.size() < 2 && $urandom_range(3) == 0) send_data($urandom_range(300, 303), 64);
        @(negedge vif.clk);
      end
    endtask

    // The model judges each response as usual. The bench also checks that
    // the outcome is the one the step intends, so that a class that emptied
    // before its write, or kept a descriptor after it, is reported.
    task ring_write(int address, int value, bit refused);
      logic [63:0] response;
      logic [63:0] readback;
      int          class_id;
      int          expected;
      int          stored;
      string       name;

      class_id = address % 8;
      name = $sformatf("%s[%0d] %0d", (address < REG_CLASS_HALF) ? "CLASS_BASE" : "CLASS_HALF", class_id, value);
      wait_config_taken();
      stored = model.posted[class_id].size();
      expected = refused ? model.register_value(address) : value;
      config_access(address, 1'b1, value, response);
      config_access(address, 1'b0, 0, readback);
      $display("ring writes: %s with %0d stored gave error %0d data %0d, read back %0d", name, stored, response[19],
               response[63:32], readback[63:32]);
      if (response[19] != refused || response[63:32] != expected || readback[63:32] != expected)
        fail($sformatf("%s with %0d stored: response error %0d data %0d, read back %0d, expected error %0d and %0d",
                       name, stored, response[19], response[63:32], readback[63:32], refused, expected));
    endtask

    task wait_class_posted(int class_id, int count);
      int waited;
      waited = 0;
      while (model.posted[class_id].size() != count) begin
        @(negedge vif.clk);
        waited++;
        if (waited > 3000)
          fail($sformatf("ring writes: class %0d holds %0d descriptors after 3000 cycles, expected %0d", class_id,
                         model.posted[class_id].size(), count));
      end
    endtask

    task wait_class_empty(int class_id);
      int waited;
      waited = 0;
      while (model.posted[class_id].size() > 0 || model.waiting[class_id] > 0) begin
        @(negedge vif.clk);
        waited++;
        if (waited > 5000)
          fail($sformatf("ring writes: class %0d kept %0d descriptors and %0d pulls for 5000 cycles", class_id,
                         model.posted[class_id].size(), model.waiting[class_id]));
      end
    endtask

    // Class class_id holds some descriptors while its ring writes are
    // refused, then gives them back in order from the old ring. Empty, it
    // takes the same writes. The neighbour below it then grows over the old
    // words and fills while the class fills its new ring up to the skid
    // buffer. Had the class kept its old base, the two would overwrite each
    // other, and its new size shows in the count it takes. The neighbour
    // keeps its own base, so a base that never reaches the rings is caught.
    task ring_move(int class_id, int stored, int base, int half, int neighbour, int neighbour_half);
      logic [63:0] response;
      longint      released;
      int          capacity;

      // refused while stored
      for (int i = 0; i < stored; i++) send_descriptor(random_descriptor(), class_id);
      wait_class_posted(class_id, stored);
      wait_cycles(20);
      model.quiet = 1'b1;
      config_access(REG_STORED + class_id, 1'b0, 0, response);
      model.quiet = 1'b0;
      if (response[63:32] != stored)
        fail($sformatf("ring writes: STORED[%0d] reads %0d, %0d posted", class_id, response[63:32], stored));
      ring_write(REG_CLASS_HALF + class_id, half, 1'b1);
      ring_write(REG_CLASS_BASE + class_id, base, 1'b1);

      // the old ring gives them back
      released = model.released_by_class[class_id];
      for (int i = 0; i < stored; i++) send_header(pull_header(class_id));
      wait_class_empty(class_id);
      if (model.released_by_class[class_id] != released + stored)
        fail($sformatf("ring writes: class %0d released %0d of its %0d descriptors", class_id,
                       model.released_by_class[class_id] - released, stored));

      // taken once empty
      ring_write(REG_CLASS_HALF + class_id, half, 1'b0);
      ring_write(REG_CLASS_BASE + class_id, base, 1'b0);

      // new ring in use
      ring_write(REG_CLASS_HALF + neighbour, neighbour_half, 1'b0);
      capacity = 2 * half + SKID_DESCRIPTORS;
      ring_traffic_descriptors = 1'b0;
      for (int i = 0; i < 2 * neighbour_half; i++) send_descriptor(random_descriptor(), neighbour);
      for (int i = 0; i <= capacity; i++) send_descriptor(random_descriptor(), class_id);
      wait_class_posted(class_id, capacity);
      wait_cycles(100);
      if (model.posted[class_id].size() != capacity)
        fail($sformatf("ring writes: class %0d with a ring of %0d took %0d descriptors, expected %0d", class_id, 2 * half,
                       model.posted[class_id].size(), capacity));
      if (!vif.desc_valid || desc_ready || vif.desc_data[50:48] != class_id)
        fail($sformatf("ring writes: the descriptor after class %0d's ring of %0d and the skid buffer was not held at the port",
                       class_id, 2 * half));
      released = model.released_by_class[neighbour];
      for (int i = 0; i < 2 * neighbour_half; i++) send_header(pull_header(neighbour));
      for (int i = 0; i <= capacity; i++) send_header(pull_header(class_id));
      ring_traffic_descriptors = 1'b1;
      wait_class_empty(class_id);
      wait_class_empty(neighbour);
      if (model.released_by_class[neighbour] != released + 2 * neighbour_half)
        fail($sformatf("ring writes: class %0d released %0d of its %0d descriptors", neighbour,
                       model.released_by_class[neighbour] - released, 2 * neighbour_half));
    endtask

    // Class 7 shrinks to words 224 to 231, which leaves room for class 2 to
    // move to 232 to 243 and class 5 to 244 to 253. Class 2 moves alone with
    // one descriptor stored, class 5 with 45 while classes 0, 1 and 6 post
    // and pull beside it and sources 300 to 303 get pulls. Their descriptors
    // pause while class 5 fills its new ring, because a descriptor of another
    // class in the skid buffer would change the count it takes.
    task limits_ring_writes();
      longint others_before;
      longint tokens_before;
      longint others_released;

      ring_write(REG_CLASS_HALF + 7, 8, 1'b0);
      ring_move(2, 1, 232, 12, 1, 64);
      drain();

      ring_traffic_classes = '{0, 1, 6};
      ring_traffic_descriptors = 1'b1;
      ring_traffic_on = 1'b1;
      transmit_stall_permille = 250;
      token_stall_permille = 100;
      fork
        ring_traffic_feed();
      join_none
      wait_cycles(200);
      others_before = model.released_by_class[0] + model.released_by_class[1] + model.released_by_class[6];
      tokens_before = model.pull_tokens;
      ring_move(5, 45, 244, 10, 4, 64);
      others_released = model.released_by_class[0] + model.released_by_class[1] + model.released_by_class[6] - others_before;
      $display("ring writes: classes 0, 1 and 6 released %0d descriptors and sources 300 to 303 sent %0d pull tokens while class 5 moved",
               others_released, model.pull_tokens - tokens_before);
      if (others_released == 0 || model.pull_tokens == tokens_before)
        fail("ring writes: no traffic beside class 5");
      ring_traffic_on = 1'b0;
      transmit_stall_permille = 0;
      token_stall_permille = 0;
      drain();
      balance_classes();

      // reset layout
      for (int c = 0; c < NUM_CLASSES; c++) begin
        ring_write(REG_CLASS_BASE + c, 32 * c, 1'b0);
        ring_write(REG_CLASS_HALF + c, DEFAULT_CLASS_HALF, 1'b0);
      end
    endtask

    task test_limits();
      limits_refused();
      pacing_off();
      limits_exact_shares();
      limits_lowered();
      limits_ring_writes();
      check_status();
      check_static_registers();
    endtask

    // ------------------------------------------------------------------
    // token_reset: a long token reset with pacing on, a short one without
    // ------------------------------------------------------------------

    bit streams_on = 1'b0;

    task streams_feed();
      int turn;
      turn = 0;
      while (streams_on) begin
        if (header_queue.size() < 2) begin
          if (turn % 2 == 0) send_data(80 + (turn / 2) % 4, 64);
          else send_header(pull_header(balanced_pull_class()));
          turn++;
        end
        if (descriptor_queue.size() < 2) send_descriptor(random_descriptor(), balanced_class());
        @(negedge vif.clk);
      end
    endtask

    // The bucket fills while the block is idle, then 1,400 data headers of
    // four sources arrive one a cycle, with a read and a pull header behind
    // them. token_rst_n falls after the first few paced tokens and stays low
    // for 10 us. A queued header waits in I0 to E2 and the skid buffer, so
    // hdr_ready must stay high until the pulls held come within 8 of the
    // pull queue's 1,024 entries less one spare tail a list and one more.
    task token_reset_long();
      int          sources[$];
      logic [63:0] response;
      int          tag;
      longint      bound;
      longint      allowed;
      longint      tokens_at_fall;
      longint      fall_cycle;
      longint      rise_cycle;
      longint      resume_cycle;
      longint      first_low;
      int          held_at_low;
      int          room;
      longint      ticks_before;
      longint      bytes_before;
      int          rate;
      int          transmit_before;

      sources = '{70, 71, 72, 73};
      send_descriptor(random_descriptor(), 2);
      wait_sent();
      wait_cycles(400);

      for (int k = 0; k < 350; k++) foreach (sources[i]) send_data(sources[i], 64);
      tag = next_tag;
      config_read(REG_ID);
      send_header(pull_header(2));
      transmit_before = model.transmit_tokens;
      while (model.pull_tokens < 4) @(negedge vif.clk);

      // Up to three ticks counted before the fall still reach the core after
      // it, so B is the bench's bound at the fall, at most BURST_LIMIT, plus
      // three ticks.
      bound = model.bucket_bound;
      if (bound > model.burst_limit) bound = model.burst_limit;
      bound += 3 * model.tick_credit;
      allowed = bound / (64 + model.overhead) + 3;
      vif.token_rst_n = 1'b0;
      fall_cycle = cycle;

      // A token shown in the next cycle left the paced FIFO at the edge
      // before the fall, so the count starts one cycle later.
      @(negedge vif.clk);
      tokens_at_fall = model.pull_tokens;

      room = PQ_ENTRIES - sources.size() - 1 - 8;
      first_low = -1;
      held_at_low = 0;
      while ($realtime < fall_cycle * clk_period_ns + 10000.0) begin
        @(negedge vif.clk);
        if (!hdr_ready && first_low < 0) begin
          first_low = cycle;
          held_at_low = model.pending_pulls();
          if (held_at_low < room)
            defer($sformatf("token reset: hdr_ready fell at cycle %0d with %0d pulls held, the pull queue has room for %0d",
                            cycle, held_at_low, room));
        end
      end
      $display("token reset: %0d paced tokens after token_rst_n fell, %0d allowed by a bucket of at most %0d bytes",
               model.pull_tokens - tokens_at_fall, allowed, bound);
      $display("token reset: hdr_ready fell at cycle %0d, %0d cycles after token_rst_n, with %0d pulls held",
               first_low, first_low - fall_cycle, held_at_low);
      $display("FIGURE token_reset_tokens %0d", model.pull_tokens - tokens_at_fall);
      $display("FIGURE token_reset_tokens_allowed %0d", allowed);
      $display("FIGURE token_reset_pulls_held %0d", model.pending_pulls());
      if (model.pull_tokens - tokens_at_fall > allowed)
        defer($sformatf("token reset: %0d paced tokens left after token_rst_n fell with the bucket at most %0d bytes, allowed %0d",
                        model.pull_tokens - tokens_at_fall, bound, allowed));
      if (model.response_token.exists(tag))
        $display("token reset: the read behind the data headers was answered during the token reset");

      vif.token_rst_n = 1'b1;
      rise_cycle = cycle;
      while (pull_token_cycle < rise_cycle) begin
        @(negedge vif.clk);
        if (cycle - rise_cycle > 200) fail("token reset: no paced token in 200 cycles after token_rst_n rose");
      end
      resume_cycle = pull_token_cycle;
      $display("FIGURE token_reset_resume_cycles %0d", resume_cycle - rise_cycle);
      wait_cycles(100);
      ticks_before = token_ticks;
      bytes_before = model.paced_bytes;
      wait_cycles(800);
      rate = int'((model.paced_bytes - bytes_before) * 1000 / ((token_ticks - ticks_before) * model.tick_credit));
      $display("FIGURE token_reset_rate_permille %0d", rate);
      if (rate < 900) defer($sformatf("token reset: paced tokens used %0d per 1000 of the credited bytes after token_rst_n rose", rate));

      drain(40000);
      if (!model.response_token.exists(tag)) fail("token reset: the read behind the data headers was never answered");
      if (model.transmit_tokens == transmit_before) fail("token reset: the pull header behind the data headers released no descriptor");
    endtask

    // With pacing off a token reset of 40 token cycles stops no stream.
    task token_reset_short();
      longint counts_before[4];
      longint counts_after[4];
      longint start;
      int     rate;
      int     least;
      string  names[4];
      pacing_off();
      streams_on = 1'b1;
      fork
        streams_feed();
      join_none
      wait_cycles(300);
      counts_before = '{header_count, descriptor_count, token_count, transmit_count};
      start = cycle;
      vif.token_rst_n = 1'b0;
      #(40 * token_period_ns);
      vif.token_rst_n = 1'b1;
      @(negedge vif.clk);
      counts_after = '{header_count, descriptor_count, token_count, transmit_count};
      streams_on = 1'b0;
      names = '{"hdr", "desc", "tok", "txd"};
      least = 1000;
      for (int i = 0; i < 4; i++) begin
        rate = int'((counts_after[i] - counts_before[i]) * 1000 / (cycle - start));
        $display("token reset with pacing off: %s %0d transfers in %0d cycles", names[i], counts_after[i] - counts_before[i],
                 cycle - start);
        if (rate < least) least = rate;
        if (rate < 300) defer($sformatf("token reset with pacing off: %s moved %0d per 1000 cycles", names[i], rate));
      end
      $display("FIGURE short_token_reset_rate_permille %0d", least);
      drain();
    endtask

    task test_token_reset();
      token_reset_long();
      check_status();
      token_reset_short();
      check_status();
    endtask

    function new(virtual psch_bench_if bus);
      vif = bus;
      model = new();
    endfunction

    // Each test of a run after the first starts from a core and token
    // reset, with the driver knobs at their defaults, as it would alone.
    task restart_block();
      header_gap_permille = 0;
      descriptor_gap_permille = 0;
      token_stall_permille = 0;
      transmit_stall_permille = 0;
      token_hold = 1'b0;
      transmit_hold = 1'b0;
      foreach (backlog_lengths[s]) backlog_lengths[s] = 64;
      start_block();
    endtask

    // One run takes one test or several, as in +test=fairness,rounds.
    task run();
      string tests[$];
      int    first;
      void'($value$plusargs("test=%s", run_name));
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
      foreach (psn_next[s]) psn_next[s] = $urandom;
      foreach (others_served[c]) others_served[c] = 0;
      foreach (backlog_lengths[s]) backlog_lengths[s] = 64;
      $display("run %s seed %0d, clk period %0.3f ns", run_name, seed, clk_period_ns);

      first = 0;
      for (int i = 0; i <= run_name.len(); i++)
        if (i == run_name.len() || run_name[i] == ",") begin
          tests.push_back(run_name.substr(first, i - 1));
          first = i + 1;
        end

      start_block();
      foreach (tests[i]) begin
        test_name = tests[i];
        if (i > 0) restart_block();
        case (test_name)
          "workload": test_workload();
          "latency": test_latency();
          "random": test_random();
          "reset": test_reset();
          "errors": test_errors();
          "rates": test_rates();
          "sustained": test_sustained();
          "bank_order": test_bank_order();
          "fairness": test_fairness();
          "lists": test_lists();
          "fill": test_fill();
          "transmit": test_transmit();
          "control": test_control();
          "rounds": test_rounds();
          "limits": test_limits();
          "token_reset": test_token_reset();
          default: fail($sformatf("unknown test %s", test_name));
        endcase
        drain();
      end
      pass();
    endtask

  endclass

endpackage

module psch_tb;

  import psch_bench_pkg::*;

  psch_bench_if bus ();
  psch_bench    bench;
  logic         hdr_ready;
  logic         desc_ready;
  logic         tok_valid;
  logic [63:0]  tok_data;
  logic         txd_valid;
  logic [63:0]  txd_data;
  logic [8:0]   scan_out;
  real          clk_period_ns = 1.25;
  real          token_period_ns = 2.56;

  psch dut (
    .clk         (bus.clk),
    .rst_n       (bus.rst_n),
    .token_clk   (bus.token_clk),
    .token_rst_n (bus.token_rst_n),
    .hdr_valid   (bus.hdr_valid),
    .hdr_data    (bus.hdr_data),
    .hdr_ready   (hdr_ready),
    .desc_valid  (bus.desc_valid),
    .desc_data   (bus.desc_data),
    .desc_ready  (desc_ready),
    .tok_valid   (tok_valid),
    .tok_data    (tok_data),
    .tok_ready   (bus.tok_ready),
    .txd_valid   (txd_valid),
    .txd_data    (txd_data),
    .txd_ready   (bus.txd_ready),
    .scan_en     (bus.scan_en),
    .scan_in     (bus.scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) bus.clk = ~bus.clk;
  end

  initial begin
    #0.37;
    forever #(token_period_ns / 2.0) bus.token_clk = ~bus.token_clk;
  end

  initial begin
    #(clk_period_ns * WATCHDOG_CYCLES);
    bench.fail("watchdog expired");
  end

  // resets seen by the model
  always @(negedge bus.rst_n) begin
    if (bench != null) begin
      bench.reset_fall_ns = $realtime;
      bench.model.reset();
    end
  end

  always @(posedge bus.rst_n) begin
    if (bench != null) begin
      bench.model.core_reset_release();
      bench.release_cycle = bench.cycle;
    end
  end

  always @(posedge bus.token_clk) begin
    if (bench != null && bus.token_rst_n && bus.rst_n) begin
      bench.token_ticks++;
      bench.model.token_tick(bench.cycle);
    end
  end

  // monitor on the values before each edge, drivers half a cycle later
  always @(posedge bus.clk) begin
    if (bench != null) bench.sample(hdr_ready, desc_ready, tok_valid, tok_data, txd_valid, txd_data);
  end

  always @(negedge bus.clk) begin
    if (bench != null) bench.drive();
  end

  initial begin
    bench = new(bus);
    void'($value$plusargs("period_ns=%f", bench.clk_period_ns));
    bench.token_period_ns = token_period_ns;
    bench.run();
  end

endmodule
