// Token output
//
// Three buffers feed the east port: the paced FIFO of granted pulls and repulls, the response
// buffer and a small error buffer. Each cycle one token is picked, responses and error tokens
// first and a paced token only while the bucket is positive, and it goes to the output
// register at the pins or to the skid register behind it. Picking looks only at the skid
// register, so tok_ready drives just the load enables of these two registers.
module psch_token_out #(
  parameter  int NUM_SOURCES = 512,
  localparam int SOURCE_BITS = $clog2(NUM_SOURCES)
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  input  logic                                   gnt_valid,
  input  logic                                   gnt_repull,
  input  logic [SOURCE_BITS-1:0]                 gnt_source,
  input  logic [psch_pkg::LENGTH_BITS-1:0]       gnt_length,
  input  logic [psch_pkg::PSN_BITS-1:0]          gnt_psn,
  input  logic [psch_pkg::CLASS_BITS-1:0]        gnt_class,
  output logic                                   gnt_credit_return,

  input  logic                                   rsp_valid,
  output logic                                   rsp_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]                            rsp_data,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                                   err_valid,
  input  logic [2:0]                             err_memory,
  input  logic [psch_pkg::PQ_POINTER_BITS-1:0]   err_address,
  input  logic [psch_pkg::HDR_SOURCE_BITS-1:0]   err_source,
  input  logic                                   error_token_enable,
  output logic                                   lost_error,

  input  logic                                   bucket_positive,
  output logic                                   charge_valid,
  output logic [psch_pkg::LENGTH_BITS-1:0]       charge_length,

  output logic                                   tok_valid,
  output logic [63:0]                            tok_data,
  input  logic                                   tok_ready
);

  import psch_pkg::*;

  localparam int PACED_POINTER_BITS = $clog2(PACED_FIFO_DEPTH);
  localparam int RESPONSE_POINTER_BITS = $clog2(RESPONSE_FIFO_DEPTH);
  localparam int ERROR_DEPTH = 2;
  localparam int PACED_BITS = 1 + SOURCE_BITS + LENGTH_BITS + PSN_BITS + CLASS_BITS;
  localparam int RESPONSE_BITS = 32 + 18;
  localparam int ERROR_BITS = 3 + PQ_POINTER_BITS + HDR_SOURCE_BITS;

  // picking and the output skid
  logic take_paced;
  logic take_response;
  logic take_error;
  logic push;
  logic skid_valid;

  // paced FIFO
  // The arbiter grants only against credits, so a grant always finds a free entry.
  logic [PACED_FIFO_DEPTH-1:0][PACED_BITS-1:0] paced_entry;
  logic [PACED_POINTER_BITS:0]                 paced_write;
  logic [PACED_POINTER_BITS:0]                 paced_read;
  logic                                        paced_waiting;
  logic                                        paced_pop;
  logic [PACED_BITS-1:0]                       paced_head;

  assign paced_waiting = paced_write != paced_read;
  assign paced_pop = take_paced & ~skid_valid;
  assign paced_head = paced_entry[paced_read[PACED_POINTER_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      paced_write <= '0;
      paced_read <= '0;
    end else begin
      if (gnt_valid) begin
        paced_write <= paced_write + 1'b1;
      end
      if (paced_pop) begin
        paced_read <= paced_read + 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < PACED_FIFO_DEPTH; entry++) begin : g_paced
    logic entry_clk;

    psch_clock_gate u_gate (
      .clk         (clk),
      .enable      (gnt_valid && paced_write[PACED_POINTER_BITS-1:0] == PACED_POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [PACED_BITS-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {gnt_repull, gnt_class, gnt_psn, gnt_length, gnt_source};
    end

    assign paced_entry[entry] = stored;
  end

  // paced head fields
  logic                   head_repull;
  logic [CLASS_BITS-1:0]  head_class;
  logic [PSN_BITS-1:0]    head_psn;
  logic [LENGTH_BITS-1:0] head_length;
  logic [SOURCE_BITS-1:0] head_source;

  assign {head_repull, head_class, head_psn, head_length, head_source} = paced_head;

  // response buffer
  logic [RESPONSE_FIFO_DEPTH-1:0][RESPONSE_BITS-1:0] response_entry;
  logic [RESPONSE_POINTER_BITS-1:0]                  response_write;
  logic [RESPONSE_POINTER_BITS-1:0]                  response_read;
  logic [RESPONSE_POINTER_BITS:0]                    response_count;
  logic [RESPONSE_POINTER_BITS:0]                    response_count_next;
  logic                                              response_push;
  logic                                              response_pop;

  assign response_push = rsp_valid & rsp_ready;
  assign response_pop = take_response & ~skid_valid;

  always_comb begin
    response_count_next = response_count;
    if (response_push & ~response_pop) begin
      response_count_next = response_count + 1'b1;
    end else if (response_pop & ~response_push) begin
      response_count_next = response_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_write <= '0;
      response_read <= '0;
      response_count <= '0;
      rsp_ready <= 1'b0;
    end else begin
      response_count <= response_count_next;
      rsp_ready <= response_count_next < (RESPONSE_POINTER_BITS+1)'(RESPONSE_FIFO_DEPTH);
      if (response_push) begin
        response_write <= response_write + 1'b1;
      end
      if (response_pop) begin
        response_read <= response_read + 1'b1;
      end
    end
  end

  // The kind and the zero bits 31:20 of a response are fixed, so only tag, address, write,
  // error and data are kept.
  for (genvar entry = 0; entry < RESPONSE_FIFO_DEPTH; entry++) begin : g_response
    logic entry_clk;

    psch_clock_gate u_gate (
      .clk         (clk),
      .enable      (response_push && response_write == RESPONSE_POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [RESPONSE_BITS-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {rsp_data[63:32], rsp_data[19:2]};
    end

    assign response_entry[entry] = stored;
  end

  // error buffer
  logic [ERROR_DEPTH-1:0][ERROR_BITS-1:0] error_entry;
  logic                                   error_write;
  logic                                   error_read;
  logic [1:0]                             error_count;
  logic                                   error_offered;
  logic                                   error_push;
  logic                                   error_pop;
  logic                                   error_room;

  assign error_pop = take_error & ~skid_valid;
  assign error_room = (error_count != 2'(ERROR_DEPTH)) | error_pop;
  assign error_offered = err_valid & error_token_enable;
  assign error_push = error_offered & error_room;

  // Clearing CONTROL bit 1 also empties the buffer, so no error token leaves while it is clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_write <= 1'b0;
      error_read <= 1'b0;
      error_count <= 2'd0;
      lost_error <= 1'b0;
    end else if (~error_token_enable) begin
      error_read <= error_write;
      error_count <= 2'd0;
      lost_error <= 1'b0;
    end else begin
      if (error_push & ~error_pop) begin
        error_count <= error_count + 2'd1;
      end else if (error_pop & ~error_push) begin
        error_count <= error_count - 2'd1;
      end
      if (error_push) begin
        error_write <= ~error_write;
      end
      if (error_pop) begin
        error_read <= ~error_read;
      end
      lost_error <= error_offered & ~error_room;
    end
  end

  for (genvar entry = 0; entry < ERROR_DEPTH; entry++) begin : g_error
    logic entry_clk;

    psch_clock_gate u_gate (
      .clk         (clk),
      .enable      (error_push & (error_write == entry[0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ERROR_BITS-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {err_memory, err_address, err_source};
    end

    assign error_entry[entry] = stored;
  end

  // picking
  // Responses and error tokens take turns when both wait, so neither can starve the other.
  logic response_waiting;
  logic error_waiting;
  logic prefer_error;

  assign response_waiting = response_count != '0;
  assign error_waiting = (error_count != 2'd0) & error_token_enable;
  assign take_error = error_waiting & (~response_waiting | prefer_error);
  assign take_response = response_waiting & ~take_error;
  assign take_paced = paced_waiting & bucket_positive & ~response_waiting & ~error_waiting;
  assign push = (take_paced | take_response | take_error) & ~skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_error <= 1'b0;
    end else if (response_pop) begin
      prefer_error <= 1'b1;
    end else if (error_pop) begin
      prefer_error <= 1'b0;
    end
  end

  // token formats
  logic [HDR_SOURCE_BITS-1:0] error_source;
  logic [63:0]                paced_token;
  logic [63:0]                response_token;
  logic [63:0]                error_token;
  logic [63:0]                next_token;
  logic [RESPONSE_BITS-1:0]   response_head;
  logic [ERROR_BITS-1:0]      error_head;

  assign response_head = response_entry[response_read];
  assign error_head = error_entry[error_read];

  // the repull list arrives as source 4095
  assign error_source = error_head[HDR_SOURCE_BITS-1:0];

  assign paced_token = {13'd0, head_class, head_psn, head_length, HDR_SOURCE_BITS'(head_source),
                        head_repull ? TOK_REPULL : TOK_PULL};
  assign response_token = {response_head[RESPONSE_BITS-1:18], 12'd0, response_head[17:0], TOK_RESPONSE};
  assign error_token = {34'd0, error_source, 2'd0, error_head[HDR_SOURCE_BITS +: PQ_POINTER_BITS], 1'b0,
                        error_head[ERROR_BITS-1 -: 3], TOK_ERROR};

  always_comb begin
    if (take_error) begin
      next_token = error_token;
    end else if (take_response) begin
      next_token = response_token;
    end else begin
      next_token = paced_token;
    end
  end

  // charges and credits
  always_ff @(posedge clk) begin
    if (rst) begin
      charge_valid <= 1'b0;
      gnt_credit_return <= 1'b0;
    end else begin
      charge_valid <= paced_pop;
      gnt_credit_return <= paced_pop;
    end
  end

  always_ff @(posedge clk) begin
    charge_length <= head_length;
  end

  // east output register and its skid
  logic        output_valid;
  logic        output_free;
  logic [63:0] skid_token;
  logic        output_clk;
  logic        skid_clk;

  assign output_free = ~output_valid | tok_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      output_valid <= ~output_free | skid_valid | push;
      skid_valid <= ~output_free & (skid_valid | push);
    end
  end

  psch_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_free & (skid_valid | push)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  psch_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (~output_free & push),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_valid) begin
      tok_data <= skid_token;
    end else begin
      tok_data <= next_token;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_token <= next_token;
  end

  assign tok_valid = output_valid & ~rst;

endmodule
