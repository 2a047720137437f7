// Simulation model of fakeregfile_128x64 with fault injection, pins as in its LEF
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  import psch_fault_pkg::*;

  logic [63:0] memory [128];
  string       path;

  initial begin
    path = $sformatf("%m");
  end

  // Read port. Both clocks are clk in the design, so a write enabled at the
  // read edge to the same word lands in the same cycle and the read returns
  // unknown data.
  always @(posedge rclk) begin
    logic [63:0] word;
    logic        colliding;

    colliding = (wen_in !== 1'b0) && ((waddr_in == raddr_in) !== 1'b0);
    if (ren_in === 1'b1 && !$isunknown(raddr_in) && !colliding) begin
      word = memory[raddr_in];
      if (flip_next_read && path_matches(path, flip_target)) begin
        word = word ^ flip_mask;
        flip_next_read = 0;
        flips_done++;
      end
      rdata_out <= word;
    end
    else begin
      rdata_out <= unknown_word();
    end
  end

  // Write port, masked per bit. Updates are nonblocking so that the read
  // port sees the array as it was before the edge.
  always @(posedge wclk) begin
    logic [63:0] word;
    logic        writing;

    writing = (wen_in === 1'b1) && !$isunknown(waddr_in);
    word = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

    // write
    if (writing) begin
      memory[waddr_in] <= word;
    end
    else if (wen_in !== 1'b0) begin
      for (int index = 0; index < 128; index++) begin
        memory[index] <= 'x;
      end
    end

    // stored flip, after the write of the same edge
    if (flip_stored && path_matches(path, flip_target)) begin
      if (flip_address >= 128) begin
        $error("%s: flip address %0d out of range", path, flip_address);
      end
      else if (writing && waddr_in == flip_address[6:0]) begin
        memory[flip_address[6:0]] <= word ^ flip_mask;
      end
      else begin
        memory[flip_address[6:0]] <= memory[flip_address[6:0]] ^ flip_mask;
      end
      flip_stored = 0;
      flips_done++;
    end
  end

endmodule
