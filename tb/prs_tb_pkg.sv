package prs_tb_pkg;
  import prs_pkg::*;
  import prs_model_pkg::*;

  typedef struct packed {
    logic [63:0] data;
    logic first;
    logic last;
  } cfg_word_t;

  // RANDOM NUMBERS
  // The bench draws from its own generator so that every simulator sees the same traffic.
  class prs_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      return limit <= 1 ? 0 : int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [63:0] word();
      return {next(), next()};
    endfunction
  endclass

  // CONFIGURATION PACKETS
  function automatic logic [63:0] request_header(logic [3:0] opcode, int partition, logic [7:0] tag,
                                                 bit bank = 0, int address = 0);
    logic [63:0] header = '0;
    header[63:60] = opcode;
    header[59:56] = 4'(partition);
    header[55:48] = tag;
    header[8] = bank;
    header[7:0] = 8'(address);
    return header;
  endfunction

  // A window taken on a port, waiting for its vector.
  class prs_window_record;
    header_window_t window;
    logic [7:0] start;
    longint accepted;
  endclass

  // Windows offered on one port, those taken and not yet seen as vectors, and the vectors
  // taken while the bench records throughput. Queues sit in an object of their own, because
  // one simulator loses pushes to an array of queues indexed inside a subroutine.
  class prs_port;
    header_window_t source [$];
    prs_window_record pending [$];
    longint vector_edges [$];
    real vector_times [$];

    function void offer(header_window_t window);
      source.push_back(window);
    endfunction

    function header_window_t take();
      return source.pop_front();
    endfunction

    function void accept(prs_window_record record);
      pending.push_back(record);
    endfunction

    function prs_window_record finish();
      return pending.pop_front();
    endfunction

    function void flush();
      pending.delete();
    endfunction

    function void record(longint edge_count, real time_ns);
      vector_edges.push_back(edge_count);
      vector_times.push_back(time_ns);
    endfunction

    function void forget();
      vector_edges.delete();
      vector_times.delete();
    endfunction
  endclass

  // HEADER WINDOWS
  // Fields are laid out in wire order; bytes past the end of the packet and fields that
  // the test does not set are random.
  class prs_packet;
    logic [7:0] bytes [WINDOW_BYTES];
    int length;
    prs_random random;

    function new(prs_random random);
      this.random = random;
      length = 0;
      for (int i = 0; i < WINDOW_BYTES; i++)
        bytes[i] = 8'(random.next());
    endfunction

    function void put_byte(logic [7:0] value);
      if (length < WINDOW_BYTES)
        bytes[length] = value;
      length++;
    endfunction

    function void put_field(logic [15:0] value);
      put_byte(value[15:8]);
      put_byte(value[7:0]);
    endfunction

    function void put_random(int count);
      repeat (count)
        put_byte(8'(random.next()));
    endfunction

    function void ethernet(logic [15:0] ether_type);
      put_random(12);
      put_field(ether_type);
    endfunction

    function void vlan(logic [15:0] ether_type);
      put_field(16'(random.next()));
      put_field(ether_type);
    endfunction

    // A negative ttl_low leaves the TTL random.
    function void mpls(bit bottom, int ttl_low = -1);
      logic [19:0] label = 20'(random.next());
      logic [2:0] traffic_class = 3'(random.next());
      logic [7:0] ttl = 8'(random.next());
      if (ttl_low >= 0)
        ttl[1:0] = 2'(ttl_low);
      put_byte(label[19:12]);
      put_byte(label[11:4]);
      put_byte({label[3:0], traffic_class, bottom});
      put_byte(ttl);
    endfunction

    function void ipv4(int header_words, logic [7:0] protocol);
      put_byte({4'd4, 4'(header_words)});
      put_random(7);
      put_byte(8'(random.next()));
      put_byte(protocol);
      put_random(10);
      put_random(4 * (header_words - 5));
    endfunction

    function void tcp(int data_offset = 5);
      put_random(12);
      put_byte({4'(data_offset), 4'(random.next())});
      put_random(7 + 4 * (data_offset - 5));
    endfunction

    function void udp();
      put_random(8);
    endfunction

    function header_window_t window();
      header_window_t result;
      for (int i = 0; i < WINDOW_BYTES; i++)
        result[8*i +: 8] = bytes[i];
      return result;
    endfunction
  endclass

  // Packet kinds of the standard graph.
  typedef enum int {
    KIND_TCP,              // Ethernet, IPv4, TCP
    KIND_UDP,              // Ethernet, IPv4, UDP
    KIND_IPV4_OTHER,       // Ethernet, IPv4 with another protocol
    KIND_ETHERNET_ONLY,    // an ether type that the graph does not know
    KIND_STACKED,          // up to eight VLAN tags and eight MPLS labels before IPv4
    KIND_OPTIONS           // IPv4 with any IHL, after up to one VLAN tag
  } packet_kind_t;

  class prs_packet_maker;
    prs_random random;

    function new(prs_random random);
      this.random = random;
    endfunction

    // VLAN tags (QinQ for two), MPLS labels, then IPv4 with the given IHL and a protocol.
    function header_window_t stacked(int vlan_tags, int mpls_labels, int header_words = 5,
                              logic [7:0] protocol = 8'd6, bit bottom = 1);
      prs_packet packet = new(random);
      logic [15:0] after_vlan = mpls_labels > 0 ? 16'h8847 : 16'h0800;
      if (vlan_tags == 0)
        packet.ethernet(after_vlan);
      else
        packet.ethernet(vlan_tags > 1 ? 16'h88a8 : 16'h8100);
      for (int i = 0; i < vlan_tags; i++)
        packet.vlan(i == vlan_tags - 1 ? after_vlan : 16'h8100);
      for (int i = 0; i < mpls_labels; i++)
        packet.mpls(bottom && i == mpls_labels - 1);
      packet.ipv4(header_words, protocol);
      if (protocol == 8'd6)
        packet.tcp(5 + random.below(3));
      else if (protocol == 8'd17)
        packet.udp();
      return packet.window();
    endfunction

    function header_window_t unknown_type(logic [15:0] selector);
      prs_packet packet = new(random);
      packet.ethernet(16'h86dd);
      packet.put_field(selector);
      return packet.window();
    endfunction

    function header_window_t of_kind(packet_kind_t kind);
      case (kind)
        KIND_TCP: return stacked(0, 0, 5 + random.below(2), 8'd6);
        KIND_UDP: return stacked(0, 0, 5, 8'd17);
        KIND_IPV4_OTHER: return stacked(0, 0, 5, 8'd1);
        KIND_ETHERNET_ONLY: return unknown_type(16'(random.next()));
        KIND_STACKED: return stacked(random.below(9), random.below(9), 5,
                                     random.chance(50) ? 8'd6 : 8'd17);
        default: return stacked(random.below(2), 0, 5 + random.below(11),
                                random.chance(70) ? 8'd6 : 8'd17);
      endcase
    endfunction

    function header_window_t mixed();
      return of_kind(packet_kind_t'(random.below(6)));
    endfunction

    // Packets of the error graph: every parse status, and the loop left at a given state
    // (a negative state stays in the loop up to the state limit).
    function header_window_t loop_packet(int exit_state);
      prs_packet packet = new(random);
      packet.ethernet(16'h86dd);
      packet.put_field(16'h0009);
      for (int state = 3; state <= MAX_STATES; state++) begin
        int at = 16 + 3 * (state - 3) + 2;
        if (packet.bytes[at] == 8'ha5)
          packet.bytes[at] = 8'h5a;
        if (state == exit_state)
          packet.bytes[at] = 8'ha5;
      end
      return packet.window();
    endfunction

    function header_window_t faulty();
      case (random.below(6))
        0: return stacked(0, 0, 15, 8'd6);
        1: return stacked(random.below(3), 8, 5, 8'd6);
        2: return stacked(0, 9, 5, 8'd6, 0);
        3: return unknown_type(16'(1 + random.below(3)));
        4: return loop_packet(random.chance(50) ? -1 : 3 + random.below(14));
        default: return stacked(random.below(2), 0, 5 + random.below(11), 8'd6);
      endcase
    endfunction

    function header_window_t random_window();
      prs_packet packet = new(random);
      return packet.window();
    endfunction

    // Workload packet: eight labels whose TTL low bits are 01 above the bottom and 00 at it.
    function header_window_t workload();
      prs_packet packet = new(random);
      packet.ethernet(16'h8847);
      for (int i = 0; i < 8; i++)
        packet.mpls(i == 7, i == 7 ? 0 : 1);
      packet.ipv4(5, 8'd6);
      packet.tcp();
      return packet.window();
    endfunction
  endclass

  // WINDOW PROBE GRAPH
  // Sixteen states of length zero, so that each state after the first reads the whole
  // window again from its context. State k compares the field at its offset with the
  // same field of a template window and of its inverse, goes on to state k+1 on either,
  // and ends with the table status on any other value. Three commands of each state
  // write slots that no other state of the packet writes, and the other two name unused
  // slots with an offset past the window. Over the five variants the lookups read every
  // byte of the window, and every command writes every slot.
  localparam int PROBE_STATES = 16;
  localparam int PROBE_VARIANTS = 5;

  function automatic int probe_address(int partition, int state);
    return 128 + 8 * state + partition;
  endfunction

  function automatic prs_table probe_graph(int partition, int variant, header_window_t template_window);
    prs_table table_ = new();
    table_.start = 8'(probe_address(partition, 0));
    for (int k = 0; k < PROBE_STATES; k++) begin
      prs_state state = new();
      int offset = (2 * k + 31 * variant) % (WINDOW_BYTES - 1);
      bit bank = (k + partition) % 2;
      next_field_t next = end_packet();
      if (k < PROBE_STATES - 1)
        next = goto_state((k + 1 + partition) % 2, probe_address(partition, k + 1));

      state.fixed_length(0);
      state.lookup(offset, 16'hffff);
      state.key(0, window_field(template_window, offset), next);
      state.key(1, window_field(~template_window, offset), next);
      state.default_next = reserved_op();
      for (int j = 0; j < COMMANDS_PER_WORD; j++)
        if (j < 3)
          state.extract((variant + j) % COMMANDS_PER_WORD, (offset + 21 * j) % (WINDOW_BYTES - 1),
                        16 * j + k);
        else
          state.extract((variant + j) % COMMANDS_PER_WORD, WINDOW_BYTES - 1, j == 3 ? SLOTS : SLOT_UNUSED);

      // the start state in both banks, the others in one
      if (k == 0) begin
        table_.place(0, probe_address(partition, k), state);
        table_.place(1, probe_address(partition, k), state);
      end else begin
        table_.place(bank, probe_address(partition, k), state);
      end
    end
    return table_;
  endfunction

endpackage
