// Model of the 256x64 SRAM macro whose words all turn unknown at a core reset of the bench.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // The macro has no reset, so the model watches the reset port of the bench's cluster.
  // A core reset leaves the tables undefined, and every word is lost at its fall.
  always @(negedge prs_tb.core_rst_n) begin
    for (int a = 0; a < 256; a++) begin
      mem[a] = 'x;
    end
  end

endmodule
