// Reset synchronizer: asserts at once, releases on the second clock edge.
module prs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_qn;
  logic second_qn;

  // FIRST STAGE, SET IN RESET
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (first_qn)
  );

  // SECOND STAGE, CLEARED IN RESET
  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (second_qn)
  );

  // Test mode hands the reset to the tester, because the two flops are
  // outside the scan chains.
  assign rst_sync_n = test_mode ? rst_n : ~second_qn;

endmodule
