`timescale 1ns/1ps

module prs_scan_tb;

  import prs_pkg::*;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int EXTRA_CYCLES = 16;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;

`ifdef SCAN_CLUSTER
  localparam int CHAINS = CLUSTER_SCAN_CHAINS;

  logic                   bus_clk = 1'b0;
  logic                   bus_rst_n;
  logic [WINDOW_BITS-1:0] hdr0_data, hdr1_data, hdr2_data, hdr3_data, hdr4_data, hdr5_data;
  logic                   hdr0_valid, hdr1_valid, hdr2_valid, hdr3_valid, hdr4_valid, hdr5_valid;
  logic                   hdr0_ready, hdr1_ready, hdr2_ready, hdr3_ready, hdr4_ready, hdr5_ready;
  logic [VECTOR_BITS-1:0] vec_data;
  logic [2:0]             vec_port;
  logic [3:0]             vec_status;
  logic                   vec_valid;
  logic                   vec_ready;
  logic [63:0]            cfg_in_data;
  logic                   cfg_in_first;
  logic                   cfg_in_last;
  logic                   cfg_in_valid;
  logic                   cfg_in_ready;
  logic [63:0]            cfg_out_data;
  logic                   cfg_out_first;
  logic                   cfg_out_last;
  logic                   cfg_out_valid;
  logic                   cfg_out_ready;
  logic [PASS_BITS-1:0]   pass_in;
  logic [PASS_BITS-1:0]   pass_out;
  logic [CHAINS-1:0]      scan_in;
  logic [CHAINS-1:0]      scan_out;

  localparam int FUNCTIONAL_BITS = 6 * (WINDOW_BITS + 1) + 1 + 64 + 3 + 1 + PASS_BITS + 2;
  logic [FUNCTIONAL_BITS-1:0] functional;
  assign {hdr0_data, hdr0_valid, hdr1_data, hdr1_valid, hdr2_data, hdr2_valid,
          hdr3_data, hdr3_valid, hdr4_data, hdr4_valid, hdr5_data, hdr5_valid,
          vec_ready, cfg_in_data, cfg_in_first, cfg_in_last, cfg_in_valid, cfg_out_ready,
          pass_in, core_rst_n, bus_rst_n} = functional;

  // Both clocks shift at the same period, and every chain stays in one domain.
  always @(core_clk) bus_clk = core_clk;

  prs_cluster dut (.*);
