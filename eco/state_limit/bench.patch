--- a/tb/prs_tb.sv
+++ b/tb/prs_tb.sv
@@ -108,6 +108,21 @@
   longint vector_count [PARTITIONS];
   int status_count [16];
   longint ambiguous_vectors = 0;        // vectors for which the model allows more than one outcome
+  longint limit_split_vectors = 0;      // vectors whose outcome rules out a LIMIT candidate
+  longint limit_new_vectors = 0;        // of those, the vectors that took the newest candidate
+
+  // LIMIT write sequences: the version in force before, the writes since, and the vectors
+  // whose outcome leaves one version, by its place in the sequence
+  bit limit_tracking = 0;
+  bit limit_queued = 0;
+  int limit_sequence_kind = 0;          // 0 two writes, 1 three writes
+  prs_limit_version limit_before [PARTITIONS];
+  prs_limit_version limit_writes [$];
+  int limit_write_ports [$];
+  longint limit_uses [2][4];
+  longint limit_other_uses = 0;         // a version outside the sequence
+  longint limit_queued_last = 0;        // windows accepted before the first reply that took the last write
+  bit [PARTITIONS-1:0] limit_middle_ports = '0;
 
   // vectors taken while recording, for throughput
   bit recording = 0;
@@ -232,8 +247,12 @@
     if (parser.results.size() == 0)
       return;
     result = parser.results[0];
-    $display("  expected status %0d after %0d states%s", result.status, result.states,
-             result.defined ? "" : " (read an entry that was never written)");
+    $display("  expected status %0d after %0d states with limit %0d%s", result.status, result.states,
+             result.limit, result.defined ? "" : " (read an entry that was never written)");
+    foreach (parser.limit_versions[i])
+      $display("  LIMIT %0d allowed, written at cycle %0d, replied at cycle %0d",
+               parser.limit_versions[i].value, parser.limit_versions[i].written,
+               parser.limit_versions[i].visible);
     for (int s = 0; s < SLOTS && shown < 8; s++)
       if (vec_data[SLOT_BITS*s +: SLOT_BITS] !== result.data[SLOT_BITS*s +: SLOT_BITS]) begin
         $display("  slot %0d: got %h, expected %h", s, vec_data[SLOT_BITS*s +: SLOT_BITS],
@@ -254,7 +273,7 @@
     if (ports[p].pending.size() == 0)
       return;
     parser.parse(model.tables[p], ports[p].pending[0].start, ports[p].pending[0].window,
-                 ports[p].pending[0].accepted, cycle);
+                 ports[p].pending[0].accepted, cycle, model.limits[p]);
     foreach (parser.results[i])
       if (parser.results[i].defined && parser.results[i].data === vec_data &&
           parser.results[i].status === vec_status)
@@ -265,10 +284,34 @@
     end
   endfunction
 
+  // The one LIMIT version that the outcome leaves, by its place in the running sequence.
+  function automatic void limit_used(int p, prs_window_record record, prs_limit_version version);
+    int place = version == limit_before[p] ? 0 : -1;
+    int writes = 0;
+    longint first_reply = -1;
+    for (int i = 0; i < limit_writes.size(); i++)
+      if (limit_write_ports[i] == p) begin
+        writes++;
+        if (writes == 1)
+          first_reply = limit_writes[i].visible;
+        if (version == limit_writes[i])
+          place = writes;
+      end
+    if (place < 0 || place > 2 + limit_sequence_kind) begin
+      limit_other_uses++;
+      return;
+    end
+    limit_uses[limit_sequence_kind][place]++;
+    if (limit_sequence_kind == 0 && place == 1)
+      limit_middle_ports[p] = 1;
+    if (limit_queued && place == 2 + limit_sequence_kind && record.accepted < first_reply)
+      limit_queued_last++;
+  endfunction
+
   function automatic void vector_taken();
     int p;
     prs_window_record record;
-    bit matched = 0;
+    prs_result match;
     if ($isunknown(vec_port) || vec_port >= PARTITIONS) begin
       fail($sformatf("vector with port %b", vec_port));
       return;
@@ -279,14 +322,22 @@
       return;
     end
     record = ports[p].finish();
-    parser.parse(model.tables[p], record.start, record.window, record.accepted, cycle);
+    parser.parse(model.tables[p], record.start, record.window, record.accepted, cycle, model.limits[p]);
     foreach (parser.results[i])
       if (parser.results[i].defined && parser.results[i].data === vec_data &&
           parser.results[i].status === vec_status)
-        matched = 1;
+        match = parser.results[i];
     if (parser.results.size() > 1)
       ambiguous_vectors++;
