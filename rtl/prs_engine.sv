// Two parse contexts that take turns on the table SRAMs.
module prs_engine
  import prs_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,

  // SETTINGS
  input  logic [TABLE_ADDRESS_BITS-1:0]                   start_address,

  // CONFIGURATION AND TEST ACCESS
  input  logic                                            test_access,
  input  logic                                            test_write,
  input  logic [BANKS-1:0]                                test_bank,
  input  logic [TABLE_ADDRESS_BITS-1:0]                   test_address,

  // TABLE SRAMS
  output logic [BANKS-1:0]                                sram_enable,
  output logic [BANKS-1:0]                                sram_write,
  output logic [BANKS-1:0][TABLE_ADDRESS_BITS-1:0]        sram_address,
  input  transition_t [BANKS-1:0]                         transition_data,
  input  command_t [BANKS-1:0][EXTRACTIONS_PER_STATE-1:0] action_data,

  // WINDOWS
  input  logic                                            window_available,
  output logic                                            started,
  output logic [WINDOW_SELECT_COPIES-1:0]                 fetch_context,
  output logic [WINDOW_SELECT_COPIES-1:0]                 compare_context,
  output logic                                            window_shift,
  output logic [LENGTH_BITS-1:0]                          header_length,

  // LOOKUP SELECT
  output logic [BYTE_INDEX_BITS-1:0]                      lookup_offset,
  output logic [SLOT_BITS-1:0]                            lookup_mask,
  output logic                                            lookup_length_field,
  output logic [BYTE_INDEX_BITS-1:0]                      lookup_length_value,
  output logic [BYTE_INDEX_BITS-1:0]                      fetch_offset,
  output logic                                            fetch_past_window,
  input  logic [SLOT_BITS-1:0]                            lookup_key,
  input  logic [7:0]                                      lookup_length_byte,
  input  logic                                            lookup_beyond,

  // EXTRACTOR
  output command_t [EXTRACTIONS_PER_STATE-1:0]            check_command,
  input  logic                                            check_beyond,
  output command_t [EXTRACTIONS_PER_STATE-1:0]            extract_command,
  output logic                                            extract_context,
  output logic [STACK_INDEX_BITS-1:0]                     extract_stack_index,
  output logic                                            extract_enable,
  output logic                                            extract_first,

  // FINISHED PACKETS
  input  logic [CONTEXTS-1:0]                             output_busy,
  output logic                                            commit,
  output logic                                            commit_context,
  output logic [3:0]                                      commit_status,

  output logic                                            idle
);

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_RUN = 2'd1;
  localparam logic [1:0] MODE_DONE = 2'd2;
  localparam logic [STATE_COUNT_BITS-1:0] LAST_STATE = STATE_COUNT_BITS'(MAX_STATES - 1);
  localparam logic [STACK_INDEX_BITS-1:0] LAST_COPY = STACK_INDEX_BITS'(MAX_STACK - 1);
  localparam int WORD_SELECT_COPIES = 4;

  // FETCH STAGE, WORDS ARRIVING
  logic [1:0]                                    fetch_mode;
  logic                                          fetch_valid;
  logic                                          fetch_first;
  logic                                          fetch_bank;
  logic [WORD_SELECT_COPIES-1:0]                 word_bank;
  logic [TABLE_ADDRESS_BITS-1:0]                 fetch_address;
  logic                                          fetch_past;
  logic [STACK_INDEX_BITS-1:0]                   fetch_stack_index;
  logic [STATE_COUNT_BITS-1:0]                   fetch_count;
  logic [3:0]                                    fetch_status;
  logic [WINDOW_SELECT_COPIES-1:0]               fetch_select;

  // COMPARE STAGE, WORDS REGISTERED
  logic [1:0]                                    compare_mode;
  logic                                          compare_valid;
  logic                                          compare_first;
  logic                                          compare_id;
  logic                                          compare_bank;
  logic [TABLE_ADDRESS_BITS-1:0]                 compare_address;
  logic [BYTE_INDEX_BITS-1:0]                    compare_offset;
  logic                                          compare_past;
  logic [STACK_INDEX_BITS-1:0]                   compare_stack_index;
  logic [STATE_COUNT_BITS-1:0]                   compare_count;
  logic [3:0]                                    compare_status;
  logic [WINDOW_SELECT_COPIES-1:0]               compare_select;
  branch_t                                       branch;
  command_t [EXTRACTIONS_PER_STATE-1:0]          commands;
  logic [SLOT_BITS-1:0]                          key;
  logic                                          length_from_field;
  logic [BYTE_INDEX_BITS-1:0]                    length_value;
  logic                                          length_high;
  logic [1:0]                                    length_scale;
  logic [7:0]                                    length_byte;
  logic [3:0]                                    nibble;
  logic [LENGTH_BITS-1:0]                        length;
  logic                                          beyond;

  // OUTCOMES, ONE FOR EACH KEY AND THE DEFAULT
  branch_t                                       branch_word;
  logic [KEYS:0]                                 outcome_continue_next;
  logic [KEYS:0]                                 outcome_finish_next;
  logic [KEYS:0][3:0]                            outcome_status_next;
  logic [KEYS:0]                                 outcome_continue;
  logic [KEYS:0]                                 outcome_finish;
  logic [KEYS:0][3:0]                            outcome_status;

  // DECISION
  logic [KEYS:0]                                 pick;
  logic                                          chosen_bank;
  logic [TABLE_ADDRESS_BITS-1:0]                 chosen_address;
  logic                                          op_continue;
  logic                                          finish;
  logic [3:0]                                    status;
  logic                                          fresh;
  logic                                          waiting;
  logic                                          finishing;
  logic                                          start;
  logic                                          step;
  logic                                          start_ready;

  // NEXT CONTEXT STATE
  logic                                          step_bank;
  logic [TABLE_ADDRESS_BITS-1:0]                 step_address;
  logic [BYTE_INDEX_BITS+1:0]                    offset_sum;
  logic [1:0]                                    mode_next;
  logic                                          valid_next;
  logic                                          first_next;
  logic                                          bank_next;
  logic [TABLE_ADDRESS_BITS-1:0]                 address_next;
  logic [BYTE_INDEX_BITS-1:0]                    offset_next;
  logic                                          past_next;
  logic [STACK_INDEX_BITS-1:0]                   stack_index_next;
  logic [STATE_COUNT_BITS-1:0]                   count_next;
  logic [3:0]                                    status_next;

  // READ ADDRESSES
  logic                                          primary_bank;
  logic [TABLE_ADDRESS_BITS-1:0]                 primary_address;
  logic                                          held_request;
  logic                                          held_bank;
  logic [TABLE_ADDRESS_BITS-1:0]                 held_address;

  // CYCLE 1, SELECT AND REGISTER
  // The bank of the arriving words has copies of its own for the read data
  // muxes, which would else wait for one flop to drive them all. The first
  // copy drives only the offsets that select from the window.
  assign lookup_offset = transition_data[word_bank[0]].lookup.lookup_offset;
  assign lookup_length_value = transition_data[word_bank[0]].lookup.length_value;
  assign lookup_mask = transition_data[word_bank[1]].lookup.lookup_mask;
  assign lookup_length_field = transition_data[word_bank[1]].lookup.length_from_field;
  assign check_command = action_data[word_bank[2]];
  assign branch_word = transition_data[word_bank[3]].branch;
  assign compare_id = compare_select[0];
  assign fetch_past_window = fetch_past;

  always_ff @(posedge clk) begin
    branch <= branch_word;
    commands <= check_command;
    key <= lookup_key;
    length_from_field <= lookup_length_field;
    length_value <= lookup_length_value;
    length_high <= transition_data[word_bank[1]].lookup.length_high;
    length_scale <= transition_data[word_bank[1]].lookup.length_scale;
    length_byte <= lookup_length_byte;
    beyond <= lookup_beyond || check_beyond;
    outcome_continue <= outcome_continue_next;
    outcome_finish <= outcome_finish_next;
    outcome_status <= outcome_status_next;
  end

  // PARSE ERRORS OF EACH OUTCOME
  // The parse errors of every possible next state are found in cycle 1, so
  // that the key compare in cycle 2 only picks one of them. A field beyond
  // the window is left to cycle 2, where it overrides all outcomes.
  always_comb begin
    for (int k = 0; k <= KEYS; k++) begin
      logic [1:0] op;
      logic       bank;
      logic       is_goto;
      logic       is_continue;
      logic       is_end;
      logic       table_error;
      logic       stack_error;
      logic       limit_error;

      op = (k == KEYS) ? branch_word.default_next.op : branch_word.key[k].next.op;
      bank = (k == KEYS) ? branch_word.default_next.bank : branch_word.key[k].next.bank;
      is_goto = (op == OP_GOTO);
      is_continue = (op == OP_CONTINUE);
      is_end = (op == OP_END);
      table_error = (op == OP_RESERVED)
                    || (is_continue && !branch_word.stack_copy)
                    || (is_goto && branch_word.stack_copy && (bank != fetch_bank));
      stack_error = is_continue && (fetch_stack_index == LAST_COPY);
      limit_error = (fetch_count == LAST_STATE) && !is_end;

      outcome_continue_next[k] = is_continue;
      outcome_finish_next[k] = is_end || table_error || stack_error || limit_error;
      if (table_error) begin
        outcome_status_next[k] = STATUS_TABLE;
      end else if (stack_error) begin
        outcome_status_next[k] = STATUS_STACK;
      end else if (limit_error) begin
        outcome_status_next[k] = STATUS_LIMIT;
      end else begin
        outcome_status_next[k] = STATUS_OK;
      end
    end
  end

  // KEY COMPARE
  // Keys are scanned downward, so the lowest-numbered match wins. The last
  // outcome is the default.
  always_comb begin
    pick = '0;
    pick[KEYS] = 1'b1;
    chosen_bank = branch.default_next.bank;
    chosen_address = branch.default_next.address;
    for (int k = KEYS - 1; k >= 0; k--) begin
      if (branch.key_valid[k] && (branch.key[k].value == key)) begin
        pick = '0;
        pick[k] = 1'b1;
        chosen_bank = branch.key[k].next.bank;
        chosen_address = branch.key[k].next.address;
      end
    end
  end

  assign op_continue = |(pick & outcome_continue);
  assign finish = beyond || (|(pick & outcome_finish));

  always_comb begin
    status = STATUS_WINDOW;
    if (!beyond) begin
      status = STATUS_OK;
      for (int k = 0; k <= KEYS; k++) begin
        status = status | (outcome_status[k] & {4{pick[k]}});
      end
    end
  end

  // HEADER LENGTH
  // The length byte is registered as read, and the nibble and scale are
  // applied here, where the length still has most of the cycle.
  assign nibble = length_high ? length_byte[7:4] : length_byte[3:0];

  always_comb begin
    if (length_from_field) begin
      length = {3'b000, nibble} << length_scale;
    end else begin
      length = {1'b0, length_value};
    end
  end

  // TURN OF THE COMPARED CONTEXT
  // The context in the compare stage owns the next edge. A finished packet
  // is handed to the vector output only while the context's output slot is
  // free, else the context waits in the done mode.
  assign fresh = compare_valid;
  assign waiting = (compare_mode == MODE_RUN) && !compare_valid;
  assign finishing = (fresh && finish) || (compare_mode == MODE_DONE);
  assign commit = finishing && !output_busy[compare_id];
  assign start = !test_access && window_available && (commit || (compare_mode == MODE_IDLE));
  assign step = !test_access && ((fresh && !finish) || waiting);
  assign start_ready = window_available && !output_busy[compare_id];

  assign commit_context = compare_id;
  assign commit_status = fresh ? status : compare_status;

  // NEXT STATE
  assign step_bank = op_continue ? !compare_bank : chosen_bank;
  assign step_address = op_continue ? compare_address : chosen_address;
  assign offset_sum = {2'b00, compare_offset} + {1'b0, length};

  always_comb begin
    mode_next = compare_mode;
    valid_next = 1'b0;
    first_next = 1'b0;
    bank_next = compare_bank;
    address_next = compare_address;
    offset_next = compare_offset;
    past_next = compare_past;
    stack_index_next = compare_stack_index;
    count_next = compare_count;
    status_next = fresh ? status : compare_status;

    if (start) begin
      mode_next = MODE_RUN;
      valid_next = 1'b1;
      first_next = 1'b1;
      bank_next = fresh && compare_bank;
      address_next = start_address;
      offset_next = '0;
      past_next = 1'b0;
      stack_index_next = '0;
      count_next = '0;
    end else if (commit) begin
      mode_next = MODE_IDLE;
    end else if (finishing) begin
      mode_next = MODE_DONE;
    end else if (fresh) begin
      valid_next = step;
      bank_next = step_bank;
      address_next = step_address;
      offset_next = offset_sum[BYTE_INDEX_BITS-1:0];
      past_next = compare_past || (offset_sum[BYTE_INDEX_BITS+1:BYTE_INDEX_BITS] != 2'b00);
      stack_index_next = op_continue ? compare_stack_index + 1'b1 : '0;
      count_next = compare_count + 1'b1;
    end else if (waiting) begin
      valid_next = step;
    end
  end

  // READ REQUEST
  // After a stack copy the other bank is read at the same address for the
  // next copy, whatever the compare gives, so only the copy's own bank waits
  // for the compare. A packet that ends reads the start state from the bank
  // of its last state. A context without words in the compare stage asks
  // again for the state that it holds, or for the start state from bank 0.
  assign primary_bank = finish ? compare_bank : chosen_bank;
  assign primary_address = finish ? start_address : chosen_address;
  assign held_bank = (compare_mode == MODE_RUN) && compare_bank;
  assign held_address = (compare_mode == MODE_RUN) ? compare_address : start_address;
  assign held_request = waiting
                        || ((compare_mode == MODE_IDLE) && window_available)
                        || ((compare_mode == MODE_DONE) && start_ready);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (test_access) begin
        sram_enable[b] = test_bank[b];
        sram_write[b] = test_write && test_bank[b];
        sram_address[b] = test_address;
      end else if (fresh) begin
        sram_enable[b] = (branch.stack_copy || (primary_bank == 1'(b))) && (!finish || start_ready);
        sram_write[b] = 1'b0;
        sram_address[b] = (branch.stack_copy && (compare_bank != 1'(b))) ? compare_address : primary_address;
      end else begin
        sram_enable[b] = held_request && (held_bank == 1'(b));
        sram_write[b] = 1'b0;
        sram_address[b] = held_address;
      end
    end
  end

  // CONTEXT STAGES
  // The two contexts trade stages at every edge. The context number is kept
  // in several copies that each select one part of a window, so that no
  // single flop drives the 2:1 muxes of a whole window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_mode <= MODE_IDLE;
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      fetch_select <= '0;
      compare_mode <= MODE_IDLE;
      compare_valid <= 1'b0;
      compare_first <= 1'b0;
      compare_select <= '1;
    end else begin
      fetch_mode <= mode_next;
      fetch_valid <= valid_next;
      fetch_first <= first_next;
      fetch_select <= compare_select;
      compare_mode <= fetch_mode;
      compare_valid <= fetch_valid;
      compare_first <= fetch_first;
      compare_select <= fetch_select;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= bank_next;
    word_bank <= {WORD_SELECT_COPIES{bank_next}};
    fetch_address <= address_next;
    fetch_offset <= offset_next;
    fetch_past <= past_next;
    fetch_stack_index <= stack_index_next;
    fetch_count <= count_next;
    fetch_status <= status_next;
    compare_bank <= fetch_bank;
    compare_address <= fetch_address;
    compare_offset <= fetch_offset;
    compare_past <= fetch_past;
    compare_stack_index <= fetch_stack_index;
    compare_count <= fetch_count;
    compare_status <= fetch_status;
  end

  // WINDOWS
  // The window buffer acts on a start one edge late, from the first state's
  // flag in the fetch stage. The compared state's window is shifted by its
  // header length at every edge where the state is fresh.
  assign started = fetch_first;
  assign fetch_context = fetch_select;
  assign compare_context = compare_select;
  assign window_shift = compare_valid;
  assign header_length = length;

  // EXTRACTION
  assign extract_command = commands;
  assign extract_context = compare_id;
  assign extract_stack_index = compare_stack_index;
  assign extract_enable = compare_valid && !beyond;
  assign extract_first = compare_valid && compare_first;

  assign idle = (fetch_mode == MODE_IDLE) && (compare_mode == MODE_IDLE);

endmodule
