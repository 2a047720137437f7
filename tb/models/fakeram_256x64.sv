// Simulation model of fakeram_256x64 with fault injection, pins as in its LEF
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [63:0] wd_in,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic        ce_in,
  input  logic        clk
);

  import psch_fault_pkg::*;

  logic [63:0] memory [256];
  string       path;

  initial begin
    path = $sformatf("%m");
  end

  // Every update at an edge is nonblocking, so the read of that edge sees
  // the array as it was before the edge's write and stored flip.
  always @(posedge clk) begin
    logic [63:0] word;
    logic        reading;
    logic        writing;

    reading = (ce_in === 1'b1) && (we_in === 1'b0) && !$isunknown(addr_in);
    writing = (ce_in === 1'b1) && (we_in === 1'b1) && !$isunknown(addr_in);

    // read
    if (reading) begin
      word = memory[addr_in];
      if (flip_next_read && path_matches(path, flip_target)) begin
        word = word ^ flip_mask;
        flip_next_read = 0;
        flips_done++;
      end
      rd_out <= word;
    end
    else begin
      rd_out <= unknown_word();
    end

    // write
    word = wd_in;
    if (writing) begin
      memory[addr_in] <= word;
    end
    else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (int index = 0; index < 256; index++) begin
        memory[index] <= 'x;
      end
    end

    // stored flip, after the write of the same edge
    if (flip_stored && path_matches(path, flip_target)) begin
      if (flip_address >= 256) begin
        $error("%s: flip address %0d out of range", path, flip_address);
      end
      else if (writing && addr_in == flip_address[7:0]) begin
        memory[flip_address[7:0]] <= word ^ flip_mask;
      end
      else begin
        memory[flip_address[7:0]] <= memory[flip_address[7:0]] ^ flip_mask;
      end
      flip_stored = 0;
      flips_done++;
    end
  end

endmodule
