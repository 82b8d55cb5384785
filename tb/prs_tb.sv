`timescale 1ns/1ps
module prs_tb;
  import prs_pkg::*;
  import prs_model_pkg::*;
  import prs_tb_pkg::*;

  localparam real BUS_PERIOD = 0.952;

  // CLOCKS AND RESETS
  real core_period = 1.0;
  logic core_clk = 0;
  logic bus_clk = 0;
  logic core_rst_n = 1;
  logic bus_rst_n = 1;

  // PORTS
  header_window_t hdr_data [PARTITIONS];
  logic hdr_valid [PARTITIONS];
  logic hdr_ready [PARTITIONS];
  header_vector_t vec_data;
  logic [2:0] vec_port;
  logic [3:0] vec_status;
  logic vec_valid;
  logic vec_ready = 0;
  logic [63:0] cfg_in_data = '0;
  logic cfg_in_first = 0;
  logic cfg_in_last = 0;
  logic cfg_in_valid = 0;
  logic cfg_in_ready;
  logic [63:0] cfg_out_data;
  logic cfg_out_first;
  logic cfg_out_last;
  logic cfg_out_valid;
  logic cfg_out_ready = 0;
  logic [PASS_BITS-1:0] pass_in = '0;
  logic [PASS_BITS-1:0] pass_out;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in = '0;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_out;

  prs_cluster dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .bus_clk       (bus_clk),
    .bus_rst_n     (bus_rst_n),
    .hdr0_data     (hdr_data[0]),
    .hdr0_valid    (hdr_valid[0]),
    .hdr0_ready    (hdr_ready[0]),
    .hdr1_data     (hdr_data[1]),
    .hdr1_valid    (hdr_valid[1]),
    .hdr1_ready    (hdr_ready[1]),
    .hdr2_data     (hdr_data[2]),
    .hdr2_valid    (hdr_valid[2]),
    .hdr2_ready    (hdr_ready[2]),
    .hdr3_data     (hdr_data[3]),
    .hdr3_valid    (hdr_valid[3]),
    .hdr3_ready    (hdr_ready[3]),
    .hdr4_data     (hdr_data[4]),
    .hdr4_valid    (hdr_valid[4]),
    .hdr4_ready    (hdr_ready[4]),
    .hdr5_data     (hdr_data[5]),
    .hdr5_valid    (hdr_valid[5]),
    .hdr5_ready    (hdr_ready[5]),
    .vec_data      (vec_data),
    .vec_port      (vec_port),
    .vec_status    (vec_status),
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_first  (cfg_in_first),
    .cfg_in_last   (cfg_in_last),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_first (cfg_out_first),
    .cfg_out_last  (cfg_out_last),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .pass_in       (pass_in),
    .pass_out      (pass_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH STATE
  string test_name = "basic";
  longint cycle = 0;
  int errors = 0;
  prs_random random;                    // packet contents
  prs_random jitter;                    // gaps and ready
  prs_random bus_random;                // passing bus words
  prs_packet_maker maker;
  prs_config_model model;
  prs_parser parser;
  prs_table_builder builders [PARTITIONS];
  prs_table tables [PARTITIONS];
  logic [7:0] next_tag = 0;

  // windows offered on each port, and those accepted and not yet seen as vectors
  prs_port ports [PARTITIONS];
  bit port_forbidden [PARTITIONS];
  int gap_percent = 0;
  int gap_left [PARTITIONS];
  longint accepted_count [PARTITIONS];
  longint vector_count [PARTITIONS];
  int status_count [16];
  longint ambiguous_vectors = 0;        // vectors for which the model allows more than one outcome

  // vectors taken while recording, for throughput
  bit recording = 0;
  real all_vector_times [$];

  // output side
  int vec_ready_percent = 100;
  bit vec_hold = 0;
  int ready_low_after = 0;              // vec_ready low for this many cycles after each transfer
  int ready_low_left = 0;
  int ready_every = 0;                  // vec_ready high only once in this many cycles
  longint ready_idle_edges = 0;         // vec_ready high with no vector offered
  longint vec_hold_checks = 0;          // edges at which a stalled vector was compared
  bit backlog_watch = 0;
  bit backlog_lost [PARTITIONS];        // a port ran out of windows while watched
  header_vector_t last_vector [PARTITIONS];
  logic [3:0] last_status [PARTITIONS];
  bit last_known [PARTITIONS];
  bit vec_stalled = 0;
  header_vector_t vec_data_held;
  logic [2:0] vec_port_held;
  logic [3:0] vec_status_held;

  // configuration
  cfg_word_t cfg_queue [$];
  int cfg_gap_percent = 0;
  int cfg_out_ready_percent = 100;
  bit cfg_out_hold = 0;
  bit cfg_out_stall_after_header = 0;
  bit cfg_out_stalled = 0;
  logic [63:0] cfg_out_data_held;
  logic cfg_out_first_held;
  logic cfg_out_last_held;
  prs_reply reply_current;
  prs_reply reply_awaited;              // reply to a packet closed by its last word
  int reply_index = 0;
  int reply_status_count [16];
  longint replies_done = 0;
  longint words_taken = 0;
  int cut_after_word = -1;
  bit cut_word_taken = 0;
  bit unknown_tables = 0;               // a read of an undefined entry must give X in every bit

  // resets
  longint core_release_cycle = -1;
  bit expect_early_request = 0;
  int early_request_edges = -1;
  longint bist_started [PARTITIONS];
  longint bist_idle [PARTITIONS];       // IDLE first read as 1 after the start, the drain over
  longint bist_done [PARTITIONS];

  // passing bus
  logic [1:0] bus_sync = 2'b00;
  logic [PASS_BITS-1:0] pass_stage1 = '0;
  logic [PASS_BITS-1:0] pass_stage2 = '0;
  bit pass_toggle = 0;
  bit bus_fell = 0;
  int bus_edges = 0;
  longint pass_checks = 0;
  longint pass_nonzero = 0;

  // ERRORS
  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors == 100) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.25;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.4;
    forever #(BUS_PERIOD / 2.0) bus_clk = ~bus_clk;
  end

  // CORE SIDE
  function automatic void check_quiet(string when);
    for (int p = 0; p < PARTITIONS; p++)
      if (hdr_ready[p] !== 1'b0)
        fail($sformatf("hdr%0d_ready is %b %s", p, hdr_ready[p], when));
    if (cfg_in_ready !== 1'b0)
      fail($sformatf("cfg_in_ready is %b %s", cfg_in_ready, when));
    if (vec_valid !== 1'b0)
      fail($sformatf("vec_valid is %b %s", vec_valid, when));
    if (cfg_out_valid !== 1'b0)
      fail($sformatf("cfg_out_valid is %b %s", cfg_out_valid, when));
  endfunction

  function automatic void window_taken(int p);
    prs_window_record record;
    if (ports[p].source.size() == 0) begin
      fail($sformatf("port %0d took a window that the bench did not offer", p));
      return;
    end
    record = new();
    record.window = ports[p].take();
    record.start = model.start[p];
    record.accepted = cycle;
    if (port_forbidden[p])
      fail($sformatf("port %0d accepted a window while its partition is not enabled", p));
    ports[p].accept(record);
    accepted_count[p]++;
    if (jitter.chance(gap_percent))
      gap_left[p] = 1 + jitter.below(3);
  endfunction

  function automatic void describe_mismatch(int p, prs_window_record record);
    prs_result result;
    int shown = 0;
    $display("  port %0d, window accepted at cycle %0d, %0d outcomes allowed", p, record.accepted,
             parser.results.size());
    $display("  got status %0d", vec_status);
    if (parser.results.size() == 0)
      return;
    result = parser.results[0];
    $display("  expected status %0d after %0d states%s", result.status, result.states,
             result.defined ? "" : " (read an entry that was never written)");
    for (int s = 0; s < SLOTS && shown < 8; s++)
      if (vec_data[SLOT_BITS*s +: SLOT_BITS] !== result.data[SLOT_BITS*s +: SLOT_BITS]) begin
        $display("  slot %0d: got %h, expected %h", s, vec_data[SLOT_BITS*s +: SLOT_BITS],
                 result.data[SLOT_BITS*s +: SLOT_BITS]);
        shown++;
      end
  endfunction

  // A vector that repeats the port's last one was offered twice. One that matches the next
  // window instead was skipped over, and that window is taken off so that the ports' order
  // is checked on from there.
  function automatic void explain_mismatch(int p);
    bit skipped = 0;
    if (last_known[p] && vec_data === last_vector[p] && vec_status === last_status[p]) begin
      $display("  the vector of port %0d repeats the previous one", p);
      return;
    end
    if (ports[p].pending.size() == 0)
      return;
    parser.parse(model.tables[p], ports[p].pending[0].start, ports[p].pending[0].window,
                 ports[p].pending[0].accepted, cycle);
    foreach (parser.results[i])
      if (parser.results[i].defined && parser.results[i].data === vec_data &&
          parser.results[i].status === vec_status)
        skipped = 1;
    if (skipped) begin
      $display("  the vector of port %0d belongs to the next window: one vector was lost", p);
      void'(ports[p].finish());
    end
  endfunction

  function automatic void vector_taken();
    int p;
    prs_window_record record;
    bit matched = 0;
    if ($isunknown(vec_port) || vec_port >= PARTITIONS) begin
      fail($sformatf("vector with port %b", vec_port));
      return;
    end
    p = vec_port;
    if (ports[p].pending.size() == 0) begin
      fail($sformatf("vector for port %0d without an accepted window", p));
      return;
    end
    record = ports[p].finish();
    parser.parse(model.tables[p], record.start, record.window, record.accepted, cycle);
    foreach (parser.results[i])
      if (parser.results[i].defined && parser.results[i].data === vec_data &&
          parser.results[i].status === vec_status)
        matched = 1;
    if (parser.results.size() > 1)
      ambiguous_vectors++;
    if (!matched) begin
      fail($sformatf("vector of port %0d does not match the model", p));
      if (errors <= 30)
        describe_mismatch(p, record);
      explain_mismatch(p);
    end
    last_vector[p] = vec_data;
    last_status[p] = vec_status;
    last_known[p] = 1;
    if (!$isunknown(vec_status))
      status_count[vec_status]++;
    vector_count[p]++;
    if (recording) begin
      ports[p].record(cycle, $realtime);
      all_vector_times.push_back($realtime);
    end
  endfunction

  function automatic void request_taken();
    cfg_word_t word = cfg_queue.pop_front();
    int earlier_replies = model.replies.size();
    if (reply_awaited != null)
      fail("request word taken before the reply to the previous packet was sent");
    model.word(word.data, word.first, word.last, cycle);
    if (word.last && model.replies.size() > earlier_replies)
      reply_awaited = model.replies[model.replies.size()-1];
    words_taken++;
    if (expect_early_request) begin
      early_request_edges = int'(cycle - core_release_cycle);
      expect_early_request = 0;
    end
    if (cut_after_word >= 0 && words_taken == cut_after_word)
      cut_word_taken = 1;
    for (int i = earlier_replies; i < model.replies.size(); i++)
      if (model.replies[i].enables)
        port_forbidden[model.replies[i].partition] = 0;
  endfunction

  function automatic void reply_taken();
    logic [63:0] expected;
    logic [63:0] care;
    if (cfg_out_first === 1'b1) begin
      if (reply_current != null)
        fail($sformatf("reply cut short after %0d of %0d words", reply_index,
                       reply_current.words.size()));
      if (model.replies.size() == 0) begin
        fail($sformatf("reply %h without a request", cfg_out_data));
        reply_current = null;
        return;
      end
      reply_current = model.replies.pop_front();
      reply_index = 0;
      if (reply_current.write != null)
        reply_current.write.visible = cycle;
      if (reply_current.disables)
        port_forbidden[reply_current.partition] = 1;
      reply_status_count[reply_current.status]++;
      if (reply_current.opcode == OPCODE_BIST_START && reply_current.status == REPLY_OK) begin
        bist_started[reply_current.partition] = cycle;
        bist_idle[reply_current.partition] = -1;
      end
      if (cfg_out_stall_after_header && reply_current.words.size() > 1)
        cfg_out_hold = 1;
    end else if (reply_current == null) begin
      fail($sformatf("reply word %h without cfg_out_first", cfg_out_data));
      return;
    end

    expected = reply_current.words[reply_index];
    care = reply_current.care[reply_index];
    if ((cfg_out_data & care) !== (expected & care))
      fail($sformatf("reply word %0d is %h, expected %h (mask %h)", reply_index, cfg_out_data,
                     expected, care));
    if (unknown_tables && reply_current.opcode == OPCODE_TABLE_READ && reply_index > 0 && care == '0 &&
        cfg_out_data !== 'x)
      fail($sformatf("reply word %0d of an undefined entry is %h, expected all X", reply_index,
                     cfg_out_data));
    if (cfg_out_last !== (reply_index == reply_current.words.size() - 1))
      fail($sformatf("cfg_out_last is %b on reply word %0d of %0d", cfg_out_last, reply_index,
                     reply_current.words.size()));
    if (reply_current.idle_poll && reply_index == 1 && cfg_out_data[0] === 1'b1 &&
        model.bist_running[reply_current.partition] && bist_idle[reply_current.partition] < 0)
      bist_idle[reply_current.partition] = cycle;
    if (reply_current.bist_poll && reply_index == 1) begin
      if (cfg_out_data[2] === cfg_out_data[0])
        fail($sformatf("BIST register %h during a march: busy and done must differ", cfg_out_data));
      model.bist_seen(reply_current.partition, cfg_out_data, cycle);
      if (!model.bist_running[reply_current.partition])
        bist_done[reply_current.partition] = cycle;
    end
    reply_index++;
    if (cfg_out_last === 1'b1 || reply_index >= reply_current.words.size()) begin
      if (reply_current == reply_awaited)
        reply_awaited = null;
      reply_current = null;
      replies_done++;
    end
  endfunction

  always @(posedge core_clk) begin
    bit vec_taken;
    bit request_word_taken;
    bit reply_word_taken;
    cycle++;

    if (!core_rst_n)
      check_quiet("while core_rst_n is low");

    // WINDOWS
    for (int p = 0; p < PARTITIONS; p++) begin
      automatic bit taken = hdr_valid[p] === 1'b1 && hdr_ready[p] === 1'b1;
      if (core_rst_n && hdr_valid[p] && $isunknown(hdr_ready[p]))
        fail($sformatf("hdr%0d_ready is unknown", p));
      if (taken)
        window_taken(p);
      // a window stays offered until it is taken
      if (!(hdr_valid[p] === 1'b1 && !taken)) begin
        if (gap_left[p] > 0) begin
          gap_left[p]--;
          hdr_valid[p] <= 0;
        end else if (ports[p].source.size() > 0) begin
          hdr_valid[p] <= 1;
          hdr_data[p] <= ports[p].source[0];
        end else begin
          hdr_valid[p] <= 0;
        end
      end
    end

    // VECTORS
    vec_taken = vec_valid === 1'b1 && vec_ready;
    if (core_rst_n && $isunknown(vec_valid))
      fail("vec_valid is unknown");
    if (vec_stalled && core_rst_n) begin
      vec_hold_checks++;
      if (vec_valid !== 1'b1)
        fail("vec_valid fell before its vector was taken");
      else if (vec_data !== vec_data_held || vec_port !== vec_port_held ||
               vec_status !== vec_status_held)
        fail("vector changed while vec_ready was low");
    end
    if (vec_taken)
      vector_taken();
    if (core_rst_n && vec_ready && vec_valid !== 1'b1)
      ready_idle_edges++;
    vec_stalled = vec_valid === 1'b1 && !vec_ready;
    vec_data_held = vec_data;
    vec_port_held = vec_port;
    vec_status_held = vec_status;
    if (ready_low_after > 0) begin
      if (vec_taken)
        ready_low_left = ready_low_after;
      vec_ready <= ready_low_left == 0;
      if (ready_low_left > 0)
        ready_low_left--;
    end else if (ready_every > 0) begin
      vec_ready <= cycle % ready_every == 0;
    end else begin
      vec_ready <= !vec_hold && jitter.chance(vec_ready_percent);
    end
    if (backlog_watch)
      for (int p = 0; p < PARTITIONS; p++)
        if (ports[p].source.size() == 0)
          backlog_lost[p] = 1;

    // CONFIGURATION REQUESTS
    request_word_taken = cfg_in_valid && cfg_in_ready === 1'b1;
    if (request_word_taken)
      request_taken();
    if (!(cfg_in_valid && !request_word_taken)) begin
      if (cfg_queue.size() > 0 && !jitter.chance(cfg_gap_percent)) begin
        cfg_in_valid <= 1;
        cfg_in_data <= cfg_queue[0].data;
        cfg_in_first <= cfg_queue[0].first;
        cfg_in_last <= cfg_queue[0].last;
      end else begin
        cfg_in_valid <= 0;
      end
    end

    // REPLIES
    reply_word_taken = cfg_out_valid === 1'b1 && cfg_out_ready;
    if (core_rst_n && $isunknown(cfg_out_valid))
      fail("cfg_out_valid is unknown");
    if (cfg_out_stalled && core_rst_n) begin
      if (cfg_out_valid !== 1'b1)
        fail("cfg_out_valid fell before its word was taken");
      else if (cfg_out_data !== cfg_out_data_held || cfg_out_first !== cfg_out_first_held ||
               cfg_out_last !== cfg_out_last_held)
        fail("reply word changed while cfg_out_ready was low");
    end
    if (reply_word_taken)
      reply_taken();
    cfg_out_stalled = cfg_out_valid === 1'b1 && !cfg_out_ready;
    cfg_out_data_held = cfg_out_data;
    cfg_out_first_held = cfg_out_first;
    cfg_out_last_held = cfg_out_last;
    cfg_out_ready <= !cfg_out_hold && jitter.chance(cfg_out_ready_percent);

    // old table versions that no packet in flight can read
    if (cycle % 128 == 0)
      for (int p = 0; p < PARTITIONS; p++)
        model.tables[p].prune(ports[p].pending.size() > 0 ? ports[p].pending[0].accepted : cycle);
  end

  // PASSING BUS
  // The bench keeps its own copy of the two stages and of the bus reset synchronizer.
  always @(negedge bus_rst_n) begin
    bus_sync = 2'b00;
    bus_fell = 1;
  end

  always @(posedge bus_clk) begin
    bus_edges++;
    if (bus_edges > 2) begin
      // pass_out may already be zero at the first edge after the fall
      if (pass_out !== pass_stage2 && !(bus_fell && pass_out === '0))
        fail($sformatf("pass_out differs from pass_in two edges before (bus reset %b)", bus_rst_n));
      pass_checks++;
      if (pass_out !== '0)
        pass_nonzero++;
    end
    bus_fell = 0;
    if (!(test_mode ? bus_rst_n : bus_sync[1])) begin
      pass_stage1 = '0;
      pass_stage2 = '0;
    end else begin
      pass_stage2 = pass_stage1;
      pass_stage1 = pass_in;
    end
    bus_sync = {bus_sync[0], bus_rst_n};
    if (pass_toggle) begin
      pass_in <= ~pass_in;
    end else begin
      logic [PASS_BITS-1:0] word;
      for (int i = 0; i < PASS_BITS; i += 32)
        word[i +: 32] = bus_random.next();
      pass_in <= word;
    end
  end

  // SEQUENCE HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic logic [7:0] tag();
    next_tag++;
    return next_tag;
  endfunction

  function automatic void send_word(logic [63:0] data, bit first, bit last);
    cfg_word_t word;
    word.data = data;
    word.first = first;
    word.last = last;
    cfg_queue.push_back(word);
  endfunction

  function automatic void send_table_write(int p, bit bank, int address, transition_word_t transition,
                                           action_word_t action);
    send_word(request_header(OPCODE_TABLE_WRITE, p, tag(), bank, address), 1, 0);
    send_word(transition[63:0], 0, 0);
    send_word(transition[127:64], 0, 0);
    send_word(action, 0, 1);
  endfunction

  function automatic void send_table_read(int p, bit bank, int address);
    send_word(request_header(OPCODE_TABLE_READ, p, tag(), bank, address), 1, 1);
  endfunction

  function automatic void send_register_write(int p, int address, logic [63:0] value);
    send_word(request_header(OPCODE_REGISTER_WRITE, p, tag(), 0, address), 1, 0);
    send_word(value, 0, 1);
  endfunction

  function automatic void send_register_read(int p, int address);
    send_word(request_header(OPCODE_REGISTER_READ, p, tag(), 0, address), 1, 1);
  endfunction

  function automatic void send_bist_start(int p);
    send_word(request_header(OPCODE_BIST_START, p, tag()), 1, 1);
  endfunction

  function automatic bit config_idle();
    return cfg_queue.size() == 0 && !cfg_in_valid && !model.open && model.replies.size() == 0 &&
           reply_current == null;
  endfunction

  task automatic wait_config(int limit = 20000);
    int waited = 0;
    while (!config_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("configuration not done after %0d cycles: %0d words queued, %0d replies due",
                       limit, cfg_queue.size(), model.replies.size()));
        return;
      end
    end
  endtask

  function automatic bit traffic_idle();
    for (int p = 0; p < PARTITIONS; p++)
      if (ports[p].source.size() > 0 || ports[p].pending.size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_traffic(int limit = 20000);
    int waited = 0;
    while (!traffic_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        for (int p = 0; p < PARTITIONS; p++)
          if (ports[p].source.size() > 0 || ports[p].pending.size() > 0)
            fail($sformatf("port %0d: %0d windows not taken and %0d vectors missing after %0d cycles",
                           p, ports[p].source.size(), ports[p].pending.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_port(int p, int limit = 20000);
    int waited = 0;
    while (ports[p].source.size() > 0 || ports[p].pending.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("port %0d: %0d windows not taken and %0d vectors missing after %0d cycles", p,
                       ports[p].source.size(), ports[p].pending.size(), limit));
        return;
      end
    end
  endtask

  // Every defined entry of the graph, then START. Enable is a separate step.
  function automatic void send_tables(int p);
    for (int i = 0; i < BANK_COUNT*ENTRY_COUNT; i++)
      if (tables[p].defined[i])
        send_table_write(p, i / ENTRY_COUNT, i % ENTRY_COUNT, tables[p].transition[i], tables[p].action[i]);
    send_register_write(p, REGISTER_START, tables[p].start);
  endfunction

  task automatic configure_all();
    for (int p = 0; p < PARTITIONS; p++)
      send_tables(p);
    for (int p = 0; p < PARTITIONS; p++)
      send_register_write(p, REGISTER_CONTROL, 1);
    wait_config();
  endtask

  task automatic build_standard(bit with_errors);
    for (int p = 0; p < PARTITIONS; p++) begin
      builders[p] = new(p);
      builders[p].with_errors = with_errors;
      tables[p] = builders[p].standard();
    end
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    #(core_period * 0.2);
    core_rst_n = 1;
    core_release_cycle = cycle;
  endtask

  // Asserted 0.3 ns after an edge, when every port offers a window.
  task automatic assert_core_reset();
    @(posedge core_clk);
    #0.3;
    core_rst_n = 0;
    core_reset_taken();
  endtask

  function automatic void core_reset_taken();
    model.core_reset(cycle);
    for (int p = 0; p < PARTITIONS; p++) begin
      ports[p].flush();
      port_forbidden[p] = 1;
    end
    reply_current = null;
    reply_awaited = null;
    vec_stalled = 0;
    cfg_out_stalled = 0;
  endfunction

  task automatic check_quiet_soon(string when);
    #0.01;
    check_quiet(when);
  endtask

  task automatic finish_run();
    wait_traffic();
    wait_config();
    for (int p = 0; p < PARTITIONS; p++)
      if (ports[p].pending.size() != 0)
        fail($sformatf("port %0d: %0d vectors missing", p, ports[p].pending.size()));
    if (pass_checks < 100 || pass_nonzero == 0)
      fail($sformatf("passing bus checked only %0d times", pass_checks));
    $display("windows accepted per port: %0d %0d %0d %0d %0d %0d", accepted_count[0],
             accepted_count[1], accepted_count[2], accepted_count[3], accepted_count[4],
             accepted_count[5]);
    $display("replies %0d, passing bus words checked %0d", replies_done, pass_checks);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Fewest cycles between two vectors of one port, taken by the top
  localparam int VECTOR_SPACING = 4;

  // Cycles per packet on one port alone, from the fifth vector on. The two contexts may
  // finish their packets close together, so the span covers an even number of vectors.
  // A packet takes a cycle a state, and no fewer than the top's vector spacing.
  task automatic measure_burst(int p, int count, int expected, string name, header_window_t windows [$]);
    real per_packet;
    int last = count - 1 - (count - 5) % 2;
    prs_port port = ports[p];
    port.forget();
    recording = 1;
    foreach (windows[i])
      port.offer(windows[i]);
    wait_port(p);
    recording = 0;
    if (port.vector_edges.size() < count) begin
      fail($sformatf("%s: only %0d vectors", name, port.vector_edges.size()));
      return;
    end
    per_packet = real'(port.vector_edges[last] - port.vector_edges[4]) / real'(last - 4);
    if (expected < VECTOR_SPACING)
      expected = VECTOR_SPACING;
    $display("%s on port %0d: %0.2f cycles per packet", name, p, per_packet);
    if (per_packet > real'(expected) + 0.001)
      fail($sformatf("%s on port %0d takes %0.2f cycles per packet, expected %0d", name, p,
                     per_packet, expected));
  endtask

  function automatic real port_rate(int p, int skip);
    prs_port port = ports[p];
    int count = port.vector_times.size();
    if (count < skip + 2)
      return 0.0;
    return real'(count - 1 - skip) / ((port.vector_times[count-1] - port.vector_times[skip]) / 1000.0);
  endfunction

  // TESTS
  task automatic test_basic();
    build_standard(0);
    configure_all();
    for (int p = 0; p < PARTITIONS; p++) begin
      model.idle_state[p] = 1;
      send_register_read(p, REGISTER_CONTROL);
      send_register_read(p, REGISTER_START);
      send_register_read(p, REGISTER_BIST);
      send_register_read(p, REGISTER_IDLE);
      send_table_read(p, 0, builders[p].start_address);
      send_table_read(p, 1, builders[p].ipv4_address);
    end
    wait_config();
    for (int p = 0; p < PARTITIONS; p++)
      model.idle_state[p] = -1;

    gap_percent = 20;
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < 150; i++)
        ports[p].offer(maker.mixed());
    wait_cycles(300);
    for (int p = 0; p < PARTITIONS; p++)
      send_register_read(p, REGISTER_CONTROL);
    wait_traffic();
    wait_cycles(20);
    for (int p = 0; p < PARTITIONS; p++) begin
      model.idle_state[p] = 1;
      send_register_read(p, REGISTER_IDLE);
    end
    wait_config();
  endtask

  task automatic test_stacks();
    build_standard(0);
    configure_all();
    for (int round = 0; round < 2; round++)
      for (int p = 0; p < PARTITIONS; p++)
        for (int tags = 0; tags <= 2; tags++)
          for (int labels = 0; labels <= 8; labels++)
            if (tags + labels > 0)
              ports[p].offer(maker.stacked(tags, labels, 5, round == 0 ? 8'd6 : 8'd17));
    wait_traffic();

    // Ports 0 and 1 enter their stacks in bank 0 and bank 1.
    for (int p = 0; p < 2; p++)
      for (int kind = 0; kind < 4; kind++) begin
        header_window_t windows [$];
        int tags = kind == 0 ? 2 : kind == 1 ? 1 : 0;
        int labels = kind == 0 ? 0 : kind == 1 ? 1 : kind == 2 ? 2 : 0;
        if (kind == 3)
          tags = 1;
        for (int i = 0; i < 24; i++)
          windows.push_back(maker.stacked(tags, labels, 5, 8'd6));
        measure_burst(p, 24, 3 + tags + labels,
                      $sformatf("%0d tags and %0d labels", tags, labels), windows);
      end

    // eight-label stacks under eight rotations of the slots and Ethernet fields, so that
    // each command writes each slot in every partition
    for (int rotation = 0; rotation < 8; rotation++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        tables[p] = builders[p].workload(rotation);
        send_tables(p);
      end
      wait_config();
      for (int p = 0; p < PARTITIONS; p++)
        for (int i = 0; i < 6; i++)
          ports[p].offer(maker.workload());
      wait_traffic();
    end
  endtask

  task automatic test_ipv4_options();
    int words [3] = '{5, 6, 15};
    build_standard(0);
    configure_all();
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < 90; i++)
        ports[p].offer(maker.stacked(random.below(2), 0, words[random.below(3)],
                                          random.chance(70) ? 8'd6 : 8'd17));
    wait_traffic();
    // three states (Ethernet, IPv4, TCP), and five behind two VLAN tags
    for (int tags = 0; tags <= 2; tags += 2)
      foreach (words[w]) begin
        header_window_t windows [$];
        for (int i = 0; i < 24; i++)
          windows.push_back(maker.stacked(tags, 0, words[w], 8'd6));
        measure_burst(2, 24, 3 + tags, $sformatf("IHL %0d after %0d tags", words[w], tags), windows);
      end
    if (status_count[STATUS_WINDOW] < 24)
      fail($sformatf("only %0d vectors with the window status", status_count[STATUS_WINDOW]));

    // window probe: templates and their inverses in both contexts, then one random window
    for (int variant = 0; variant < PROBE_VARIANTS; variant++) begin
      header_window_t templates [PARTITIONS];
      for (int p = 0; p < PARTITIONS; p++) begin
        templates[p] = maker.random_window();
        tables[p] = probe_graph(p, variant, templates[p]);
        send_tables(p);
      end
      wait_config();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int i = 0; i < 8; i++)
          ports[p].offer(i % 4 < 2 ? templates[p] : ~templates[p]);
        ports[p].offer(maker.random_window());
      end
      wait_traffic();
    end
  endtask

  function automatic header_window_t order_packet(int states);
    case (states)
      2: return maker.stacked(0, 0, 5, 8'd47);
      3: return maker.stacked(0, 0, 5, 8'd6);
      5: return maker.stacked(2, 0, 5, 8'd6);
      11: return maker.stacked(0, 8, 5, 8'd6);
      default: return maker.unknown_type(16'h0009);
    endcase
  endfunction

  task automatic test_order();
    int kinds [5] = '{2, 3, 5, 11, 16};
    build_standard(1);
    configure_all();

    // a long packet followed by short ones, on every port at once
    for (int p = 0; p < PARTITIONS; p++)
      for (int round = 0; round < 6; round++) begin
        ports[p].offer(order_packet(11));
        repeat (5)
          ports[p].offer(order_packet(2));
        ports[p].offer(order_packet(16));
        repeat (3)
          ports[p].offer(order_packet(3));
      end
    wait_traffic();

    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < 120; i++)
        ports[p].offer(order_packet(kinds[random.below(5)]));
    wait_traffic();
    if (status_count[STATUS_LIMIT] == 0)
      fail("no packet ended with the state limit");
  endtask

  task automatic test_throughput();
    real port_lowest = 1.0e9;
    real cluster;
    int total;
    build_standard(0);
    configure_all();

    // each half of the ports alone, so that the output is not the limit
    for (int half = 0; half < 2; half++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        ports[p].forget();
        if (p % 2 == half)
          for (int i = 0; i < 60; i++)
            ports[p].offer(maker.stacked(2, 0, 5, 8'd6));
      end
      recording = 1;
      wait_traffic();
      recording = 0;
      for (int p = half; p < PARTITIONS; p += 2) begin
        real rate = port_rate(p, 5);
        $display("port %0d: %0.1f Mpps", p, rate);
        if (rate < port_lowest)
          port_lowest = rate;
      end
    end

    // all six ports loaded
    all_vector_times.delete();
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < 80; i++)
        ports[p].offer(maker.stacked(2, 0, 5, 8'd6));
    recording = 1;
    wait_traffic();
    recording = 0;
    total = all_vector_times.size();
    cluster = real'(300) / ((all_vector_times[330] - all_vector_times[30]) / 1000.0);
    $display("FIGURE port_mpps %0.1f", port_lowest);
    $display("FIGURE cluster_mpps %0.1f", cluster);
    if (total != 6 * 80)
      fail($sformatf("%0d vectors in the loaded phase", total));
  endtask

  task automatic test_virus();
    header_window_t windows [PARTITIONS];
    real started;
    for (int p = 0; p < PARTITIONS; p++) begin
      builders[p] = new(p);
      tables[p] = builders[p].workload();
      windows[p] = maker.workload();
    end
    configure_all();
    pass_toggle = 1;
    for (int i = 0; i < 320; i++)
      for (int p = 0; p < PARTITIONS; p++) begin
        ports[p].offer(windows[p]);
        windows[p] = ~windows[p];
      end
    started = $realtime;
    $display("FIGURE workload_start_ns %0.1f", started);
    wait_traffic();
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    pass_toggle = 0;
    if (status_count[STATUS_OK] != 6 * 320)
      fail($sformatf("%0d of %0d workload packets ended OK", status_count[STATUS_OK], 6 * 320));
  endtask

  task automatic test_config_traffic();
    build_standard(0);
    configure_all();
    gap_percent = 10;
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < 260; i++)
        ports[p].offer(maker.of_kind(random.chance(50) ? KIND_TCP : KIND_UDP));

    for (int step = 0; step < 24; step++) begin
      int p = step % PARTITIONS;
      int variant = (step / PARTITIONS) % 2 == 0 ? 1 : 0;
      int spare = 184 + step;
      bit spare_bank = step[0];
      prs_state state = builders[p].ipv4(variant);

      // live update of both words of an entry that every packet of the port reads
      send_table_write(p, builders[p].ipv4_bank, builders[p].ipv4_address, state.transition(),
                       state.action());
      // a spare entry written and read back under traffic
      send_table_write((p + 1) % PARTITIONS, spare_bank, spare, {random.word(), random.word()},
                       random.word());
      send_table_read((p + 1) % PARTITIONS, spare_bank, spare);
      send_table_read((p + 2) % PARTITIONS, 0, builders[(p + 2) % PARTITIONS].start_address);
      send_register_read((p + 3) % PARTITIONS, REGISTER_START);
      wait_config();
      wait_cycles(20 + jitter.below(40));
    end
    wait_traffic();
    $display("%0d vectors overlapped a live update", ambiguous_vectors);
    if (ambiguous_vectors == 0)
      fail("no vector overlapped a live update");
  endtask

  // Fewest cycles that the march can take with single-port SRAMs: ten accesses per
  // address in the first six elements and three per address for each address bit.
  localparam int MARCH_ACCESSES = 256 * 10 + 8 * 256 * 3;

  // The march takes one cycle an access, so it is done within this many cycles more of the
  // drain's end, which covers the start of the march and the time that a poll takes.
  localparam int MARCH_SLACK = 100;

  function automatic bit any_bist_running();
    for (int p = 0; p < PARTITIONS; p++)
      if (model.bist_running[p])
        return 1;
    return 0;
  endfunction

  task automatic test_bist_traffic();
    build_standard(0);
    configure_all();
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < 400; i++)
        ports[p].offer(maker.mixed());
    wait_cycles(200);

    // Partition 2 gets BIST with vectors held back, so that it stays pending a while.
    // Partition 4 is disabled first and gets BIST straight after.
    vec_hold = 1;
    send_bist_start(2);
    send_register_write(4, REGISTER_CONTROL, 0);
    send_bist_start(4);
    for (int k = 0; k < 2; k++) begin
      int p = k == 0 ? 2 : 4;
      send_table_write(p, 0, builders[p].tcp_address, '1, '1);
      send_table_read(p, 0, builders[p].start_address);
      send_register_write(p, REGISTER_CONTROL, 1);
      send_register_write(p, REGISTER_START, 8'h77);
      send_bist_start(p);
      send_register_read(p, REGISTER_CONTROL);
      send_register_read(p, REGISTER_START);
      send_register_read(p, REGISTER_BIST);
      send_register_read(p, REGISTER_IDLE);
    end
    wait_cycles(60);
    vec_hold = 0;
    wait_config();
    if (reply_status_count[REPLY_BUSY] != 10)
      fail($sformatf("%0d BUSY replies during BIST, expected 10", reply_status_count[REPLY_BUSY]));
    for (int p = 0; p < PARTITIONS; p++)
      if (p != 2 && p != 4)
        send_bist_start(p);
    wait_config();

    // IDLE is polled until the drain has ended, and BIST every few cycles from 400 cycles
    // before the shortest march on. No long wait skips that point, so that a march which
    // ends early or late is seen to.
    for (int poll = 0; poll < 600 && any_bist_running(); poll++) begin
      longint pause = 500;
      for (int p = 0; p < PARTITIONS; p++)
        if (model.bist_running[p]) begin
          longint until_near = bist_started[p] + MARCH_ACCESSES - 400 - cycle;
          if (bist_idle[p] < 0) begin
            send_register_read(p, REGISTER_IDLE);
            until_near = 0;
          end else if (until_near <= 0) begin
            send_register_read(p, REGISTER_BIST);
          end
          if (until_near < pause)
            pause = until_near;
        end
      send_register_read(poll % PARTITIONS, REGISTER_CONTROL);
      wait_config();
      wait_cycles(pause < 4 ? 4 : int'(pause));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      if (model.bist_running[p])
        fail($sformatf("BIST of partition %0d did not finish", p));
      else if (bist_done[p] - bist_started[p] < MARCH_ACCESSES)
        fail($sformatf("BIST of partition %0d ended %0d cycles after its start, fewer than %0d",
                       p, bist_done[p] - bist_started[p], MARCH_ACCESSES));
      else if (bist_idle[p] < 0 || bist_done[p] - bist_idle[p] > MARCH_ACCESSES + MARCH_SLACK)
        fail($sformatf("BIST of partition %0d ended %0d cycles after it was seen idle, more than %0d",
                       p, bist_done[p] - bist_idle[p], MARCH_ACCESSES + MARCH_SLACK));
      $display("BIST of partition %0d seen done %0d cycles after its start, %0d after it was seen idle",
               p, bist_done[p] - bist_started[p], bist_done[p] - bist_idle[p]);
      if (ports[p].pending.size() != 0)
        fail($sformatf("port %0d: windows accepted before BIST are still without vectors", p));
    end

    // the march leaves zeros and enable clear, then the tables are written again
    for (int p = 0; p < PARTITIONS; p++) begin
      send_register_read(p, REGISTER_CONTROL);
      send_register_read(p, REGISTER_START);
      send_table_read(p, 0, builders[p].start_address);
      send_table_read(p, 1, builders[p].ipv4_address);
      send_table_read(p, 0, 0);
      send_table_read(p, 1, 255);
      send_tables(p);
    end
    wait_config();
    wait_cycles(50);
    for (int p = 0; p < PARTITIONS; p++)
      send_register_write(p, REGISTER_CONTROL, 1);
    wait_config();
    wait_traffic(40000);
  endtask

  // Words of a table write whose second data word looks like a BIST start header and whose
  // third looks like a register write header, so that a unit that takes either as a header
  // after a reset shows it.
  function automatic void send_trap_write(int p);
    transition_word_t transition = '0;
    action_word_t action;
    transition[127:64] = request_header(OPCODE_BIST_START, p, 8'hee);
    action = request_header(OPCODE_REGISTER_WRITE, p, 8'hef, 0, REGISTER_CONTROL);
    send_table_write(p, 1, 199, transition, action);
  endfunction

  task automatic test_core_reset();
    build_standard(0);
    configure_all();
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < 1000; i++)
        ports[p].offer(maker.mixed());
    wait_cycles(300);

    // mid-traffic, with an access held for the first cycle after the release
    for (int p = 0; p < PARTITIONS; p++)
      if (hdr_valid[p] !== 1'b1)
        fail($sformatf("port %0d offers no window when the reset falls", p));
    assert_core_reset();
    check_quiet_soon("0.3 ns after core_rst_n fell");
    wait_cycles(6);
    send_register_read(0, REGISTER_CONTROL);
    send_register_read(0, REGISTER_START);
    for (int bank = 0; bank < BANKS; bank++)
      send_table_read(0, bank[0], builders[0].start_address);
    expect_early_request = 1;
    release_core_reset();
    wait_config();
    if (early_request_edges < 3 || early_request_edges > 4)
      fail($sformatf("first request word taken at edge %0d after the release", early_request_edges));
    $display("first request word taken at edge %0d after core_rst_n rose", early_request_edges);
    wait_cycles(100);
    configure_all();
    wait_cycles(300);

    // between D0 and D1 of a table write
    cut_after_word = words_taken + 2;
    cut_word_taken = 0;
    send_trap_write(1);
    wait (cut_word_taken);
    #0.3;
    if (cfg_in_valid !== 1'b1 || cfg_in_first !== 1'b0)
      fail("the second data word is not offered when the reset falls");
    core_rst_n = 0;
    core_reset_taken();
    check_quiet_soon("0.3 ns after core_rst_n fell between two request words");
    wait_cycles(5);
    release_core_reset();
    send_register_read(1, REGISTER_BIST);
    send_register_read(1, REGISTER_CONTROL);
    send_table_read(1, 1, 199);
    wait_config();
    if (model.dropped != 2)
      fail($sformatf("%0d request words dropped after the reset, expected 2", model.dropped));
    configure_all();
    wait_cycles(300);

    // in the middle of a reply
    cfg_out_stall_after_header = 1;
    send_table_read(3, 0, builders[3].start_address);
    wait (cfg_out_hold);
    cfg_out_stall_after_header = 0;
    wait_cycles(2);
    if (cfg_out_valid !== 1'b1)
      fail("no reply word is offered when the reset falls");
    assert_core_reset();
    check_quiet_soon("0.3 ns after core_rst_n fell during a reply");
    cfg_out_hold = 0;
    wait_cycles(4);
    release_core_reset();
    send_register_read(3, REGISTER_START);
    wait_config();
    configure_all();
    wait_traffic(40000);

    // In test mode the reset port drives the core reset directly, so cfg_in_ready follows
    // core_rst_n with no clock edge. The clock gates are open then, so no traffic runs.
    @(negedge core_clk);
    test_mode = 1;
    wait_cycles(3);
    #0.3;
    core_rst_n = 0;
    core_reset_taken();
    check_quiet_soon("0.3 ns after core_rst_n fell in test mode");
    wait_cycles(3);
    @(negedge core_clk);
    core_rst_n = 1;
    #0.01;
    if (cfg_in_ready !== 1'b1)
      fail($sformatf("cfg_in_ready is %b right after core_rst_n rose in test mode", cfg_in_ready));
    wait_cycles(3);
    @(negedge core_clk);
    test_mode = 0;

    // the tables again, and traffic on every port
    send_register_read(2, REGISTER_CONTROL);
    configure_all();
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < 20; i++)
        ports[p].offer(maker.mixed());
    wait_traffic();
  endtask

  task automatic test_bus_reset();
    build_standard(0);
    configure_all();
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < 300; i++)
        ports[p].offer(maker.mixed());
    wait_cycles(300);
    for (int round = 0; round < 2; round++) begin
      longint counted = 0;
      @(posedge bus_clk);
      #0.3;
      bus_rst_n = 0;
      foreach (vector_count[p])
        counted -= vector_count[p];
      repeat (12)
        @(posedge bus_clk);
      foreach (vector_count[p])
        counted += vector_count[p];
      if (counted == 0)
        fail("no vectors while the bus reset was asserted");
      @(posedge bus_clk);
      #(BUS_PERIOD * 0.4);
      bus_rst_n = 1;
      wait_cycles(200);
      send_register_read(round, REGISTER_CONTROL);
    end
    wait_traffic();

    // In test mode the reset port drives the bus reset directly, which the bench's copy of
    // the stages follows.
    @(negedge core_clk);
    test_mode = 1;
    @(posedge bus_clk);
    #0.3;
    bus_rst_n = 0;
    repeat (4)
      @(posedge bus_clk);
    #0.3;
    bus_rst_n = 1;
    repeat (4)
      @(posedge bus_clk);
    @(negedge core_clk);
    test_mode = 0;
  endtask

  task automatic test_backpressure();
    longint held [PARTITIONS];
    build_standard(1);
    configure_all();
    vec_ready_percent = 40;
    cfg_out_ready_percent = 50;
    gap_percent = 30;
    cfg_gap_percent = 30;
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < 200; i++)
        ports[p].offer(random.chance(50) ? maker.faulty() : maker.mixed());
    for (int i = 0; i < 12; i++) begin
      send_register_read(i % PARTITIONS, REGISTER_START);
      send_table_read((i + 1) % PARTITIONS, i % 2, builders[(i + 1) % PARTITIONS].ipv4_address);
      wait_config();
      wait_cycles(jitter.below(50));
    end

    // output held: every partition must stop taking windows
    gap_percent = 0;
    vec_hold = 1;
    wait_cycles(200);
    foreach (held[p])
      held[p] = accepted_count[p];
    wait_cycles(100);
    for (int p = 0; p < PARTITIONS; p++) begin
      $display("port %0d took %0d windows past the held output", p, accepted_count[p] - vector_count[p]);
      if (accepted_count[p] != held[p] && ports[p].source.size() > 0)
        fail($sformatf("port %0d still takes windows 200 cycles after vec_ready fell", p));
    end
    vec_hold = 0;
    wait_traffic();

    // The top holds at most three vectors (output register, skid stage and the port's
    // assembly register), so four windows on each of ports 1 to 5 keep those partitions
    // busy while partition 0 stays idle.
    vec_hold = 1;
    for (int p = 1; p < PARTITIONS; p++)
      for (int i = 0; i < 4; i++)
        ports[p].offer(maker.of_kind(KIND_UDP));
    wait_cycles(100);
    for (int p = 0; p < PARTITIONS; p++) begin
      model.idle_state[p] = p == 0;
      send_register_read(p, REGISTER_IDLE);
    end
    wait_config();
    for (int p = 0; p < PARTITIONS; p++)
      model.idle_state[p] = -1;
    vec_hold = 0;
    wait_traffic();
    for (int i = 0; i < 4; i++)
      ports[0].offer(maker.of_kind(KIND_UDP));
    vec_hold = 1;
    wait_cycles(100);
    model.idle_state[0] = 0;
    send_register_read(0, REGISTER_IDLE);
    wait_config();
    model.idle_state[0] = -1;
    vec_hold = 0;
    wait_traffic();
    vec_ready_percent = 100;
    cfg_out_ready_percent = 100;
  endtask

  // READY PATTERNS
  // Every port keeps windows waiting through each phase, so that the merge always has
  // vectors to offer. The bench's own checks judge the handshake and each port's order.
  function automatic longint vectors_so_far();
    longint total = 0;
    foreach (vector_count[p])
      total += vector_count[p];
    return total;
  endfunction

  function automatic void watch_backlog();
    foreach (backlog_lost[p])
      backlog_lost[p] = 0;
    backlog_watch = 1;
  endfunction

  function automatic void check_backlog(string phase);
    backlog_watch = 0;
    foreach (backlog_lost[p])
      if (backlog_lost[p])
        fail($sformatf("%s: port %0d ran out of windows, so the output was not kept busy", phase, p));
  endfunction

  task automatic ready_phase(string name, int cycles, int low_after, int every);
    longint vectors = vectors_so_far();
    longint holds = vec_hold_checks;
    longint idle = ready_idle_edges;
    ready_low_after = low_after;
    ready_low_left = 0;
    ready_every = every;
    wait_cycles(cycles);
    $display("%s: %0d vectors in %0d cycles, %0d stalled edges held, %0d ready edges without a vector",
             name, vectors_so_far() - vectors, cycles, vec_hold_checks - holds, ready_idle_edges - idle);
  endtask

  task automatic test_ready_drop();
    longint vectors;
    longint idle;
    longint first_vectors;
    build_standard(1);
    configure_all();

    // Short packets first, so that the six ports together offer more than one vector a
    // cycle while vec_ready is held high, then a mix with long and faulty packets.
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < 170; i++)
        if (i >= 80 && random.chance(30))
          ports[p].offer(random.chance(50) ? maker.faulty() : maker.mixed());
        else
          ports[p].offer(maker.of_kind(random.chance(50) ? KIND_TCP : KIND_UDP));
    first_vectors = vectors_so_far();

    // held high: one vector each cycle
    wait_cycles(40);
    watch_backlog();
    vectors = vectors_so_far();
    idle = ready_idle_edges;
    wait_cycles(300);
    check_backlog("ready held high");
    $display("ready held high: %0d vectors in 300 cycles", vectors_so_far() - vectors);
    if (vectors_so_far() - vectors != 300 || ready_idle_edges != idle)
      fail($sformatf("ready held high: %0d vectors in 300 cycles, expected one a cycle",
                     vectors_so_far() - vectors));

    // low for one cycle after each transfer
    watch_backlog();
    ready_phase("ready low one cycle after each transfer", 600, 1, 0);
    check_backlog("one cycle low");

    // short patterns in turn: low two cycles after each transfer, high once in three cycles
    watch_backlog();
    for (int round = 0; round < 12; round++) begin
      int span = 20 + jitter.below(40);
      if (round % 2 == 0)
        ready_phase($sformatf("round %0d, ready low two cycles after each transfer", round), span, 2, 0);
      else
        ready_phase($sformatf("round %0d, ready high once in three cycles", round), span, 0, 3);
    end
    check_backlog("short patterns");

    ready_low_after = 0;
    ready_every = 0;
    wait_traffic();
    $display("ready_drop: %0d vectors checked against the model in port order, %0d stalled edges held",
             vectors_so_far() - first_vectors, vec_hold_checks);
  endtask

  task automatic test_errors();
    build_standard(1);
    configure_all();
    gap_percent = 10;
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < 80; i++)
        ports[p].offer(random.chance(70) ? maker.faulty() : maker.mixed());

    // request errors, under traffic
    for (int opcode = 0; opcode < 16; opcode++)
      if (opcode == 0 || opcode > 5)
        send_word(request_header(4'(opcode), opcode % 16, tag()), 1, 1);
    send_word(request_header(OPCODE_REGISTER_READ, 6, tag()), 1, 1);
    send_word(request_header(OPCODE_TABLE_READ, 15, tag()), 1, 1);
    send_word(request_header(OPCODE_TABLE_WRITE, 1, tag(), 0, builders[1].tcp_address), 1, 0);
    send_word(64'h0, 0, 0);
    send_word(64'h0, 0, 1);
    send_table_read(1, 0, builders[1].tcp_address);
    send_word(request_header(OPCODE_TABLE_READ, 2, tag()), 1, 0);
    send_word(64'h0, 0, 1);
    send_word(request_header(OPCODE_REGISTER_WRITE, 3, tag()), 1, 1);
    send_word(request_header(OPCODE_BIST_START, 3, tag()), 1, 0);
    send_word(64'h0, 0, 1);
    send_word(request_header(OPCODE_REGISTER_READ, 4, tag()), 1, 0);
    send_word(64'h0, 0, 1);
    send_word(request_header(OPCODE_TABLE_WRITE, 0, tag(), 1, builders[0].udp_address), 1, 0);
    send_word(64'h0, 0, 0);
    send_word(request_header(OPCODE_REGISTER_READ, 0, tag(), 0, REGISTER_START), 1, 1);
    send_table_read(0, 1, builders[0].udp_address);
    send_word(64'hdead_beef, 0, 0);
    send_word(64'h1234_5678, 0, 1);
    send_register_read(5, 8'h04);
    send_register_read(5, 8'hff);
    send_register_write(5, REGISTER_BIST, 64'h1);
    send_register_write(5, REGISTER_IDLE, 64'h1);
    send_register_write(5, 8'h10, 64'h1);

    // packets far too long
    send_word(request_header(OPCODE_TABLE_WRITE, 4, tag(), 0, builders[4].tcp_address), 1, 0);
    repeat (8)
      send_word(random.word(), 0, 0);
    send_word(random.word(), 0, 1);
    send_word(request_header(OPCODE_REGISTER_WRITE, 4, tag(), 0, REGISTER_CONTROL), 1, 0);
    send_word(64'h0, 0, 0);
    send_word(64'h0, 0, 1);
    send_word(request_header(OPCODE_TABLE_READ, 4, tag()), 1, 0);
    repeat (6)
      send_word(64'h0, 0, 0);
    send_word(64'h0, 0, 1);
    send_word(request_header(OPCODE_TABLE_WRITE, 4, tag(), 0, builders[4].tcp_address), 1, 0);
    repeat (3)
      send_word(random.word(), 0, 0);
    send_word(random.word(), 0, 1);
    send_table_read(4, 0, builders[4].tcp_address);
    send_register_read(4, REGISTER_CONTROL);

    // packets cut by a first word: a header alone, and a table write with all its data
    // words but no last, cut by a good table write
    send_word(request_header(OPCODE_REGISTER_READ, 2, tag(), 0, REGISTER_START), 1, 0);
    send_word(request_header(OPCODE_TABLE_WRITE, 3, tag(), 1, builders[3].udp_address), 1, 0);
    send_word(64'h1, 0, 0);
    send_word(64'h2, 0, 0);
    send_word(64'h3, 0, 0);
    send_table_write(3, 1, 200, {random.word(), random.word()}, random.word());
    send_table_read(3, 1, builders[3].udp_address);
    send_table_read(3, 1, 200);
    wait_config();
    if (model.dropped != 2)
      fail($sformatf("%0d words outside a packet, expected 2", model.dropped));
    wait_traffic();

    // BUSY while a BIST runs in partition 5
    send_bist_start(5);
    send_table_write(5, 0, 3, '0, '0);
    send_table_read(5, 0, 3);
    send_register_write(5, REGISTER_CONTROL, 1);
    send_register_write(5, 8'h10, 1);
    send_bist_start(5);
    send_register_read(5, REGISTER_CONTROL);
    send_register_read(5, 8'h10);
    wait_config();

    for (int status = 0; status <= STATUS_TABLE; status++)
      if (status_count[status] == 0)
        fail($sformatf("no vector with status %0d", status));
    for (int status = 0; status <= REPLY_REGISTER; status++)
      if (reply_status_count[status] == 0)
        fail($sformatf("no reply with status %0d", status));
    $display("vector statuses: %0d OK, %0d WINDOW, %0d STACK, %0d LIMIT, %0d TABLE",
             status_count[0], status_count[1], status_count[2], status_count[3], status_count[4]);
  endtask

  // MAIN
  initial begin
    random = new(64'd1);
    jitter = new(64'd2);
    bus_random = new(64'd3);
    maker = new(random);
    model = new();
    parser = new();
    for (int p = 0; p < PARTITIONS; p++) begin
      ports[p] = new();
      hdr_data[p] = '0;
      hdr_valid[p] = 0;
      port_forbidden[p] = 1;
      gap_left[p] = 0;
      accepted_count[p] = 0;
      vector_count[p] = 0;
      last_known[p] = 0;
      backlog_lost[p] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    unknown_tables = $test$plusargs("unknown_tables");
    $display("test %s, core clock %0.3f ns", test_name, core_period);

    // both resets fall before the first clock edge
    #0.001;
    core_rst_n = 0;
    bus_rst_n = 0;
    #0.01;
    check_quiet("with core_rst_n low and no clock edge yet");
    repeat (4) @(posedge core_clk);
    check_quiet("with core_rst_n low");
    bus_rst_n = 1;
    release_core_reset();
    wait_cycles(4);

    case (test_name)
      "basic": test_basic();
      "stacks": test_stacks();
      "ipv4_options": test_ipv4_options();
      "order": test_order();
      "throughput": test_throughput();
      "virus": test_virus();
      "config_traffic": test_config_traffic();
      "bist_traffic": test_bist_traffic();
      "core_reset": test_core_reset();
      "bus_reset": test_bus_reset();
      "backpressure": test_backpressure();
      "ready_drop": test_ready_drop();
      "errors": test_errors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    automatic real limit_ns = 100000.0;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "bist_traffic" || test_name == "core_reset")
      limit_ns = 200000.0;
    #(limit_ns);
    $display("ERROR watchdog: test %s still running at %0.0f ns, cycle %0d", test_name, limit_ns, cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
