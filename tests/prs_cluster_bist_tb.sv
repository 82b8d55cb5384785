`timescale 1ns/1ps
module prs_cluster_bist_tb;
  import prs_pkg::*;
  import sram_fault_pkg::*;

  localparam real BUS_PERIOD = 0.952;
  localparam int SRAMS = 2 * BANKS;
  localparam int POLL_CYCLES = 400;
  localparam int MARCH_LIMIT = 20000;
  localparam logic [7:0] ZERO_CHECKS [3] = '{8'h00, 8'h6b, 8'hff};

  // CLOCKS AND RESETS
  real core_period = 1.0;
  logic core_clk = 0;
  logic bus_clk = 0;
  logic core_rst_n = 0;
  logic bus_rst_n = 0;

  // PORTS
  logic [PARTITIONS-1:0] hdr_ready;
  logic [VECTOR_BITS-1:0] vec_data;
  logic [2:0] vec_port;
  logic [3:0] vec_status;
  logic vec_valid;
  logic [63:0] cfg_in_data = '0;
  logic cfg_in_first = 0;
  logic cfg_in_last = 0;
  logic cfg_in_valid = 0;
  logic cfg_in_ready;
  logic [63:0] cfg_out_data;
  logic cfg_out_first;
  logic cfg_out_last;
  logic cfg_out_valid;
  logic [PASS_BITS-1:0] pass_out;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_out;

  prs_cluster dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .bus_clk       (bus_clk),
    .bus_rst_n     (bus_rst_n),
    .hdr0_data     ('0),
    .hdr0_valid    (1'b0),
    .hdr0_ready    (hdr_ready[0]),
    .hdr1_data     ('0),
    .hdr1_valid    (1'b0),
    .hdr1_ready    (hdr_ready[1]),
    .hdr2_data     ('0),
    .hdr2_valid    (1'b0),
    .hdr2_ready    (hdr_ready[2]),
    .hdr3_data     ('0),
    .hdr3_valid    (1'b0),
    .hdr3_ready    (hdr_ready[3]),
    .hdr4_data     ('0),
    .hdr4_valid    (1'b0),
    .hdr4_ready    (hdr_ready[4]),
    .hdr5_data     ('0),
    .hdr5_valid    (1'b0),
    .hdr5_ready    (hdr_ready[5]),
    .vec_data      (vec_data),
    .vec_port      (vec_port),
    .vec_status    (vec_status),
    .vec_valid     (vec_valid),
    .vec_ready     (1'b1),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_first  (cfg_in_first),
    .cfg_in_last   (cfg_in_last),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_first (cfg_out_first),
    .cfg_out_last  (cfg_out_last),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (1'b1),
    .pass_in       ('0),
    .pass_out      (pass_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // BENCH STATE
  string case_name = "healthy";
  longint cycle = 0;
  int errors = 0;
  logic [7:0] next_tag = 8'h40;
  bit expect_fail [PARTITIONS];
  int expect_sram [PARTITIONS];
  int expect_address [PARTITIONS];

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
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

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n && vec_valid !== 1'b0)
      fail($sformatf("vec_valid is %b with no window offered", vec_valid));
    if (core_rst_n && hdr_ready !== '0)
      fail($sformatf("hdr_ready is %b while no partition is enabled", hdr_ready));
  end

  // EXPECTED MARCH RESULT
  // The march of the specification, run on a model of the four SRAMs of one partition
  // with the faults that the SRAM models take from the same plusargs. Every word holds
  // all zeros or all ones, so one bit stands for each word.
  function automatic string sram_path(int partition, int sram);
    string kind = "transition";
    if (sram % 2 == 1)
      kind = "action";
    return $sformatf("dut.u_partition%0d.g_bank[%0d].u_%s.u_macro", partition, sram / 2, kind);
  endfunction

  function automatic bit read_differs(fault_t fault, bit stored [256], int address, int previous,
                                      bit expected);
    case (fault.kind)
      STUCK_0: return address == fault.address ? expected != 1'b0 : stored[address] != expected;
      STUCK_1: return address == fault.address ? expected != 1'b1 : stored[address] != expected;
      DECODER:
        if (address == fault.address && previous == (address ^ (1 << fault.bit_index)))
          return stored[previous] != expected;
      default: ;
    endcase
    return stored[address] != expected;
  endfunction

  function automatic void expected_march(int partition);
    fault_t faults [SRAMS];
    bit stored [SRAMS][256];
    int previous = -1;
    bit found = 0;

    for (int m = 0; m < SRAMS; m++)
      faults[m] = find(sram_path(partition, m));
    expect_fail[partition] = 0;
    expect_sram[partition] = 0;
    expect_address[partition] = 0;

    for (int element = 1; element <= 7 && !found; element++) begin
      int passes = element == 7 ? TABLE_ADDRESS_BITS : 1;
      for (int j = 0; j < passes && !found; j++)
        for (int i = 0; i < 256 && !found; i++) begin
          int a = (element == 4 || element == 5) ? 255 - i : i;
          // accesses of one address: read (or none), then write (or none), as value pairs
          int operations [3];
          bit values [3];
          int addresses [3];
          int count = 0;
          case (element)
            1: begin operations[0] = 1; values[0] = 0; count = 1; end
            2: begin operations = '{0, 1, 0}; values = '{0, 1, 0}; count = 2; end
            3: begin operations = '{0, 1, 0}; values = '{1, 0, 0}; count = 2; end
            4: begin operations = '{0, 1, 0}; values = '{0, 1, 0}; count = 2; end
            5: begin operations = '{0, 1, 0}; values = '{1, 0, 0}; count = 2; end
            6: begin operations[0] = 0; values[0] = 0; count = 1; end
            default: begin operations = '{1, 0, 1}; values = '{1, 0, 0}; count = 3; end
          endcase
          addresses = '{a, a, a};
          if (element == 7)
            addresses[1] = a ^ (1 << j);
          for (int k = 0; k < count && !found; k++) begin
            int at = addresses[k];
            if (operations[k] == 1) begin
              for (int m = 0; m < SRAMS; m++)
                stored[m][at] = values[k];
            end else begin
              for (int m = SRAMS - 1; m >= 0; m--)
                if (read_differs(faults[m], stored[m], at, previous, values[k])) begin
                  found = 1;
                  expect_sram[partition] = m;
                end
              if (found) begin
                expect_fail[partition] = 1;
                expect_address[partition] = at;
              end
            end
            previous = at;
          end
        end
    end
  endfunction

  // CONFIGURATION
  // Ports are driven and sampled at falling edges, where every output of the cluster
  // holds the value that the next rising edge sees.
  task automatic send_word(logic [63:0] data, bit first, bit last);
    @(negedge core_clk);
    cfg_in_data = data;
    cfg_in_first = first;
    cfg_in_last = last;
    cfg_in_valid = 1;
    while (cfg_in_ready !== 1'b1)
      @(negedge core_clk);
    @(negedge core_clk);
    cfg_in_valid = 0;
  endtask

  task automatic receive_reply(logic [3:0] opcode, int partition, logic [7:0] tag,
                               output logic [3:0] status, output logic [63:0] words [$]);
    int waited = 0;
    words = {};
    forever begin
      @(negedge core_clk);
      if (cfg_out_valid === 1'b1) begin
        if ((words.size() == 0) !== (cfg_out_first === 1'b1))
          fail($sformatf("cfg_out_first is %b on reply word %0d", cfg_out_first, words.size()));
        words.push_back(cfg_out_data);
        if (cfg_out_last === 1'b1)
          break;
      end
      if (++waited > 2000) begin
        fail($sformatf("no reply to opcode %0d for partition %0d", opcode, partition));
        status = 4'hf;
        return;
      end
    end
    status = words[0][47:44];
    if (words[0] !== {opcode, 4'(partition), tag, status, 44'd0})
      fail($sformatf("reply header %h to opcode %0d, tag %h, partition %0d", words[0], opcode, tag,
                     partition));
    void'(words.pop_front());
  endtask

  task automatic request(logic [3:0] opcode, int partition, logic [7:0] address,
                         output logic [63:0] words [$], input bit bank = 0);
    logic [63:0] header = '0;
    logic [3:0] status;
    logic [7:0] tag = next_tag++;
    int wanted = opcode == OPCODE_TABLE_READ ? 3 : opcode == OPCODE_REGISTER_READ ? 1 : 0;
    header[63:60] = opcode;
    header[59:56] = 4'(partition);
    header[55:48] = tag;
    header[8] = bank;
    header[7:0] = address;
    send_word(header, 1, 1);
    receive_reply(opcode, partition, tag, status, words);
    if (status !== REPLY_OK || words.size() != wanted)
      fail($sformatf("opcode %0d for partition %0d: status %0d with %0d data words", opcode, partition,
                     status, words.size()));
  endtask

  task automatic read_register(int partition, logic [7:0] address, output logic [63:0] value);
    logic [63:0] words [$];
    request(OPCODE_REGISTER_READ, partition, address, words);
    value = words.size() > 0 ? words[0] : 'x;
  endtask

  // BIST
  function automatic string describe(logic [63:0] value);
    return $sformatf("done %b fail %b busy %b SRAM %0d address %0d", value[0], value[1], value[2],
                     value[9:8], value[23:16]);
  endfunction

  // Right after the start the march is in its first element, which only writes, so the
  // register shows busy alone.
  task automatic start_all();
    logic [63:0] words [$];
    logic [63:0] value;
    for (int p = 0; p < PARTITIONS; p++)
      request(OPCODE_BIST_START, p, 8'h00, words);
    for (int p = 0; p < PARTITIONS; p++) begin
      read_register(p, REGISTER_BIST, value);
      if (value !== 64'h4)
        fail($sformatf("partition %0d: BIST register right after the start: %s", p, describe(value)));
    end
  endtask

  task automatic wait_all();
    logic [63:0] value;
    logic [63:0] seen_fail [PARTITIONS];   // the register when fail was first read
    bit running [PARTITIONS];
    bit any;
    longint started = cycle;
    for (int p = 0; p < PARTITIONS; p++) begin
      running[p] = 1;
      seen_fail[p] = '0;
    end
    do begin
      repeat (POLL_CYCLES) @(posedge core_clk);
      any = 0;
      for (int p = 0; p < PARTITIONS; p++)
        if (running[p]) begin
          read_register(p, REGISTER_BIST, value);
          if ({value[63:24], value[15:10], value[7:3]} !== '0)
            fail($sformatf("partition %0d: reserved bits in BIST register %h", p, value));
          if (value[2] === value[0])
            fail($sformatf("partition %0d: BIST register %s", p, describe(value)));
          if (value[1] === 1'b0 && value[23:8] !== '0)
            fail($sformatf("partition %0d: failure recorded without fail: %s", p, describe(value)));
          if (seen_fail[p][1] && {value[23:16], value[9:8], value[1]} !==
                                 {seen_fail[p][23:16], seen_fail[p][9:8], 1'b1})
            fail($sformatf("partition %0d: recorded failure changed to %s", p, describe(value)));
          if (value[1] === 1'b1 && value[2] === 1'b1)
            seen_fail[p] = value;
          if (value[0] === 1'b1) begin
            running[p] = 0;
            check_result(p, value);
          end
          any |= running[p];
        end
    end while (any && cycle - started < MARCH_LIMIT);
    for (int p = 0; p < PARTITIONS; p++)
      if (running[p])
        fail($sformatf("partition %0d: BIST not done %0d cycles after its start", p, cycle - started));
  endtask

  function automatic void check_result(int p, logic [63:0] value);
    logic [63:0] expected = {40'd0, 8'(expect_address[p]), 6'd0, 2'(expect_sram[p]), 6'd0,
                             expect_fail[p], 1'b1};
    $display("partition %0d: %s", p, describe(value));
    if (value !== expected)
      fail($sformatf("partition %0d: BIST register %s, expected %s", p, describe(value),
                     describe(expected)));
  endfunction

  // Registers after the march, and zeros in a partition whose SRAMs passed
  task automatic check_after();
    logic [63:0] value;
    logic [63:0] words [$];
    for (int p = 0; p < PARTITIONS; p++) begin
      read_register(p, REGISTER_CONTROL, value);
      if (value !== 64'h0)
        fail($sformatf("partition %0d: CONTROL %h after the march", p, value));
      read_register(p, REGISTER_START, value);
      if (value !== 64'h0)
        fail($sformatf("partition %0d: START %h after the march", p, value));
      read_register(p, REGISTER_IDLE, value);
      if (value !== 64'h1)
        fail($sformatf("partition %0d: IDLE %h after the march", p, value));
      if (!expect_fail[p])
        for (int bank = 0; bank < BANKS; bank++)
          foreach (ZERO_CHECKS[i]) begin
            request(OPCODE_TABLE_READ, p, ZERO_CHECKS[i], words, bank[0]);
            if (words.size() == 3 && {words[2], words[1], words[0]} !== '0)
              fail($sformatf("partition %0d: bank %0d entry %0d is not zero after the march", p, bank,
                             ZERO_CHECKS[i]));
          end
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("case=%s", case_name));
    $display("case %s, core clock %0.3f ns", case_name, core_period);
    for (int p = 0; p < PARTITIONS; p++) begin
      expected_march(p);
      if (expect_fail[p])
        $display("partition %0d: fail expected at SRAM %0d address %0d", p, expect_sram[p],
                 expect_address[p]);
    end

    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    bus_rst_n = 1;
    repeat (4) @(posedge core_clk);

    // the second march must clear what the first one recorded
    for (int round = 0; round < 2; round++) begin
      start_all();
      wait_all();
      check_after();
    end

    if (errors == 0)
      $display("prs_cluster_bist_tb: PASS %s: two marches in %0d cycles", case_name, cycle);
    else
      $display("prs_cluster_bist_tb: FAIL %s: %0d errors", case_name, errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(80000.0);
    $display("prs_cluster_bist_tb: FAIL %s: still running at cycle %0d", case_name, cycle);
    $finish;
  end

endmodule
