--- a/tb/prs_tb.sv
+++ b/tb/prs_tb.sv
@@ -108,6 +108,8 @@
   longint vector_count [PARTITIONS];
   int status_count [16];
   longint ambiguous_vectors = 0;        // vectors for which the model allows more than one outcome
+  longint limit_split_vectors = 0;      // vectors whose outcome tells the old limit from the new
+  longint limit_new_vectors = 0;        // of those, the vectors that took the new limit
 
   // vectors taken while recording, for throughput
   bit recording = 0;
@@ -232,8 +234,8 @@
     if (parser.results.size() == 0)
       return;
     result = parser.results[0];
-    $display("  expected status %0d after %0d states%s", result.status, result.states,
-             result.defined ? "" : " (read an entry that was never written)");
+    $display("  expected status %0d after %0d states with limit %0d%s", result.status, result.states,
+             result.limit, result.defined ? "" : " (read an entry that was never written)");
     for (int s = 0; s < SLOTS && shown < 8; s++)
       if (vec_data[SLOT_BITS*s +: SLOT_BITS] !== result.data[SLOT_BITS*s +: SLOT_BITS]) begin
         $display("  slot %0d: got %h, expected %h", s, vec_data[SLOT_BITS*s +: SLOT_BITS],
@@ -254,7 +256,7 @@
     if (ports[p].pending.size() == 0)
       return;
     parser.parse(model.tables[p], ports[p].pending[0].start, ports[p].pending[0].window,
-                 ports[p].pending[0].accepted, cycle);
+                 ports[p].pending[0].accepted, cycle, model.limits[p]);
     foreach (parser.results[i])
       if (parser.results[i].defined && parser.results[i].data === vec_data &&
           parser.results[i].status === vec_status)
@@ -269,6 +271,8 @@
     int p;
     prs_window_record record;
     bit matched = 0;
+    bit took_new = 0;
+    bit limit_split = 0;
     if ($isunknown(vec_port) || vec_port >= PARTITIONS) begin
       fail($sformatf("vector with port %b", vec_port));
       return;
@@ -279,13 +283,22 @@
       return;
     end
     record = ports[p].finish();
-    parser.parse(model.tables[p], record.start, record.window, record.accepted, cycle);
+    parser.parse(model.tables[p], record.start, record.window, record.accepted, cycle, model.limits[p]);
     foreach (parser.results[i])
       if (parser.results[i].defined && parser.results[i].data === vec_data &&
-          parser.results[i].status === vec_status)
+          parser.results[i].status === vec_status) begin
         matched = 1;
+        took_new = parser.results[i].limit == model.limits[p].latest();
+      end
     if (parser.results.size() > 1)
       ambiguous_vectors++;
+    foreach (parser.results[i])
+      if (parser.results[i].limit != parser.results[0].limit)
+        limit_split = 1;
+    if (matched && limit_split) begin
+      limit_split_vectors++;
+      limit_new_vectors += took_new;
+    end
     if (!matched) begin
       fail($sformatf("vector of port %0d does not match the model", p));
       if (errors <= 30)
@@ -340,6 +353,8 @@
       reply_index = 0;
       if (reply_current.write != null)
         reply_current.write.visible = cycle;
+      if (reply_current.limit_write != null)
+        reply_current.limit_write.visible = cycle;
       if (reply_current.disables)
         port_forbidden[reply_current.partition] = 1;
       reply_status_count[reply_current.status]++;
@@ -487,8 +502,10 @@
 
     // old table versions that no packet in flight can read
     if (cycle % 128 == 0)
-      for (int p = 0; p < PARTITIONS; p++)
+      for (int p = 0; p < PARTITIONS; p++) begin
         model.tables[p].prune(ports[p].pending.size() > 0 ? ports[p].pending[0].accepted : cycle);
+        model.limits[p].prune(ports[p].pending.size() > 0 ? ports[p].pending[0].accepted : cycle);
+      end
   end
 
   // PASSING BUS
@@ -1192,6 +1209,28 @@
       for (int i = 0; i < 20; i++)
         ports[p].offer(maker.mixed());
     wait_traffic();
