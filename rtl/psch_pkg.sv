// Shared field positions, codes and register addresses
package psch_pkg;

  // header kinds, hdr_data[1:0]
  localparam logic [1:0] HDR_DATA   = 2'b00;
  localparam logic [1:0] HDR_PULL   = 2'b01;
  localparam logic [1:0] HDR_TRIM   = 2'b10;
  localparam logic [1:0] HDR_CONFIG = 2'b11;

  // data, pull and trimmed header fields
  localparam int HDR_SOURCE_LSB = 2;
  localparam int HDR_SOURCE_BITS = 12;
  localparam int HDR_LENGTH_LSB = 14;
  localparam int LENGTH_BITS = 14;
  localparam int HDR_PSN_LSB = 28;
  localparam int PSN_BITS = 20;
  localparam int HDR_CLASS_LSB = 48;
  localparam int CLASS_BITS = 3;
  localparam int NUM_CLASSES = 8;

  // configuration header fields
  localparam int CFG_TAG_LSB = 2;
  localparam int CFG_ADDR_LSB = 10;
  localparam int CFG_WRITE_BIT = 18;
  localparam int CFG_DATA_LSB = 32;

  // token kinds, tok_data[1:0]
  localparam logic [1:0] TOK_PULL     = 2'b00;
  localparam logic [1:0] TOK_REPULL   = 2'b01;
  localparam logic [1:0] TOK_RESPONSE = 2'b10;
  localparam logic [1:0] TOK_ERROR    = 2'b11;

  // response token fields beyond the configuration header's
  localparam int RSP_ERROR_BIT = 19;

  // error token fields
  localparam int ERR_MEMORY_LSB = 2;
  localparam int ERR_ADDRESS_LSB = 6;
  localparam int ERR_SOURCE_LSB = 18;

  // memory codes in error tokens and counters
  localparam logic [2:0] MEM_PQ   = 3'd0;
  localparam logic [2:0] MEM_HEAD = 3'd1;
  localparam logic [2:0] MEM_TAIL = 3'd2;
  localparam logic [2:0] MEM_DEF0 = 3'd3;
  localparam logic [2:0] MEM_DEF1 = 3'd4;
  localparam logic [2:0] MEM_TXQ  = 3'd5;
  localparam int NUM_MEMORIES = 6;

  // descriptor and transmit descriptor fields
  localparam int DESC_BITS = 48;
  localparam int DESC_CLASS_LSB = 48;
  localparam int TXD_POISON_BIT = 51;

  // pull queue geometry
  localparam int PQ_ENTRIES = 1024;
  localparam int PQ_POINTER_BITS = 10;

  // deficits and quanta, in 16-byte units
  localparam int DEFICIT_BITS = 11;
  localparam logic [10:0] DEFAULT_QUANTUM = 11'd256;
  localparam logic [10:0] DEFAULT_DEFICIT_LIMIT = 11'd2047;

  // transmit queue rings
  localparam int TXQ_BANK_WORDS = 256;
  localparam int RING_BASE_BITS = 8;
  localparam int RING_HALF_BITS = 9;
  localparam int COUNT_BITS = 10;

  // pacer defaults, in bytes
  localparam logic [11:0] DEFAULT_TICK_CREDIT = 12'd128;
  localparam logic [7:0] DEFAULT_OVERHEAD = 8'd20;
  localparam logic [19:0] DEFAULT_BURST_LIMIT = 20'd8192;

  // token output buffering. The paced FIFO's room beyond the four grants in flight
  // carries the token stream through the grant gaps of a round change.
  localparam int PACED_FIFO_DEPTH = 16;
  localparam int RESPONSE_FIFO_DEPTH = 4;

  // cycles of the table sweep after the core reset
  localparam int SWEEP_CYCLES = 128;

  // register map, word addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_DEFICIT_LIMIT = 8'h02;
  localparam logic [7:0] REG_QUANTUM_INDEX = 8'h03;
  localparam logic [7:0] REG_QUANTUM_DATA = 8'h04;
  localparam logic [7:0] REG_TICK_CREDIT = 8'h05;
  localparam logic [7:0] REG_OVERHEAD = 8'h06;
  localparam logic [7:0] REG_BURST_LIMIT = 8'h07;
  localparam logic [7:0] REG_CLASS_BASE = 8'h08;
  localparam logic [7:0] REG_CLASS_HALF = 8'h10;
  localparam logic [7:0] REG_WAITING = 8'h18;
  localparam logic [7:0] REG_STORED = 8'h20;
  localparam logic [7:0] REG_CORRECTED = 8'h28;
  localparam logic [7:0] REG_UNCORRECTABLE = 8'h30;
  localparam logic [7:0] REG_REPULLS = 8'h38;
  localparam logic [7:0] REG_DROPPED_SOURCE = 8'h39;
  localparam logic [7:0] REG_DROPPED_PULLS = 8'h3A;
  localparam logic [7:0] REG_LOST_ERRORS = 8'h3B;
  localparam logic [31:0] ID_VALUE = 32'h5053_0001;

endpackage
