// Bad input of the four-state check: a synchronizer that samples the reset as data.
module prs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_q;
  logic second_q;

  // With no asynchronous reset the output stays unknown until two clock edges have passed.
  always_ff @(posedge clk) begin
    first_q <= rst_n;
    second_q <= first_q;
  end

  assign rst_sync_n = test_mode ? rst_n : second_q;

endmodule
