`timescale 1ns/1ps

module prs_bist_tb;

  import prs_pkg::WINDOW_BITS, prs_pkg::BEAT_BITS, prs_pkg::PARTITION_SCAN_CHAINS;

  // OPCODES, REGISTERS AND STATUS
  localparam logic [3:0] TABLE_READ = 4'd2;
  localparam logic [3:0] REGISTER_READ = 4'd4;
  localparam logic [3:0] BIST_START = 4'd5;
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] BIST = 8'h02;
  localparam logic [3:0] OK = 4'd0;

  localparam int TIMEOUT_CYCLES = 40000;
  localparam int POLL_CYCLES = 100;

  localparam logic [7:0] TAG = 8'hB5;
  localparam logic [7:0] ZERO_CHECKS [3] = '{8'h00, 8'h5A, 8'hFF};

  logic                             core_clk = 1'b0;
  logic                             core_rst_n = 1'b0;
  logic [WINDOW_BITS-1:0]           hdr_data = '0;
  logic                             hdr_valid = 1'b0;
  logic                             hdr_ready;
  logic [BEAT_BITS-1:0]             vec_data;
  logic                             vec_beat;
  logic [3:0]                       vec_status;
  logic                             vec_valid;
  logic                             vec_ready = 1'b1;
  logic [63:0]                      cfg_req_data = '0;
  logic                             cfg_req_last = 1'b0;
  logic                             cfg_req_valid = 1'b0;
  logic                             cfg_req_ready;
  logic [63:0]                      cfg_rsp_data;
  logic                             cfg_rsp_last;
  logic                             cfg_rsp_valid;
  logic [PARTITION_SCAN_CHAINS-1:0] scan_out;

  string                            case_name = "healthy";
  bit                               expect_fail = 1'b0;
  int                               expect_sram = 0;
  int                               expect_address = 0;
  int                               errors = 0;
  int                               cycle = 0;

  always #0.5 core_clk = ~core_clk;

  always @(posedge core_clk) cycle++;

  prs_partition dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hdr_data      (hdr_data),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .vec_data      (vec_data),
    .vec_beat      (vec_beat),
    .vec_status    (vec_status),
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready),
    .cfg_req_data  (cfg_req_data),
    .cfg_req_last  (cfg_req_last),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_ready (cfg_req_ready),
    .cfg_rsp_data  (cfg_rsp_data),
    .cfg_rsp_last  (cfg_rsp_last),
    .cfg_rsp_valid (cfg_rsp_valid),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  task automatic fail(string message);
    $error("%s: %s", case_name, message);
    errors++;
  endtask

  // COMMANDS
  // Everything happens at falling edges. Ready and the response words change
  // only at rising edges, so what is seen at a falling edge holds at the
  // next rising edge.
  task automatic command(input logic [3:0] opcode, input logic bank, input logic [7:0] address,
                         output logic [3:0] status, output logic [63:0] data [$]);
    logic [63:0] header;
    int          waited = 0;

    header = '0;
    header[63:60] = opcode;
    header[55:48] = TAG;
    header[8] = bank;
    header[7:0] = address;

    @(negedge core_clk);
    while (cfg_req_ready !== 1'b1) begin
      if (++waited > 1000) $fatal(1, "%s: cfg_req_ready stays low", case_name);
      @(negedge core_clk);
    end
    cfg_req_data = header;
    cfg_req_last = 1'b1;
    cfg_req_valid = 1'b1;
    @(negedge core_clk);
    cfg_req_valid = 1'b0;
    cfg_req_last = 1'b0;
    cfg_req_data = '0;

    data = {};
    waited = 0;
    forever begin
      if (cfg_rsp_valid === 1'b1) begin
        data.push_back(cfg_rsp_data);
        if (cfg_rsp_last === 1'b1) break;
      end else if (cfg_rsp_valid !== 1'b0) begin
        $fatal(1, "%s: cfg_rsp_valid is %b", case_name, cfg_rsp_valid);
      end
      if (++waited > 1000) $fatal(1, "%s: no complete response to opcode %0d", case_name, opcode);
      @(negedge core_clk);
    end

    status = data[0][47:44];
    if ({data[0][63:48], data[0][43:0]} !== '0) begin
      fail($sformatf("response status word %h has bits set beside the status", data[0]));
    end
    void'(data.pop_front());
  endtask

  task automatic read_register(input logic [7:0] address, output logic [63:0] value);
    logic [3:0]  status;
    logic [63:0] data [$];
    command(REGISTER_READ, 1'b0, address, status, data);
    if ((status !== OK) || (data.size() != 1)) begin
      $fatal(1, "%s: register read %h: status %0d with %0d data words", case_name, address, status, data.size());
    end
    value = data[0];
  endtask

  // SEQUENCE
  initial begin
    logic [3:0]  status;
    logic [63:0] data [$];
    logic [63:0] bist;
    logic [63:0] control;
    int          start_cycle;
    int          march_cycles;
    bit          seen_busy;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("expect_fail=%d", expect_fail));
    void'($value$plusargs("expect_sram=%d", expect_sram));
    void'($value$plusargs("expect_address=%d", expect_address));

    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    read_register(BIST, bist);
    if (bist[2:0] !== 3'b000) fail($sformatf("BIST register %h after reset", bist));

    command(BIST_START, 1'b0, 8'h00, status, data);
    if ((status !== OK) || (data.size() != 0)) begin
      fail($sformatf("BIST start: status %0d with %0d data words", status, data.size()));
    end
    start_cycle = cycle;
    seen_busy = 1'b0;

    // Poll until done, seeing busy at least once on the way.
    forever begin
      read_register(BIST, bist);
      if (bist[2] === 1'b1) seen_busy = 1'b1;
      if ((bist[0] === 1'b1) && (bist[2] === 1'b0)) break;
      if (cycle - start_cycle > TIMEOUT_CYCLES) $fatal(1, "%s: BIST not done, register %h", case_name, bist);
      repeat (POLL_CYCLES) @(negedge core_clk);
    end
    march_cycles = cycle - start_cycle;

    if (!seen_busy) fail("busy never read as 1 during the march");
    if ({bist[63:24], bist[15:10], bist[7:3]} !== '0) fail($sformatf("reserved bits set in BIST register %h", bist));

    if (!expect_fail) begin
      if (bist[1] !== 1'b0) begin
        fail($sformatf("fail set, SRAM %0d address %h, where a pass is expected", bist[9:8], bist[23:16]));
      end
    end else if (bist[1] !== 1'b1) begin
      fail("fail not set");
    end else if ((bist[9:8] !== 2'(expect_sram)) || (bist[23:16] !== 8'(expect_address))) begin
      fail($sformatf("reported SRAM %0d address %h, expected SRAM %0d address %h",
                     bist[9:8], bist[23:16], expect_sram, 8'(expect_address)));
    end

    // The march leaves the tables at zero and the partition disabled.
    read_register(CONTROL, control);
    if (control[0] !== 1'b0) fail("enable set after the march");
    if (!expect_fail) begin
      for (int bank = 0; bank < 2; bank++) begin
        foreach (ZERO_CHECKS[i]) begin
          command(TABLE_READ, 1'(bank), ZERO_CHECKS[i], status, data);
          if ((status !== OK) || (data.size() != 3)) begin
            fail($sformatf("table read of bank %0d: status %0d with %0d data words", bank, status, data.size()));
          end else if ({data[0], data[1], data[2]} !== '0) begin
            fail($sformatf("bank %0d entry %h reads %h %h %h after the march",
                           bank, ZERO_CHECKS[i], data[2], data[1], data[0]));
          end
        end
      end
    end

    if (errors == 0) begin
      $display("prs_bist_tb: PASS %s: done within %0d cycles, register %h", case_name, march_cycles, bist);
    end else begin
      $display("prs_bist_tb: FAIL %s: %0d errors, register %h", case_name, errors, bist);
    end
    $finish;
  end

endmodule
