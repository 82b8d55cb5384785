module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  logic q;

  always_ff @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN)
      q <= 1'b0;
    else if (!SETN)
      q <= 1'b1;
    else
      q <= D;

  assign QN = ~q;

endmodule
