`timescale 1ns/1ps
module prs_model_check;
  import prs_pkg::*;
  import prs_model_pkg::*;
  import prs_tb_pkg::*;

  int checks = 0;
  int failed = 0;

  prs_random random;
  prs_packet_maker maker;
  prs_parser parser;

  function automatic logic [15:0] field_of(header_window_t window, int offset);
    return {window[8*offset +: 8], window[8*(offset+1) +: 8]};
  endfunction

  function automatic logic [15:0] slot_of(header_vector_t data, int slot);
    return data[16*slot +: 16];
  endfunction

  function automatic void check(bit good, string message);
    checks++;
    if (!good) begin
      $display("ERROR %s", message);
      failed++;
    end
  endfunction

  task automatic expect_result(string name, prs_tables tables, logic [7:0] start, header_window_t window,
                               header_vector_t data, logic [3:0] status, int states);
    prs_result result = parser.parse_table(tables, start, window);
    int errors = 0;
    checks++;
    if (result == null) begin
      $display("ERROR %s: %0d outcomes for fixed tables", name, parser.results.size());
      failed++;
      return;
    end
    if (result.status !== status || result.states != states) begin
      $display("ERROR %s: status %0d after %0d states, expected %0d after %0d", name, result.status,
               result.states, status, states);
      errors++;
    end
    for (int s = 0; s < SLOTS; s++)
      if (slot_of(result.data, s) !== slot_of(data, s)) begin
        $display("ERROR %s: slot %0d is %h, expected %h", name, s, slot_of(result.data, s),
                 slot_of(data, s));
        errors++;
      end
    if (errors != 0)
      failed++;
  endtask

  // EXPECTED VECTORS BY HAND
  function automatic header_vector_t ethernet_slots(header_window_t window);
    header_vector_t data = '0;
    data[16*0 +: 16] = field_of(window, 0);
    data[16*1 +: 16] = field_of(window, 2);
    data[16*2 +: 16] = field_of(window, 4);
    data[16*3 +: 16] = field_of(window, 12);
    return data;
  endfunction

  function automatic header_vector_t ipv4_slots(header_vector_t data, header_window_t window, int at);
    data[16*28 +: 16] = field_of(window, at);
    data[16*29 +: 16] = field_of(window, at + 8);
    data[16*30 +: 16] = field_of(window, at + 12);
    data[16*31 +: 16] = field_of(window, at + 14);
    return data;
  endfunction

  function automatic header_vector_t tcp_slots(header_vector_t data, header_window_t window, int at);
    data[16*32 +: 16] = field_of(window, at);
    data[16*33 +: 16] = field_of(window, at + 2);
    data[16*34 +: 16] = field_of(window, at + 4);
    data[16*35 +: 16] = field_of(window, at + 6);
    return data;
  endfunction

  initial begin
    prs_table_builder builder;
    prs_table standard;
    prs_tables tables;
    prs_tables error_tables;
    prs_tables workload_tables;
    logic [7:0] start;
    header_window_t window;
    header_vector_t data;

    builder = new(1);
    tables = new();
    error_tables = new();
    workload_tables = new();
    random = new(64'd7);
    maker = new(random);
    parser = new();
    standard = builder.standard();
    start = standard.start;
    tables.load(standard, 0);
    builder.with_errors = 1;
    error_tables.load(builder.standard(), 0);
    workload_tables.load(builder.workload(), 0);

    // ETHERNET, IPV4, TCP AND UDP
    for (int words = 5; words <= 6; words++) begin
      window = maker.stacked(0, 0, words, 8'd6);
      data = ethernet_slots(window);
      data = ipv4_slots(data, window, 14);
      data = tcp_slots(data, window, 14 + 4 * words);
      expect_result($sformatf("tcp ihl %0d", words), tables, start, window, data, STATUS_OK, 3);
    end

    window = maker.stacked(0, 0, 5, 8'd17);
    data = ethernet_slots(window);
    data = ipv4_slots(data, window, 14);
    data[16*36 +: 16] = field_of(window, 34);
    data[16*37 +: 16] = field_of(window, 36);
    data[16*38 +: 16] = field_of(window, 40);
    expect_result("udp, command 3 wins slot 38", tables, start, window, data, STATUS_OK, 3);

    window = maker.stacked(0, 0, 5, 8'd1);
    data = ipv4_slots(ethernet_slots(window), window, 14);
    expect_result("ipv4 other protocol", tables, start, window, data, STATUS_OK, 2);

    window = maker.unknown_type(16'h1234);
    expect_result("unknown ether type", tables, start, window, ethernet_slots(window), STATUS_OK, 1);

    // IHL 15 puts TCP at byte 74
    window = maker.stacked(0, 0, 15, 8'd6);
    data = ipv4_slots(ethernet_slots(window), window, 14);
    expect_result("ihl 15", tables, start, window, data, STATUS_WINDOW, 3);

    // STACKS
    for (int tags = 0; tags <= 2; tags++)
      for (int labels = 0; labels <= 8; labels++) begin
        int at;
        int states;
        logic [3:0] status;
        at = 14;
        states = 1;
        status = STATUS_OK;
        window = maker.stacked(tags, labels, 5, 8'd6);
        data = ethernet_slots(window);
        for (int i = 0; i < tags; i++) begin
          data[16*(4+i) +: 16] = field_of(window, at);
          data[16*(40+i) +: 16] = field_of(window, at + 2);
          at += 4;
          states++;
        end
        for (int i = 0; i < labels; i++) begin
          data[16*(12+i) +: 16] = field_of(window, at);
          data[16*(20+i) +: 16] = field_of(window, at + 2);
          if (44 + i < SLOTS)
            data[16*(44+i) +: 16] = field_of(window, at + 1);
          at += 4;
          states++;
        end
        states++;
        if (at + 15 > 63) begin
          status = STATUS_WINDOW;
        end else begin
          data = ipv4_slots(data, window, at);
          at += 20;
          states++;
          if (at + 12 > 63)
            status = STATUS_WINDOW;
          else
            data = tcp_slots(data, window, at);
        end
        expect_result($sformatf("%0d tags %0d labels", tags, labels), tables, start, window, data,
                      status, states);
      end

    // nine labels without a bottom: the eighth copy continues
    begin
      prs_packet packet;
      packet = new(random);
      packet.ethernet(16'h8847);
      for (int i = 0; i < 9; i++)
        packet.mpls(0);
      window = packet.window();
      data = ethernet_slots(window);
      for (int i = 0; i < 8; i++) begin
        data[16*(12+i) +: 16] = field_of(window, 14 + 4*i);
        data[16*(20+i) +: 16] = field_of(window, 16 + 4*i);
        if (44 + i < SLOTS)
          data[16*(44+i) +: 16] = field_of(window, 15 + 4*i);
      end
      expect_result("ninth copy", tables, start, window, data, STATUS_STACK, 9);
    end

    // TABLE ERRORS AND THE LOOP
    for (int selector = 1; selector <= 3; selector++) begin
      window = maker.unknown_type(16'(selector));
      data = ethernet_slots(window);
      data[16*46 +: 16] = field_of(window, 14);
      data[16*45 +: 16] = field_of(window, 14 + 2 * selector);
      expect_result($sformatf("error selector %0d", selector), error_tables, start, window, data,
                    STATUS_TABLE, 3);
    end
    for (int i = 0; i < 4; i++) begin
      int exit_state;
      exit_state = i == 0 ? -1 : i == 1 ? 3 : i == 2 ? 8 : 16;
      window = maker.loop_packet(exit_state);
      data = ethernet_slots(window);
      data[16*46 +: 16] = field_of(window, 14);
      data[16*47 +: 16] = field_of(window, 16 + 3 * ((exit_state < 0 ? 16 : exit_state) - 3));
      expect_result($sformatf("loop left at state %0d", exit_state), error_tables, start, window,
                    data, exit_state < 0 ? STATUS_LIMIT : STATUS_OK, exit_state < 0 ? 16 : exit_state);
    end

    // TCP data offset byte beyond the window while its fields are not
    window = maker.stacked(1, 0, 9, 8'd6);
    data = ethernet_slots(window);
    data[16*4 +: 16] = field_of(window, 14);
    data[16*40 +: 16] = field_of(window, 16);
    data = ipv4_slots(data, window, 18);
    data = tcp_slots(data, window, 54);
    for (int s = 32; s <= 35; s++)
      data[16*s +: 16] = '0;
    expect_result("tcp length byte beyond", tables, start, window, data, STATUS_WINDOW, 4);
    window = maker.stacked(0, 0, 5, 8'd6);
    data = tcp_slots(ipv4_slots(ethernet_slots(window), window, 14), window, 34);
    data[16*43 +: 16] = field_of(window, 34 + 4 * window[8*46+4 +: 4]);
    expect_result("payload after tcp", error_tables, start, window, data, STATUS_OK, 4);

    // WORKLOAD GRAPH: a window and its inverse take the same path
    window = maker.workload();
    for (int polarity = 0; polarity < 2; polarity++) begin
      header_window_t used;
      used = polarity ? ~window : window;
      data = '0;
      data[16*0 +: 16] = field_of(used, 0);
      data[16*1 +: 16] = field_of(used, 2);
      data[16*2 +: 16] = field_of(used, 6);
      data[16*3 +: 16] = field_of(used, 12);
      for (int i = 0; i < 8; i++)
        for (int c = 0; c < EXTRACTIONS_PER_STATE; c++)
          data[16*(4+8*c+i) +: 16] = field_of(used, 14 + 4*i + c);
      data[16*36 +: 16] = field_of(used, 46);
      data[16*37 +: 16] = field_of(used, 48);
      data[16*38 +: 16] = field_of(used, 58);
      data[16*39 +: 16] = field_of(used, 60);
      // the fifth commands: Ethernet to slot 44, labels to 36 on (IPv4 takes 36 to 39 later)
      if (EXTRACTIONS_PER_STATE > 4) begin
        data[16*44 +: 16] = field_of(used, 8);
        data[16*47 +: 16] = field_of(used, 62);
      end
      expect_result($sformatf("workload polarity %0d", polarity), workload_tables, start, used,
                    data, STATUS_OK, 10);
    end

    // LIVE UPDATE: old, new, and mixes along the packet but never half an entry
    begin
      prs_tables live;
      prs_version version;
      live = new();
      builder.with_errors = 0;
      for (int i = 0; i < BANK_COUNT*ENTRY_COUNT; i++)
        if (standard.defined[i])
          void'(live.write(i / ENTRY_COUNT, i % ENTRY_COUNT, standard.transition[i], standard.action[i], 10));
      for (int i = 0; i < BANK_COUNT*ENTRY_COUNT; i++) begin
        version = live.latest(i / ENTRY_COUNT, i % ENTRY_COUNT);
        version.visible = 20;
      end
      window = maker.stacked(0, 0, 5, 8'd6);
      version = live.write(builder.ipv4_bank, builder.ipv4_address, builder.ipv4(1).transition(),
                           builder.ipv4(1).action(), 100);
      parser.parse(live, start, window, 50, 90);
      check(parser.results.size() == 1,
            $sformatf("live update: %0d outcomes before the write", parser.results.size()));
      parser.parse(live, start, window, 95, 130);
      check(parser.results.size() == 2,
            $sformatf("live update: %0d outcomes across the write", parser.results.size()));
      version.visible = 110;
      parser.parse(live, start, window, 120, 140);
      check(parser.results.size() == 1 && parser.results[0].data[16*29 +: 16] === field_of(window, 14),
            "live update: the new entry is not the only outcome after its reply");
    end

    // CONFIGURATION REPLIES
    begin
      prs_config_model configuration;
      prs_reply reply;
      int p;
      configuration = new();
      p = 3;
      configuration.word(request_header(OPCODE_TABLE_WRITE, p, 8'h11, 1, 8'h42), 1, 0, 1);
      configuration.word(64'h0123_4567_89ab_cdef, 0, 0, 2);
      configuration.word(64'hfedc_ba98_7654_3210, 0, 0, 3);
      configuration.word(64'h0000_0000_0000_0abc, 0, 1, 4);
      configuration.word(request_header(OPCODE_TABLE_READ, p, 8'h12, 1, 8'h42), 1, 1, 5);
      configuration.word(request_header(4'd9, 7, 8'h13), 1, 1, 6);
      configuration.word(request_header(OPCODE_REGISTER_READ, 9, 8'h14), 1, 1, 7);
      configuration.word(request_header(OPCODE_REGISTER_READ, p, 8'h15), 1, 0, 8);
      configuration.word(request_header(OPCODE_REGISTER_READ, p, 8'h16, 0, 8'h01), 1, 1, 9);
      configuration.word(64'h5, 0, 1, 10);
      configuration.word(request_header(OPCODE_REGISTER_WRITE, p, 8'h17, 0, 8'h03), 1, 0, 11);
      configuration.word(64'h1, 0, 1, 12);
      configuration.word(request_header(OPCODE_BIST_START, p, 8'h18), 1, 1, 13);
      configuration.word(request_header(OPCODE_REGISTER_READ, p, 8'h19, 0, 8'h00), 1, 1, 14);
      configuration.word(request_header(OPCODE_REGISTER_WRITE, p, 8'h1a, 0, 8'h07), 1, 0, 15);
      configuration.word(64'h1, 0, 1, 16);
      check(configuration.replies.size() == 10 && configuration.dropped == 1,
            $sformatf("configuration: %0d replies and %0d dropped words", configuration.replies.size(),
                      configuration.dropped));
      if (configuration.replies.size() == 10) begin
        automatic logic [63:0] expected [10] = '{
          64'h1311_0000_0000_0000, 64'h2312_0000_0000_0000, 64'h9713_1000_0000_0000,
          64'h4914_2000_0000_0000, 64'h4315_3000_0000_0000, 64'h4316_0000_0000_0000,
          64'h3317_5000_0000_0000, 64'h5318_0000_0000_0000, 64'h4319_0000_0000_0000,
          64'h331a_4000_0000_0000};
        automatic int lengths [10] = '{1, 4, 1, 1, 1, 2, 1, 1, 2, 1};
        for (int i = 0; i < 10; i++) begin
          reply = configuration.replies[i];
          check(reply.words[0] === expected[i] && reply.words.size() == lengths[i],
                $sformatf("configuration reply %0d: %h with %0d words", i, reply.words[0],
                          reply.words.size()));
        end
        reply = configuration.replies[1];
        check(reply.words[1] === 64'h0123_4567_89ab_cdef && reply.words[2] === 64'hfedc_ba98_7654_3210 &&
              reply.words[3] === 64'h0abc,
              $sformatf("configuration: table read returns %h %h %h", reply.words[1], reply.words[2],
                        reply.words[3]));
        check(configuration.replies[5].words[1] === 64'h0 && configuration.replies[8].words[1] === 64'h0,
              "configuration: START after reset and CONTROL after BIST start read as zero");
      end
    end

    $display("%0d passed, %0d failed", checks - failed, failed);
    $finish;
  end

endmodule
