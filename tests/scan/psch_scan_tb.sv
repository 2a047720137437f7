// Shift test of the stitched psch netlist
`timescale 1ns/10ps

module psch_scan_tb;

  localparam int CHAINS = 9;
  localparam int REPORT_LIMIT = 4;

  // chain lengths, LONGEST and check_flops() from the chain order file
  `include "scan_chains.svh"

  // Each chain takes a walking one, a pseudo-random run and zeros, and every flop is read at every
  // cycle. The walking one starts at cycle 5 + chain, and its run is long enough that the one passes
  // the last flop of the longest chain before the random bits come in. Every flop is then the only
  // one that holds the one at some cycle, so a swap of any two flops fails even when they take equal
  // bits of the random run.
  localparam int SEGMENT = LONGEST + 16;
  localparam int LOADED = 2 * SEGMENT;
  localparam int CYCLES = 3 * SEGMENT;

  logic         clk = 1'b0;
  logic         token_clk = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic         tok_valid;
  logic [63:0]  tok_data;
  logic         txd_valid;
  logic [63:0]  txd_data;
  logic         hdr_ready;
  logic         desc_ready;

  psch dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .token_clk   (token_clk),
    .token_rst_n (1'b0),
    .hdr_valid   (1'b0),
    .hdr_data    ('0),
    .hdr_ready   (hdr_ready),
    .desc_valid  (1'b0),
    .desc_data   ('0),
    .desc_ready  (desc_ready),
    .tok_valid   (tok_valid),
    .tok_data    (tok_data),
    .tok_ready   (1'b0),
    .txd_valid   (txd_valid),
    .txd_data    (txd_data),
    .txd_ready   (1'b0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // shift clocks, 10 ns
  always #5 clk = ~clk;
  always #5 token_clk = ~token_clk;

  logic applied [CHAINS][CYCLES];
  int   stream_errors [CHAINS];
  int   state_errors [CHAINS];
  int   checked [CHAINS];
  int   reads [CHAINS];
  int   random_state [CHAINS];
  int   cycle_now;

  function automatic logic pattern_bit(input int chain, input int cycle);
    if (cycle < SEGMENT) begin
      return logic'(cycle == 5 + chain);
    end
    else if (cycle >= LOADED) begin
      return 1'b0;
    end
    random_state[chain] = random_state[chain] * 1103515245 + 12345;
    return random_state[chain][16];
  endfunction

  // A chain of n flops returns scan_in inverted n times, n cycles later.
  task automatic check_stream(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      logic expected;
      length = chain_length(chain);
      if (cycle >= length) begin
        expected = applied[chain][cycle - length] ^ logic'(length % 2);
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (stream_errors[chain] < REPORT_LIMIT) begin
            $display("chain %0d: scan_out %b after %0d shifts, expected %b", chain, scan_out[chain],
                     cycle, expected);
          end
          stream_errors[chain]++;
        end
      end
    end
  endtask

  // At the falling edge before scan_in takes bit c, the flop at position p holds bit c - 1 - p,
  // inverted p times. Its QN is read once that bit has reached it.
  task automatic check_flop(input int chain, input int position, input logic qn, input string name);
    logic expected;
    if (cycle_now - 1 - position < 0) begin
      return;
    end
    expected = ~(applied[chain][cycle_now - 1 - position] ^ logic'(position % 2));
    reads[chain]++;
    if (qn !== expected) begin
      if (state_errors[chain] < REPORT_LIMIT) begin
        $display("chain %0d position %0d after %0d shifts: %s QN %b, expected %b", chain, position,
                 cycle_now, name, qn, expected);
      end
      state_errors[chain]++;
    end
  endtask

  // flop reads in a full run, each flop from the cycle after its first bit
  function automatic longint expected_reads(input int chain);
    longint length;
    length = chain_length(chain);
    return length * CYCLES - length * (length - 1) / 2;
  endfunction

  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream_errors[chain] = 0;
      state_errors[chain] = 0;
      checked[chain] = 0;
      reads[chain] = 0;
      random_state[chain] = 7919 * (chain + 1);
    end

    // shift
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      cycle_now = cycle;
      check_stream(cycle);
      check_flops();
      for (int chain = 0; chain < CHAINS; chain++) begin
        applied[chain][cycle] = pattern_bit(chain, cycle);
        scan_in[chain] = applied[chain][cycle];
      end
    end
    @(negedge clk);
    cycle_now = CYCLES;
    check_stream(CYCLES);
    check_flops();

    // verdict per chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (stream_errors[chain] > 0 || state_errors[chain] > 0 || checked[chain] < 2 * SEGMENT
          || reads[chain] != expected_reads(chain)) begin
        $display("SCAN FAIL chain %0d: %0d flops, %0d of %0d scan_out bits wrong, %0d of %0d flop reads wrong",
                 chain, chain_length(chain), stream_errors[chain], checked[chain], state_errors[chain],
                 reads[chain]);
        failed++;
      end
      else begin
        $display("chain %0d: %0d flops, %0d scan_out bits and %0d flop reads as expected", chain,
                 chain_length(chain), checked[chain], reads[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d cycles", CYCLES);
    end
    $finish;
  end

endmodule
