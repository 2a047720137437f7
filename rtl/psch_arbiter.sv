// Source arbiter: round robin with deficit rounds, grant pipeline control and DEF tables
//
// G0 picks the repull list or the next eligible source after the round-robin pointer, and
// in a slot that no eligible source can take, a done source for its next round. G1 reads
// DEF0 and DEF1, G2 decodes them, G3 adds the quantum and G4 commits. At the commit we send
// the head pull if the deficit, or the deficit refilled by one quantum, covers it, write the
// deficit back, and kill every younger grant of the same list unless the commit dequeued and
// left the list non-empty. The unit also keeps active, done and done-next per source, sweeps
// the tables after reset, serves the quantum accesses of the registers and queues the error
// tokens.
module psch_arbiter
  import psch_pkg::*;
#(
  parameter int NUM_SOURCES = 512,
  localparam int SOURCE_BITS = $clog2(NUM_SOURCES)
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       enq_valid,
  input  logic                       enq_ready,
  input  logic                       enq_repull,
  input  logic [SOURCE_BITS-1:0]     enq_source,
  input  logic                       e2_tail_bad,
  output logic                       e2_new_list,
  output logic                       e2_append,
  output logic                       e2_error,

  input  logic [DEFICIT_BITS-1:0]    deficit_limit,
  input  logic                       quantum_wr_valid,
  input  logic [SOURCE_BITS-1:0]     quantum_wr_source,
  input  logic [DEFICIT_BITS-1:0]    quantum_wr_data,
  input  logic                       quantum_rd_valid,
  input  logic [SOURCE_BITS-1:0]     quantum_rd_source,
  output logic                       quantum_rd_done,
  output logic [DEFICIT_BITS-1:0]    quantum_rd_data,

  output logic                       init_done,
  output logic                       sweep_valid,
  output logic [6:0]                 sweep_word,

  input  logic                       repull_nonempty,
  input  logic                       head_busy,
  output logic                       g1_valid,
  output logic                       g1_repull,
  output logic [SOURCE_BITS-1:0]     g1_source,
  output logic                       g2_valid,
  output logic                       g2_repull,
  output logic [1:0]                 g2_field,
  output logic                       g2_forward,
  output logic                       g3_valid,
  output logic                       g4_enqueue_same,

  input  logic                       g4_head_error,
  input  logic                       g4_pq_error,
  input  logic                       g4_empty,
  input  logic [LENGTH_BITS-1:0]     g4_length,
  input  logic [SOURCE_BITS-1:0]     g4_pq_source,
  input  logic [PQ_POINTER_BITS-1:0] g4_slot,
  output logic                       commit_valid,
  output logic                       commit_repull,
  output logic                       commit_dequeue,
  output logic                       commit_empty,
  output logic                       commit_error,
  output logic [SOURCE_BITS-1:0]     commit_source,

  output logic                       gnt_valid,
  output logic                       gnt_repull,
  output logic [SOURCE_BITS-1:0]     gnt_source,
  input  logic                       gnt_credit_return,

  output logic                       err_valid,
  output logic [2:0]                 err_memory,
  output logic [PQ_POINTER_BITS-1:0] err_address,
  output logic [HDR_SOURCE_BITS-1:0] err_source,

  output logic                       ecc_corrected_def0,
  output logic                       ecc_corrected_def1,
  output logic                       ecc_uncorrectable_def0,
  output logic                       ecc_uncorrectable_def1
);

  localparam int WORD_BITS = 7;
  localparam int FIELD_BITS = 16;
  localparam int GROUP_SIZE = 32;
  localparam int GROUPS = (NUM_SOURCES + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int PADDED_SOURCES = GROUPS * GROUP_SIZE;
  localparam int DEF0_ENTRIES = 2;
  localparam int CREDIT_BITS = $clog2(PACED_FIFO_DEPTH + 1);

  // bit i is set when any bit below i is set
  function automatic logic [GROUP_SIZE-1:0] below_position(input logic [GROUP_SIZE-1:0] bits);
    logic [GROUP_SIZE-1:0] span;
    span = bits << 1;
    for (int step = 1; step < GROUP_SIZE; step = step * 2) begin
      span = span | (span << step);
    end
    return span;
  endfunction

  function automatic logic [GROUPS-1:0] below_group(input logic [GROUPS-1:0] bits);
    logic [GROUPS-1:0] span;
    span = bits << 1;
    for (int step = 1; step < GROUPS; step = step * 2) begin
      span = span | (span << step);
    end
    return span;
  endfunction

  // lowest set bit
  function automatic logic [DEF0_ENTRIES-1:0] first_entry(input logic [DEF0_ENTRIES-1:0] bits);
    logic [DEF0_ENTRIES-1:0] below;
    below = bits << 1;
    for (int step = 1; step < DEF0_ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // lowest set bit of a group, found per quad and then among the quads
  function automatic logic [GROUP_SIZE-1:0] first_position(input logic [GROUP_SIZE-1:0] bits);
    logic [GROUP_SIZE/4-1:0] quad_any;
    logic [GROUP_SIZE/4-1:0] quad_below;
    logic [GROUP_SIZE-1:0]   first;
    for (int q = 0; q < GROUP_SIZE / 4; q++) begin
      quad_any[q] = |bits[4*q +: 4];
    end
    quad_below = quad_any << 1;
    for (int step = 1; step < GROUP_SIZE / 4; step = step * 2) begin
      quad_below = quad_below | (quad_below << step);
    end
    for (int q = 0; q < GROUP_SIZE / 4; q++) begin
      first[4*q] = bits[4*q] & ~quad_below[q];
      first[4*q+1] = bits[4*q+1] & ~bits[4*q] & ~quad_below[q];
      first[4*q+2] = bits[4*q+2] & ~(|bits[4*q +: 2]) & ~quad_below[q];
      first[4*q+3] = bits[4*q+3] & ~(|bits[4*q +: 3]) & ~quad_below[q];
    end
    return first;
  endfunction

  function automatic logic [NUM_SOURCES-1:0] source_bit(input logic [SOURCE_BITS-1:0] source);
    logic [NUM_SOURCES-1:0] bits;
    bits = '0;
    bits[source] = 1'b1;
    return bits;
  endfunction

  function automatic logic [3:0] field_bit(input logic [1:0] field);
    logic [3:0] bits;
    bits = '0;
    bits[field] = 1'b1;
    return bits;
  endfunction

  function automatic logic [63:0] field_mask(input logic [3:0] fields);
    logic [63:0] mask;
    for (int f = 0; f < 4; f++) begin
      mask[FIELD_BITS*f +: FIELD_BITS] = {FIELD_BITS{fields[f]}};
    end
    return mask;
  endfunction

  // table sweep
  logic [WORD_BITS-1:0] sweep_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_count <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      sweep_count <= sweep_count + 1'b1;
      init_done <= &sweep_count;
    end
  end

  assign sweep_valid = !init_done;
  assign sweep_word = sweep_count;

  // enqueue stages
  logic                   e1_valid;
  logic                   e1_repull;
  logic [SOURCE_BITS-1:0] e1_source;
  logic                   e2_valid;
  logic                   e2_repull;
  logic [SOURCE_BITS-1:0] e2_source;
  logic [GROUPS-1:0]      e2_group;
  logic [GROUP_SIZE-1:0]  e2_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
      e1_repull <= 1'b0;
      e1_source <= '0;
      e2_valid <= 1'b0;
      e2_repull <= 1'b0;
      e2_source <= '0;
      e2_group <= '0;
      e2_position <= '0;
    end else begin
      e1_valid <= enq_valid & enq_ready;
      e1_repull <= enq_repull;
      e1_source <= enq_source;
      e2_valid <= e1_valid;
      e2_repull <= e1_repull;
      e2_source <= e1_source;
      e2_group <= GROUPS'(1) << e1_source[SOURCE_BITS-1:$clog2(GROUP_SIZE)];
      e2_position <= GROUP_SIZE'(1) << e1_source[$clog2(GROUP_SIZE)-1:0];
    end
  end

  // E2 decision from active as it stands
  logic [NUM_SOURCES-1:0] active;
  logic [NUM_SOURCES-1:0] done;
  logic [NUM_SOURCES-1:0] done_next;
  logic                   e2_data;
  logic                   e2_active;

  assign e2_data = e2_valid & ~e2_repull;
  // E2's source also comes as a group and a position one-hot, so the lookup and the
  // update of active have no wide select fan-out
  logic [PADDED_SOURCES-1:0] e2_source_bit;

  for (genvar g = 0; g < GROUPS; g++) begin : g_e2_bit
    assign e2_source_bit[g*GROUP_SIZE +: GROUP_SIZE] = e2_position & {GROUP_SIZE{e2_group[g]}};
  end

  assign e2_active = |(active & e2_source_bit[NUM_SOURCES-1:0]);
  assign e2_new_list = e2_data & ~e2_active;
  assign e2_append = e2_data & e2_active & ~e2_tail_bad;
  assign e2_error = e2_data & e2_active & e2_tail_bad;

  // quantum requests
  logic                    quantum_write_pending;
  logic                    quantum_read_pending;
  logic [SOURCE_BITS-1:0]  quantum_write_source;
  logic [DEFICIT_BITS-1:0] quantum_write_data;
  logic [SOURCE_BITS-1:0]  quantum_read_source;
  logic                    operation_issue;
  logic                    operation_write;
  logic                    operation_read;
  logic                    quantum_write_clk;

  assign operation_issue = init_done & (quantum_write_pending | quantum_read_pending);
  assign operation_write = operation_issue & quantum_write_pending;
  assign operation_read = operation_issue & ~quantum_write_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      quantum_write_pending <= 1'b0;
      quantum_read_pending <= 1'b0;
      quantum_read_source <= '0;
    end else begin
      quantum_write_pending <= quantum_wr_valid | (quantum_write_pending & ~operation_write);
      quantum_read_pending <= quantum_rd_valid | (quantum_read_pending & ~operation_read);
      if (quantum_rd_valid) begin
        quantum_read_source <= quantum_rd_source;
      end
    end
  end

  psch_clock_gate u_quantum_write_gate (
    .clk         (clk),
    .enable      (quantum_wr_valid),
    .test_enable (scan_en),
    .gated_clk   (quantum_write_clk)
  );

  always_ff @(posedge quantum_write_clk) begin
    quantum_write_source <= quantum_wr_source;
    quantum_write_data <= quantum_wr_data;
  end

  // G0: credits and holds
  logic [CREDIT_BITS-1:0]  fifo_free;
  logic [2:0]              in_flight;
  logic                    grant_allowed;
  logic                    last_repull;
  logic                    repull_request;
  logic                    pick_repull;
  logic                    pick_source;
  logic [SOURCE_BITS-1:0]  g2_source;
  logic                    g3_kill;
  logic                    g4_valid;
  logic                    g3_repull;
  logic [SOURCE_BITS-1:0]  g3_source;
  logic                    g4_repull;
  logic [SOURCE_BITS-1:0]  g4_source;
  logic [GROUPS-1:0]       g1_group;
  logic [GROUP_SIZE-1:0]   g1_position;
  logic [PADDED_SOURCES-1:0] last_source;

  // Repulls taken and not yet claimed by a grant. A pick claims one, so G0 never sends a
  // second grant after the last repull. Such a grant would only be killed at the commit
  // and cost an empty cycle. A repull commit with an error drops the list and every
  // claim on it, and only the repulls in E1 and I1 then remain, since the one in E2
  // joins the dropped list.
  logic                       repull_take;
  logic                       repull_drop;
  logic                       g4_error;
  logic [PQ_POINTER_BITS-1:0] repull_waiting;
  logic                       repull_ready;

  assign repull_take = enq_valid & enq_ready & enq_repull;
  assign repull_drop = g4_valid & g4_repull & g4_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      repull_waiting <= '0;
      repull_ready <= 1'b0;
    end else if (repull_drop) begin
      repull_waiting <= PQ_POINTER_BITS'(e1_valid & e1_repull) + PQ_POINTER_BITS'(repull_take);
      repull_ready <= (e1_valid & e1_repull) | repull_take;
    end else begin
      repull_waiting <= repull_waiting + PQ_POINTER_BITS'(repull_take) - PQ_POINTER_BITS'(pick_repull);
      repull_ready <= repull_take | (|repull_waiting[PQ_POINTER_BITS-1:1]) | (repull_waiting[0] & ~pick_repull);
    end
  end

  assign in_flight = 3'(g1_valid) + 3'(g2_valid) + 3'(g3_valid) + 3'(g4_valid);
  assign grant_allowed = init_done & ~operation_issue & (fifo_free > CREDIT_BITS'(in_flight)) & ~(head_busy & enq_valid);
  assign repull_request = repull_ready & ~last_repull;

  // G0: round robin over eligible sources. Eligible and next-round sources are searched
  // side by side without the sources that still have a grant in G2 to G4, because a commit
  // that empties its list kills the younger grant. Only when both searches come up empty is
  // a source with a grant in flight taken, and then every candidate is one of those three
  // picks, so the choice is made among them in the same order as the searches.
  localparam int LEVELS = 2;
  localparam int LEVEL_ELIGIBLE = 0;
  localparam int LEVEL_NEXT = 1;
  localparam int FLIGHT = 3;
  localparam int STATE_ACTIVE = 2;
  localparam int STATE_DONE = 1;
  localparam int STATE_DONE_NEXT = 0;

  logic [GROUPS-1:0]                 pointer_group;
  logic [GROUPS-1:0]                 pointer_after_group;
  logic [GROUP_SIZE-1:0]             pointer_after_position;
  logic [PADDED_SOURCES-1:0]         flight_source;
  logic [FLIGHT-1:0][GROUPS-1:0]     flight_group;
  logic [FLIGHT-1:0][GROUP_SIZE-1:0] flight_position;
  logic [FLIGHT-1:0][SOURCE_BITS-1:0] flight_index;
  logic [FLIGHT-1:0][2:0]            flight_state;
  logic [2:0]                        g1_state;
  logic                              g1_pick_next;
  logic [LEVELS-1:0][PADDED_SOURCES-1:0] request;
  logic [LEVELS-1:0][GROUPS-1:0]     group_request;
  logic [LEVELS-1:0][GROUPS-1:0]     group_masked;
  logic [LEVELS-1:0][GROUPS-1:0][GROUP_SIZE-1:0] first_request;
  logic [LEVELS-1:0][GROUPS-1:0][GROUP_SIZE-1:0] first_masked;
  logic [LEVELS-1:0][GROUPS-1:0]     level_group;
  logic [LEVELS-1:0][GROUP_SIZE-1:0] level_position;
  logic [LEVELS-1:0]                 level_any;
  logic [LEVELS-1:0][FLIGHT-1:0]     flight_request;
  logic [LEVELS-1:0][GROUPS-1:0]     flight_level_group;
  logic [LEVELS-1:0][GROUP_SIZE-1:0] flight_level_position;
  logic [GROUPS-1:0]                 group_first;
  logic [GROUP_SIZE-1:0]             picked_position;
  logic                              new_round;

  // the source picked in the previous cycle sits out this one
  for (genvar g = 0; g < GROUPS; g++) begin : g_last
    assign last_source[g*GROUP_SIZE +: GROUP_SIZE] = g1_position & {GROUP_SIZE{g1_group[g]}};
    assign flight_source[g*GROUP_SIZE +: GROUP_SIZE] = (flight_position[0] & {GROUP_SIZE{flight_group[0][g]}})
                                                     | (flight_position[1] & {GROUP_SIZE{flight_group[1][g]}})
                                                     | (flight_position[2] & {GROUP_SIZE{flight_group[2][g]}});
  end

  // picks in G2, G3 and G4, as one-hots
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_group <= '0;
      flight_position <= '0;
    end else begin
      flight_group <= {flight_group[1:0], g1_group};
      flight_position <= {flight_position[1:0], g1_position};
    end
  end

  assign flight_index = {g4_source, g3_source, g2_source};

  // Round state of the picks in G1 to G4, as {active, done, done_next}. A pick is active
  // when it is made, and done when it came from the next-round search. Each cycle's
  // enqueue and commit then update these copies as they update the source's own bits
  // below, so the choice among the picks in flight needs no lookup in the wide vectors.
  // The enqueue and commit of the pick's own cycle reach G1 through registers.
  logic                   event_enqueue;
  logic [SOURCE_BITS-1:0] event_enqueue_source;
  logic                   event_tail_bad;
  logic                   event_clear;
  logic                   event_round_end;
  logic                   event_next_round;
  logic                   event_new_round;
  logic [SOURCE_BITS-1:0] event_commit_source;
  logic                   active_clear;
  logic                   round_end;
  logic                   g4_next_round;

  function automatic logic [2:0] round_update(input logic [2:0] state, input logic [SOURCE_BITS-1:0] source,
                                              input logic enqueue, input logic [SOURCE_BITS-1:0] enqueue_source,
                                              input logic tail_bad, input logic clear, input logic end_of_round,
                                              input logic next_round, input logic round_change,
                                              input logic [SOURCE_BITS-1:0] commit_source);
    logic       enqueued;
    logic       committed;
    logic [2:0] updated;
    enqueued = enqueue & (enqueue_source == source);
    committed = commit_source == source;
    updated[STATE_ACTIVE] = state[STATE_ACTIVE] ? ~(enqueued & tail_bad) & ~(clear & committed) : enqueued;
    if (round_change) begin
      updated[STATE_DONE] = state[STATE_DONE_NEXT] | (end_of_round & committed & next_round);
      updated[STATE_DONE_NEXT] = 1'b0;
    end else begin
      updated[STATE_DONE] = state[STATE_DONE] | (end_of_round & committed & ~next_round);
      updated[STATE_DONE_NEXT] = state[STATE_DONE_NEXT] | (end_of_round & committed & next_round);
    end
    return updated;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      event_enqueue <= 1'b0;
      event_enqueue_source <= '0;
      event_tail_bad <= 1'b0;
      event_clear <= 1'b0;
      event_round_end <= 1'b0;
      event_next_round <= 1'b0;
      event_new_round <= 1'b0;
      event_commit_source <= '0;
      g1_pick_next <= 1'b0;
      flight_state <= '0;
    end else begin
      event_enqueue <= e2_data;
      event_enqueue_source <= e2_source;
      event_tail_bad <= e2_tail_bad;
      event_clear <= active_clear;
      event_round_end <= round_end;
      event_next_round <= g4_next_round;
      event_new_round <= new_round;
      event_commit_source <= g4_source;
      g1_pick_next <= ~level_any[LEVEL_ELIGIBLE] & (level_any[LEVEL_NEXT] | ~|flight_request[LEVEL_ELIGIBLE]);
      flight_state[0] <= round_update(g1_state, g1_source, e2_data, e2_source, e2_tail_bad, active_clear,
                                      round_end, g4_next_round, new_round, g4_source);
      for (int k = 1; k < FLIGHT; k++) begin
        flight_state[k] <= round_update(flight_state[k-1], flight_index[k-1], e2_data, e2_source, e2_tail_bad,
                                        active_clear, round_end, g4_next_round, new_round, g4_source);
      end
    end
  end

  assign g1_state = round_update({1'b1, g1_pick_next, 1'b0}, g1_source, event_enqueue, event_enqueue_source,
                                 event_tail_bad, event_clear, event_round_end, event_next_round, event_new_round,
                                 event_commit_source);

  always_comb begin
    request = '0;
    request[LEVEL_ELIGIBLE][NUM_SOURCES-1:0] = active & ~done & ~last_source[NUM_SOURCES-1:0] & ~flight_source[NUM_SOURCES-1:0];
    request[LEVEL_NEXT][NUM_SOURCES-1:0] = active & done & ~done_next & ~last_source[NUM_SOURCES-1:0] & ~flight_source[NUM_SOURCES-1:0];
  end

  assign new_round = ~|(active & ~done);

  // Each search, after the pointer and from the start, runs in parallel with the other,
  // and the choice comes at the end, so it does not fan out into the group logic.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [GROUP_SIZE-1:0] group_bits;
      logic [GROUP_SIZE-1:0] masked_bits;

      assign group_bits = request[l][g*GROUP_SIZE +: GROUP_SIZE];
      assign masked_bits = group_bits & ({GROUP_SIZE{pointer_after_group[g]}} | ({GROUP_SIZE{pointer_group[g]}} & pointer_after_position));
      assign group_request[l][g] = |group_bits;
      assign group_masked[l][g] = |masked_bits;
      assign first_request[l][g] = first_position(group_bits);
      assign first_masked[l][g] = first_position(masked_bits);
    end

    logic                  use_masked;
    logic [GROUPS-1:0]     group_first_request;
    logic [GROUPS-1:0]     group_first_masked;
    logic [GROUP_SIZE-1:0] position_request;
    logic [GROUP_SIZE-1:0] position_masked;

    // Next-round picks take only slots that no eligible source can use, so they need no
    // round-robin order of their own and search from source 0.
    if (l == LEVEL_ELIGIBLE) begin : g_round_robin
      assign use_masked = |group_masked[l];
    end else begin : g_from_start
      assign use_masked = 1'b0;
    end

    assign group_first_request = group_request[l] & ~below_group(group_request[l]);
    assign group_first_masked = group_masked[l] & ~below_group(group_masked[l]);

    always_comb begin
      position_request = '0;
      position_masked = '0;
      for (int g = 0; g < GROUPS; g++) begin
        position_request = position_request | (first_request[l][g] & {GROUP_SIZE{group_first_request[g]}});
        position_masked = position_masked | (first_masked[l][g] & {GROUP_SIZE{group_first_masked[g]}});
      end
    end

    assign level_any[l] = |group_request[l];
    assign level_group[l] = use_masked ? group_first_masked : group_first_request;
    assign level_position[l] = use_masked ? position_masked : position_request;

    // Picks in flight that this level would grant, and the first of them in the search's
    // order. Two picks of one source are the same candidate, so ties need no rule.
    logic [FLIGHT-1:0] flight_after;
    logic [FLIGHT-1:0] flight_choice;
    logic [FLIGHT-1:0] flight_first;

    for (genvar k = 0; k < FLIGHT; k++) begin : g_candidate
      logic last;

      assign last = |g1_group & (flight_index[k] == g1_source);
      if (l == LEVEL_ELIGIBLE) begin : g_eligible
        assign flight_request[l][k] = |flight_group[k] & flight_state[k][STATE_ACTIVE] & ~flight_state[k][STATE_DONE] & ~last;
      end else begin : g_next
        assign flight_request[l][k] = |flight_group[k] & flight_state[k][STATE_ACTIVE] & flight_state[k][STATE_DONE]
                                    & ~flight_state[k][STATE_DONE_NEXT] & ~last;
      end
      assign flight_after[k] = |(flight_group[k] & pointer_after_group)
                             | (|(flight_group[k] & pointer_group) & |(flight_position[k] & pointer_after_position));
    end

    if (l == LEVEL_ELIGIBLE) begin : g_flight_round_robin
      logic [FLIGHT-1:0] flight_masked;

      assign flight_masked = flight_request[l] & flight_after;
      assign flight_choice = |flight_masked ? flight_masked : flight_request[l];
    end else begin : g_flight_from_start
      assign flight_choice = flight_request[l];
    end

    // k comes first when no other candidate lies below it
    always_comb begin
      for (int k = 0; k < FLIGHT; k++) begin
        flight_first[k] = flight_choice[k];
        for (int j = 0; j < FLIGHT; j++) begin
          if (j != k) begin
            flight_first[k] = flight_first[k] & ~(flight_choice[j] & (flight_index[j] < flight_index[k]));
          end
        end
      end
    end

    always_comb begin
      flight_level_group[l] = '0;
      flight_level_position[l] = '0;
      for (int k = 0; k < FLIGHT; k++) begin
        flight_level_group[l] = flight_level_group[l] | (flight_group[k] & {GROUPS{flight_first[k]}});
        flight_level_position[l] = flight_level_position[l] | (flight_position[k] & {GROUP_SIZE{flight_first[k]}});
      end
    end
  end

  always_comb begin
    if (level_any[LEVEL_ELIGIBLE]) begin
      group_first = level_group[LEVEL_ELIGIBLE];
      picked_position = level_position[LEVEL_ELIGIBLE];
    end else if (level_any[LEVEL_NEXT]) begin
      group_first = level_group[LEVEL_NEXT];
      picked_position = level_position[LEVEL_NEXT];
    end else if (|flight_request[LEVEL_ELIGIBLE]) begin
      group_first = flight_level_group[LEVEL_ELIGIBLE];
      picked_position = flight_level_position[LEVEL_ELIGIBLE];
    end else begin
      group_first = flight_level_group[LEVEL_NEXT];
      picked_position = flight_level_position[LEVEL_NEXT];
    end
  end

  assign pick_repull = grant_allowed & repull_request;
  assign pick_source = grant_allowed & ~repull_request & (|level_any | |flight_request);

  // The pointer follows the pick one cycle late, from the G1 registers, to keep its
  // update out of the select loop. The pick of that cycle sits out as the last source.
  logic pointer_clk;

  psch_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (rst | (|g1_group)),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) begin
      pointer_group <= '0;
      pointer_after_group <= '1;
      pointer_after_position <= '0;
    end else begin
      pointer_group <= g1_group;
      pointer_after_group <= below_group(g1_group);
      pointer_after_position <= below_position(g1_position);
    end
  end

  // G1 stage registers
  logic                    g1_operation_write;
  logic                    g1_operation_read;
  logic [SOURCE_BITS-1:0]  g1_operation_source;
  logic [DEFICIT_BITS-1:0] g1_operation_data;
  logic                    operation_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      g1_valid <= 1'b0;
      g1_repull <= 1'b0;
      last_repull <= 1'b0;
      g1_group <= '0;
      g1_position <= '0;
      g1_operation_write <= 1'b0;
      g1_operation_read <= 1'b0;
    end else begin
      g1_valid <= pick_repull | pick_source;
      g1_repull <= pick_repull;
      last_repull <= pick_repull;
      g1_group <= pick_source ? group_first : '0;
      g1_position <= picked_position;
      g1_operation_write <= operation_write;
      g1_operation_read <= operation_read;
    end
  end

  psch_clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (operation_issue),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    g1_operation_source <= quantum_write_pending ? quantum_write_source : quantum_read_source;
    g1_operation_data <= quantum_write_data;
  end

  // G1: encode the pick outside the select loop
  always_comb begin
    logic [$clog2(GROUPS)-1:0]     group_index;
    logic [$clog2(GROUP_SIZE)-1:0] position_index;
    group_index = '0;
    position_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_index = group_index | (g1_group[g] ? ($clog2(GROUPS))'(g) : '0);
    end
    for (int i = 0; i < GROUP_SIZE; i++) begin
      position_index = position_index | (g1_position[i] ? ($clog2(GROUP_SIZE))'(i) : '0);
    end
    g1_source = SOURCE_BITS'({group_index, position_index});
  end

  // Kill events are a commit that did not leave its list non-empty and an enqueue that
  // met a bad tail. A pick in G0 meets them one cycle later through a record. A repull
  // commit that empties its list is not recorded, because the only repull pick it can
  // meet is one in G0 for the repull in E1, which starts the list again before that pick
  // reads the head flop.
  logic                   commit_kill;
  logic                   record_commit_valid;
  logic                   record_commit_repull;
  logic [SOURCE_BITS-1:0] record_commit_source;
  logic                   record_error_valid;
  logic [SOURCE_BITS-1:0] record_error_source;
  logic                   g1_kill;
  logic                   g1_live;
  logic                   g2_kill;
  logic                   g3_live;

  function automatic logic same_list(input logic repull_a, input logic [SOURCE_BITS-1:0] source_a,
                                     input logic repull_b, input logic [SOURCE_BITS-1:0] source_b);
    return (repull_a == repull_b) && (repull_a || (source_a == source_b));
  endfunction

  assign g1_kill = (commit_kill & same_list(g1_repull, g1_source, g4_repull, g4_source))
                 | (e2_error & same_list(g1_repull, g1_source, 1'b0, e2_source))
                 | (record_commit_valid & same_list(g1_repull, g1_source, record_commit_repull, record_commit_source))
                 | (record_error_valid & same_list(g1_repull, g1_source, 1'b0, record_error_source));
  assign g1_live = g1_valid & ~g1_kill;
  assign g2_kill = (commit_kill & g2_forward) | (e2_error & same_list(g2_repull, g2_source, 1'b0, e2_source));
  assign g3_kill = (commit_kill & same_list(g3_repull, g3_source, g4_repull, g4_source))
                 | (e2_error & same_list(g3_repull, g3_source, 1'b0, e2_source));
  assign g3_live = g3_valid & ~g3_kill;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_commit_valid <= 1'b0;
      record_commit_repull <= 1'b0;
      record_commit_source <= '0;
      record_error_valid <= 1'b0;
      record_error_source <= '0;
    end else begin
      record_commit_valid <= commit_kill & ~(g4_repull & commit_empty);
      record_commit_repull <= g4_repull;
      record_commit_source <= g4_source;
      record_error_valid <= e2_error;
      record_error_source <= e2_source;
    end
  end

  // DEF macros
  logic [63:0]             def0_read_data;
  logic [63:0]             def1_read_data;
  logic                    def0_write_enable;
  logic [WORD_BITS-1:0]    def0_write_word;
  logic [63:0]             def0_write_mask;
  logic [63:0]             def0_write_data;
  logic                    def1_write_enable;
  logic [WORD_BITS-1:0]    def1_write_word;
  logic [63:0]             def1_write_mask;
  logic [63:0]             def1_write_data;
  logic                    g1_deficit_read;
  logic [WORD_BITS-1:0]    g1_word;
  logic [4:0]              zero_check;
  logic [4:0]              quantum_check;
  logic [4:0]              operation_check;
  logic [FIELD_BITS-1:0]   zero_field;
  logic [FIELD_BITS-1:0]   quantum_field;

  assign g1_deficit_read = g1_valid & ~g1_repull;
  assign g1_word = g1_source[SOURCE_BITS-1:2];

  psch_secded_encode #(.DATA_BITS(11), .CHECK_BITS(5)) u_zero_encode (
    .data  (11'd0),
    .check (zero_check)
  );

  // We name the package here because Icarus turns a bare imported name on a port into
  // an implicit one-bit net.
  psch_secded_encode #(.DATA_BITS(11), .CHECK_BITS(5)) u_quantum_encode (
    .data  (psch_pkg::DEFAULT_QUANTUM),
    .check (quantum_check)
  );

  psch_secded_encode #(.DATA_BITS(11), .CHECK_BITS(5)) u_operation_encode (
    .data  (g1_operation_data),
    .check (operation_check)
  );

  assign zero_field = {zero_check, 11'd0};
  assign quantum_field = {quantum_check, DEFAULT_QUANTUM};

  psch_sram_dual_port u_def0 (
    .clk           (clk),
    .read_enable   (g1_deficit_read),
    .read_address  (g1_word),
    .read_data     (def0_read_data),
    .write_enable  (def0_write_enable),
    .write_address (def0_write_word),
    .write_mask    (def0_write_mask),
    .write_data    (def0_write_data)
  );

  psch_sram_dual_port u_def1 (
    .clk           (clk),
    .read_enable   (g1_deficit_read | g1_operation_read),
    .read_address  (g1_operation_read ? g1_operation_source[SOURCE_BITS-1:2] : g1_word),
    .read_data     (def1_read_data),
    .write_enable  (def1_write_enable),
    .write_address (def1_write_word),
    .write_mask    (def1_write_mask),
    .write_data    (def1_write_data)
  );

  // DEF1 writes: sweep, else a quantum write in its own slot
  always_comb begin
    if (sweep_valid) begin
      def1_write_enable = 1'b1;
      def1_write_word = sweep_word;
      def1_write_mask = '1;
      def1_write_data = {4{quantum_field}};
    end else begin
      def1_write_enable = g1_operation_write;
      def1_write_word = g1_operation_source[SOURCE_BITS-1:2];
      def1_write_mask = field_mask(field_bit(g1_operation_source[1:0]));
      def1_write_data = {4{operation_check, g1_operation_data}};
    end
  end

  // DEF0 write buffer, merged by word. A write waits while G1 reads its word, because
  // the macro returns unknown data for a word read and written in the same cycle.
  logic [DEF0_ENTRIES-1:0][3:0]           buffer_fields;
  logic [DEF0_ENTRIES-1:0][WORD_BITS-1:0] buffer_word;
  logic [DEF0_ENTRIES-1:0][3:0][FIELD_BITS-1:0] buffer_data;
  logic [DEF0_ENTRIES-1:0]                buffer_live;
  logic [DEF0_ENTRIES-1:0]                buffer_ready;
  logic [DEF0_ENTRIES-1:0]                buffer_drain;
  logic [DEF0_ENTRIES-1:0]                buffer_hit;
  logic [DEF0_ENTRIES-1:0]                buffer_open;
  logic [DEF0_ENTRIES-1:0]                buffer_allocate;
  logic [DEF0_ENTRIES-1:0]                buffer_target;
  logic                                   deficit_write;
  logic [DEFICIT_BITS-1:0]                deficit_value;
  logic [4:0]                             deficit_check;
  logic [3:0]                             deficit_field;

  psch_secded_encode #(.DATA_BITS(11), .CHECK_BITS(5)) u_deficit_encode (
    .data  (deficit_value),
    .check (deficit_check)
  );

  assign deficit_field = field_bit(g4_source[1:0]);

  always_comb begin
    for (int i = 0; i < DEF0_ENTRIES; i++) begin
      buffer_live[i] = |buffer_fields[i];
      buffer_ready[i] = buffer_live[i] & ~(g1_deficit_read & (buffer_word[i] == g1_word));
      buffer_hit[i] = buffer_live[i] & (buffer_word[i] == g4_source[SOURCE_BITS-1:2]);
    end
    buffer_drain = first_entry(buffer_ready);
    buffer_open = (~buffer_live | buffer_drain) & ~buffer_hit;
    buffer_allocate = (|buffer_hit) ? '0 : first_entry(buffer_open);
    buffer_target = {DEF0_ENTRIES{deficit_write}} & (buffer_hit | buffer_allocate);
  end

  always_comb begin
    if (sweep_valid) begin
      def0_write_enable = 1'b1;
      def0_write_word = sweep_word;
      def0_write_mask = '1;
      def0_write_data = {4{zero_field}};
    end else begin
      def0_write_enable = |buffer_drain;
      def0_write_word = '0;
      def0_write_mask = '0;
      def0_write_data = '0;
      for (int i = 0; i < DEF0_ENTRIES; i++) begin
        if (buffer_drain[i]) begin
          def0_write_word = buffer_word[i];
          def0_write_mask = field_mask(buffer_fields[i]);
          def0_write_data = buffer_data[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_fields <= '0;
      buffer_word <= '0;
    end else begin
      for (int i = 0; i < DEF0_ENTRIES; i++) begin
        buffer_fields[i] <= (buffer_drain[i] ? 4'b0 : buffer_fields[i]) | (buffer_target[i] ? deficit_field : 4'b0);
        if (buffer_allocate[i] & deficit_write) begin
          buffer_word[i] <= g4_source[SOURCE_BITS-1:2];
        end
      end
    end
  end

  for (genvar i = 0; i < DEF0_ENTRIES; i++) begin : g_deficit_entry
    for (genvar f = 0; f < 4; f++) begin : g_field
      logic                  field_clk;
      logic [FIELD_BITS-1:0] stored_field;

      psch_clock_gate u_gate (
        .clk         (clk),
        .enable      (buffer_target[i] & deficit_field[f]),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
      );

      always_ff @(posedge field_clk) begin
        stored_field <= {deficit_check, deficit_value};
      end

      assign buffer_data[i][f] = stored_field;
    end
  end

  // G1: deficit forwarding from the buffer and from this cycle's commit
  logic                    forward_hit;
  logic [DEFICIT_BITS-1:0] forward_value;

  always_comb begin
    logic [3:0]                 entry_fields;
    logic [3:0][FIELD_BITS-1:0] entry_data;
    forward_hit = 1'b0;
    forward_value = '0;
    for (int i = 0; i < DEF0_ENTRIES; i++) begin
      entry_fields = buffer_fields[i];
      entry_data = buffer_data[i];
      if (entry_fields[g1_source[1:0]] && (buffer_word[i] == g1_word)) begin
        forward_hit = 1'b1;
        forward_value = DEFICIT_BITS'(entry_data[g1_source[1:0]]);
      end
    end
    if (deficit_write && (g4_source == g1_source)) begin
      forward_hit = 1'b1;
      forward_value = deficit_value;
    end
  end

  // G2 stage registers
  logic                    g2_deficit_forwarded;
  logic [DEFICIT_BITS-1:0] g2_deficit_forward;
  logic                    g2_operation_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      g2_valid <= 1'b0;
      g2_repull <= 1'b0;
      g2_source <= '0;
      g2_forward <= 1'b0;
      g2_deficit_forwarded <= 1'b0;
      g2_deficit_forward <= '0;
      g2_operation_read <= 1'b0;
    end else begin
      g2_valid <= g1_live;
      g2_repull <= g1_repull;
      g2_source <= g1_operation_read ? g1_operation_source : g1_source;
      g2_forward <= g1_live & g3_live & same_list(g1_repull, g1_source, g3_repull, g3_source);
      g2_deficit_forwarded <= forward_hit;
      g2_deficit_forward <= forward_value;
      g2_operation_read <= g1_operation_read;
    end
  end

  assign g2_field = g2_source[1:0];

  // G2: decode DEF0 and DEF1. A double error reads as deficit 0 or the default quantum.
  logic [FIELD_BITS-1:0]   def0_read_field;
  logic [FIELD_BITS-1:0]   def1_read_field;
  logic [DEFICIT_BITS-1:0] def0_corrected;
  logic [DEFICIT_BITS-1:0] def1_corrected;
  logic                    def0_single;
  logic                    def0_double;
  logic                    def1_single;
  logic                    def1_double;
  logic [DEFICIT_BITS-1:0] g2_deficit;
  logic [DEFICIT_BITS-1:0] g2_quantum;
  logic                    g2_deficit_grant;
  logic                    g2_def0_used;
  logic [DEFICIT_BITS-1:0] deficit_after_send;
  logic [DEFICIT_BITS-1:0] sent_deficit;

  assign def0_read_field = def0_read_data[FIELD_BITS*g2_source[1:0] +: FIELD_BITS];
  assign def1_read_field = def1_read_data[FIELD_BITS*g2_source[1:0] +: FIELD_BITS];

  psch_secded_decode #(.DATA_BITS(11), .CHECK_BITS(5)) u_def0_decode (
    .data         (def0_read_field[10:0]),
    .check        (def0_read_field[15:11]),
    .corrected    (def0_corrected),
    .single_error (def0_single),
    .double_error (def0_double)
  );

  psch_secded_decode #(.DATA_BITS(11), .CHECK_BITS(5)) u_def1_decode (
    .data         (def1_read_field[10:0]),
    .check        (def1_read_field[15:11]),
    .corrected    (def1_corrected),
    .single_error (def1_single),
    .double_error (def1_double)
  );

  assign g2_deficit_grant = g2_valid & ~g2_repull;
  assign g2_def0_used = ~g2_deficit_forwarded & ~g2_forward;
  assign g2_deficit = g2_forward ? sent_deficit
                    : g2_deficit_forwarded ? g2_deficit_forward
                    : def0_double ? '0
                    : def0_corrected;
  assign g2_quantum = def1_double ? DEFAULT_QUANTUM : def1_corrected;

  // quantum reads leave G2 for the registers
  always_ff @(posedge clk) begin
    if (rst) begin
      quantum_rd_done <= 1'b0;
      quantum_rd_data <= '0;
    end else begin
      quantum_rd_done <= g2_operation_read;
      if (g2_operation_read) begin
        quantum_rd_data <= g2_quantum;
      end
    end
  end

  // G3 stage registers
  logic                    g3_def0_single;
  logic                    g3_def0_double;
  logic                    g3_def1_single;
  logic                    g3_def1_double;
  logic                    g3_operation_read;
  logic [DEFICIT_BITS-1:0] g3_deficit;
  logic [DEFICIT_BITS-1:0] g3_quantum;
  logic                    g3_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      g3_valid <= 1'b0;
      g3_repull <= 1'b0;
      g3_source <= '0;
      g3_def0_single <= 1'b0;
      g3_def0_double <= 1'b0;
      g3_def1_single <= 1'b0;
      g3_def1_double <= 1'b0;
      g3_operation_read <= 1'b0;
    end else begin
      g3_valid <= g2_valid & ~g2_kill;
      g3_repull <= g2_repull;
      g3_source <= g2_source;
      g3_def0_single <= g2_deficit_grant & g2_def0_used & def0_single;
      g3_def0_double <= g2_deficit_grant & g2_def0_used & def0_double;
      g3_def1_single <= (g2_deficit_grant | g2_operation_read) & def1_single;
      g3_def1_double <= (g2_deficit_grant | g2_operation_read) & def1_double;
      g3_operation_read <= g2_operation_read;
    end
  end

  psch_clock_gate u_g3_gate (
    .clk         (clk),
    .enable      (g2_valid),
    .test_enable (scan_en),
    .gated_clk   (g3_clk)
  );

  always_ff @(posedge g3_clk) begin
    g3_deficit <= g2_deficit;
    g3_quantum <= g2_quantum;
  end

  // G3: quantum in force, refill and restart values ahead of the commit. The quantum in
  // force is min(Q, DEFICIT_LIMIT - 1,023), and as DEFICIT_LIMIT is never below 1,024 that
  // bound is its low ten bits plus one. A refill comes only with D below the longest
  // pull's cost of 1,024, so D + Q stays within DEFICIT_LIMIT and needs no clamp, and the
  // restart value min(Q, DEFICIT_LIMIT) is the quantum in force itself. Every value
  // written to DEF0 is at most 1,024 (below the cost after a refill that sends, below the
  // cost after one that does not, or the quantum in force), so D never exceeds
  // DEFICIT_LIMIT either.
  logic [DEFICIT_BITS-1:0] quantum_bound;
  logic [DEFICIT_BITS-1:0] g3_quantum_in_force;
  logic [DEFICIT_BITS:0]   refill_sum;
  logic [DEFICIT_BITS-1:0] g3_refill;
  logic [DEFICIT_BITS-1:0] g3_restart;
  logic [DEFICIT_BITS-1:0] g3_deficit_less;
  logic                    g3_deficit_zero;

  assign quantum_bound = {1'b0, deficit_limit[DEFICIT_BITS-2:0]} + 1'b1;
  assign g3_quantum_in_force = (g3_quantum > {1'b0, deficit_limit[DEFICIT_BITS-2:0]}) ? quantum_bound : g3_quantum;
  assign refill_sum = {1'b0, g3_deficit} + {1'b0, g3_quantum_in_force};
  assign g3_refill = refill_sum[DEFICIT_BITS-1:0];
  assign g3_restart = g3_quantum_in_force;
  assign g3_deficit_less = g3_deficit - 1'b1;
  assign g3_deficit_zero = g3_deficit == '0;

  // G4 stage registers
  logic                    g4_def0_single;
  logic                    g4_def0_double;
  logic                    g4_def1_single;
  logic                    g4_def1_double;
  logic                    g4_operation_read;
  logic [DEFICIT_BITS-1:0] g4_deficit;
  logic [DEFICIT_BITS-1:0] g4_refill;
  logic [DEFICIT_BITS-1:0] g4_restart;
  logic [DEFICIT_BITS-1:0] g4_deficit_less;
  logic                    g4_deficit_zero;
  logic                    g4_clk;

  // A grant commits for the source's next round when the source is done in the round that
  // stands at G4. Its own older commits are at least two cycles ahead, so only a round
  // change in G3 can move the bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      g4_valid <= 1'b0;
      g4_repull <= 1'b0;
      g4_source <= '0;
      g4_next_round <= 1'b0;
      g4_enqueue_same <= 1'b0;
      g4_def0_single <= 1'b0;
      g4_def0_double <= 1'b0;
      g4_def1_single <= 1'b0;
      g4_def1_double <= 1'b0;
      g4_operation_read <= 1'b0;
    end else begin
      g4_valid <= g3_live;
      g4_repull <= g3_repull;
      g4_source <= g3_source;
      g4_next_round <= ~g3_repull & (new_round ? done_next[g3_source] : done[g3_source]);
      g4_enqueue_same <= e1_valid & same_list(e1_repull, e1_source, g3_repull, g3_source);
      g4_def0_single <= g3_def0_single;
      g4_def0_double <= g3_def0_double;
      g4_def1_single <= g3_def1_single;
      g4_def1_double <= g3_def1_double;
      g4_operation_read <= g3_operation_read;
    end
  end

  psch_clock_gate u_g4_gate (
    .clk         (clk),
    .enable      (g3_valid),
    .test_enable (scan_en),
    .gated_clk   (g4_clk)
  );

  always_ff @(posedge g4_clk) begin
    g4_deficit <= g3_deficit;
    g4_refill <= g3_refill;
    g4_restart <= g3_restart;
    g4_deficit_less <= g3_deficit_less;
    g4_deficit_zero <= g3_deficit_zero;
  end

  // G4: commit. A pull costs max(1, ceil(length / 16)). D >= ceil(length / 16) is
  // compared as 16 D >= length, and the subtraction of the cost takes the rounding bit as
  // its borrow. The one-unit cost of a zero length comes in late: a zero deficit never
  // sends, and a zero length takes D - 1 from G3, so the compare and the subtraction
  // stay as they were. A deficit short of the cost is refilled by one quantum in the same
  // visit, which sends if the refill covers the cost and ends the source's round either
  // way. The refill is never zero, since the quantum in force is at least 1.
  logic                    g4_send;
  logic                    send_direct;
  logic                    send_refill;
  logic                    g4_length_zero;
  logic                    list_continues;
  logic [DEFICIT_BITS-1:0] refill_after_send;

  assign g4_length_zero = ~|g4_length;
  assign send_direct = ({g4_deficit, 4'b0} >= {1'b0, g4_length}) & ~g4_deficit_zero;
  assign send_refill = ({g4_refill, 4'b0} >= {1'b0, g4_length}) & ~send_direct;
  assign g4_send = g4_repull | send_direct | send_refill;
  assign g4_error = g4_head_error | g4_pq_error;
  assign deficit_after_send = g4_length_zero ? g4_deficit_less
                            : g4_deficit - g4_length[LENGTH_BITS-1:4] - DEFICIT_BITS'(|g4_length[3:0]);
  assign refill_after_send = g4_length_zero ? g4_refill - 1'b1
                           : g4_refill - g4_length[LENGTH_BITS-1:4] - DEFICIT_BITS'(|g4_length[3:0]);
  assign sent_deficit = send_direct ? deficit_after_send : refill_after_send;

  assign commit_valid = g4_valid;
  assign commit_repull = g4_repull;
  assign commit_source = g4_source;
  assign commit_dequeue = g4_valid & ~g4_error & g4_send;
  assign commit_empty = commit_dequeue & g4_empty;
  assign commit_error = g4_valid & g4_error;
  assign list_continues = commit_dequeue & ~g4_empty;

  // A commit that ends the source's next round also kills its younger grants, so that no
  // grant commits for a round beyond the next.
  assign round_end = g4_valid & ~g4_repull & ~g4_error & (~send_direct | g4_empty);
  assign commit_kill = g4_valid & (~list_continues | (round_end & g4_next_round));

  assign deficit_write = g4_valid & ~g4_repull & ~g4_error;
  assign deficit_value = ~g4_send ? g4_refill
                       : g4_empty ? g4_restart
                       : sent_deficit;

  assign gnt_valid = commit_dequeue;
  assign gnt_repull = g4_repull;
  assign gnt_source = g4_repull ? g4_pq_source : g4_source;

  // active, done and done-next. An active bit is set by any enqueue of an inactive source
  // and cleared by one that met a bad tail, which needs no lookup of active on the wide
  // update.
  logic [NUM_SOURCES-1:0] enqueue_bit;
  logic [NUM_SOURCES-1:0] round_end_bit;

  assign enqueue_bit = e2_data ? e2_source_bit[NUM_SOURCES-1:0] : '0;
  assign active_clear = g4_valid & ~g4_repull & (g4_error | commit_empty);
  assign round_end_bit = round_end ? source_bit(g4_source) : '0;

  // A commit that empties its list ends the source's round as well, so a source that
  // refills waits for the next round instead of holding this one open. At a round change
  // the next round's done bits move up, with a next-round commit of the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
      done <= '0;
      done_next <= '0;
    end else begin
      active <= (active & ~(e2_tail_bad ? enqueue_bit : '0) & ~(active_clear ? source_bit(g4_source) : '0))
              | (~active & enqueue_bit);
      if (new_round) begin
        done <= done_next | (g4_next_round ? round_end_bit : '0);
        done_next <= '0;
      end else begin
        done <= done | (g4_next_round ? '0 : round_end_bit);
        done_next <= done_next | (g4_next_round ? round_end_bit : '0);
      end
    end
  end

  // token FIFO credits
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_free <= CREDIT_BITS'(PACED_FIFO_DEPTH);
    end else begin
      fifo_free <= fifo_free - CREDIT_BITS'(commit_dequeue) + CREDIT_BITS'(gnt_credit_return);
    end
  end

  // error tokens, one a cycle, with one waiting behind
  logic                       grant_error;
  logic [2:0]                 grant_error_memory;
  logic [PQ_POINTER_BITS-1:0] grant_error_address;
  logic [HDR_SOURCE_BITS-1:0] grant_error_source;
  logic [PQ_POINTER_BITS-1:0] tail_error_address;
  logic                       error_waiting;
  logic [2:0]                 waiting_memory;
  logic [PQ_POINTER_BITS-1:0] waiting_address;
  logic [HDR_SOURCE_BITS-1:0] waiting_source;
  logic                       error_out_load;
  logic                       error_wait_load;
  logic                       error_out_clk;
  logic                       error_wait_clk;

  assign grant_error = g4_valid & g4_error;
  assign grant_error_memory = g4_head_error ? MEM_HEAD : MEM_PQ;
  assign grant_error_address = g4_head_error ? PQ_POINTER_BITS'(g4_source[SOURCE_BITS-1:2]) : g4_slot;
  assign grant_error_source = g4_repull ? '1 : HDR_SOURCE_BITS'(g4_source);
  assign tail_error_address = PQ_POINTER_BITS'(e2_source[SOURCE_BITS-1:2]);
  assign error_out_load = error_waiting | grant_error | e2_error;
  assign error_wait_load = error_waiting ? (grant_error | e2_error) : (grant_error & e2_error);

  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
      error_waiting <= 1'b0;
    end else begin
      err_valid <= error_out_load;
      error_waiting <= error_wait_load;
    end
  end

  psch_clock_gate u_error_out_gate (
    .clk         (clk),
    .enable      (error_out_load),
    .test_enable (scan_en),
    .gated_clk   (error_out_clk)
  );

  always_ff @(posedge error_out_clk) begin
    if (error_waiting) begin
      err_memory <= waiting_memory;
      err_address <= waiting_address;
      err_source <= waiting_source;
    end else if (grant_error) begin
      err_memory <= grant_error_memory;
      err_address <= grant_error_address;
      err_source <= grant_error_source;
    end else begin
      err_memory <= MEM_TAIL;
      err_address <= tail_error_address;
      err_source <= HDR_SOURCE_BITS'(e2_source);
    end
  end

  psch_clock_gate u_error_wait_gate (
    .clk         (clk),
    .enable      (error_wait_load),
    .test_enable (scan_en),
    .gated_clk   (error_wait_clk)
  );

  // with an error already waiting, a second new one in the same cycle is not reported
  always_ff @(posedge error_wait_clk) begin
    if (error_waiting && grant_error) begin
      waiting_memory <= grant_error_memory;
      waiting_address <= grant_error_address;
      waiting_source <= grant_error_source;
    end else begin
      waiting_memory <= MEM_TAIL;
      waiting_address <= tail_error_address;
      waiting_source <= HDR_SOURCE_BITS'(e2_source);
    end
  end

  // corrected and uncorrectable DEF reads of committed grants and quantum reads
  logic deficit_used;

  assign deficit_used = g4_valid & ~g4_repull & ~g4_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_corrected_def0 <= 1'b0;
      ecc_uncorrectable_def0 <= 1'b0;
      ecc_corrected_def1 <= 1'b0;
      ecc_uncorrectable_def1 <= 1'b0;
    end else begin
      ecc_corrected_def0 <= deficit_used & g4_def0_single;
      ecc_uncorrectable_def0 <= deficit_used & g4_def0_double;
      ecc_corrected_def1 <= (deficit_used | g4_operation_read) & g4_def1_single;
      ecc_uncorrectable_def1 <= (deficit_used | g4_operation_read) & g4_def1_double;
    end
  end

  // checks
  one_source_spacing: assert property (@(posedge clk) disable iff (rst)
    !(g2_valid && g3_valid && same_list(g2_repull, g2_source, g3_repull, g3_source))
    && !(g3_valid && g4_valid && same_list(g3_repull, g3_source, g4_repull, g4_source)));
  commit_within_next_round: assert property (@(posedge clk) disable iff (rst)
    !(g4_valid && !g4_repull && done[g4_source] && done_next[g4_source]));
  next_round_as_done: assert property (@(posedge clk) disable iff (rst)
    !(g4_valid && !g4_repull && (g4_next_round != done[g4_source])));
  deficit_words_apart: assert property (@(posedge clk) disable iff (rst)
    !(g1_deficit_read && def0_write_enable && (def0_write_word == g1_word))
    && !((g1_deficit_read || g1_operation_read) && def1_write_enable));
  grant_source_active: assert property (@(posedge clk) disable iff (rst)
    !(g4_valid && !g4_repull && !active[g4_source]));
  limit_covers_longest_pull: assert property (@(posedge clk) disable iff (rst)
    deficit_limit[DEFICIT_BITS-1]);
  refill_within_limit: assert property (@(posedge clk) disable iff (rst)
    !(g3_valid && !g3_repull && !g3_deficit[DEFICIT_BITS-1] && (refill_sum > {1'b0, deficit_limit})));
  deficit_within_limit: assert property (@(posedge clk) disable iff (rst)
    !(g3_valid && !g3_repull && (g3_deficit > DEFICIT_BITS'(1024))));
  round_not_during_commit: assert property (@(posedge clk) disable iff (rst)
    !(new_round && round_end && !g4_next_round));
  deficit_buffer_room: assert property (@(posedge clk) disable iff (rst)
    !(deficit_write && !(|(buffer_hit | buffer_allocate))));
  repull_ready_waiting: assert property (@(posedge clk) disable iff (rst)
    repull_ready == (repull_waiting != '0));
  repull_empty_alone: assert property (@(posedge clk) disable iff (rst)
    !(g4_repull && commit_empty && ((g1_valid && g1_repull) || (g2_valid && g2_repull))));
  repull_grant_listed: assert property (@(posedge clk) disable iff (rst)
    !(g4_valid && g4_repull && !repull_nonempty));
  credits_cover_flight: assert property (@(posedge clk) disable iff (rst)
    fifo_free >= CREDIT_BITS'(in_flight) && fifo_free <= CREDIT_BITS'(PACED_FIFO_DEPTH));
  one_quantum_read: assert property (@(posedge clk) disable iff (rst)
    !(quantum_rd_valid && quantum_read_pending));
  error_not_lost: assert property (@(posedge clk) disable iff (rst)
    !(error_waiting && grant_error && e2_error));
  g1_round_state: assert property (@(posedge clk) disable iff (rst)
    !(|g1_group) || (g1_state == {active[g1_source], done[g1_source], done_next[g1_source]}));

  for (genvar k = 0; k < FLIGHT; k++) begin : g_flight_checks
    flight_pick_index: assert property (@(posedge clk) disable iff (rst)
      !(|flight_group[k]) || ($onehot(flight_group[k]) && $onehot(flight_position[k])
                              && flight_group[k][flight_index[k] / GROUP_SIZE] && flight_position[k][flight_index[k] % GROUP_SIZE]));
    flight_round_state: assert property (@(posedge clk) disable iff (rst)
      !(|flight_group[k]) || (flight_state[k] == {active[flight_index[k]], done[flight_index[k]], done_next[flight_index[k]]}));
  end

endmodule
