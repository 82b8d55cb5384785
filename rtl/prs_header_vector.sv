// Header vector of one context, 48 slots of 16 bits.
module prs_header_vector
  import prs_pkg::*;
#(
  parameter bit CONTEXT = 1'b0
) (
  input  logic                            clk,
  input  logic                            test_mode,

  // SLOT WRITES
  input  logic [SLOTS-1:0]                slot_write,
  input  logic [SLOTS-1:0][SLOT_BITS-1:0] slot_data,
  input  logic                            write_context,
  input  logic                            write_first,

  output logic [SLOTS-1:0][SLOT_BITS-1:0] vector
);

  // SLOTS
  // The first state of a packet loads every slot of its context, and the
  // slots that none of its lanes names take zero from the slot data.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                 load;
    logic                 gated_clk;
    logic [SLOT_BITS-1:0] value;

    assign load = (write_context == CONTEXT) && (write_first || slot_write[s]);

    prs_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= slot_data[s];
    end

    assign vector[s] = value;
  end

endmodule
