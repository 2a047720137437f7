// Pacer
//
// A 4-bit Gray counter steps on every token_clk edge and is the only signal that crosses to
// clk. The core side converts the synchronized count to binary and credits one tick for each
// step it falls behind, so the byte bucket gains TICK_CREDIT per tick, capped at BURST_LIMIT,
// and loses length plus OVERHEAD for every paced token. Ticks are ignored while either reset
// is seen and for three cycles after, and the count read then becomes the new baseline.
module psch_pacer (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             token_clk,
  // token_rst_n also reaches the core's synchronizer as data
  // verilator lint_off SYNCASYNCNET
  input  logic                             token_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic                             scan_en,

  input  logic                             pace_enable,
  input  logic [11:0]                      tick_credit,
  input  logic [7:0]                       overhead,
  input  logic [19:0]                      burst_limit,

  output logic                             bucket_positive,
  input  logic                             charge_valid,
  input  logic [psch_pkg::LENGTH_BITS-1:0] charge_length
);

  import psch_pkg::*;

  localparam int BUCKET_BITS = 21;
  localparam int SUM_BITS = BUCKET_BITS + 1;
  localparam int STEP_BITS = 16;
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // token domain
  logic       token_reset_n;
  logic [3:0] tick_gray;
  logic [3:0] tick_binary_next;

  psch_reset_synchronizer u_token_reset (
    .clk       (token_clk),
    .rst_in_n  (token_rst_n),
    .rst_out_n (token_reset_n)
  );

  assign tick_binary_next = gray_to_binary(tick_gray) + 4'd1;

  always_ff @(posedge token_clk) begin
    if (!token_reset_n) begin
      tick_gray <= 4'd0;
    end else begin
      tick_gray <= tick_binary_next ^ (tick_binary_next >> 1);
    end
  end

  // crossing
  logic [3:0] tick_gray_core;
  logic       token_running;

  psch_synchronizer #(
    .WIDTH (4)
  ) u_tick_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (tick_gray),
    .data_out (tick_gray_core)
  );

  psch_synchronizer #(
    .WIDTH (1)
  ) u_token_reset_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (token_rst_n),
    .data_out (token_running)
  );

  // tick detection
  // The count passes one more register after the synchronizer. A token reset clears the
  // counter only after its own synchronizer asserts, so the cleared count then reaches the
  // compare no earlier than token_running falls, and the jump is never credited.
  logic [3:0] tick_count;
  logic [3:0] tick_baseline;
  logic [1:0] settle;
  logic       ignore_ticks;
  logic       tick_behind;
  logic       tick;

  assign ignore_ticks = ~token_running | (settle != 2'd0);
  assign tick_behind = tick_count != tick_baseline;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count <= 4'd0;
      tick_baseline <= 4'd0;
      settle <= SETTLE_CYCLES;
      tick <= 1'b0;
    end else begin
      tick_count <= gray_to_binary(tick_gray_core);

      if (~token_running) begin
        settle <= SETTLE_CYCLES;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      if (ignore_ticks) begin
        tick_baseline <= tick_count;
        tick <= 1'b0;
      end else begin
        tick_baseline <= tick_baseline + {3'd0, tick_behind};
        tick <= tick_behind;
      end
    end
  end

  // bucket step, one cycle ahead
  // The step and both thresholds are registered a cycle before they reach the bucket, so the
  // bucket loop holds one add and two compares side by side. A charge therefore lands two
  // cycles after its token leaves.
  logic                          charge;
  logic                          step_valid;
  logic signed [STEP_BITS-1:0]   step;
  logic signed [SUM_BITS-1:0]    cap_threshold;
  logic signed [SUM_BITS-1:0]    zero_threshold;
  logic [19:0]                   limit;
  logic [LENGTH_BITS:0]          charge_bytes;
  logic [11:0]                   credit_bytes;

  assign charge = charge_valid & pace_enable;
  assign charge_bytes = charge ? (LENGTH_BITS+1)'(charge_length) + (LENGTH_BITS+1)'(overhead) : '0;
  assign credit_bytes = tick ? tick_credit : 12'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      step <= '0;
      cap_threshold <= '0;
      zero_threshold <= '0;
      limit <= 20'd0;
    end else begin
      step_valid <= tick | charge;
      step <= STEP_BITS'(credit_bytes) - STEP_BITS'(charge_bytes);
      cap_threshold <= SUM_BITS'(burst_limit) - SUM_BITS'(credit_bytes) + SUM_BITS'(charge_bytes);
      zero_threshold <= SUM_BITS'(charge_bytes) - SUM_BITS'(credit_bytes);
      limit <= burst_limit;
    end
  end

  // bucket
  logic signed [BUCKET_BITS-1:0] bucket;
  logic signed [SUM_BITS-1:0]    bucket_wide;
  logic                          over_limit;
  logic                          above_zero;
  logic                          positive;

  assign bucket_wide = SUM_BITS'(bucket);
  assign over_limit = bucket_wide > cap_threshold;
  assign above_zero = bucket_wide > zero_threshold;

  logic bucket_clk;

  psch_clock_gate u_bucket_gate (
    .clk         (clk),
    .enable      (rst | step_valid),
    .test_enable (scan_en),
    .gated_clk   (bucket_clk)
  );

  // A charge and a tick in one cycle are summed before the cap, so the charge is taken first.
  always_ff @(posedge bucket_clk) begin
    if (rst) begin
      bucket <= '0;
      positive <= 1'b0;
    end else if (over_limit) begin
      bucket <= BUCKET_BITS'(limit);
      positive <= limit != 20'd0;
    end else begin
      bucket <= bucket + BUCKET_BITS'(step);
      positive <= above_zero;
    end
  end

  assign bucket_positive = positive | ~pace_enable;

endmodule
