// Simulation model of the kit's DFFASRHQNx1_ASAP7_75t_R, pins as in its Liberty
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  // SETN wins when both are low, as in the Liberty. The controls act on
  // their falling edges, so a control that starts low without an edge takes
  // effect at the first clock, and releasing one control while the other is
  // held waits for the next clock. Neither matters to the reset synchronizer.
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end
    else if (!RESETN) begin
      QN <= 1'b1;
    end
    else begin
      QN <= ~D;
    end
  end

endmodule
