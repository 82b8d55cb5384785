// Picks the lookup field and the length byte of a state from its window.
module prs_lookup_select
  import prs_pkg::*;
(
  input  logic [WINDOW_BITS-1:0]     window,
  input  logic [BYTE_INDEX_BITS-1:0] header_offset,
  input  logic                       header_past_window,
  input  logic [BYTE_INDEX_BITS-1:0] lookup_offset,
  input  logic [SLOT_BITS-1:0]       lookup_mask,
  input  logic                       length_from_field,
  input  logic [BYTE_INDEX_BITS-1:0] length_value,
  output logic [SLOT_BITS-1:0]       key,
  output logic [7:0]                 length_byte,
  output logic                       beyond
);

  logic [WINDOW_BYTES-1:0][7:0]           header_byte;
  logic [WINDOW_BYTES-1:0][SLOT_BITS-1:0] field_at;
  logic [BYTE_INDEX_BITS-1:0]             last_offset;
  logic                                   field_beyond;
  logic                                   length_beyond;

  // FIELD CANDIDATES
  // The window starts at the header, so the table offsets select directly.
  // The field at byte 63 is always beyond the window, so its low byte is
  // left at zero.
  assign header_byte = window;

  always_comb begin
    for (int p = 0; p < WINDOW_BYTES - 1; p++) begin
      field_at[p] = {header_byte[p], header_byte[p+1]};
    end
    field_at[WINDOW_BYTES-1] = {header_byte[WINDOW_BYTES-1], 8'h00};
  end

  // LOOKUP FIELD AND LENGTH BYTE
  assign key = field_at[lookup_offset] & lookup_mask;
  assign length_byte = header_byte[length_value];

  // WINDOW CHECK
  // The header offset is needed only here, beside the selects. A byte at
  // offset p of the header lies past byte 63 of the window when p is above
  // 63 minus the header offset, which is that offset inverted. The lookup
  // field's second byte lowers its bound by one.
  assign last_offset = ~header_offset;
  assign field_beyond = header_past_window || (lookup_offset >= last_offset);
  assign length_beyond = header_past_window || (length_value > last_offset);

  assign beyond = ((|lookup_mask) && field_beyond) || (length_from_field && length_beyond);

endmodule
