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

endmodule
