// One parser partition: a port's windows in, its header vectors out.
module prs_partition
  import prs_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             core_rst_n,

  // HEADER WINDOWS
  input  logic [WINDOW_BITS-1:0]           hdr_data,
  input  logic                             hdr_valid,
  output logic                             hdr_ready,

  // HEADER VECTOR BEATS
  output logic [BEAT_BITS-1:0]             vec_data,
  output logic                             vec_beat,
  output logic [3:0]                       vec_status,
  output logic                             vec_valid,
  input  logic                             vec_ready,

  // CONFIGURATION
  input  logic [63:0]                      cfg_req_data,
  input  logic                             cfg_req_last,
  input  logic                             cfg_req_valid,
  output logic                             cfg_req_ready,
  output logic [63:0]                      cfg_rsp_data,
  output logic                             cfg_rsp_last,
  output logic                             cfg_rsp_valid,

  // TEST
  input  logic                             scan_en,
  input  logic                             test_mode,
  input  logic [PARTITION_SCAN_CHAINS-1:0] scan_in,
  output logic [PARTITION_SCAN_CHAINS-1:0] scan_out
);

endmodule
