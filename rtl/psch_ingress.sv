// Ingress classifier
//
// Every header is registered at the pins in I0 and moves on in the next cycle, either
// straight into I1 or into a two-entry skid buffer while I1 is held. I1 offers the decoded
// header to the list engine, the registers or the transmit queue, so a stalled enqueue or
// configuration request holds every header behind it. hdr_ready is a register that stays
// high only while the skid buffer and I1 can absorb every header already accepted.
module psch_ingress #(
  parameter  int NUM_SOURCES = 512,
  localparam int SOURCE_BITS = $clog2(NUM_SOURCES)
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic                               init_done,

  input  logic                               hdr_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]                       hdr_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                               hdr_ready,

  output logic                               enq_valid,
  input  logic                               enq_ready,
  output logic                               enq_repull,
  output logic [SOURCE_BITS-1:0]             enq_source,
  output logic [psch_pkg::LENGTH_BITS-1:0]   enq_length,
  output logic [psch_pkg::PSN_BITS-1:0]      enq_psn,
  output logic [psch_pkg::CLASS_BITS-1:0]    enq_class,

  output logic                               pull_valid,
  output logic [psch_pkg::CLASS_BITS-1:0]    pull_class,

  output logic                               cfg_valid,
  input  logic                               cfg_ready,
  output logic                               cfg_write,
  output logic [7:0]                         cfg_addr,
  output logic [7:0]                         cfg_tag,
  output logic [31:0]                        cfg_wdata,

  output logic                               drop_source
);

  import psch_pkg::*;

  localparam int HEADER_BITS = 64;
  localparam int SKID_DEPTH = 2;

  // I0, at the pins
  logic                   i0_valid;
  logic [HEADER_BITS-1:0] i0_header;
  logic                   ready_q;

  assign hdr_ready = ready_q & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      i0_valid <= 1'b0;
    end else begin
      i0_valid <= hdr_valid & hdr_ready;
    end
  end

  // Headers carry nothing above bit 63 for the block, and I0 loads every cycle so that
  // no logic sits between the pins and the flops.
  always_ff @(posedge clk) begin
    i0_header <= hdr_data[HEADER_BITS-1:0];
  end

  // I1 state
  logic                   i1_valid;
  logic                   i1_hold;
  logic                   i1_free;
  logic [HEADER_BITS-1:1] i1_header;

  assign i1_valid = enq_valid | cfg_valid | pull_valid | drop_source;
  assign i1_hold = (enq_valid & ~enq_ready) | (cfg_valid & ~cfg_ready);
  assign i1_free = ~i1_hold;

  // skid buffer
  logic [SKID_DEPTH-1:0][HEADER_BITS-1:0] skid_header;
  logic [1:0]                             skid_count;
  logic                                   skid_write;
  logic                                   skid_read;
  logic                                   skid_push;
  logic                                   skid_pop;
  logic                                   from_skid;
  logic [1:0]                             skid_count_next;

  assign from_skid = skid_count != 2'd0;
  assign skid_push = i0_valid & (from_skid | i1_hold);
  assign skid_pop = from_skid & i1_free;

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push & ~skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (skid_pop & ~skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_write <= ~skid_write;
      end
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
    end
  end

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic entry_clk;

    psch_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_push & (skid_write == entry[0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [HEADER_BITS-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= i0_header;
    end

    assign skid_header[entry] = stored;
  end

  // decode
  logic                       next_valid;
  logic [HEADER_BITS-1:0]     next_header;
  logic [1:0]                 next_kind;
  logic [HDR_SOURCE_BITS-1:0] next_source;
  logic                       next_in_range;
  logic                       next_listed;

  assign next_valid = from_skid | i0_valid;
  assign next_header = from_skid ? skid_header[skid_read] : i0_header;
  assign next_kind = next_header[1:0];
  assign next_source = next_header[HDR_SOURCE_LSB +: HDR_SOURCE_BITS];
  assign next_in_range = next_source < HDR_SOURCE_BITS'(NUM_SOURCES);
  assign next_listed = next_valid & (next_kind == HDR_DATA || next_kind == HDR_TRIM);

  // I1 steering
  always_ff @(posedge clk) begin
    if (rst) begin
      enq_valid <= 1'b0;
      cfg_valid <= 1'b0;
      pull_valid <= 1'b0;
      drop_source <= 1'b0;
    end else if (i1_free) begin
      enq_valid <= next_listed & next_in_range;
      drop_source <= next_listed & ~next_in_range;
      cfg_valid <= next_valid & (next_kind == HDR_CONFIG);
      pull_valid <= next_valid & (next_kind == HDR_PULL);
    end
  end

  logic i1_clk;

  psch_clock_gate u_i1_gate (
    .clk         (clk),
    .enable      (i1_free & next_valid),
    .test_enable (scan_en),
    .gated_clk   (i1_clk)
  );

  always_ff @(posedge i1_clk) begin
    i1_header <= next_header[HEADER_BITS-1:1];
  end

  // enqueue fields
  assign enq_repull = i1_header[1];
  assign enq_source = i1_header[HDR_SOURCE_LSB +: SOURCE_BITS];
  assign enq_length = i1_header[HDR_LENGTH_LSB +: LENGTH_BITS];
  assign enq_psn = i1_header[HDR_PSN_LSB +: PSN_BITS];
  assign enq_class = i1_header[HDR_CLASS_LSB +: CLASS_BITS];
  assign pull_class = i1_header[HDR_CLASS_LSB +: CLASS_BITS];

  // configuration fields
  assign cfg_tag = i1_header[CFG_TAG_LSB +: 8];
  assign cfg_addr = i1_header[CFG_ADDR_LSB +: 8];
  assign cfg_write = i1_header[CFG_WRITE_BIT];
  assign cfg_wdata = i1_header[CFG_DATA_LSB +: 32];

  // ready for the next cycle
  // A held I1 with a full skid buffer can take no more, so ready falls once the headers
  // after this edge reach the skid depth. A header taken in this cycle counts as one of them.
  logic [1:0] held_next;
  logic       i1_valid_next;
  logic       ready_next;

  assign i1_valid_next = i1_free ? next_valid : i1_valid;
  assign held_next = skid_count_next + {1'b0, i1_valid_next};

  always_comb begin
    if (hdr_valid & hdr_ready) begin
      ready_next = held_next < 2'd2;
    end else begin
      ready_next = held_next <= 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= init_done & ready_next;
    end
  end

endmodule
