`timescale 1ns/1ps

module prs_reset_tb;

  import prs_pkg::WINDOW_BITS, prs_pkg::PARTITIONS, prs_pkg::VECTOR_BITS, prs_pkg::PASS_BITS,
         prs_pkg::CLUSTER_SCAN_CHAINS;

  // OPCODES AND REGISTERS
  localparam logic [3:0] REGISTER_WRITE = 4'd3;
  localparam logic [3:0] REGISTER_READ = 4'd4;
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] START = 8'h01;

  localparam real CORE_PERIOD = 1.0;
  localparam real BUS_PERIOD = 0.952;
  localparam logic [7:0] TAG = 8'h3C;

  // Clocks and resets start low through their declarations, so the design
  // sees no rising clock edge before the clocks are started.
  logic                           core_clk = 1'b0;
  logic                           bus_clk = 1'b0;
  logic                           core_rst_n = 1'b0;
  logic                           bus_rst_n = 1'b0;
  logic                           clocks_on = 1'b0;

  logic [WINDOW_BITS-1:0]         hdr_data [PARTITIONS] = '{default: '0};
  logic [PARTITIONS-1:0]          hdr_valid = '0;
  logic [PARTITIONS-1:0]          hdr_ready;
  logic [VECTOR_BITS-1:0]         vec_data;
  logic [2:0]                     vec_port;
  logic [3:0]                     vec_status;
  logic                           vec_valid;
  logic                           vec_ready = 1'b1;
  logic [63:0]                    cfg_in_data = '0;
  logic                           cfg_in_first = 1'b0;
  logic                           cfg_in_last = 1'b0;
  logic                           cfg_in_valid = 1'b0;
  logic                           cfg_in_ready;
  logic [63:0]                    cfg_out_data;
  logic                           cfg_out_first;
  logic                           cfg_out_last;
  logic                           cfg_out_valid;
  logic                           cfg_out_ready = 1'b1;
  logic [PASS_BITS-1:0]           pass_in = '0;
  logic [PASS_BITS-1:0]           pass_out;
  logic [CLUSTER_SCAN_CHAINS-1:0] scan_out;

  string                          phase = "clocks stopped";
  bit                             check_known = 1'b0;
  int                             errors = 0;
  int                             unknown_cycles = 0;

  // A stopped clock finishes its high phase and stays low.
  always #(CORE_PERIOD / 2) if (clocks_on || core_clk) core_clk = ~core_clk;
  always #(BUS_PERIOD / 2) if (clocks_on || bus_clk) bus_clk = ~bus_clk;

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // CHECKS
  // The four gated outputs must be 0 while the core reset is held, and every
  // control output must be 0 or 1 after it.
  task automatic expect_closed(string when);
    if ((hdr_ready !== '0) || (cfg_in_ready !== 1'b0) || (vec_valid !== 1'b0) || (cfg_out_valid !== 1'b0)) begin
      $error("%s, %s: hdr_ready %b, cfg_in_ready %b, vec_valid %b, cfg_out_valid %b, expected all 0",
             phase, when, hdr_ready, cfg_in_ready, vec_valid, cfg_out_valid);
      errors++;
    end
  endtask

  function automatic bit control_unknown();
    return $isunknown({hdr_ready, cfg_in_ready, vec_valid, vec_port, vec_status,
                       cfg_out_valid, cfg_out_first, cfg_out_last});
  endfunction

  // Only the first few cycles with an unknown output are printed.
  always @(negedge core_clk) begin
    if (check_known && control_unknown()) begin
      unknown_cycles++;
      errors++;
      if (unknown_cycles <= 5) begin
        $error("%s: control output unknown: hdr_ready %b, cfg_in_ready %b, vec_valid %b, vec_port %b, vec_status %b, cfg_out_valid %b, cfg_out_first %b, cfg_out_last %b",
               phase, hdr_ready, cfg_in_ready, vec_valid, vec_port, vec_status, cfg_out_valid, cfg_out_first, cfg_out_last);
      end
    end
  end

  // CONFIGURATION PACKETS
  // Words are offered after a falling edge and ready is read there, because
  // ready changes only at rising edges.
  task automatic send_word(logic [63:0] word, logic first, logic last);
    int waited = 0;
    @(negedge core_clk);
    while (cfg_in_ready !== 1'b1) begin
      if (++waited > 100) $fatal(1, "%s: cfg_in_ready stays low", phase);
      @(negedge core_clk);
    end
    cfg_in_data = word;
    cfg_in_first = first;
    cfg_in_last = last;
    cfg_in_valid = 1'b1;
    @(negedge core_clk);
    cfg_in_valid = 1'b0;
    cfg_in_first = 1'b0;
    cfg_in_last = 1'b0;
    cfg_in_data = '0;
  endtask

  function automatic logic [63:0] header(logic [3:0] opcode, logic [7:0] address);
    header = '0;
    header[63:60] = opcode;
    header[59:56] = 4'd0;
    header[55:48] = TAG;
    header[7:0] = address;
  endfunction

  task automatic receive_reply(output logic [63:0] words [$]);
    int waited = 0;
    words = {};
    forever begin
      @(negedge core_clk);
      if (cfg_out_valid === 1'b1) begin
        if ((cfg_out_first === 1'b1) != (words.size() == 0)) begin
          $error("%s: cfg_out_first %b on reply word %0d", phase, cfg_out_first, words.size());
          errors++;
        end
        words.push_back(cfg_out_data);
        if (cfg_out_last === 1'b1) break;
      end
      if (++waited > 200) $fatal(1, "%s: no complete reply", phase);
    end
  endtask

  task automatic check_reply(logic [63:0] words [$], logic [3:0] opcode, int data_words);
    logic [63:0] expected = header(opcode, 8'h00) & 64'hFFFF_0000_0000_0000;
    if (words.size() != 1 + data_words) begin
      $error("%s: reply of %0d words, expected %0d", phase, words.size(), 1 + data_words);
      errors++;
    end else if (words[0] !== expected) begin
      $error("%s: reply header %h, expected %h", phase, words[0], expected);
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    logic [63:0] reply [$];

    // Both resets low, both clocks stopped
    #0.3 expect_closed("at 0.3 ns");
    #5 expect_closed("at 5.3 ns");
    #20 expect_closed("at 25.3 ns");

    // Clocks run with the resets still held
    phase = "resets held, clocks running";
    clocks_on = 1'b1;
    repeat (6) begin
      @(negedge core_clk);
      expect_closed("at a falling edge");
    end

    // Release between two rising edges. The synchronizer releases on the
    // second rising edge, and cfg_in_ready must be high after the first
    // edge after that.
    #0.2;
    core_rst_n = 1'b1;
    bus_rst_n = 1'b1;
    phase = "idle after reset";
    check_known = 1'b1;
    @(posedge core_clk);
    @(negedge core_clk);
    expect_closed("after the first rising edge after the release");
    @(posedge core_clk);
    @(posedge core_clk);
    @(negedge core_clk);
    if (cfg_in_ready !== 1'b1) begin
      $error("%s: cfg_in_ready %b after the first edge after the release", phase, cfg_in_ready);
      errors++;
    end
    repeat (20) @(negedge core_clk);

    // Register read of CONTROL in partition 0, which resets to 0
    phase = "register read";
    send_word(header(REGISTER_READ, CONTROL), 1'b1, 1'b1);
    receive_reply(reply);
    check_reply(reply, REGISTER_READ, 1);
    if ((reply.size() == 2) && (reply[1] !== 64'h0)) begin
      $error("%s: CONTROL reads %h after reset", phase, reply[1]);
      errors++;
    end
    repeat (10) @(negedge core_clk);

    // Set enable in partition 0, so that hdr0_ready rises, then hold a reply
    // and drop the core reset with the clock stopped.
    phase = "enable";
    send_word(header(REGISTER_WRITE, CONTROL), 1'b1, 1'b0);
    send_word(64'h1, 1'b0, 1'b1);
    receive_reply(reply);
    check_reply(reply, REGISTER_WRITE, 0);
    repeat (10) @(negedge core_clk);
    if (hdr_ready[0] !== 1'b1) begin
      $error("%s: hdr0_ready %b with enable set", phase, hdr_ready[0]);
      errors++;
    end

    phase = "reply held";
    cfg_out_ready = 1'b0;
    send_word(header(REGISTER_READ, START), 1'b1, 1'b1);
    repeat (10) @(negedge core_clk);
    if ((cfg_out_valid !== 1'b1) || (hdr_ready[0] !== 1'b1)) begin
      $error("%s: cfg_out_valid %b, hdr0_ready %b before the reset, expected 1", phase, cfg_out_valid, hdr_ready[0]);
      errors++;
    end

    phase = "core reset with the clock stopped";
    check_known = 1'b0;
    clocks_on = 1'b0;
    #(CORE_PERIOD * 3);
    core_rst_n = 1'b0;
    #0.001 expect_closed("1 ps after the fall");
    #5 expect_closed("5 ns after the fall");

    if (errors == 0) begin
      $display("prs_reset_tb: PASS");
    end else begin
      $display("prs_reset_tb: FAIL, %0d errors, %0d cycles with an unknown control output", errors, unknown_cycles);
    end
    $finish;
  end

endmodule
