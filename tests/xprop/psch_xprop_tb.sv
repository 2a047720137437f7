// Four-state run of the psch RTL from reset under random traffic
`timescale 1ns/1ps

module psch_xprop_tb;

  localparam int RESET_CYCLES = 10;
  localparam int TRAFFIC_CYCLES = 4000;
  localparam int REPORT_LIMIT = 5;

  logic         clk = 1'b0;
  logic         token_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         token_rst_n = 1'b0;
  logic         hdr_valid = 1'b0;
  logic [127:0] hdr_data = '0;
  logic         hdr_ready;
  logic         desc_valid = 1'b0;
  logic [63:0]  desc_data = '0;
  logic         desc_ready;
  logic         tok_valid;
  logic [63:0]  tok_data;
  logic         tok_ready = 1'b0;
  logic         txd_valid;
  logic [63:0]  txd_data;
  logic         txd_ready = 1'b0;
  logic [8:0]   scan_out;

  psch dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .token_clk   (token_clk),
    .token_rst_n (token_rst_n),
    .hdr_valid   (hdr_valid),
    .hdr_data    (hdr_data),
    .hdr_ready   (hdr_ready),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready),
    .tok_valid   (tok_valid),
    .tok_data    (tok_data),
    .tok_ready   (tok_ready),
    .txd_valid   (txd_valid),
    .txd_data    (txd_data),
    .txd_ready   (txd_ready),
    .scan_en     (1'b0),
    .scan_in     (9'b0),
    .scan_out    (scan_out)
  );

  // 800 MHz core, 390.625 MHz token clock
  always #0.625 clk = ~clk;
  always #1.28 token_clk = ~token_clk;

  int unsigned random_state = 1;
  int          errors = 0;
  int          headers_in = 0;
  int          descriptors_in = 0;
  int          tokens_out = 0;
  int          descriptors_out = 0;

  function automatic logic [31:0] random_word();
    random_state = random_state * 1664525 + 1013904223;
    return {random_state[31:16], 16'(random_state[31:16] * 40503)};
  endfunction

  // Configuration writes stay on the fields that cannot make the rings overlap or starve every
  // source, since either is outside the contract and reads unwritten SRAM words by design.
  function automatic logic [127:0] random_header();
    logic [127:0] header;
    logic [31:0]  pick;
    header = {random_word(), random_word(), random_word(), random_word()};
    pick = random_word();
    case (pick[2:0])
      3'd0, 3'd1, 3'd2, 3'd3: begin
        header[1:0] = 2'b00;
        header[13:2] = pick[7:3] == 0 ? header[13:2] : 12'(header[10:2]);
      end
      3'd4: header[1:0] = 2'b01;
      3'd5: begin
        header[1:0] = 2'b10;
        header[13:2] = 12'(header[10:2]);
      end
      3'd6: begin
        header[1:0] = 2'b11;
        header[18] = 1'b0;
        header[17:10] = 8'(header[15:10]);
      end
      default: begin
        header[1:0] = 2'b11;
        header[18] = 1'b1;
        header[17:10] = 8'(1 + pick[10:8] % 7);
        case (header[17:10])
          8'h02: header[63:32] = 32'(1024 + header[41:32]);
          8'h04: header[63:32] = 32'(64 + header[42:32] % 1984);
          default: header[63:32] = header[63:32];
        endcase
      end
    endcase
    return header;
  endfunction

  task automatic report(input string message);
    if (errors < REPORT_LIMIT) begin
      $display("%s", message);
    end
    errors++;
  endtask

  // Control outputs must be known from the last reset cycle on, data outputs while valid.
  task automatic check_outputs(input int cycle);
    if ($isunknown(hdr_ready)) report($sformatf("hdr_ready unknown at cycle %0d", cycle));
    if ($isunknown(desc_ready)) report($sformatf("desc_ready unknown at cycle %0d", cycle));
    if ($isunknown(tok_valid)) report($sformatf("tok_valid unknown at cycle %0d", cycle));
    if ($isunknown(txd_valid)) report($sformatf("txd_valid unknown at cycle %0d", cycle));
    if (tok_valid === 1'b1 && $isunknown(tok_data)) report($sformatf("tok_data %h at cycle %0d", tok_data, cycle));
    if (txd_valid === 1'b1 && $isunknown(txd_data)) report($sformatf("txd_data %h at cycle %0d", txd_data, cycle));
  endtask

  initial begin
    logic [31:0] roll;
    logic        hdr_taken;
    logic        desc_taken;

    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 1;
    end
    hdr_taken = 1'b1;
    desc_taken = 1'b1;

    // Inputs change at the falling edge and are sampled just before the rising edge.
    for (int cycle = 0; cycle < RESET_CYCLES + TRAFFIC_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        token_rst_n = 1'b1;
      end
      if (cycle >= RESET_CYCLES) begin
        roll = random_word();
        if (hdr_taken) begin
          hdr_valid = roll[3:0] < 10;
          hdr_data = random_header();
        end
        if (desc_taken) begin
          desc_valid = roll[7:4] < 8;
          desc_data = {random_word(), random_word()};
        end
        tok_ready = roll[11:8] < 11;
        txd_ready = roll[15:12] < 11;
      end

      #0.5;
      hdr_taken = hdr_valid !== 1'b1 || hdr_ready === 1'b1;
      desc_taken = desc_valid !== 1'b1 || desc_ready === 1'b1;
      headers_in += int'(hdr_valid === 1'b1 && hdr_ready === 1'b1);
      descriptors_in += int'(desc_valid === 1'b1 && desc_ready === 1'b1);
      tokens_out += int'(tok_valid === 1'b1 && tok_ready === 1'b1);
      descriptors_out += int'(txd_valid === 1'b1 && txd_ready === 1'b1);
      if (cycle >= RESET_CYCLES - 1) begin
        check_outputs(cycle);
      end
    end

    // A run that moved nothing has not exercised the outputs.
    $display("%0d headers and %0d descriptors in, %0d tokens and %0d descriptors out", headers_in,
             descriptors_in, tokens_out, descriptors_out);
    if (errors > 0) begin
      $display("XPROP FAIL: %0d unknown outputs", errors);
    end
    else if (tokens_out == 0 || descriptors_out == 0) begin
      $display("XPROP FAIL: no traffic left the block");
    end
    else begin
      $display("XPROP PASS %0d cycles", RESET_CYCLES + TRAFFIC_CYCLES);
    end
    $finish;
  end

endmodule
