// Model of the 256x64 SRAM macro with a fault chosen by plusargs.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  import sram_fault_pkg::*;

  logic [63:0] mem [0:255];
  logic [7:0]  previous_address;
  logic        previous_valid = 1'b0;
  fault_t      fault;

  initial begin
    fault = find($sformatf("%m"));
  end

  function automatic logic [63:0] read_word(logic [7:0] address);
    logic [63:0] word = mem[address];
    if ((fault.kind == STUCK_0) && (address == 8'(fault.address))) begin
      word[fault.bit_index] = 1'b0;
    end
    if ((fault.kind == STUCK_1) && (address == 8'(fault.address))) begin
      word[fault.bit_index] = 1'b1;
    end
    if ((fault.kind == DECODER) && previous_valid && (address == 8'(fault.address))
        && (previous_address == (address ^ 8'(1 << fault.bit_index)))) begin
      word = mem[previous_address];
    end
    return word;
  endfunction

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= read_word(addr_in);
    end else begin
      rd_out <= 'x;
    end
    if (ce_in) begin
      previous_address <= addr_in;
      previous_valid <= 1'b1;
    end
  end

endmodule
