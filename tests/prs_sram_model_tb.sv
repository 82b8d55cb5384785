`timescale 1ns/1ps

module prs_sram_model_tb;

  localparam int ENTRY = 8'h5C;

  logic         clk = 1'b0;
  logic [7:0]   addr_in = '0;
  logic         we_in = 1'b0;
  logic         ce_in = 1'b0;
  logic [127:0] wd_in = '0;
  logic [127:0] transition_rd;
  logic [63:0]  action_rd;
  int           errors = 0;

  always #0.5 clk = ~clk;

  fakeram_256x128 u_transition (
    .rd_out  (transition_rd),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  fakeram_256x64 u_action (
    .rd_out  (action_rd),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in[63:0]),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  // ACCESS
  // Inputs change after the falling edge and the read port is looked at
  // after the next falling edge, so the rising edge in between does the
  // access.
  task automatic access(input logic enable, input logic write, input logic [127:0] data);
    @(negedge clk);
    ce_in = enable;
    we_in = write;
    addr_in = 8'(ENTRY);
    wd_in = data;
    @(negedge clk);
    ce_in = 1'b0;
    we_in = 1'b0;
  endtask

  task automatic expect_word(string what, logic [127:0] transition_word, logic [63:0] action_word);
    if (transition_rd !== transition_word) begin
      $error("fakeram_256x128: %s: read %h, expected %h", what, transition_rd, transition_word);
      errors++;
    end
    if (action_rd !== action_word) begin
      $error("fakeram_256x64: %s: read %h, expected %h", what, action_rd, action_word);
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    access(1'b1, 1'b1, '1);
    expect_word("after a write", 'x, 'x);
    access(1'b1, 1'b0, '0);
    expect_word("ones written", '1, '1);
    access(1'b0, 1'b0, '0);
    expect_word("disabled", 'x, 'x);

    access(1'b1, 1'b1, '0);
    expect_word("after a write", 'x, 'x);
    access(1'b1, 1'b0, '0);
    expect_word("zeros over ones", '0, '0);
    access(1'b0, 1'b0, '0);
    expect_word("disabled", 'x, 'x);

    if (errors == 0) begin
      $display("prs_sram_model_tb: PASS");
    end else begin
      $display("prs_sram_model_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
