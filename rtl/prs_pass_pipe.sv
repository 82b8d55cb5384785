// Passing bus from the south edge to the north edge in two bus clock stages.
module prs_pass_pipe
  import prs_pkg::*;
(
  input  logic                 bus_clk,
  input  logic                 bus_rst_n,
  input  logic [PASS_BITS-1:0] pass_in,
  output logic [PASS_BITS-1:0] pass_out
);

  logic [PASS_BITS-1:0] south_q;                   // placed at the south edge
  logic [PASS_BITS-1:0] north_q;                   // placed at the north edge

  // SOUTH STAGE
  always_ff @(posedge bus_clk) begin
    if (!bus_rst_n) begin
      south_q <= '0;
    end else begin
      south_q <= pass_in;
    end
  end

  // NORTH STAGE
  always_ff @(posedge bus_clk) begin
    if (!bus_rst_n) begin
      north_q <= '0;
    end else begin
      north_q <= south_q;
    end
  end

  assign pass_out = north_q;

endmodule