`else
  localparam int CHAINS = PARTITION_SCAN_CHAINS;

  logic [WINDOW_BITS-1:0] hdr_data;
  logic                   hdr_valid;
  logic                   hdr_ready;
  logic [BEAT_BITS-1:0]   vec_data;
  logic                   vec_beat;
  logic [3:0]             vec_status;
  logic                   vec_valid;
  logic                   vec_ready;
  logic [63:0]            cfg_req_data;
  logic                   cfg_req_last;
  logic                   cfg_req_valid;
  logic                   cfg_req_ready;
  logic [63:0]            cfg_rsp_data;
  logic                   cfg_rsp_last;
  logic                   cfg_rsp_valid;
  logic [CHAINS-1:0]      scan_in;
  logic [CHAINS-1:0]      scan_out;

  localparam int FUNCTIONAL_BITS = WINDOW_BITS + 1 + 1 + 64 + 2 + 1;
  logic [FUNCTIONAL_BITS-1:0] functional;
  assign {hdr_data, hdr_valid, vec_ready, cfg_req_data, cfg_req_last, cfg_req_valid,
          core_rst_n} = functional;

  prs_partition dut (.*);
`endif

  always #(SHIFT_PERIOD_NS / 2) core_clk = ~core_clk;

  // CHAIN TABLE
  int    input_port [CHAINS];
  int    output_port [CHAINS];
  int    length [CHAINS];
  bit    inverting [CHAINS];
  bit    listed [CHAINS];
  bit    input_taken [CHAINS];
  bit    output_taken [CHAINS];
  int    table_errors = 0;

  task automatic table_error(string message);
    $display("prs_scan_tb: FAIL chain table: %s", message);
    table_errors++;
  endtask

  task automatic read_chain_table(string path);
    int    file;
    string line;
    int    line_number = 1;

    file = $fopen(path, "r");
    if (file == 0) begin
      table_error($sformatf("cannot open %s", path));
      return;
    end
    void'($fgets(line, file));
    while ($fgets(line, file)) begin
      int    chain;
      string in_name;
      string out_name;
      int    chain_length;
      int    chain_inverting;
      int    in_port;
      int    out_port;

      line_number++;
      if (line.len() <= 1) continue;
      if ($sscanf(line, "%d %s %s %d %d", chain, in_name, out_name, chain_length, chain_inverting) != 5 ||
          $sscanf(in_name, "scan_in[%d]", in_port) != 1 ||
          $sscanf(out_name, "scan_out[%d]", out_port) != 1) begin
        table_error($sformatf("line %0d unreadable: %s", line_number, line));
        continue;
      end
      if (chain < 0 || chain >= CHAINS || in_port < 0 || in_port >= CHAINS || out_port < 0 || out_port >= CHAINS) begin
        table_error($sformatf("line %0d names a chain or port beyond the %0d chains", line_number, CHAINS));
        continue;
      end
      if (listed[chain]) table_error($sformatf("chain %0d listed twice", chain));
      if (input_taken[in_port]) table_error($sformatf("scan_in[%0d] starts two chains", in_port));
      if (output_taken[out_port]) table_error($sformatf("scan_out[%0d] ends two chains", out_port));
      input_taken[in_port] = 1'b1;
      output_taken[out_port] = 1'b1;
      if (chain_length < 1) table_error($sformatf("chain %0d has length %0d", chain, chain_length));
      listed[chain] = 1'b1;
      input_port[chain] = in_port;
      output_port[chain] = out_port;
      length[chain] = chain_length;
      inverting[chain] = chain_inverting[0];
    end
    $fclose(file);

    foreach (listed[chain]) begin
      if (!listed[chain]) table_error($sformatf("chain %0d missing", chain));
    end
  endtask

  // SHIFT
  // The pattern is drawn at random for each chain, so that a chain that comes out at another
  // chain's port, or a cycle early or late, disagrees with it. Inputs change at the falling
  // edge, and scan_out is compared there after the rising edge has moved it.
  initial begin
    string chain_file;
    int    cycles;
    int    longest;
    bit    sent [CHAINS][];
    int    compared [CHAINS];
    int    mismatches [CHAINS];
    int    first_mismatch [CHAINS];
    int    failed;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("prs_scan_tb: FAIL no +chains=FILE");
      $fatal(1, "no chain table");
    end
    read_chain_table(chain_file);
    if (table_errors) begin
      $display("prs_scan_tb: FAIL %0d errors in the chain table %s", table_errors, chain_file);
      $fatal(1, "chain table");
    end
    longest = 0;
    foreach (length[chain]) longest = length[chain] > longest ? length[chain] : longest;
    cycles = 2 * longest + EXTRA_CYCLES;
    foreach (sent[chain]) begin
      sent[chain] = new[cycles];
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    $display("prs_scan_tb: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Functional inputs take new random values every cycle, reset included.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (functional[bit_index]) functional[bit_index] = 1'($urandom);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        scan_in[input_port[chain]] = sent[chain][cycle];
      end

      @(posedge core_clk);
      @(negedge core_clk);

      // The bit sent in cycle c leaves a chain of n flops after the edge of cycle c + n - 1.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   source;
        logic expected;
        source = cycle - length[chain] + 1;
        if (source < 0) continue;
        expected = sent[chain][source] ^ inverting[chain];
        compared[chain]++;
        if (scan_out[output_port[chain]] !== expected) begin
          if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          mismatches[chain]++;
        end
      end
    end

    // REPORT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("prs_scan_tb: PASS chain %0d: %0d flops, inverting %0d, %0d bits out of scan_out[%0d]",
                 chain, length[chain], inverting[chain], compared[chain], output_port[chain]);
      end else begin
        $display("prs_scan_tb: FAIL chain %0d: %0d flops, inverting %0d, %0d of %0d bits wrong at scan_out[%0d], first after edge %0d",
                 chain, length[chain], inverting[chain], mismatches[chain], compared[chain], output_port[chain],
                 first_mismatch[chain] + 1);
        failed++;
      end
    end
    if (failed) begin
      $display("prs_scan_tb: FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("prs_scan_tb: PASS %0d of %0d chains", CHAINS, CHAINS);
    end
    $finish;
  end

endmodule