-    if (!matched) begin
+    if (match != null && match.limits.size() < parser.limit_versions.size()) begin
+      limit_split_vectors++;
+      foreach (match.limits[i])
+        if (match.limits[i] == parser.limit_versions[parser.limit_versions.size()-1])
+          limit_new_vectors++;
+    end
+    if (match != null && match.limits.size() == 1 && limit_tracking)
+      limit_used(p, record, match.limits[0]);
+    if (match == null) begin
       fail($sformatf("vector of port %0d does not match the model", p));
       if (errors <= 30)
         describe_mismatch(p, record);
@@ -319,9 +370,14 @@
     end
     if (cut_after_word >= 0 && words_taken == cut_after_word)
       cut_word_taken = 1;
-    for (int i = earlier_replies; i < model.replies.size(); i++)
+    for (int i = earlier_replies; i < model.replies.size(); i++) begin
       if (model.replies[i].enables)
         port_forbidden[model.replies[i].partition] = 0;
+      if (model.replies[i].limit_write != null) begin
+        limit_writes.push_back(model.replies[i].limit_write);
+        limit_write_ports.push_back(model.replies[i].partition);
+      end
+    end
   endfunction
 
   function automatic void reply_taken();
@@ -340,6 +396,8 @@
       reply_index = 0;
       if (reply_current.write != null)
         reply_current.write.visible = cycle;
+      if (reply_current.limit_write != null)
+        reply_current.limit_write.visible = cycle;
       if (reply_current.disables)
         port_forbidden[reply_current.partition] = 1;
       reply_status_count[reply_current.status]++;
@@ -487,8 +545,10 @@
 
     // old table versions that no packet in flight can read
     if (cycle % 128 == 0)
-      for (int p = 0; p < PARTITIONS; p++)
+      for (int p = 0; p < PARTITIONS; p++) begin
         model.tables[p].prune(ports[p].pending.size() > 0 ? ports[p].pending[0].accepted : cycle);
+        model.limits[p].prune(ports[p].pending.size() > 0 ? ports[p].pending[0].accepted : cycle);
+      end
   end
 
   // PASSING BUS
