// Reference model and scoreboard of psch
package psch_reference_pkg;

  localparam int NUM_SOURCES = 384;

  // DEF1 keeps a quantum for every value of the 9-bit QUANTUM_INDEX, also
  // those beyond the last source.
  localparam int QUANTUM_INDEXES = 512;

  // A variable index into an array of queues whose size is not a power of
  // two makes Verilator 5.046 push onto an empty temporary, so each list
  // would keep only its last pull. We pad the pull lists to a power of two.
  localparam int SOURCE_SLOTS = 1 << $clog2(NUM_SOURCES);
  localparam int NUM_CLASSES = 8;
  localparam int NUM_MEMORIES = 6;
  localparam int PQ_ENTRIES = 1024;
  localparam int WAITING_LIMIT = 1023;
  localparam int SKID_DESCRIPTORS = 3;
  localparam int COUNTER_LIMIT = 65535;
  localparam int REPULL_SOURCE = 4095;

  // header and token kinds
  localparam logic [1:0] KIND_DATA = 2'b00;
  localparam logic [1:0] KIND_PULL = 2'b01;
  localparam logic [1:0] KIND_TRIMMED = 2'b10;
  localparam logic [1:0] KIND_CONFIG = 2'b11;
  localparam logic [1:0] TOKEN_PULL = 2'b00;
  localparam logic [1:0] TOKEN_REPULL = 2'b01;
  localparam logic [1:0] TOKEN_RESPONSE = 2'b10;
  localparam logic [1:0] TOKEN_ERROR = 2'b11;

  // memory codes
  localparam int MEMORY_PQ = 0;
  localparam int MEMORY_HEAD = 1;
  localparam int MEMORY_TAIL = 2;
  localparam int MEMORY_DEF0 = 3;
  localparam int MEMORY_DEF1 = 4;
  localparam int MEMORY_TXQ = 5;

  // register map
  localparam int REG_ID = 8'h00;
  localparam int REG_CONTROL = 8'h01;
  localparam int REG_DEFICIT_LIMIT = 8'h02;
  localparam int REG_QUANTUM_INDEX = 8'h03;
  localparam int REG_QUANTUM_DATA = 8'h04;
  localparam int REG_TICK_CREDIT = 8'h05;
  localparam int REG_OVERHEAD = 8'h06;
  localparam int REG_BURST_LIMIT = 8'h07;
  localparam int REG_CLASS_BASE = 8'h08;
  localparam int REG_CLASS_HALF = 8'h10;
  localparam int REG_WAITING = 8'h18;
  localparam int REG_STORED = 8'h20;
  localparam int REG_CORRECTED = 8'h28;
  localparam int REG_UNCORRECTABLE = 8'h30;
  localparam int REG_REPULLS = 8'h38;
  localparam int REG_DROPPED_SOURCE = 8'h39;
  localparam int REG_DROPPED_PULLS = 8'h3A;
  localparam int REG_LOST_ERRORS = 8'h3B;
  localparam logic [31:0] ID_VALUE = 32'h5053_0001;

  // reset values
  localparam int DEFAULT_CONTROL = 3;
  localparam int DEFAULT_DEFICIT_LIMIT = 2047;
  localparam int DEFAULT_QUANTUM = 256;
  localparam int DEFAULT_TICK_CREDIT = 128;
  localparam int DEFAULT_OVERHEAD = 20;
  localparam int DEFAULT_BURST_LIMIT = 8192;
  localparam int DEFAULT_CLASS_HALF = 32;

  // Pacer fields and CONTROL act on the cycles after a write, and tokens in
  // flight may use either value, so the bucket bound is loosened this long.
  localparam int PACING_SETTLE_CYCLES = 64;

  // Pull tokens that may still pass a waiting repull: the token FIFO, the
  // grant pipeline and the trimmed header's own way to the repull list.
  localparam int REPULL_PASS_LIMIT = 24;

  typedef struct {
    int     source;
    int     length;
    int     psn;
    int     class_id;
    longint cycle;
    longint pulls_before;
    int     repulls_ahead;
  } pull_t;

  typedef struct {
    logic [47:0] descriptor;
    longint      cycle;
  } posted_t;

  typedef struct {
    logic [7:0]  tag;
    logic [7:0]  address;
    bit          write;
    bit          check_data;
    logic [31:0] data;
    bit          error;
    bit          error_either;
    int          data_limit;
    longint      cycle;
  } request_t;

  typedef struct {
    int memory;
    int address;
    int source;
  } error_expect_t;

  // header builders, with random noise in every ignored bit
  function automatic logic [127:0] flow_header(logic [1:0] kind, int source, int length, int psn, int class_id);
    logic [127:0] header;
    header = {$urandom, $urandom, $urandom, $urandom};
    header[1:0] = kind;
    header[13:2] = source[11:0];
    header[27:14] = length[13:0];
    header[47:28] = psn[19:0];
    header[50:48] = class_id[2:0];
    return header;
  endfunction

  function automatic logic [127:0] data_header(int source, int length, int psn, int class_id);
    return flow_header(KIND_DATA, source, length, psn, class_id);
  endfunction

  function automatic logic [127:0] trimmed_header(int source, int length, int psn, int class_id);
    return flow_header(KIND_TRIMMED, source, length, psn, class_id);
  endfunction

  function automatic logic [127:0] pull_header(int class_id);
    return flow_header(KIND_PULL, $urandom_range(4095), $urandom_range(16383), $urandom, class_id);
  endfunction

  function automatic logic [127:0] config_header(int tag, int address, bit write, logic [31:0] data);
    logic [127:0] header;
    header = {$urandom, $urandom, $urandom, $urandom};
    header[1:0] = KIND_CONFIG;
    header[9:2] = tag[7:0];
    header[17:10] = address[7:0];
    header[18] = write;
    header[63:32] = data;
    return header;
  endfunction

  function automatic logic [63:0] descriptor_word(logic [47:0] descriptor, int class_id);
    logic [63:0] word;
    word = {$urandom, $urandom};
    word[47:0] = descriptor;
    word[50:48] = class_id[2:0];
    return word;
  endfunction

  // a zero-length pull costs one unit like a 16-byte one
  function automatic int cost_units(int length);
    return (length == 0) ? 1 : (length + 15) / 16;
  endfunction

  // largest pull cost, of 16,383 bytes
  localparam int COST_MAX = 1024;

  class psch_reference;

    // registers
    int control;
    int deficit_limit;
    int quantum_index;
    int quantum[QUANTUM_INDEXES];
    int tick_credit;
    int overhead;
    int burst_limit;
    int class_base[NUM_CLASSES];
    int class_half[NUM_CLASSES];

    // counters
    int corrected[NUM_MEMORIES];
    int uncorrectable[NUM_MEMORIES];
    int repull_count;
    int dropped_source;
    int dropped_pulls;
    int lost_errors;

    // receive expectations
    pull_t         pulls[SOURCE_SLOTS][$];
    pull_t         repulls[$];
    request_t      requests[$];
    error_expect_t errors_expected[$];
    int            error_sources[$];
    int            error_addresses[$];
    int            error_memories[$];

    // transmit expectations
    posted_t posted[NUM_CLASSES][$];
    int      waiting[NUM_CLASSES];
    longint  waiting_cycles[NUM_CLASSES][$];
    int      poison_expected[NUM_CLASSES];

    // seen responses, by tag
    logic [63:0] response_token[int];

    // pacing bound
    longint bucket_bound;
    longint pacing_settle_until;
    bit     pacing_unsettled;
    int     credit_high;
    int     burst_high;
    int     overhead_low;
    bit     pacing_checked;
    string  pacing_failure;
    int     pacing_failures;

    // totals
    longint pull_tokens;
    longint repull_tokens;
    longint response_tokens;
    longint error_tokens;
    longint transmit_tokens;
    longint paced_bytes;
    longint bytes_by_source[NUM_SOURCES];
    longint units_by_source[NUM_SOURCES];
    longint pulls_by_source[NUM_SOURCES];
    longint released_by_class[NUM_CLASSES];
    longint refused_writes;

    // last match, for latency
    longint matched_cycle;

    bit quiet;

    // requests whose response the bench checks itself, by tag
    bit unchecked_tag[int];

    function new();
      reset();
    endfunction

    // core reset: registers to reset values, every expectation forgotten
    function void reset();
      control = DEFAULT_CONTROL;
      deficit_limit = DEFAULT_DEFICIT_LIMIT;
      quantum_index = 0;
      foreach (quantum[s]) quantum[s] = DEFAULT_QUANTUM;
      tick_credit = DEFAULT_TICK_CREDIT;
      overhead = DEFAULT_OVERHEAD;
      burst_limit = DEFAULT_BURST_LIMIT;
      foreach (class_base[c]) begin
        class_base[c] = 32 * c;
        class_half[c] = DEFAULT_CLASS_HALF;
      end

      foreach (corrected[m]) begin
        corrected[m] = 0;
        uncorrectable[m] = 0;
      end
      repull_count = 0;
      dropped_source = 0;
      dropped_pulls = 0;
      lost_errors = 0;

      foreach (pulls[s]) pulls[s].delete();
      repulls.delete();
      requests.delete();
      errors_expected.delete();
      error_sources.delete();
      error_addresses.delete();
      error_memories.delete();
      foreach (posted[c]) begin
        posted[c].delete();
        waiting_cycles[c].delete();
        waiting[c] = 0;
        poison_expected[c] = 0;
      end
      response_token.delete();
      unchecked_tag.delete();

      bucket_bound = 0;
      pacing_settle_until = 0;
      pacing_unsettled = 0;
      pacing_checked = 1;
      credit_high = tick_credit;
      burst_high = burst_limit;
      overhead_low = overhead;
      quiet = 0;
    endfunction

    function int saturate(int value);
      return (value > COUNTER_LIMIT) ? COUNTER_LIMIT : value;
    endfunction

    function int pending_pulls();
      int total;
      total = 0;
      foreach (pulls[s]) total += pulls[s].size();
      return total;
    endfunction

    function int active_sources();
      int total;
      total = 0;
      foreach (pulls[s]) if (pulls[s].size() > 0) total++;
      return total;
    endfunction

    function bit releasable(int class_id);
      return waiting[class_id] > 0 && posted[class_id].size() > 0;
    endfunction

    function int ring_size(int class_id);
      return 2 * class_half[class_id];
    endfunction

    // register map
    function bit in_map(int address);
      return address <= 8'h3B && !(address >= 8'h2E && address <= 8'h2F)
          && !(address >= 8'h36 && address <= 8'h37);
    endfunction

    function bit volatile_register(int address);
      return address >= REG_WAITING && address <= 8'h3B;
    endfunction

    function int register_value(int address);
      if (address == REG_ID) return ID_VALUE;
      if (address == REG_CONTROL) return control;
      if (address == REG_DEFICIT_LIMIT) return deficit_limit;
      if (address == REG_QUANTUM_INDEX) return quantum_index;
      if (address == REG_QUANTUM_DATA) return quantum[quantum_index];
      if (address == REG_TICK_CREDIT) return tick_credit;
      if (address == REG_OVERHEAD) return overhead;
      if (address == REG_BURST_LIMIT) return burst_limit;
      if (address >= REG_CLASS_BASE && address < REG_CLASS_BASE + 8) return class_base[address - REG_CLASS_BASE];
      if (address >= REG_CLASS_HALF && address < REG_CLASS_HALF + 8) return class_half[address - REG_CLASS_HALF];
      if (address >= REG_WAITING && address < REG_WAITING + 8) return waiting[address - REG_WAITING];
      if (address >= REG_STORED && address < REG_STORED + 8) return posted[address - REG_STORED].size();
      if (address >= REG_CORRECTED && address < REG_CORRECTED + 6) return corrected[address - REG_CORRECTED];
      if (address >= REG_UNCORRECTABLE && address < REG_UNCORRECTABLE + 6) return uncorrectable[address - REG_UNCORRECTABLE];
      if (address == REG_REPULLS) return repull_count;
      if (address == REG_DROPPED_SOURCE) return dropped_source;
      if (address == REG_DROPPED_PULLS) return dropped_pulls;
      if (address == REG_LOST_ERRORS) return lost_errors;
      return 0;
    endfunction

    function void clear_counter(int address);
      if (address >= REG_CORRECTED && address < REG_CORRECTED + 6) corrected[address - REG_CORRECTED] = 0;
      if (address >= REG_UNCORRECTABLE && address < REG_UNCORRECTABLE + 6) uncorrectable[address - REG_UNCORRECTABLE] = 0;
      if (address == REG_REPULLS) repull_count = 0;
      if (address == REG_DROPPED_SOURCE) dropped_source = 0;
      if (address == REG_DROPPED_PULLS) dropped_pulls = 0;
      if (address == REG_LOST_ERRORS) lost_errors = 0;
    endfunction

    function bit pacing_register(int address);
      return address == REG_CONTROL || address == REG_TICK_CREDIT
          || address == REG_OVERHEAD || address == REG_BURST_LIMIT;
    endfunction

    // A write that would stop grants is refused. The rules apply to the
    // register field, so bits above it play no part.
    function bit write_refused(int address, logic [31:0] data);
      if (address == REG_DEFICIT_LIMIT) return data[10:0] < COST_MAX;
      if (address == REG_QUANTUM_DATA) return data[10:0] == 0 || int'(data[10:0]) > deficit_limit - (COST_MAX - 1);
      if (address == REG_TICK_CREDIT) return data[11:0] == 0;
      if (address == REG_BURST_LIMIT) return data[19:0] == 0;
      return 0;
    endfunction

    // quantum that a grant uses, which a lowered limit can cut below the written one
    function int quantum_in_force(int source);
      int ceiling;
      ceiling = deficit_limit - (COST_MAX - 1);
      return (quantum[source] < ceiling) ? quantum[source] : ceiling;
    endfunction

    // a write applied in request order; returns 1 when refused
    function bit apply_write(int address, logic [31:0] data);
      int class_id;
      if (write_refused(address, data)) return 1;
      if (address == REG_CONTROL) control = data[1:0];
      else if (address == REG_DEFICIT_LIMIT) deficit_limit = data[10:0];
      else if (address == REG_QUANTUM_INDEX) quantum_index = data[8:0];
      else if (address == REG_QUANTUM_DATA) quantum[quantum_index] = data[10:0];
      else if (address == REG_TICK_CREDIT) tick_credit = data[11:0];
      else if (address == REG_OVERHEAD) overhead = data[7:0];
      else if (address == REG_BURST_LIMIT) burst_limit = data[19:0];
      else if (address >= REG_CLASS_BASE && address < REG_CLASS_BASE + 8) begin
        class_id = address - REG_CLASS_BASE;
        if (posted[class_id].size() != 0) return 1;
        class_base[class_id] = data[7:0];
      end
      else if (address >= REG_CLASS_HALF && address < REG_CLASS_HALF + 8) begin
        class_id = address - REG_CLASS_HALF;
        if (posted[class_id].size() != 0 || data == 0 || data > 256) return 1;
        class_half[class_id] = data;
      end
      else if (address >= REG_CORRECTED) clear_counter(address);
      return 0;
    endfunction

    // west port: one header taken
    function void header(logic [127:0] word, longint cycle);
      int     source;
      int     class_id;
      pull_t  entry;
      source = word[13:2];
      class_id = word[50:48];
      case (word[1:0])
        KIND_DATA, KIND_TRIMMED: begin
          if (source >= NUM_SOURCES) begin
            dropped_source = saturate(dropped_source + 1);
            return;
          end
          entry.source = source;
          entry.length = word[27:14];
          entry.psn = word[47:28];
          entry.class_id = class_id;
          entry.cycle = cycle;
          entry.pulls_before = pull_tokens;
          entry.repulls_ahead = repulls.size();
          if (word[1:0] == KIND_DATA) pulls[source].push_back(entry);
          else begin
            repulls.push_back(entry);
            repull_count = saturate(repull_count + 1);
          end
        end
        KIND_PULL: begin
          if (waiting[class_id] >= WAITING_LIMIT) dropped_pulls = saturate(dropped_pulls + 1);
          else begin
            waiting[class_id]++;
            waiting_cycles[class_id].push_back(cycle);
          end
        end
        KIND_CONFIG: config_request(word, cycle);
      endcase
    endfunction

    function void config_request(logic [127:0] word, longint cycle);
      request_t request;
      int       address;
      int       tag;
      bit       refused;
      tag = word[9:2];
      address = word[17:10];
      request.tag = tag;
      request.address = address;
      request.write = word[18];
      request.cycle = cycle;
      request.error = 0;
      request.error_either = 0;
      request.check_data = 1;
      request.data_limit = 0;

      if (!in_map(address)) begin
        request.error = 1;
        request.data = 0;
      end
      else if (request.write && (address == REG_ID || (address >= REG_WAITING && address < REG_CORRECTED))) begin
        // the map does not say whether a read-only register flags a write
        request.error_either = 1;
        request.check_data = address == REG_ID || quiet;
        request.data = register_value(address);
        request.data_limit = 1023;
      end
      else if (request.write) begin
        refused = apply_write(address, word[63:32]);
        request.error = refused;
        request.data = register_value(address);
        if (refused) refused_writes++;
        else if (pacing_register(address)) pacing_write();
      end
      else begin
        request.data = register_value(address);
        if (volatile_register(address) && !quiet) begin
          request.check_data = 0;
          request.data_limit = (address < REG_CORRECTED) ? 1023 : COUNTER_LIMIT;
        end
      end

      if (unchecked_tag.exists(tag)) begin
        unchecked_tag.delete(tag);
        request.error_either = 1;
        request.check_data = 0;
        request.data_limit = 0;
      end

      requests.push_back(request);
    endfunction

    // west port: one descriptor taken
    function void descriptor(logic [63:0] word, longint cycle);
      posted_t entry;
      entry.descriptor = word[47:0];
      entry.cycle = cycle;
      posted[word[50:48]].push_back(entry);
    endfunction

    // pacing bound
    function void pacing_write();
      pacing_unsettled = 1;
      pacing_settle_until = 64'h7fff_ffff_ffff_ffff;
      if (tick_credit > credit_high) credit_high = tick_credit;
      if (burst_limit > burst_high) burst_high = burst_limit;
      if (overhead < overhead_low) overhead_low = overhead;
    endfunction

    function void token_tick(longint cycle);
      longint ceiling;
      if (pacing_unsettled && cycle > pacing_settle_until) begin
        pacing_unsettled = 0;
        credit_high = tick_credit;
        burst_high = burst_limit;
        overhead_low = overhead;
      end
      ceiling = pacing_unsettled ? burst_high : burst_limit;
      bucket_bound += pacing_unsettled ? credit_high : tick_credit;
      if (bucket_bound > ceiling) bucket_bound = ceiling;
    endfunction

    function void core_reset_release();
      bucket_bound = 0;
    endfunction

    longint last_paced_ok = -100;
    int     tokens_since_ok = 0;

    // east port: a new token shown
    // A paced token leaves the pacer before it is shown and is held at the port until its
    // transfer, so we charge and check it when it is first shown. It may have left as early
    // as cycle earliest, when it waited in the skid register behind a stalled token.
    function void token_shown(logic [63:0] word, longint cycle, longint earliest);
      int length;
      if (word[1:0] != TOKEN_PULL && word[1:0] != TOKEN_REPULL) return;
      if (pacing_unsettled) return;
      if (!control[0]) return;
      length = word[27:14];
      paced_bytes += length + overhead;

      // The pacer's view of the bucket can be two cycles old, so up to three tokens may leave on one positive reading.
      if (pacing_checked && bucket_bound + 2 * tick_credit > 0) begin
        last_paced_ok = cycle;
        tokens_since_ok = 0;
      end else if (pacing_checked && earliest - last_paced_ok <= 2 && tokens_since_ok < 2) begin
        tokens_since_ok++;
      end else if (pacing_checked) begin
        if (pacing_failures == 0)
          pacing_failure = $sformatf("paced token shown at cycle %0d with the bucket at most %0d bytes", cycle, bucket_bound);
        pacing_failures++;
      end
      bucket_bound -= length + overhead;
    endfunction

    // east port: one token taken
    function string token(logic [63:0] word, longint cycle);
      pull_t    expected;
      request_t request;
      int       source;
      string    message;
      case (word[1:0])
        TOKEN_PULL: begin
          source = word[13:2];
          if (word[63:51] != 0) return $sformatf("pull token %h has bits 63:51 set", word);
          if (source >= NUM_SOURCES) return $sformatf("pull token %h names source %0d", word, source);
          if (pulls[source].size() == 0) return $sformatf("pull token %h for source %0d, which has no pull queued", word, source);
          expected = pulls[source][0];
          if (word[27:14] != expected.length || word[47:28] != expected.psn || word[50:48] != expected.class_id)
            return $sformatf("pull token of source %0d expected length %0d psn %0d class %0d, seen length %0d psn %0d class %0d",
                             source, expected.length, expected.psn, expected.class_id, word[27:14], word[47:28], word[50:48]);
          void'(pulls[source].pop_front());
          pull_tokens++;
          bytes_by_source[source] += expected.length;
          units_by_source[source] += cost_units(expected.length);
          pulls_by_source[source]++;
          matched_cycle = expected.cycle;
          return "";
        end
        TOKEN_REPULL: begin
          if (word[63:51] != 0) return $sformatf("repull token %h has bits 63:51 set", word);
          if (repulls.size() == 0) return $sformatf("repull token %h with no repull queued", word);
          expected = repulls[0];
          if (word[13:2] != expected.source || word[27:14] != expected.length || word[47:28] != expected.psn
              || word[50:48] != expected.class_id)
            return $sformatf("repull token expected source %0d length %0d psn %0d class %0d, seen source %0d length %0d psn %0d class %0d",
                             expected.source, expected.length, expected.psn, expected.class_id,
                             word[13:2], word[27:14], word[47:28], word[50:48]);
          if (pull_tokens - expected.pulls_before > REPULL_PASS_LIMIT + 2 * expected.repulls_ahead)
            return $sformatf("repull of source %0d psn %0d was passed by %0d pull tokens with %0d repulls ahead",
                             expected.source, expected.psn, pull_tokens - expected.pulls_before, expected.repulls_ahead);
          void'(repulls.pop_front());
          repull_tokens++;
          matched_cycle = expected.cycle;
          return "";
        end
        TOKEN_RESPONSE: begin
          if (requests.size() == 0) return $sformatf("response token %h with no request outstanding", word);
          request = requests.pop_front();
          response_tokens++;
          response_token[request.tag] = word;
          matched_cycle = request.cycle;
          if (pacing_register(request.address) && request.write && !request.error) pacing_settle_until = cycle + PACING_SETTLE_CYCLES;
          if (word[9:2] != request.tag || word[17:10] != request.address || word[18] != request.write)
            return $sformatf("response expected tag %0d address %h write %0d, seen tag %0d address %h write %0d",
                             request.tag, request.address, request.write, word[9:2], word[17:10], word[18]);
          if (!request.error_either && word[19] != request.error)
            return $sformatf("response to address %h write %0d expected error bit %0d, seen %0d",
                             request.address, request.write, request.error, word[19]);
          if (word[31:20] != 0) return $sformatf("response token %h has bits 31:20 set", word);
          if (request.check_data && word[63:32] != request.data)
            return $sformatf("response to address %h write %0d expected data %h, seen %h",
                             request.address, request.write, request.data, word[63:32]);
          if (!request.check_data && request.data_limit != 0 && word[63:32] > request.data_limit)
            return $sformatf("response to address %h has data %h above %0d", request.address, word[63:32], request.data_limit);
          return "";
        end
        default: begin
          error_tokens++;
          if (word[5] != 0 || word[17:16] != 0 || word[63:30] != 0) return $sformatf("error token %h has unused bits set", word);
          foreach (errors_expected[i]) begin
            if (errors_expected[i].memory == word[4:2]
                && (errors_expected[i].address < 0 || errors_expected[i].address == word[15:6])
                && (errors_expected[i].source < 0 || errors_expected[i].source == word[29:18])) begin
              message = "";
              if (word[4:2] == MEMORY_PQ && word[15:6] >= PQ_ENTRIES) message = "error token slot out of range";
              if (word[4:2] != MEMORY_PQ && word[15:6] >= NUM_SOURCES / 4) message = "error token word out of range";
              if (word[29:18] >= NUM_SOURCES && word[29:18] != REPULL_SOURCE) message = "error token source out of range";
              errors_expected.delete(i);
              error_sources.push_back(word[29:18]);
              error_addresses.push_back(word[15:6]);
              error_memories.push_back(word[4:2]);
              return message;
            end
          end
          return $sformatf("unexpected error token: memory %0d address %0d source %0d", word[4:2], word[15:6], word[29:18]);
        end
      endcase
    endfunction

    // east port: one transmit descriptor taken
    function string transmit(logic [63:0] word, longint cycle);
      int      class_id;
      posted_t expected;
      if (word[63:52] != 0) return $sformatf("transmit descriptor %h has bits 63:52 set", word);
      if (word[51]) begin
        class_id = -1;
        foreach (poison_expected[c]) if (poison_expected[c] > 0 && class_id < 0) class_id = c;
        if (class_id < 0) return $sformatf("transmit descriptor %h is poisoned, and no error was injected", word);
        poison_expected[class_id]--;
      end
      else class_id = word[50:48];
      if (posted[class_id].size() == 0) return $sformatf("transmit descriptor %h of class %0d, which has none stored", word, class_id);
      if (waiting[class_id] == 0) return $sformatf("transmit descriptor %h of class %0d released with no pull waiting", word, class_id);
      expected = posted[class_id].pop_front();
      waiting[class_id]--;
      transmit_tokens++;
      released_by_class[class_id]++;
      matched_cycle = waiting_cycles[class_id].pop_front();
      if (!word[51] && word[47:0] != expected.descriptor)
        return $sformatf("transmit descriptor of class %0d expected %h, seen %h", class_id, expected.descriptor, word[47:0]);
      return "";
    endfunction

    // drop what a lost list still held, after its tokens in flight have left
    function int drop_source(int source);
      int lost;
      if (source == REPULL_SOURCE) begin
        lost = repulls.size();
        repulls.delete();
      end
      else begin
        lost = pulls[source].size();
        pulls[source].delete();
      end
      return lost;
    endfunction

    // anything that must still leave
    function string outstanding();
      foreach (pulls[s])
        if (pulls[s].size() > 0)
          return $sformatf("%0d pulls of source %0d outstanding, first psn %0d taken at cycle %0d",
                           pulls[s].size(), s, pulls[s][0].psn, pulls[s][0].cycle);
      if (repulls.size() > 0)
        return $sformatf("%0d repulls outstanding, first of source %0d psn %0d", repulls.size(), repulls[0].source, repulls[0].psn);
      if (requests.size() > 0)
        return $sformatf("%0d configuration responses outstanding, first for address %h", requests.size(), requests[0].address);
      if (errors_expected.size() > 0)
        return $sformatf("expected error token of memory %0d not seen", errors_expected[0].memory);
      foreach (posted[c])
        if (releasable(c))
          return $sformatf("class %0d has %0d descriptors stored and %0d pulls waiting", c, posted[c].size(), waiting[c]);
      foreach (poison_expected[c])
        if (poison_expected[c] > 0) return $sformatf("expected poisoned descriptor of class %0d not seen", c);
      return "";
    endfunction

  endclass

endpackage
