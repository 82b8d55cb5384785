// Picks the lookup field and the header length of a state from its window.
module prs_lookup_select
  import prs_pkg::*;
(
  input  logic [CONTEXTS-1:0][WINDOW_BITS-1:0] window,
  input  logic [WINDOW_SELECT_COPIES-1:0]             context_select,
  input  logic [BYTE_INDEX_BITS-1:0]           header_offset,
  input  logic                                 header_past_window,
  input  lookup_t                              lookup,
  output logic [SLOT_BITS-1:0]                 key,
  output logic [LENGTH_BITS-1:0]               length,
  output logic                                 beyond
);

  logic [WINDOW_BYTES-1:0][7:0]           header_byte;
  logic [WINDOW_BYTES-1:0][SLOT_BITS-1:0] field_at;
  logic [BYTE_INDEX_BITS:0]               field_position;
  logic [BYTE_INDEX_BITS:0]               length_position;
  logic [7:0]                             length_byte;
  logic [3:0]                             nibble;
  logic                                   field_beyond;
  logic                                   length_beyond;

  // CONTEXT WINDOW
  // Each copy of the context select drives one part of the window.
  always_comb begin
    for (int b = 0; b < WINDOW_BYTES; b++) begin
      header_byte[b] = window[context_select[b * WINDOW_SELECT_COPIES / WINDOW_BYTES]][8*b +: 8];
    end
  end

  // FIELD CANDIDATES
  // The field at byte 63 is always beyond the window, so its low byte is
  // left at zero.
  always_comb begin
    for (int p = 0; p < WINDOW_BYTES - 1; p++) begin
      field_at[p] = {header_byte[p], header_byte[p+1]};
    end
    field_at[WINDOW_BYTES-1] = {header_byte[WINDOW_BYTES-1], 8'h00};
  end

  // LOOKUP FIELD
  assign field_position = {1'b0, header_offset} + {1'b0, lookup.lookup_offset};
  assign key = field_at[field_position[BYTE_INDEX_BITS-1:0]] & lookup.lookup_mask;
  assign field_beyond = header_past_window || (field_position > (BYTE_INDEX_BITS + 1)'(WINDOW_BYTES - 2));

  // HEADER LENGTH
  assign length_position = {1'b0, header_offset} + {1'b0, lookup.length_value};
  assign length_byte = header_byte[length_position[BYTE_INDEX_BITS-1:0]];
  assign nibble = lookup.length_high ? length_byte[7:4] : length_byte[3:0];
  assign length_beyond = header_past_window || length_position[BYTE_INDEX_BITS];

  always_comb begin
    if (lookup.length_from_field) begin
      length = {3'b000, nibble} << lookup.length_scale;
    end else begin
      length = {1'b0, lookup.length_value};
    end
  end

  // WINDOW CHECK
  assign beyond = ((|lookup.lookup_mask) && field_beyond) || (lookup.length_from_field && length_beyond);

endmodule
