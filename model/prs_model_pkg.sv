package prs_model_pkg;
  import prs_pkg::*;

  typedef logic [TRANSITION_BITS-1:0] transition_word_t;
  typedef logic [ACTION_BITS-1:0] action_word_t;
  typedef logic [WINDOW_BITS-1:0] header_window_t;
  typedef logic [VECTOR_BITS-1:0] header_vector_t;
  typedef logic [NEXT_BITS-1:0] next_field_t;

  localparam int BANK_COUNT = 2;
  localparam int ENTRY_COUNT = 256;
  localparam int COMMANDS_PER_WORD = 5;
  localparam int SLOT_UNUSED = 63;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // NEXT-STATE FIELDS
  function automatic next_field_t goto_state(bit bank, int address);
    return {OP_GOTO, bank, 8'(address)};
  endfunction

  function automatic next_field_t continue_stack();
    return {OP_CONTINUE, 9'd0};
  endfunction

  function automatic next_field_t end_packet();
    return {OP_END, 9'd0};
  endfunction

  function automatic next_field_t reserved_op();
    return {2'd3, 9'd0};
  endfunction

  function automatic logic [7:0] window_byte(header_window_t window, int index);
    return window[8*index +: 8];
  endfunction

  function automatic logic [15:0] window_field(header_window_t window, int index);
    return {window[8*index +: 8], window[8*(index+1) +: 8]};
  endfunction

  // STATE DESCRIPTION
  class prs_state;
    int lookup_offset;
    logic [15:0] lookup_mask;
    bit length_from_field;
    int length_value;
    bit length_high;
    int length_scale;
    bit stack;
    next_field_t default_next;
    bit key_valid [KEYS];
    logic [15:0] key_value [KEYS];
    next_field_t key_next [KEYS];
    int command_offset [COMMANDS_PER_WORD];
    int command_slot [COMMANDS_PER_WORD];

    function new();
      lookup_offset = 0;
      lookup_mask = '0;
      length_from_field = 0;
      length_value = 0;
      length_high = 0;
      length_scale = 0;
      stack = 0;
      default_next = end_packet();
      for (int k = 0; k < KEYS; k++) begin
        key_valid[k] = 0;
        key_value[k] = '0;
        key_next[k] = '0;
      end
      for (int i = 0; i < COMMANDS_PER_WORD; i++) begin
        command_offset[i] = 0;
        command_slot[i] = SLOT_UNUSED;
      end
    endfunction

    function void lookup(int offset, logic [15:0] mask);
      lookup_offset = offset;
      lookup_mask = mask;
    endfunction

    function void key(int index, logic [15:0] value, next_field_t next);
      key_valid[index] = 1;
      key_value[index] = value;
      key_next[index] = next;
    endfunction

    function void fixed_length(int bytes);
      length_from_field = 0;
      length_value = bytes;
    endfunction

    function void field_length(int offset, bit high, int scale);
      length_from_field = 1;
      length_value = offset;
      length_high = high;
      length_scale = scale;
    endfunction

    function void extract(int index, int offset, int slot);
      command_offset[index] = offset;
      command_slot[index] = slot;
    endfunction

    function transition_word_t transition();
      transition_word_t word = '0;
      word[5:0] = 6'(lookup_offset);
      word[21:6] = lookup_mask;
      word[22] = length_from_field;
      word[28:23] = 6'(length_value);
      word[29] = length_high;
      word[31:30] = 2'(length_scale);
      word[32] = stack;
      word[43:33] = default_next;
      for (int k = 0; k < KEYS; k++) begin
        word[44+27*k +: 16] = key_value[k];
        word[60+27*k +: 11] = key_next[k];
        word[125+k] = key_valid[k];
      end
      return word;
    endfunction

    function action_word_t action();
      action_word_t word = '0;
      for (int i = 0; i < EXTRACTIONS_PER_STATE; i++)
        word[COMMAND_BITS*i +: COMMAND_BITS] = {6'(command_slot[i]), 6'(command_offset[i])};
      return word;
    endfunction
  endclass

  // TABLES OF ONE PARTITION
  class prs_table;
    transition_word_t transition [BANK_COUNT*ENTRY_COUNT];
    action_word_t action [BANK_COUNT*ENTRY_COUNT];
    bit defined [BANK_COUNT*ENTRY_COUNT];
    logic [7:0] start;

    function new();
      start = '0;
      for (int i = 0; i < BANK_COUNT*ENTRY_COUNT; i++) begin
        transition[i] = '0;
        action[i] = '0;
        defined[i] = 0;
      end
    endfunction

    function void place(bit bank, int address, prs_state state);
      int index = int'(bank) * ENTRY_COUNT + address;
      if (defined[index])
        $fatal(1, "table builder places two states at bank %0d address %0d", bank, address);
      transition[index] = state.transition();
      action[index] = state.action();
      defined[index] = 1;
    endfunction
  endclass

  // PARSE GRAPH
  // Each stack state and each state that follows a stack is built once per bank, so that
  // the gotos of a stack copy name its own bank.
  class prs_table_builder;
    int start_address;
    int vlan_address;
    int mpls_address;
    int ipv4_address;
    int tcp_address;
    int udp_address;
    int dispatch_address;
    int bad_continue_address;
    int reserved_address;
    int bad_stack_address;
    int loop_address;
    int payload_address;
    bit stack_bank;
    bit ipv4_bank;
    bit with_errors;

    // Each partition has its graph at addresses of its own, so that an access that lands in
    // the wrong partition shows. Addresses 184 to 207 stay free in every partition.
    function new(int partition);
      int base = 32 * partition + 5;
      start_address = base;
      vlan_address = base + 3;
      mpls_address = base + 6;
      ipv4_address = 250 - 7 * partition;
      tcp_address = base + 9;
      udp_address = base + 10;
      dispatch_address = base + 12;
      bad_continue_address = base + 13;
      reserved_address = base + 14;
      bad_stack_address = base + 15;
      loop_address = base + 17;
      payload_address = base + 18;
      stack_bank = partition[0];
      ipv4_bank = partition[1];
      with_errors = 0;
    endfunction

    function prs_state ethernet();
      prs_state state = new();
      state.fixed_length(14);
      // One mask folds both VLAN tag types onto 0x8000 and keeps IPv4 and MPLS apart.
      state.lookup(12, 16'hf657);
      state.key(0, 16'h8000, goto_state(stack_bank, vlan_address));
      state.key(1, 16'h0000, goto_state(ipv4_bank, ipv4_address));
      state.key(2, 16'h8047, goto_state(stack_bank, mpls_address));
      if (with_errors)
        state.default_next = goto_state(0, dispatch_address);
      state.extract(0, 0, 0);
      state.extract(1, 2, 1);
      state.extract(2, 4, 2);
      state.extract(3, 12, 3);
      return state;
    endfunction

    function prs_state vlan(bit bank);
      prs_state state = new();
      state.stack = 1;
      state.fixed_length(4);
      state.lookup(2, 16'hf657);
      state.key(0, 16'h8000, continue_stack());
      state.key(1, 16'h0000, goto_state(bank, ipv4_address));
      state.key(2, 16'h8047, goto_state(bank, mpls_address));
      state.extract(0, 0, 4);
      state.extract(1, 2, 40);
      return state;
    endfunction

    function prs_state mpls(bit bank);
      prs_state state = new();
      state.stack = 1;
      state.fixed_length(4);
      state.lookup(2, 16'h0100);
      state.key(0, 16'h0000, continue_stack());
      state.key(1, 16'h0100, goto_state(bank, ipv4_address));
      state.extract(0, 0, 12);
      state.extract(1, 2, 20);
      state.extract(2, 1, 44);
      return state;
    endfunction

    // Variant 1 swaps the TCP and UDP branches and the slots of its fields, so that an
    // entry read half old and half new gives a vector that neither variant gives.
    function prs_state ipv4(int variant = 0);
      prs_state state = new();
      state.field_length(0, 0, 2);
      state.lookup(8, 16'h00ff);
      if (variant == 0) begin
        state.key(0, 16'h0006, goto_state(0, tcp_address));
        state.key(1, 16'h0011, goto_state(1, udp_address));
        state.extract(0, 0, 28);
        state.extract(1, 8, 29);
        state.extract(2, 12, 30);
        state.extract(3, 14, 31);
      end else begin
        state.key(0, 16'h0006, goto_state(1, udp_address));
        state.key(1, 16'h0011, goto_state(0, tcp_address));
        state.extract(0, 0, 29);
        state.extract(1, 8, 28);
        state.extract(2, 12, 31);
        state.extract(3, 14, 30);
      end
      return state;
    endfunction

    // No command reads the data offset byte, so that it alone can lie beyond the window.
    function prs_state tcp();
      prs_state state = new();
      state.field_length(12, 1, 2);
      if (with_errors)
        state.default_next = goto_state(0, payload_address);
      state.extract(0, 0, 32);
      state.extract(1, 2, 33);
      state.extract(2, 4, 34);
      state.extract(3, 6, 35);
      return state;
    endfunction

    function prs_state payload();
      prs_state state = new();
      state.extract(0, 0, 43);
      return state;
    endfunction

    function prs_state udp();
      prs_state state = new();
      state.fixed_length(8);
      state.extract(0, 0, 36);
      state.extract(1, 2, 37);
      state.extract(2, 4, 38);
      state.extract(3, 6, 38);
      return state;
    endfunction

    function prs_state dispatch();
      prs_state state = new();
      state.fixed_length(2);
      state.lookup(0, 16'hffff);
      state.key(0, 16'h0001, goto_state(0, bad_continue_address));
      state.key(1, 16'h0002, goto_state(0, reserved_address));
      state.key(2, 16'h0003, goto_state(0, bad_stack_address));
      state.default_next = goto_state(1, loop_address);
      state.extract(0, 0, 46);
      return state;
    endfunction

    function prs_state bad_continue();
      prs_state state = new();
      state.fixed_length(2);
      state.default_next = continue_stack();
      state.extract(0, 0, 45);
      return state;
    endfunction

    function prs_state reserved();
      prs_state state = new();
      state.fixed_length(2);
      state.default_next = reserved_op();
      state.extract(0, 2, 45);
      return state;
    endfunction

    function prs_state bad_stack();
      prs_state state = new();
      state.stack = 1;
      state.fixed_length(2);
      state.default_next = goto_state(1, loop_address);
      state.extract(0, 4, 45);
      return state;
    endfunction

    // Three bytes a state, so that headers start at odd offsets too.
    function prs_state loop(bit bank);
      prs_state state = new();
      state.fixed_length(3);
      state.lookup(1, 16'h00ff);
      state.key(0, 16'h00a5, end_packet());
      state.default_next = goto_state(bank, loop_address);
      state.extract(0, 0, 47);
      return state;
    endfunction

    function prs_table standard();
      prs_table table_ = new();
      table_.start = 8'(start_address);
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        table_.place(bank, start_address, ethernet());
        table_.place(bank, vlan_address, vlan(bank));
        table_.place(bank, mpls_address, mpls(bank));
        table_.place(bank, ipv4_address, ipv4());
      end
      table_.place(0, tcp_address, tcp());
      table_.place(1, udp_address, udp());
      if (with_errors) begin
        table_.place(0, dispatch_address, dispatch());
        table_.place(0, bad_continue_address, bad_continue());
        table_.place(0, reserved_address, reserved());
        table_.place(0, bad_stack_address, bad_stack());
        table_.place(0, loop_address, loop(0));
        table_.place(1, loop_address, loop(1));
        table_.place(0, payload_address, payload());
      end
      return table_;
    endfunction

    // POWER WORKLOAD GRAPH
    // Ethernet, eight MPLS copies and IPv4, each with every command used. The copies
    // look at two TTL bits: labels above the bottom carry 01 and the bottom label 00, so
    // that a window and its bitwise inverse take the same path. A rotation from 0 to 7
    // moves the commands to other slots and the Ethernet commands to other bytes, so that
    // eight rotations write each slot from each command and read every byte of the window.
    function prs_table workload(int rotation = -1);
      prs_table table_ = new();
      int free_block = (rotation + 5) % 6;
      table_.start = 8'(start_address);
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        prs_state ethernet_state = new();
        prs_state label_state = new();
        prs_state ipv4_state = new();

        ethernet_state.fixed_length(14);
        ethernet_state.default_next = goto_state(stack_bank, mpls_address);
        ethernet_state.extract(0, 0, 0);
        ethernet_state.extract(1, 2, 1);
        ethernet_state.extract(2, 6, 2);
        ethernet_state.extract(3, 12, 3);
        ethernet_state.extract(4, 8, 44);

        label_state.stack = 1;
        label_state.fixed_length(4);
        label_state.lookup(2, 16'h0003);
        label_state.key(0, 16'h0001, continue_stack());
        label_state.key(1, 16'h0002, continue_stack());
        label_state.key(2, 16'h0000, goto_state(bank, ipv4_address));
        label_state.default_next = goto_state(bank, ipv4_address);
        for (int i = 0; i < COMMANDS_PER_WORD; i++)
          label_state.extract(i, i, 4 + 8 * i);

        ipv4_state.fixed_length(20);
        ipv4_state.extract(0, 0, 36);
        ipv4_state.extract(1, 2, 37);
        ipv4_state.extract(2, 12, 38);
        ipv4_state.extract(3, 14, 39);
        ipv4_state.extract(4, 16, 47);

        // Label commands take five of the six blocks of eight slots, and the Ethernet
        // commands the block left over.
        if (rotation >= 0)
          for (int i = 0; i < COMMANDS_PER_WORD; i++) begin
            label_state.extract(i, i, 8 * ((i + rotation) % 6));
            ethernet_state.extract(i, 2 * ((COMMANDS_PER_WORD * rotation + i) % 32),
                                   8 * free_block + i);
          end

        table_.place(bank, start_address, ethernet_state);
        table_.place(bank, mpls_address, label_state);
        table_.place(bank, ipv4_address, ipv4_state);
      end
      return table_;
    endfunction
  endclass

  // TABLE CONTENTS OVER TIME
  // Every entry keeps the versions that a packet still in flight may read. A version is
  // written at the edge where the request's last word is taken or later, and seen by
  // every read issued after its reply. A hard version (BIST zeros, reset) applies only
  // to packets accepted after it.
  class prs_version;
    transition_word_t transition;
    action_word_t action;
    bit defined;
    longint written;
    longint visible;
    bit hard;

    function new(transition_word_t transition, action_word_t action, bit defined, longint written,
                 longint visible, bit hard);
      this.transition = transition;
      this.action = action;
      this.defined = defined;
      this.written = written;
      this.visible = visible;
      this.hard = hard;
    endfunction
  endclass

  // Versions of one entry, oldest first.
  class prs_entry_history;
    prs_version versions [$];

    function void add(prs_version version);
      versions.push_back(version);
    endfunction

    function void prune(longint oldest_accepted);
      while (versions.size() > 1 &&
             (versions[1].hard ? versions[1].written < oldest_accepted
                               : versions[1].visible < oldest_accepted))
        void'(versions.pop_front());
    endfunction
  endclass

  class prs_tables;
    prs_entry_history history [BANK_COUNT*ENTRY_COUNT];

    function new();
      for (int i = 0; i < BANK_COUNT*ENTRY_COUNT; i++) begin
        prs_version version = new('0, '0, 0, -1, -1, 1);
        history[i] = new();
        history[i].add(version);
      end
    endfunction

    function void load(prs_table table_, longint now);
      for (int i = 0; i < BANK_COUNT*ENTRY_COUNT; i++)
        if (table_.defined[i]) begin
          prs_version version = new(table_.transition[i], table_.action[i], 1, now, now, 1);
          history[i].add(version);
        end
    endfunction

    function prs_version write(bit bank, int address, transition_word_t transition,
                               action_word_t action, longint now);
      prs_version version = new(transition, action, 1, now, NEVER, 0);
      history[int'(bank)*ENTRY_COUNT + address].add(version);
      return version;
    endfunction

    function void clear(bit defined, longint now);
      for (int i = 0; i < BANK_COUNT*ENTRY_COUNT; i++) begin
        prs_version version = new('0, '0, defined, now, now, 1);
        history[i].add(version);
      end
    endfunction

    function prs_version latest(bit bank, int address);
      prs_entry_history entry = history[int'(bank)*ENTRY_COUNT + address];
      return entry.versions[entry.versions.size()-1];
    endfunction

    function void prune(longint oldest_accepted);
      for (int i = 0; i < BANK_COUNT*ENTRY_COUNT; i++)
        history[i].prune(oldest_accepted);
    endfunction
  endclass

  // PARSER
  class prs_result;
    header_vector_t data;
    logic [3:0] status;
    int states;
    bit defined;
  endclass

  class prs_path;
    bit bank;
    int address;
    int offset;
    int stack_index;
    int count;
    header_vector_t data;
    longint earliest;
  endclass

  // A packet's state reads fall between its acceptance and its vector, so every entry
  // version that was current at some time in that span is a candidate for each read.
  // The parser follows every candidate and returns each distinct outcome.
  class prs_parser;
    prs_result results [$];
    int steps;

    function void add_result(header_vector_t data, logic [3:0] status, int states, bit defined);
      prs_result result;
      foreach (results[i])
        if (results[i].defined == defined && results[i].data === data &&
            results[i].status === status)
          return;
      result = new();
      result.data = data;
      result.status = status;
      result.states = states;
      result.defined = defined;
      results.push_back(result);
    endfunction

    function bit possible(prs_version version, prs_version successor, longint accepted,
                          longint finished, longint earliest);
      longint after = accepted > earliest ? accepted : earliest;
      if (version.hard ? version.written >= accepted : version.written >= finished)
        return 0;
      if (successor != null &&
          (successor.hard ? successor.written < accepted : successor.visible <= after))
        return 0;
      return 1;
    endfunction

    function void parse(prs_tables tables, logic [7:0] start, header_window_t window, longint accepted,
                        longint finished);
      prs_path pending [$];
      results.delete();
      steps = 0;
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        prs_path path = new();
        path.bank = bank[0];
        path.address = start;
        path.offset = 0;
        path.stack_index = 0;
        path.count = 1;
        path.data = '0;
        path.earliest = accepted;
        pending.push_back(path);
      end

      while (pending.size() > 0) begin
        prs_path path = pending.pop_back();
        prs_entry_history entry = tables.history[int'(path.bank) * ENTRY_COUNT + path.address];
        int versions = entry.versions.size();
        for (int i = 0; i < versions; i++) begin
          prs_version version = entry.versions[i];
          prs_version successor = i + 1 < versions ? entry.versions[i+1] : null;
          prs_path next;
          if (!possible(version, successor, accepted, finished, path.earliest))
            continue;
          steps++;
          if (steps > 20000) begin
            add_result('x, 'x, 0, 0);
            return;
          end
          if (!version.defined) begin
            add_result('x, 'x, path.count, 0);
            continue;
          end
          next = step(path, version, window);
          if (next != null) begin
            if (!version.hard && version.written > next.earliest)
              next.earliest = version.written;
            pending.push_back(next);
          end
        end
      end
    endfunction

    // One state: returns the next path, or null when the packet finishes here.
    function prs_path step(prs_path path, prs_version version, header_window_t window);
      transition_word_t entry = version.transition;
      action_word_t action = version.action;
      int offset = path.offset;
      int lookup_offset = entry[5:0];
      logic [15:0] mask = entry[21:6];
      bit length_from_field = entry[22];
      int length_value = entry[28:23];
      bit length_high = entry[29];
      int length_scale = entry[31:30];
      bit stack = entry[32];
      next_field_t next_state = entry[43:33];
      logic [15:0] field;
      bit beyond = 0;
      bit table_error;
      bit stack_error;
      bit limit_error;
      logic [1:0] op;
      header_vector_t data = path.data;
      int length;
      prs_path next;

      if (mask != 0 && offset + lookup_offset + 1 > WINDOW_BYTES - 1)
        beyond = 1;
      if (length_from_field && offset + length_value > WINDOW_BYTES - 1)
        beyond = 1;
      for (int i = 0; i < EXTRACTIONS_PER_STATE; i++) begin
        int slot = action[COMMAND_BITS*i+6 +: 6];
        int field_offset = action[COMMAND_BITS*i +: 6];
        if (slot < SLOTS && offset + field_offset + 1 > WINDOW_BYTES - 1)
          beyond = 1;
      end
      if (beyond) begin
        add_result(data, STATUS_WINDOW, path.count, 1);
        return null;
      end

      field = mask != 0 ? window_field(window, offset + lookup_offset) & mask : '0;
      for (int k = KEYS - 1; k >= 0; k--)
        if (entry[125+k] && field == entry[44+27*k +: 16])
          next_state = entry[60+27*k +: 11];
      op = next_state[10:9];

      for (int i = 0; i < EXTRACTIONS_PER_STATE; i++) begin
        int slot = action[COMMAND_BITS*i+6 +: 6];
        int field_offset = action[COMMAND_BITS*i +: 6];
        if (slot < SLOTS && slot + path.stack_index < SLOTS)
          data[SLOT_BITS*(slot+path.stack_index) +: SLOT_BITS] = window_field(window, offset + field_offset);
      end

      table_error = op == 2'd3 || (op == OP_CONTINUE && !stack) ||
                    (op == OP_GOTO && stack && next_state[8] != path.bank);
      stack_error = op == OP_CONTINUE && path.stack_index == MAX_STACK - 1;
      limit_error = path.count == MAX_STATES && op != OP_END;
      if (table_error) begin
        add_result(data, STATUS_TABLE, path.count, 1);
        return null;
      end
      if (stack_error) begin
        add_result(data, STATUS_STACK, path.count, 1);
        return null;
      end
      if (limit_error) begin
        add_result(data, STATUS_LIMIT, path.count, 1);
        return null;
      end
      if (op == OP_END) begin
        add_result(data, STATUS_OK, path.count, 1);
        return null;
      end

      if (length_from_field) begin
        logic [7:0] length_byte = window_byte(window, offset + length_value);
        length = int'(length_high ? length_byte[7:4] : length_byte[3:0]) << length_scale;
      end else begin
        length = length_value;
      end

      next = new();
      next.offset = offset + length;
      next.count = path.count + 1;
      next.data = data;
      next.earliest = path.earliest;
      if (op == OP_GOTO) begin
        next.bank = next_state[8];
        next.address = next_state[7:0];
        next.stack_index = 0;
      end else begin
        next.bank = !path.bank;
        next.address = path.address;
        next.stack_index = path.stack_index + 1;
      end
      return next;
    endfunction

    // Parse with fixed tables.
    function prs_result parse_table(prs_tables tables, logic [7:0] start, header_window_t window);
      parse(tables, start, window, 1, 2);
      if (results.size() != 1)
        return null;
      return results[0];
    endfunction
  endclass

  // CONFIGURATION
  class prs_reply;
    logic [63:0] words [$];
    logic [63:0] care [$];
    int partition;
    logic [3:0] opcode;
    logic [3:0] status;
    longint closed;
    prs_version write;
    bit bist_poll;
    bit idle_poll;
    bit disables;
    bit enables;

    function new();
      partition = -1;
      write = null;
      bist_poll = 0;
      idle_poll = 0;
      disables = 0;
      enables = 0;
    endfunction
  endclass

  class prs_config_model;
    prs_tables tables [PARTITIONS];
    bit enable [PARTITIONS];
    logic [7:0] start [PARTITIONS];
    bit bist_running [PARTITIONS];
    logic [31:0] bist_register [PARTITIONS];
    int idle_state [PARTITIONS];          // IDLE as the bench knows it: -1 unknown, 0 busy, 1 idle
    bit open;
    logic [63:0] packet [$];
    prs_reply replies [$];
    int dropped;

    function new();
      for (int p = 0; p < PARTITIONS; p++) begin
        tables[p] = new();
        enable[p] = 0;
        start[p] = '0;
        bist_running[p] = 0;
        bist_register[p] = '0;
        idle_state[p] = -1;
      end
      open = 0;
      dropped = 0;
    endfunction

    function int data_words(logic [3:0] opcode);
      case (opcode)
        OPCODE_TABLE_WRITE: return 3;
        OPCODE_REGISTER_WRITE: return 1;
        default: return 0;
      endcase
    endfunction

    // One word taken on the request port.
    function void word(logic [63:0] data, bit first, bit last, longint now);
      if (first) begin
        if (open)
          close(1, now);
        open = 1;
        packet.delete();
      end
      if (!open) begin
        dropped++;
        return;
      end
      packet.push_back(data);
      if (last)
        close(0, now);
    endfunction

    function void close(bit cut, longint now);
      logic [63:0] header = packet[0];
      logic [3:0] opcode = header[63:60];
      logic [3:0] partition = header[59:56];
      logic [7:0] tag = header[55:48];
      bit bank = header[8];
      logic [7:0] address = header[7:0];
      prs_reply reply = new();
      logic [3:0] status;
      logic [63:0] read_data [$];
      logic [63:0] read_care [$];

      open = 0;
      reply.opcode = opcode;
      reply.closed = now;
      if (opcode == 0 || opcode > OPCODE_BIST_START)
        status = REPLY_OPCODE;
      else if (partition >= PARTITIONS)
        status = REPLY_PARTITION;
      else if (cut || packet.size() != 1 + data_words(opcode))
        status = REPLY_LENGTH;
      else if (opcode != OPCODE_REGISTER_READ && bist_running[partition])
        status = REPLY_BUSY;
      else
        status = REPLY_OK;

      if (status == REPLY_OK) begin
        int p = partition;
        reply.partition = p;
        case (opcode)
          OPCODE_TABLE_WRITE:
            reply.write = tables[p].write(bank, address, {packet[2], packet[1]}, packet[3], now);
          OPCODE_TABLE_READ: begin
            prs_version version = tables[p].latest(bank, address);
            logic [63:0] care = version.defined ? '1 : '0;
            read_data.push_back(version.transition[63:0]);
            read_data.push_back(version.transition[127:64]);
            read_data.push_back(version.action);
            repeat (3)
              read_care.push_back(care);
          end
          OPCODE_REGISTER_WRITE:
            case (address)
              REGISTER_CONTROL: begin
                enable[p] = packet[1][0];
                reply.enables = packet[1][0];
                reply.disables = !packet[1][0];
              end
              REGISTER_START:
                start[p] = packet[1][7:0];
              default:
                status = REPLY_REGISTER;
            endcase
          OPCODE_REGISTER_READ:
            case (address)
              REGISTER_CONTROL: begin
                read_data.push_back(64'(enable[p]));
                read_care.push_back('1);
              end
              REGISTER_START: begin
                read_data.push_back(64'(start[p]));
                read_care.push_back('1);
              end
              REGISTER_BIST:
                if (bist_running[p]) begin
                  // busy, or done once the march has ended, and no failure
                  read_data.push_back(64'h4);
                  read_care.push_back(~64'h5);
                  reply.bist_poll = 1;
                end else begin
                  read_data.push_back(64'(bist_register[p]));
                  read_care.push_back('1);
                end
              REGISTER_IDLE: begin
                read_data.push_back(64'(idle_state[p] == 1));
                read_care.push_back(idle_state[p] < 0 ? ~64'h1 : '1);
                reply.idle_poll = 1;
              end
              default:
                status = REPLY_REGISTER;
            endcase
          OPCODE_BIST_START: begin
            enable[p] = 0;
            bist_running[p] = 1;
            bist_register[p] = '0;
            reply.disables = 1;
          end
          default: ;
        endcase
      end

      reply.status = status;
      reply.words.push_back({opcode, partition, tag, status, 44'd0});
      reply.care.push_back('1);
      if (status == REPLY_OK)
        foreach (read_data[i]) begin
          reply.words.push_back(read_data[i]);
          reply.care.push_back(read_care[i]);
        end
      replies.push_back(reply);
    endfunction

    // A BIST register read that came back while the model had the march running.
    function void bist_seen(int partition, logic [63:0] value, longint now);
      if (bist_running[partition] && !value[2] && value[0]) begin
        bist_running[partition] = 0;
        bist_register[partition] = value[31:0];
        tables[partition].clear(1, now);
      end
    endfunction

    function void core_reset(longint now);
      open = 0;
      packet.delete();
      replies.delete();
      for (int p = 0; p < PARTITIONS; p++) begin
        enable[p] = 0;
        start[p] = '0;
        bist_running[p] = 0;
        bist_register[p] = '0;
        idle_state[p] = -1;
        tables[p].clear(0, now);
      end
    endfunction
  endclass

endpackage