@@ -1192,6 +1252,28 @@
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
@@ -1421,7 +1503,7 @@
     send_table_read(0, 1, builders[0].udp_address);
     send_word(64'hdead_beef, 0, 0);
     send_word(64'h1234_5678, 0, 1);
-    send_register_read(5, 8'h04);
+    send_register_read(5, 8'h05);
     send_register_read(5, 8'hff);
     send_register_write(5, REGISTER_BIST, 64'h1);
     send_register_write(5, REGISTER_IDLE, 64'h1);
@@ -1482,8 +1564,289 @@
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
+  // The model's candidates on a made-up history of one partition: 15 from reset, 3 written
+  // at cycle 100 with its reply at 104, then 7 written at 110 with its reply at 114.
+  function automatic void check_limit_candidates();
+    prs_limit_history history = new();
+    prs_limit_history lone = new();
+    prs_limit_version chosen [$];
+    prs_tables graph = new();
+    header_window_t window = maker.limit_packet(0, 0, 0, 2);
+    string expected [6] = '{" 15 3 7", " 15 3 7", " 3 7", " 7", " 15 3", " 15"};
+    longint accepted [6] = '{90, 104, 105, 115, 90, 90};
+    longint finished [6] = '{200, 200, 200, 200, 110, 100};
+    prs_limit_version first = history.write(3, 100);
+    prs_limit_version second = history.write(7, 110);
+    first.visible = 104;
+    second.visible = 114;
+    for (int c = 0; c < 6; c++) begin
+      string values = "";
+      history.candidates(accepted[c], finished[c], chosen);
+      foreach (chosen[i])
+        values = {values, $sformatf(" %0d", chosen[i].value)};
+      if (values != expected[c])
+        fail($sformatf("LIMIT candidates for a window accepted at %0d and sent at %0d:%s, expected%s",
+                       accepted[c], finished[c], values, expected[c]));
+    end
+
+    // A packet that stops at the limit after five states took 4, which no candidate gives.
+    graph.load(limit_graph(0), 0);
+    void'(lone.write(4, 50));
+    lone.versions[1].visible = 54;
+    parser.parse(graph, 8'(limit_address(0, 0)), window, 90, 200, lone);
+    if (parser.results.size() != 1 || parser.results[0].states != 5)
+      fail("the model gives no single outcome for LIMIT 4");
+    else begin
+      header_vector_t data = parser.results[0].data;
+      parser.parse(graph, 8'(limit_address(0, 0)), window, 90, 200, history);
+      if (parser.results.size() != 3)
+        fail($sformatf("%0d outcomes for three LIMIT candidates", parser.results.size()));
+      foreach (parser.results[i])
+        if (parser.results[i].data === data)
+          fail("the model takes an outcome of LIMIT 4 with candidates 15, 3 and 7");
+    end
+  endfunction
+
+  // Mostly packets that run into the limit, and some that end at a random index
+  function automatic void offer_limit_mix(int p, int count);
+    for (int i = 0; i < count; i++)
+      ports[p].offer(maker.limit_packet(i % 4 == 1 ? 1 + random.below(4) : 0, i % 4 == 3,
+                                        i % 5 == 2 ? 1 + random.below(15) : 0, i % 5 == 2 ? 0 : 2));
+  endfunction
+
+  // Two or three LIMIT writes back to back to every partition, after the value before was
+  // replied to. Every partition gets each write before the next, so the span between two
+  // writes of one partition is six writes long. With queued set, vec_ready is low while the
+  // windows are taken, so the output slots and contexts fill and the last windows wait in
+  // the queue. It rises delay cycles after the writes are queued, or after their replies
+  // with a negative delay. Otherwise packets stream until the replies, and the writes start
+  // delay cycles into the stream.
+  task automatic limit_sequence(int values [$], bit queued, int delay);
+    send_limit(values[0]);
+    wait_config();
+    for (int p = 0; p < PARTITIONS; p++)
+      limit_before[p] = model.limits[p].versions[model.limits[p].versions.size()-1];
+    limit_writes.delete();
+    limit_write_ports.delete();
+    limit_sequence_kind = values.size() - 3;
+    limit_queued = queued;
+    limit_tracking = 1;
+    vec_hold = queued;
+    for (int p = 0; p < PARTITIONS; p++)
+      offer_limit_mix(p, 10);
+    wait_cycles(queued ? 40 : delay);
+    for (int i = 1; i < values.size(); i++)
+      send_limit(values[i]);
+    if (queued) begin
+      if (delay < 0)
+        wait_config();
+      else
+        wait_cycles(delay);
+      vec_hold = 0;
+    end
+    while (!config_idle()) begin
+      for (int p = 0; p < PARTITIONS; p++)
+        if (!queued && ports[p].source.size() < 2)
+          offer_limit_mix(p, 4);
+      wait_cycles(1);
+    end
+    wait_traffic();
+    limit_tracking = 0;
+    limit_queued = 0;
+  endtask
+
+  task automatic test_state_limit();
+    longint busy_before;
+    longint limit_vectors;
+    int two_writes [4][$] = '{'{15, 3, 7}, '{2, 9, 5}, '{4, 8, 12}, '{12, 6, 1}};
+    int three_writes [4][$] = '{'{15, 3, 7, 11}, '{1, 10, 4, 13}, '{13, 9, 5, 2}, '{3, 12, 6, 0}};
+    check_limit_candidates();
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
+    // several writes met by queued windows and by packets in flight
+    for (int i = 0; i < 4; i++) begin
+      limit_sequence(two_writes[i], 1, -1);
+      limit_sequence(three_writes[i], 1, -1);
+      for (int delay = 5 * i; delay < 200; delay += 20) begin
+        if (delay < 140)
+          limit_sequence(two_writes[i], 1, delay);
+        limit_sequence(three_writes[i], 1, delay);
+      end
+      for (int delay = 3 * i; delay < 30; delay += 15) begin
+        limit_sequence(two_writes[i], 0, delay);
+        limit_sequence(three_writes[i], 0, delay);
+      end
+    end
+    $display("state_limit: two writes, %0d vectors took the value before, %0d the first write, %0d the second",
+             limit_uses[0][0], limit_uses[0][1], limit_uses[0][2]);
+    $display("state_limit: three writes, %0d vectors took the value before, %0d the first write, %0d the second, %0d the third",
+             limit_uses[1][0], limit_uses[1][1], limit_uses[1][2], limit_uses[1][3]);
+    $display("state_limit: the first of two writes taken on %0d partitions, the last write by %0d windows queued before the first reply",
+             $countones(limit_middle_ports), limit_queued_last);
+    for (int kind = 0; kind < 2; kind++)
+      for (int place = 0; place < 3 + kind; place++)
+        if (limit_uses[kind][place] == 0)
+          fail($sformatf("no vector took place %0d of a sequence of %0d writes", place, 2 + kind));
+    if ($countones(limit_middle_ports) < 2)
+      fail("the first of two writes was taken on fewer than two partitions");
+    if (limit_queued_last == 0)
+      fail("no window queued before the first write took the last one");
+    if (limit_other_uses != 0)
+      fail($sformatf("%0d vectors took a LIMIT version from outside their sequence", limit_other_uses));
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
@@ -1517,7 +1880,9 @@
     release_core_reset();
     wait_cycles(4);
 
-    case (test_name)
+    split_tests(test_name, tests);
+    foreach (tests[i])
+    case (tests[i])
       "basic": test_basic();
       "stacks": test_stacks();
       "ipv4_options": test_ipv4_options();
@@ -1531,17 +1896,20 @@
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
