// Asynchronous assertion and synchronous release of a reset. A low rst_in_n
// drives rst_out_n low at once, and its release reaches rst_out_n at the
// second clock edge. The kit's flop with asynchronous controls has only an
// inverted output, so we reset stage 0 through RESETN and set stage 1 through
// SETN, which gives each stage the right polarity without an inverter.
module psch_reset_synchronizer (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage_0;
  logic stage_1;

  // stage 0 holds 1 in reset and takes 0 after release
  DFFASRHQNx1_ASAP7_75t_R u_stage_0 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage_0)
  );

  // stage 1 holds 0 in reset and takes the inverse of stage 0
  DFFASRHQNx1_ASAP7_75t_R u_stage_1 (
    .CLK    (clk),
    .D      (stage_0),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (stage_1)
  );

  assign rst_out_n = stage_1;

endmodule