+
+    // A BIST start met by a reset that spans one clock edge in test mode, at each edge from
+    // the request on. The reset cancels the start, so no march runs after it.
+    for (int offset = 0; offset < 10; offset++) begin
+      longint words = words_taken;
+      send_bist_start(0);
+      wait (words_taken > words);
+      wait_cycles(offset);
+      @(negedge core_clk);
+      test_mode = 1;
+      core_rst_n = 0;
+      core_reset_taken();
+      @(posedge core_clk);
+      #0.3;
+      core_rst_n = 1;
+      wait_cycles(3);
+      @(negedge core_clk);
+      test_mode = 0;
+      send_register_read(0, REGISTER_BIST);
+      send_register_write(0, REGISTER_START, builders[0].start_address);
+      wait_config();
+    end
   endtask
 
   task automatic test_bus_reset();
@@ -1421,7 +1460,7 @@
     send_table_read(0, 1, builders[0].udp_address);
     send_word(64'hdead_beef, 0, 0);
     send_word(64'h1234_5678, 0, 1);
-    send_register_read(5, 8'h04);
+    send_register_read(5, 8'h05);
     send_register_read(5, 8'hff);
     send_register_write(5, REGISTER_BIST, 64'h1);
     send_register_write(5, REGISTER_IDLE, 64'h1);
@@ -1482,8 +1521,164 @@
              status_count[0], status_count[1], status_count[2], status_count[3], status_count[4]);
   endtask
 
+  // STATE LIMIT
+  function automatic void send_limit(int limit);
+    for (int p = 0; p < PARTITIONS; p++)
+      send_register_write(p, REGISTER_LIMIT, {60'(random.word()), 4'(limit)});
+  endfunction
+
+  task automatic load_limit_graph();
+    for (int p = 0; p < PARTITIONS; p++) begin
+      tables[p] = limit_graph(p);
+      send_tables(p);
+    end
+    for (int p = 0; p < PARTITIONS; p++)
+      send_register_write(p, REGISTER_CONTROL, 1);
+    wait_config();
+  endtask
+
+  // Packets that end just before, at and after the limit's index, or name a reserved op
+  // there, through the loop alone, through the stack and through the long state.
+  function automatic void offer_limit_set(int p, int limit);
+    ports[p].offer(maker.limit_packet(0, 0, 0, 0));
+    for (int last = limit - 1; last <= limit + 1; last++)
+      if (last >= 1) begin
+        ports[p].offer(maker.limit_packet(0, 0, last, 0));
+        ports[p].offer(maker.limit_packet(0, 0, last, 1));
+        ports[p].offer(maker.limit_packet(last <= MAX_STACK ? last : MAX_STACK, 0, last, 0));
+        if (last >= 2)
+          ports[p].offer(maker.limit_packet(0, 1, last, 0));
+      end
+    ports[p].offer(maker.limit_packet(0, 0, 0, 2));
+    ports[p].offer(maker.limit_packet(MAX_STACK + 1, 0, 0, 2));
+    ports[p].offer(maker.limit_packet(MAX_STACK, 0, 0, 2));
+    ports[p].offer(maker.limit_packet(0, 1, 0, 2));
+    ports[p].offer(maker.limit_packet(1 + random.below(MAX_STACK), 0, 0, 2));
+  endfunction
+
+  task automatic test_state_limit();
+    longint busy_before;
+    longint limit_vectors;
+    load_limit_graph();
+
+    // the reset value, then every limit with its read-back
+    for (int p = 0; p < PARTITIONS; p++)
+      send_register_read(p, REGISTER_LIMIT);
+    for (int limit = 0; limit < MAX_STATES; limit++) begin
+      send_limit(limit);
+      for (int p = 0; p < PARTITIONS; p++)
+        send_register_read(p, REGISTER_LIMIT);
+      wait_config();
+      for (int p = 0; p < PARTITIONS; p++)
+        offer_limit_set(p, limit);
+      wait_traffic();
+    end
+    if (status_count[STATUS_LIMIT] < PARTITIONS * MAX_STATES * 4 || status_count[STATUS_OK] == 0)
+      fail($sformatf("%0d vectors with the limit status over every limit", status_count[STATUS_LIMIT]));
+
+    // The limit drops below the index that the packets in both contexts have reached, at
+    // each cycle offset from the second window of port 0.
+    for (int offset = 0; offset < 40; offset++) begin
+      longint accepted = accepted_count[0];
+      send_limit(MAX_STATES - 1);
+      wait_config();
+      for (int p = 0; p < PARTITIONS; p++)
+        for (int i = 0; i < 6; i++)
+          ports[p].offer(maker.limit_packet(i % 3 == 0 ? 2 + random.below(6) : 0, 0,
+                                            i % 2 == 0 ? 0 : 12 + random.below(4), i % 2 == 0 ? 2 : 0));
+      while (accepted_count[0] < accepted + 2)
+        wait_cycles(1);
+      wait_cycles(offset);
+      send_limit(1 + offset % 6);
+      wait_traffic();
+    end
+    $display("state_limit: %0d vectors told the old limit from the new, %0d of them took the new",
+             limit_split_vectors, limit_new_vectors);
+    if (limit_new_vectors == 0 || limit_new_vectors == limit_split_vectors)
+      fail("no packet in flight at a limit write took one of the two limits");
+
+    // writes while a BIST is pending and while it runs, on a partition with traffic
+    send_limit(6);
+    wait_config();
+    for (int p = 0; p < PARTITIONS; p++)
+      for (int i = 0; i < 3; i++)
+        ports[p].offer(maker.limit_packet(0, 0, 0, 2));
+    vec_hold = 1;
+    wait_cycles(20);
+    busy_before = reply_status_count[REPLY_BUSY];
+    for (int p = 0; p < PARTITIONS; p++) begin
+      send_bist_start(p);
+      send_register_write(p, REGISTER_LIMIT, 64'd9);
+      send_register_read(p, REGISTER_LIMIT);
+    end
+    wait_cycles(60);
+    vec_hold = 0;
+    wait_config();
+    wait_traffic();
+    wait_cycles(200);
+    for (int p = 0; p < PARTITIONS; p++) begin
+      send_register_write(p, REGISTER_LIMIT, 64'd11);
+      send_register_read(p, REGISTER_LIMIT);
+      send_register_read(p, REGISTER_BIST);
+    end
+    wait_config();
+    if (reply_status_count[REPLY_BUSY] - busy_before != 2 * PARTITIONS)
+      fail($sformatf("%0d BUSY replies to limit writes during BIST, expected %0d",
+                     reply_status_count[REPLY_BUSY] - busy_before, 2 * PARTITIONS));
+
+    // A core reset ends the march. Then a reset under traffic with the limit lowered: the
+    // limit reads 15 at once, no window is taken until enable is set, and the tables come
+    // back without a limit write.
+    assert_core_reset();
+    wait_cycles(4);
+    release_core_reset();
+    wait_cycles(4);
+    load_limit_graph();
+    send_limit(4);
+    wait_config();
+    for (int p = 0; p < PARTITIONS; p++)
+      for (int i = 0; i < 30; i++)
+        ports[p].offer(maker.limit_packet(i % 4 == 0 ? 1 + random.below(MAX_STACK) : 0, 0, 0, 2));
+    wait_cycles(40);
+    assert_core_reset();
+    check_quiet_soon("0.3 ns after core_rst_n fell with the limit lowered");
+    wait_cycles(3);
+    for (int p = 0; p < PARTITIONS; p++)
+      send_register_read(p, REGISTER_LIMIT);
+    expect_early_request = 1;
+    release_core_reset();
+    wait_config();
+    if (early_request_edges < 3 || early_request_edges > 4)
+      fail($sformatf("first request word taken at edge %0d after the release", early_request_edges));
+    for (int p = 0; p < PARTITIONS; p++)
+      if (ports[p].source.size() == 0 || accepted_count[p] == 0)
+        fail($sformatf("port %0d offers no window after the reset", p));
+    limit_vectors = status_count[STATUS_LIMIT];
+    wait_cycles(20);
+    load_limit_graph();
+    wait_traffic();
+    for (int p = 0; p < PARTITIONS; p++)
+      send_register_read(p, REGISTER_LIMIT);
+    wait_config();
+    if (status_count[STATUS_LIMIT] - limit_vectors < PARTITIONS * 10)
+      fail($sformatf("%0d vectors with the limit status after the reset",
+                     status_count[STATUS_LIMIT] - limit_vectors));
+  endtask
+
+  // A run may name several tests, separated by commas, which then run one after another.
+  function automatic void split_tests(string names, ref string tests [$]);
+    int from = 0;
+    tests.delete();
+    for (int i = 0; i <= names.len(); i++)
+      if (i == names.len() || names[i] == ",") begin
+        tests.push_back(names.substr(from, i - 1));
+        from = i + 1;
+      end
+  endfunction
+
   // MAIN
   initial begin
+    string tests [$];
     random = new(64'd1);
     jitter = new(64'd2);
     bus_random = new(64'd3);
@@ -1517,7 +1712,9 @@
     release_core_reset();
     wait_cycles(4);
 
-    case (test_name)
+    split_tests(test_name, tests);
+    foreach (tests[i])
+    case (tests[i])
       "basic": test_basic();
       "stacks": test_stacks();
       "ipv4_options": test_ipv4_options();
@@ -1531,17 +1728,20 @@
       "backpressure": test_backpressure();
       "ready_drop": test_ready_drop();
       "errors": test_errors();
-      default: fail($sformatf("unknown test %s", test_name));
+      "state_limit": test_state_limit();
+      default: fail($sformatf("unknown test %s", tests[i]));
     endcase
     finish_run();
   end
 
   // WATCHDOG
   initial begin
-    automatic real limit_ns = 100000.0;
+    automatic real limit_ns = 0.0;
+    string tests [$];
     void'($value$plusargs("test=%s", test_name));
-    if (test_name == "bist_traffic" || test_name == "core_reset")
-      limit_ns = 200000.0;
+    split_tests(test_name, tests);
+    foreach (tests[i])
+      limit_ns += tests[i] == "bist_traffic" || tests[i] == "core_reset" ? 200000.0 : 100000.0;
     #(limit_ns);
     $display("ERROR watchdog: test %s still running at %0.0f ns, cycle %0d", test_name, limit_ns, cycle);
     $display("BENCH FAIL");
--- a/tb/prs_tb_pkg.sv
+++ b/tb/prs_tb_pkg.sv
@@ -51,6 +51,70 @@
     return header;
   endfunction
 
+  // LIMIT GRAPH
+  // A start state, a stack, a state 30 bytes long and a loop of three-byte states, at four
+  // addresses from 184 on in each partition. The start state goes to the stack, the long
+  // state or the loop, and each state can end the packet, so that a packet can end, or run
+  // into the limit, at any index. A loop state can also name a reserved op, and the long
+  // state moves the loop towards the end of the window.
+  localparam logic [15:0] LIMIT_END = 16'h00e0;
+  localparam logic [15:0] LIMIT_STACK = 16'h5151;
+  localparam logic [15:0] LIMIT_JUMP = 16'h7777;
+  localparam logic [7:0] LOOP_END = 8'ha5;
+  localparam logic [7:0] LOOP_RESERVED = 8'h33;
+  localparam int LIMIT_JUMP_LENGTH = 30;
+
+  function automatic int limit_address(int partition, int kind);
+    return 184 + 4 * partition + kind;
+  endfunction
+
+  function automatic prs_table limit_graph(int partition);
+    prs_table table_ = new();
+    bit stack_bank = partition[0];
+    table_.start = 8'(limit_address(partition, 0));
+    for (int bank = 0; bank < BANK_COUNT; bank++) begin
+      prs_state start = new();
+      prs_state copy = new();
+      prs_state loop = new();
+
+      start.fixed_length(2);
+      start.lookup(0, 16'hffff);
+      start.key(0, LIMIT_END, end_packet());
+      start.key(1, LIMIT_STACK, goto_state(stack_bank, limit_address(partition, 1)));
+      start.key(2, LIMIT_JUMP, goto_state(0, limit_address(partition, 3)));
+      start.default_next = goto_state(1, limit_address(partition, 2));
+      start.extract(0, 0, 0);
+
+      copy.stack = 1;
+      copy.fixed_length(2);
+      copy.lookup(0, 16'hffff);
+      copy.key(0, LIMIT_END, end_packet());
+      copy.key(1, LIMIT_STACK, continue_stack());
+      copy.default_next = goto_state(bank, limit_address(partition, 2));
+      copy.extract(0, 0, 8);
+
+      loop.fixed_length(3);
+      loop.lookup(1, 16'h00ff);
+      loop.key(0, {8'h00, LOOP_END}, end_packet());
+      loop.key(1, {8'h00, LOOP_RESERVED}, reserved_op());
+      loop.default_next = goto_state(!bank, limit_address(partition, 2));
+      loop.extract(0, 0, 47);
+      loop.extract(1, 2, 30);
+
+      table_.place(bank, limit_address(partition, 0), start);
+      table_.place(bank, limit_address(partition, 1), copy);
+      table_.place(bank, limit_address(partition, 2), loop);
+    end
+    begin
+      prs_state jump = new();
+      jump.fixed_length(LIMIT_JUMP_LENGTH);
+      jump.default_next = goto_state(0, limit_address(partition, 2));
+      jump.extract(0, 28, 20);
+      table_.place(0, limit_address(partition, 3), jump);
+    end
+    return table_;
+  endfunction
+
   // A window taken on a port, waiting for its vector.
   class prs_window_record;
     header_window_t window;
@@ -256,6 +320,64 @@
       end
       return packet.window();
     endfunction
+
+    // A random field that no key of the limit graph holds.
+    function logic [15:0] limit_other();
+      logic [15:0] value = 16'(random.next());
+      if (value inside {LIMIT_END, LIMIT_STACK, LIMIT_JUMP})
+        value[0] = !value[0];
+      return value;
+    endfunction
+
+    // Packets of the limit graph: the start state, then stack copies or the long state, then
+    // loop states. The state at index last ends the packet (exit 0) or names a reserved op
+    // (exit 1). With exit 2 every state goes on. More than eight copies end in the stack
+    // status at the eighth.
+    function header_window_t limit_packet(int copies, bit jump, int last, int exit_kind);
+      prs_packet packet = new(random);
+      logic [15:0] field;
+      int offset = 2;
+      int index = 1;
+
+      if (last == 0 && exit_kind == 0)
+        field = LIMIT_END;
+      else if (copies > 0)
+        field = LIMIT_STACK;
+      else if (jump)
+        field = LIMIT_JUMP;
+      else
+        field = limit_other();
+      {packet.bytes[0], packet.bytes[1]} = field;
+
+      for (int copy = 1; copy <= copies && copy <= MAX_STACK; copy++) begin
+        if (index == last && exit_kind == 0)
+          field = LIMIT_END;
+        else if (copy < copies)
+          field = LIMIT_STACK;
+        else
+          field = limit_other();
+        {packet.bytes[offset], packet.bytes[offset+1]} = field;
+        offset += 2;
+        index++;
+      end
+      if (jump && copies == 0) begin
+        offset += LIMIT_JUMP_LENGTH;
+        index++;
+      end
+
+      for (; offset + 2 < WINDOW_BYTES; offset += 3) begin
+        logic [7:0] decision = 8'(random.next());
+        if (decision inside {LOOP_END, LOOP_RESERVED})
+          decision = 8'h5a;
+        if (index == last && exit_kind == 0)
+          decision = LOOP_END;
+        else if (index == last && exit_kind == 1)
+          decision = LOOP_RESERVED;
+        packet.bytes[offset+2] = decision;
+        index++;
+      end
+      return packet.window();
+    endfunction
 
     function header_window_t faulty();
       case (random.below(6))
