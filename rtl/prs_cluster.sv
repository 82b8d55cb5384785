// Parser cluster: six partitions, the vector merge, configuration and the passing bus.
module prs_cluster
  import prs_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           bus_clk,
  input  logic                           bus_rst_n,

  // HEADER WINDOWS
  input  logic [WINDOW_BITS-1:0]         hdr0_data,
  input  logic                           hdr0_valid,
  output logic                           hdr0_ready,
  input  logic [WINDOW_BITS-1:0]         hdr1_data,
  input  logic                           hdr1_valid,
  output logic                           hdr1_ready,
  input  logic [WINDOW_BITS-1:0]         hdr2_data,
  input  logic                           hdr2_valid,
  output logic                           hdr2_ready,
  input  logic [WINDOW_BITS-1:0]         hdr3_data,
  input  logic                           hdr3_valid,
  output logic                           hdr3_ready,
  input  logic [WINDOW_BITS-1:0]         hdr4_data,
  input  logic                           hdr4_valid,
  output logic                           hdr4_ready,
  input  logic [WINDOW_BITS-1:0]         hdr5_data,
  input  logic                           hdr5_valid,
  output logic                           hdr5_ready,

  // HEADER VECTOR
  output logic [VECTOR_BITS-1:0]         vec_data,
  output logic [2:0]                     vec_port,
  output logic [3:0]                     vec_status,
  output logic                           vec_valid,
  input  logic                           vec_ready,

  // CONFIGURATION
  input  logic [63:0]                    cfg_in_data,
  input  logic                           cfg_in_first,
  input  logic                           cfg_in_last,
  input  logic                           cfg_in_valid,
  output logic                           cfg_in_ready,
  output logic [63:0]                    cfg_out_data,
  output logic                           cfg_out_first,
  output logic                           cfg_out_last,
  output logic                           cfg_out_valid,
  input  logic                           cfg_out_ready,

  // PASSING BUS
  input  logic [PASS_BITS-1:0]           pass_in,
  output logic [PASS_BITS-1:0]           pass_out,

  // TEST
  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in,
  output logic [CLUSTER_SCAN_CHAINS-1:0] scan_out
);

  // SCAN BIT POSITIONS
  localparam int TOP_CORE_SCAN_FIRST = PARTITIONS * PARTITION_SCAN_CHAINS;
  localparam int TOP_BUS_SCAN_FIRST = TOP_CORE_SCAN_FIRST + TOP_CORE_SCAN_CHAINS;

  // RESETS
  logic                                 core_reset_n;  // synchronized, asserts at once
  logic                                 bus_reset_n;   // synchronized, asserts at once

  // PARTITION CONNECTIONS
  logic [PARTITIONS-1:0]                hdr_valid;
  logic [PARTITIONS-1:0]                hdr_ready;
  logic [PARTITIONS-1:0][BEAT_BITS-1:0] beat_data;
  logic [PARTITIONS-1:0]                beat_index;
  logic [PARTITIONS-1:0][3:0]           beat_status;
  logic [PARTITIONS-1:0]                beat_valid;
  logic [PARTITIONS-1:0]                beat_ready;
  logic [63:0]                          cfg_req_data;
  logic                                 cfg_req_last;
  logic [PARTITIONS-1:0]                cfg_req_valid;
  logic [PARTITIONS-1:0]                cfg_req_ready;
  logic [PARTITIONS-1:0][63:0]          cfg_rsp_data;
  logic [PARTITIONS-1:0]                cfg_rsp_last;
  logic [PARTITIONS-1:0]                cfg_rsp_valid;

  // UNGATED HANDSHAKES
  logic                                 merge_vec_valid;
  logic                                 unit_cfg_in_ready;
  logic                                 unit_cfg_out_valid;

  // RESET SYNCHRONIZERS
  prs_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  prs_reset_sync u_bus_reset_sync (
    .clk        (bus_clk),
    .rst_n      (bus_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (bus_reset_n)
  );

  // HANDSHAKE GATING
  // The synchronized reset falls with core_rst_n, before any clock edge, so
  // these gates close every core port handshake even with the clock stopped.
  assign hdr_valid[0] = hdr0_valid & core_reset_n;
  assign hdr_valid[1] = hdr1_valid & core_reset_n;
  assign hdr_valid[2] = hdr2_valid & core_reset_n;
  assign hdr_valid[3] = hdr3_valid & core_reset_n;
  assign hdr_valid[4] = hdr4_valid & core_reset_n;
  assign hdr_valid[5] = hdr5_valid & core_reset_n;

  assign hdr0_ready = hdr_ready[0] & core_reset_n;
  assign hdr1_ready = hdr_ready[1] & core_reset_n;
  assign hdr2_ready = hdr_ready[2] & core_reset_n;
  assign hdr3_ready = hdr_ready[3] & core_reset_n;
  assign hdr4_ready = hdr_ready[4] & core_reset_n;
  assign hdr5_ready = hdr_ready[5] & core_reset_n;

  assign vec_valid = merge_vec_valid & core_reset_n;
  assign cfg_in_ready = unit_cfg_in_ready & core_reset_n;
  assign cfg_out_valid = unit_cfg_out_valid & core_reset_n;

  // PARTITION 0
  prs_partition u_partition0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .hdr_data      (hdr0_data),
    .hdr_valid     (hdr_valid[0]),
    .hdr_ready     (hdr_ready[0]),
    .vec_data      (beat_data[0]),
    .vec_beat      (beat_index[0]),
    .vec_status    (beat_status[0]),
    .vec_valid     (beat_valid[0]),
    .vec_ready     (beat_ready[0]),
    .cfg_req_data  (cfg_req_data),
    .cfg_req_last  (cfg_req_last),
    .cfg_req_valid (cfg_req_valid[0]),
    .cfg_req_ready (cfg_req_ready[0]),
    .cfg_rsp_data  (cfg_rsp_data[0]),
    .cfg_rsp_last  (cfg_rsp_last[0]),
    .cfg_rsp_valid (cfg_rsp_valid[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[0 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out      (scan_out[0 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  // PARTITION 1
  prs_partition u_partition1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .hdr_data      (hdr1_data),
    .hdr_valid     (hdr_valid[1]),
    .hdr_ready     (hdr_ready[1]),
    .vec_data      (beat_data[1]),
    .vec_beat      (beat_index[1]),
    .vec_status    (beat_status[1]),
    .vec_valid     (beat_valid[1]),
    .vec_ready     (beat_ready[1]),
    .cfg_req_data  (cfg_req_data),
    .cfg_req_last  (cfg_req_last),
    .cfg_req_valid (cfg_req_valid[1]),
    .cfg_req_ready (cfg_req_ready[1]),
    .cfg_rsp_data  (cfg_rsp_data[1]),
    .cfg_rsp_last  (cfg_rsp_last[1]),
    .cfg_rsp_valid (cfg_rsp_valid[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out      (scan_out[1 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  // PARTITION 2
  prs_partition u_partition2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .hdr_data      (hdr2_data),
    .hdr_valid     (hdr_valid[2]),
    .hdr_ready     (hdr_ready[2]),
    .vec_data      (beat_data[2]),
    .vec_beat      (beat_index[2]),
    .vec_status    (beat_status[2]),
    .vec_valid     (beat_valid[2]),
    .vec_ready     (beat_ready[2]),
    .cfg_req_data  (cfg_req_data),
    .cfg_req_last  (cfg_req_last),
    .cfg_req_valid (cfg_req_valid[2]),
    .cfg_req_ready (cfg_req_ready[2]),
    .cfg_rsp_data  (cfg_rsp_data[2]),
    .cfg_rsp_last  (cfg_rsp_last[2]),
    .cfg_rsp_valid (cfg_rsp_valid[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[2 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out      (scan_out[2 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  // PARTITION 3
  prs_partition u_partition3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .hdr_data      (hdr3_data),
    .hdr_valid     (hdr_valid[3]),
    .hdr_ready     (hdr_ready[3]),
    .vec_data      (beat_data[3]),
    .vec_beat      (beat_index[3]),
    .vec_status    (beat_status[3]),
    .vec_valid     (beat_valid[3]),
    .vec_ready     (beat_ready[3]),
    .cfg_req_data  (cfg_req_data),
    .cfg_req_last  (cfg_req_last),
    .cfg_req_valid (cfg_req_valid[3]),
    .cfg_req_ready (cfg_req_ready[3]),
    .cfg_rsp_data  (cfg_rsp_data[3]),
    .cfg_rsp_last  (cfg_rsp_last[3]),
    .cfg_rsp_valid (cfg_rsp_valid[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out      (scan_out[3 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  // PARTITION 4
  prs_partition u_partition4 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .hdr_data      (hdr4_data),
    .hdr_valid     (hdr_valid[4]),
    .hdr_ready     (hdr_ready[4]),
    .vec_data      (beat_data[4]),
    .vec_beat      (beat_index[4]),
    .vec_status    (beat_status[4]),
    .vec_valid     (beat_valid[4]),
    .vec_ready     (beat_ready[4]),
    .cfg_req_data  (cfg_req_data),
    .cfg_req_last  (cfg_req_last),
    .cfg_req_valid (cfg_req_valid[4]),
    .cfg_req_ready (cfg_req_ready[4]),
    .cfg_rsp_data  (cfg_rsp_data[4]),
    .cfg_rsp_last  (cfg_rsp_last[4]),
    .cfg_rsp_valid (cfg_rsp_valid[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[4 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out      (scan_out[4 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  // PARTITION 5
  prs_partition u_partition5 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .hdr_data      (hdr5_data),
    .hdr_valid     (hdr_valid[5]),
    .hdr_ready     (hdr_ready[5]),
    .vec_data      (beat_data[5]),
    .vec_beat      (beat_index[5]),
    .vec_status    (beat_status[5]),
    .vec_valid     (beat_valid[5]),
    .vec_ready     (beat_ready[5]),
    .cfg_req_data  (cfg_req_data),
    .cfg_req_last  (cfg_req_last),
    .cfg_req_valid (cfg_req_valid[5]),
    .cfg_req_ready (cfg_req_ready[5]),
    .cfg_rsp_data  (cfg_rsp_data[5]),
    .cfg_rsp_last  (cfg_rsp_last[5]),
    .cfg_rsp_valid (cfg_rsp_valid[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS]),
    .scan_out      (scan_out[5 * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS])
  );

  // VECTOR MERGE
  prs_vector_merge u_vector_merge (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .test_mode   (test_mode),
    .beat_data   (beat_data),
    .beat_index  (beat_index),
    .beat_status (beat_status),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .vec_data    (vec_data),
    .vec_port    (vec_port),
    .vec_status  (vec_status),
    .vec_valid   (merge_vec_valid),
    .vec_ready   (vec_ready)
  );

  // CONFIGURATION
  prs_config_unit u_config_unit (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .test_mode     (test_mode),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_first  (cfg_in_first),
    .cfg_in_last   (cfg_in_last),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (unit_cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_first (cfg_out_first),
    .cfg_out_last  (cfg_out_last),
    .cfg_out_valid (unit_cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_req_data  (cfg_req_data),
    .cfg_req_last  (cfg_req_last),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_ready (cfg_req_ready),
    .cfg_rsp_data  (cfg_rsp_data),
    .cfg_rsp_last  (cfg_rsp_last),
    .cfg_rsp_valid (cfg_rsp_valid)
  );

  // PASSING BUS
  prs_pass_pipe u_pass_pipe (
    .bus_clk   (bus_clk),
    .bus_rst_n (bus_reset_n),
    .pass_in   (pass_in),
    .pass_out  (pass_out)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched after synthesis, so they read zero here.
  assign scan_out[TOP_CORE_SCAN_FIRST +: TOP_CORE_SCAN_CHAINS] = '0;
  assign scan_out[TOP_BUS_SCAN_FIRST +: TOP_BUS_SCAN_CHAINS] = '0;

endmodule
