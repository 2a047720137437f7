// Configuration and status registers
//
// A request is taken from the ingress whenever the response register is free or leaving,
// read or written at that edge, and answered from the response register in request order.
// A QUANTUM_DATA read goes to the arbiter's DEF1 table and holds cfg_ready low until the
// value comes back. Event pulses from the other units are registered before they count.
module psch_registers #(
  parameter  int NUM_SOURCES = 512,
  localparam int SOURCE_BITS = $clog2(NUM_SOURCES)
) (
  input  logic                                                          clk,
  input  logic                                                          rst,
  input  logic                                                          scan_en,

  input  logic                                                          cfg_valid,
  output logic                                                          cfg_ready,
  input  logic                                                          cfg_write,
  input  logic [7:0]                                                    cfg_addr,
  input  logic [7:0]                                                    cfg_tag,
  input  logic [31:0]                                                   cfg_wdata,

  output logic                                                          rsp_valid,
  input  logic                                                          rsp_ready,
  output logic [63:0]                                                   rsp_data,

  output logic                                                          pace_enable,
  output logic                                                          error_token_enable,
  output logic [psch_pkg::DEFICIT_BITS-1:0]                             deficit_limit,
  output logic [11:0]                                                   tick_credit,
  output logic [7:0]                                                    overhead,
  output logic [19:0]                                                   burst_limit,
  output logic [psch_pkg::NUM_CLASSES-1:0][psch_pkg::RING_BASE_BITS-1:0] class_base,
  output logic [psch_pkg::NUM_CLASSES-1:0][psch_pkg::RING_HALF_BITS-1:0] class_half,
  input  logic [psch_pkg::NUM_CLASSES-1:0][psch_pkg::COUNT_BITS-1:0]     waiting_count,
  input  logic [psch_pkg::NUM_CLASSES-1:0][psch_pkg::COUNT_BITS-1:0]     stored_count,
  input  logic [psch_pkg::NUM_CLASSES-1:0]                              class_empty,

  output logic                                                          quantum_wr_valid,
  output logic [SOURCE_BITS-1:0]                                        quantum_wr_source,
  output logic [psch_pkg::DEFICIT_BITS-1:0]                             quantum_wr_data,
  output logic                                                          quantum_rd_valid,
  output logic [SOURCE_BITS-1:0]                                        quantum_rd_source,
  input  logic                                                          quantum_rd_done,
  input  logic [psch_pkg::DEFICIT_BITS-1:0]                             quantum_rd_data,

  input  logic [psch_pkg::NUM_MEMORIES-1:0]                             ecc_corrected,
  input  logic [psch_pkg::NUM_MEMORIES-1:0]                             ecc_uncorrectable,
  input  logic                                                          repull_event,
  input  logic                                                          drop_source,
  input  logic                                                          pull_dropped,
  input  logic                                                          lost_error
);

  import psch_pkg::*;

  localparam int NUM_COUNTERS = 2 * NUM_MEMORIES + 4;
  localparam int COUNTER_REPULLS = 2 * NUM_MEMORIES;
  localparam logic [15:0] COUNTER_MAX = 16'hFFFF;

  // request
  logic quantum_busy;
  logic accept;
  logic accept_write;

  assign cfg_ready = ~quantum_busy & (~rsp_valid | rsp_ready);
  assign accept = cfg_valid & cfg_ready;
  assign accept_write = accept & cfg_write;

  // address decode
  logic [2:0] class_index;
  logic       at_id;
  logic       at_control;
  logic       at_deficit_limit;
  logic       at_quantum_index;
  logic       at_quantum_data;
  logic       at_tick_credit;
  logic       at_overhead;
  logic       at_burst_limit;
  logic       at_class_base;
  logic       at_class_half;
  logic       at_waiting;
  logic       at_stored;
  logic       at_counter;
  logic [3:0] counter_index;
  logic       at_read_only;
  logic       in_map;

  assign class_index = cfg_addr[2:0];
  assign at_id = cfg_addr == REG_ID;
  assign at_control = cfg_addr == REG_CONTROL;
  assign at_deficit_limit = cfg_addr == REG_DEFICIT_LIMIT;
  assign at_quantum_index = cfg_addr == REG_QUANTUM_INDEX;
  assign at_quantum_data = cfg_addr == REG_QUANTUM_DATA;
  assign at_tick_credit = cfg_addr == REG_TICK_CREDIT;
  assign at_overhead = cfg_addr == REG_OVERHEAD;
  assign at_burst_limit = cfg_addr == REG_BURST_LIMIT;
  assign at_class_base = cfg_addr[7:3] == REG_CLASS_BASE[7:3];
  assign at_class_half = cfg_addr[7:3] == REG_CLASS_HALF[7:3];
  assign at_waiting = cfg_addr[7:3] == REG_WAITING[7:3];
  assign at_stored = cfg_addr[7:3] == REG_STORED[7:3];

  // counters sit at 0x28 to 0x2D, 0x30 to 0x35 and 0x38 to 0x3B
  always_comb begin
    at_counter = 1'b0;
    counter_index = 4'd0;
    if (cfg_addr[7:3] == REG_CORRECTED[7:3] && cfg_addr[2:0] < 3'(NUM_MEMORIES)) begin
      at_counter = 1'b1;
      counter_index = {1'b0, cfg_addr[2:0]};
    end else if (cfg_addr[7:3] == REG_UNCORRECTABLE[7:3] && cfg_addr[2:0] < 3'(NUM_MEMORIES)) begin
      at_counter = 1'b1;
      counter_index = 4'(NUM_MEMORIES) + {1'b0, cfg_addr[2:0]};
    end else if (cfg_addr[7:2] == REG_REPULLS[7:2]) begin
      at_counter = 1'b1;
      counter_index = 4'(COUNTER_REPULLS) + {2'b00, cfg_addr[1:0]};
    end
  end

  assign at_read_only = at_id | at_waiting | at_stored;
  assign in_map = at_read_only | at_control | at_deficit_limit | at_quantum_index | at_quantum_data
                | at_tick_credit | at_overhead | at_burst_limit | at_class_base | at_class_half | at_counter;

  // refused writes
  // A write that would stop grants or paced tokens is refused as well, judged on the field
  // that it would store. DEFICIT_LIMIT is never below 1,024, so DEFICIT_LIMIT - 1,023 is
  // its low ten bits plus one.
  logic half_in_range;
  logic quantum_in_range;
  logic refused;

  assign half_in_range = cfg_wdata != 32'd0 && cfg_wdata <= 32'd256;
  assign quantum_in_range = cfg_wdata[10:0] != 11'd0 && cfg_wdata[10:0] <= {1'b0, deficit_limit[9:0]} + 11'd1;
  assign refused = at_read_only
                 | ((at_class_base | at_class_half) & ~class_empty[class_index])
                 | (at_class_half & ~half_in_range)
                 | (at_deficit_limit & ~cfg_wdata[10])
                 | (at_quantum_data & ~quantum_in_range)
                 | (at_tick_credit & (cfg_wdata[11:0] == 12'd0))
                 | (at_burst_limit & (cfg_wdata[19:0] == 20'd0));

  // configuration registers
  logic [NUM_COUNTERS-1:0][15:0] counter;
  logic [1:0]                    control;
  logic [8:0]                    quantum_index;
  logic                          write_done;

  assign write_done = accept_write & ~refused;
  assign pace_enable = control[0];
  assign error_token_enable = control[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      control <= 2'b11;
      deficit_limit <= DEFAULT_DEFICIT_LIMIT;
      quantum_index <= 9'd0;
      tick_credit <= DEFAULT_TICK_CREDIT;
      overhead <= DEFAULT_OVERHEAD;
    end else if (write_done) begin
      if (at_control) begin
        control <= cfg_wdata[1:0];
      end
      if (at_deficit_limit) begin
        deficit_limit <= cfg_wdata[DEFICIT_BITS-1:0];
      end
      if (at_quantum_index) begin
        quantum_index <= cfg_wdata[8:0];
      end
      if (at_tick_credit) begin
        tick_credit <= cfg_wdata[11:0];
      end
      if (at_overhead) begin
        overhead <= cfg_wdata[7:0];
      end
    end
  end

  logic burst_clk;

  psch_clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (rst | (write_done & at_burst_limit)),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    if (rst) begin
      burst_limit <= DEFAULT_BURST_LIMIT;
    end else begin
      burst_limit <= cfg_wdata[19:0];
    end
  end

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    always_ff @(posedge clk) begin
      if (rst) begin
        class_base[c] <= RING_BASE_BITS'(32 * c);
        class_half[c] <= RING_HALF_BITS'(32);
      end else if (write_done && class_index == 3'(c)) begin
        if (at_class_base) begin
          class_base[c] <= cfg_wdata[RING_BASE_BITS-1:0];
        end
        if (at_class_half) begin
          class_half[c] <= cfg_wdata[RING_HALF_BITS-1:0];
        end
      end
    end
  end

  // counters
  logic [NUM_COUNTERS-1:0] event_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
    end else begin
      event_q <= {lost_error, pull_dropped, drop_source, repull_event, ecc_uncorrectable, ecc_corrected};
    end
  end

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    logic        clear;
    logic        count_clk;
    logic [15:0] count;

    assign clear = accept_write & at_counter & (counter_index == 4'(i));

    psch_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | clear | (event_q[i] & (count != COUNTER_MAX))),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    // A write in the same cycle as an event wins, so the counter reads 0 after any write.
    always_ff @(posedge count_clk) begin
      if (rst | clear) begin
        count <= 16'd0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign counter[i] = count;
  end

  // read value before the access
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (at_id) begin
      read_value = ID_VALUE;
    end else if (at_control) begin
      read_value = {30'd0, control};
    end else if (at_deficit_limit) begin
      read_value = 32'(deficit_limit);
    end else if (at_quantum_index) begin
      read_value = 32'(quantum_index);
    end else if (at_tick_credit) begin
      read_value = 32'(tick_credit);
    end else if (at_overhead) begin
      read_value = 32'(overhead);
    end else if (at_burst_limit) begin
      read_value = 32'(burst_limit);
    end else if (at_class_base) begin
      read_value = 32'(class_base[class_index]);
    end else if (at_class_half) begin
      read_value = 32'(class_half[class_index]);
    end else if (at_waiting) begin
      read_value = 32'(waiting_count[class_index]);
    end else if (at_stored) begin
      read_value = 32'(stored_count[class_index]);
    end else if (at_counter) begin
      read_value = 32'(counter[counter_index]);
    end
  end

  // Field width of each writable register. A counter's is zero because any write clears it.
  logic [31:0] field_mask;

  always_comb begin
    field_mask = 32'd0;
    if (at_control) begin
      field_mask = 32'h3;
    end else if (at_deficit_limit || at_quantum_data) begin
      field_mask = 32'h7FF;
    end else if (at_quantum_index || at_class_half) begin
      field_mask = 32'h1FF;
    end else if (at_tick_credit) begin
      field_mask = 32'hFFF;
    end else if (at_overhead || at_class_base) begin
      field_mask = 32'hFF;
    end else if (at_burst_limit) begin
      field_mask = 32'hF_FFFF;
    end
  end

  // response register
  logic        quantum_read;
  logic        quantum_write;
  logic        response_error;
  logic [31:0] response_value;
  logic [7:0]  rsp_tag;
  logic [7:0]  rsp_addr;
  logic        rsp_write;
  logic        rsp_error;
  logic [31:0] rsp_value;

  // a refused quantum write reads DEF1, so its response carries the quantum held
  assign quantum_read = accept & at_quantum_data & (~cfg_write | refused);
  assign quantum_write = accept_write & at_quantum_data & ~refused;
  assign response_error = ~in_map | (cfg_write & refused);

  always_comb begin
    if (cfg_write & in_map & ~refused) begin
      response_value = cfg_wdata & field_mask;
    end else begin
      response_value = read_value;
    end
  end

  logic rsp_header_clk;
  logic rsp_value_clk;

  psch_clock_gate u_rsp_header_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (rsp_header_clk)
  );

  psch_clock_gate u_rsp_value_gate (
    .clk         (clk),
    .enable      (accept | quantum_rd_done),
    .test_enable (scan_en),
    .gated_clk   (rsp_value_clk)
  );

  always_ff @(posedge rsp_header_clk) begin
    rsp_tag <= cfg_tag;
    rsp_addr <= cfg_addr;
    rsp_write <= cfg_write;
    rsp_error <= response_error;
  end

  always_ff @(posedge rsp_value_clk) begin
    if (quantum_rd_done) begin
      rsp_value <= 32'(quantum_rd_data);
    end else begin
      rsp_value <= response_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      quantum_busy <= 1'b0;
      quantum_rd_valid <= 1'b0;
      quantum_wr_valid <= 1'b0;
    end else begin
      rsp_valid <= (accept & ~quantum_read) | quantum_rd_done | (rsp_valid & ~rsp_ready);
      quantum_busy <= quantum_read | (quantum_busy & ~quantum_rd_done);
      quantum_rd_valid <= quantum_read;
      quantum_wr_valid <= quantum_write;
    end
  end

  assign rsp_data = {rsp_value, 12'd0, rsp_error, rsp_write, rsp_addr, rsp_tag, TOK_RESPONSE};

  // indirect quantum access
  // The write pulse comes in the cycle after the request, while the response register still
  // holds the written value, so the value is taken from there.
  assign quantum_wr_source = quantum_index[SOURCE_BITS-1:0];
  assign quantum_wr_data = rsp_value[DEFICIT_BITS-1:0];
  assign quantum_rd_source = quantum_index[SOURCE_BITS-1:0];

endmodule
