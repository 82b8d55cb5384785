// Extraction lanes that copy header fields of a state into vector slots.
module prs_extractor
  import prs_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  // WINDOW CHECK, BESIDE THE SRAM READ
  input  command_t [EXTRACTIONS_PER_STATE-1:0]        check_command,
  input  logic [BYTE_INDEX_BITS-1:0]                  check_offset,
  input  logic                                        check_past_window,
  output logic                                        check_beyond,

  // LANES, BESIDE THE KEY COMPARE
  input  logic [WINDOW_BITS-1:0]                      window,
  input  logic                                        context_id,
  input  command_t [EXTRACTIONS_PER_STATE-1:0]        command,
  input  logic [STACK_INDEX_BITS-1:0]                 stack_index,
  input  logic                                        enable,
  input  logic                                        first,

  // SLOT WRITES
  output logic [SLOTS-1:0]                            slot_write,
  output logic [SLOTS-1:0][SLOT_BITS-1:0]             slot_data,
  output logic                                        write_context,
  output logic                                        write_first
);

  localparam int LANES = EXTRACTIONS_PER_STATE;

  logic [BYTE_INDEX_BITS-1:0]                   last_offset;
  logic [LANES-1:0]                             command_beyond;
  logic [WINDOW_BYTES-1:0][7:0]                 header_byte;
  logic [WINDOW_BYTES-1:0][SLOT_BITS-1:0]       field_at;
  logic [LANES-1:0]                             lane_valid_next;
  logic [LANES-1:0][SLOT_INDEX_BITS-1:0]        lane_slot_next;
  logic [LANES-1:0][SLOT_BITS-1:0]              lane_data_next;
  logic [LANES-1:0]                             lane_valid;
  logic [LANES-1:0][SLOT_INDEX_BITS-1:0]        lane_slot;
  logic [LANES-1:0][SLOT_BITS-1:0]              lane_data;

  // WINDOW CHECK
  // Every used command is checked, also one whose slot plus the stack index
  // falls past the vector. The second byte of a field at offset p lies past
  // byte 63 when p is at or above 63 minus the header offset, which is the
  // header offset inverted.
  assign last_offset = ~check_offset;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      command_beyond[l] = (check_command[l].slot < SLOT_INDEX_BITS'(SLOTS))
                          && (check_past_window || (check_command[l].offset >= last_offset));
    end
  end

  assign check_beyond = |command_beyond;

  // FIELD CANDIDATES
  // The window starts at the header, so the command offsets select directly.
  // The field at byte 63 is always beyond the window, so its low byte is
  // left at zero.
  assign header_byte = window;

  always_comb begin
    for (int p = 0; p < WINDOW_BYTES - 1; p++) begin
      field_at[p] = {header_byte[p], header_byte[p+1]};
    end
    field_at[WINDOW_BYTES-1] = {header_byte[WINDOW_BYTES-1], 8'h00};
  end

  // LANES
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [SLOT_INDEX_BITS:0] target;
      target = {1'b0, command[l].slot} + {{(SLOT_INDEX_BITS + 1 - STACK_INDEX_BITS){1'b0}}, stack_index};
      lane_valid_next[l] = enable && (target < (SLOT_INDEX_BITS + 1)'(SLOTS));
      lane_slot_next[l] = target[SLOT_INDEX_BITS-1:0];
      lane_data_next[l] = field_at[command[l].offset];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      write_first <= 1'b0;
    end else begin
      lane_valid <= lane_valid_next;
      write_first <= first;
    end
  end

  always_ff @(posedge clk) begin
    lane_slot <= lane_slot_next;
    lane_data <= lane_data_next;
    write_context <= context_id;
  end

  // SLOT DECODE
  // Lanes are scanned upward, so the highest lane that names a slot wins.
  always_comb begin
    slot_write = '0;
    slot_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_valid[l] && (lane_slot[l] == SLOT_INDEX_BITS'(s))) begin
          slot_write[s] = 1'b1;
          slot_data[s] = lane_data[l];
        end
      end
    end
  end

endmodule
