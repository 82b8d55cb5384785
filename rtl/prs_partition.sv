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

  // UNIT CONNECTIONS
  logic                                            enable_next;
  logic [TABLE_ADDRESS_BITS-1:0]                   start_address;
  logic                                            partition_idle;
  logic                                            buffer_empty;
  logic                                            engine_idle;
  logic                                            output_empty;

  logic                                            window_available;
  logic                                            started;
  logic [WINDOW_SELECT_COPIES-1:0]                 fetch_context;
  logic [WINDOW_SELECT_COPIES-1:0]                 compare_context;
  logic                                            window_shift;
  logic [LENGTH_BITS-1:0]                          header_length;
  logic [WINDOW_BITS-1:0]                          fetch_window;
  logic [WINDOW_BITS-1:0]                          compare_window;
  logic                                            order_valid;
  logic                                            order_context;
  logic                                            order_pop;

  logic [BYTE_INDEX_BITS-1:0]                      lookup_offset;
  logic [SLOT_BITS-1:0]                            lookup_mask;
  logic                                            lookup_length_field;
  logic [BYTE_INDEX_BITS-1:0]                      lookup_length_value;
  logic [BYTE_INDEX_BITS-1:0]                      fetch_offset;
  logic                                            fetch_past_window;
  logic [SLOT_BITS-1:0]                            lookup_key;
  logic [7:0]                                      lookup_length_byte;
  logic                                            lookup_beyond;

  command_t [EXTRACTIONS_PER_STATE-1:0]            check_command;
  logic                                            check_beyond;
  command_t [EXTRACTIONS_PER_STATE-1:0]            extract_command;
  logic                                            extract_context;
  logic [STACK_INDEX_BITS-1:0]                     extract_stack_index;
  logic                                            extract_enable;
  logic                                            extract_first;
  logic [SLOTS-1:0]                                slot_write;
  logic [SLOTS-1:0][SLOT_BITS-1:0]                 slot_data;
  logic                                            write_context;
  logic                                            write_first;
  logic [CONTEXTS-1:0][VECTOR_BITS-1:0]            header_vector;

  logic [CONTEXTS-1:0]                             output_busy;
  logic                                            commit;
  logic                                            commit_context;
  logic [3:0]                                      commit_status;

  logic                                            bist_start;
  logic                                            bist_busy;
  logic                                            bist_done;
  logic                                            bist_fail;
  logic [1:0]                                      bist_sram;
  logic [TABLE_ADDRESS_BITS-1:0]                   bist_address;
  logic                                            bist_access;
  logic                                            bist_write;
  logic                                            bist_value;
  logic [TABLE_ADDRESS_BITS-1:0]                   bist_access_address;

  logic                                            test_access;
  logic                                            test_write;
  logic [BANKS-1:0]                                test_bank;
  logic [TABLE_ADDRESS_BITS-1:0]                   test_address;
  logic [ENTRY_BITS-1:0]                           test_write_data;

  logic [BANKS-1:0]                                sram_enable;
  logic [BANKS-1:0]                                sram_write;
  logic [BANKS-1:0][TABLE_ADDRESS_BITS-1:0]        sram_address;
  logic [BANKS-1:0][TRANSITION_BITS-1:0]           transition_data;
  logic [BANKS-1:0][ACTION_BITS-1:0]               action_data;
  command_t [BANKS-1:0][EXTRACTIONS_PER_STATE-1:0] action_commands;

  // WINDOWS
  prs_window_buffer u_window_buffer (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .hdr_data         (hdr_data),
    .hdr_valid        (hdr_valid),
    .hdr_ready        (hdr_ready),
    .enable_next      (enable_next),
    .window_available (window_available),
    .started          (started),
    .fetch_context    (fetch_context),
    .compare_context  (compare_context),
    .shift            (window_shift),
    .shift_length     (header_length),
    .fetch_window     (fetch_window),
    .compare_window   (compare_window),
    .order_valid      (order_valid),
    .order_context    (order_context),
    .order_pop        (order_pop),
    .empty            (buffer_empty)
  );

  // ENGINE
  prs_engine u_engine (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .start_address       (start_address),
    .test_access         (test_access),
    .test_write          (test_write),
    .test_bank           (test_bank),
    .test_address        (test_address),
    .sram_enable         (sram_enable),
    .sram_write          (sram_write),
    .sram_address        (sram_address),
    .transition_data     (transition_data),
    .action_data         (action_commands),
    .window_available    (window_available),
    .started             (started),
    .fetch_context       (fetch_context),
    .compare_context     (compare_context),
    .window_shift        (window_shift),
    .header_length       (header_length),
    .lookup_offset       (lookup_offset),
    .lookup_mask         (lookup_mask),
    .lookup_length_field (lookup_length_field),
    .lookup_length_value (lookup_length_value),
    .fetch_offset        (fetch_offset),
    .fetch_past_window   (fetch_past_window),
    .lookup_key          (lookup_key),
    .lookup_length_byte  (lookup_length_byte),
    .lookup_beyond       (lookup_beyond),
    .check_command       (check_command),
    .check_beyond        (check_beyond),
    .extract_command     (extract_command),
    .extract_context     (extract_context),
    .extract_stack_index (extract_stack_index),
    .extract_enable      (extract_enable),
    .extract_first       (extract_first),
    .output_busy         (output_busy),
    .commit              (commit),
    .commit_context      (commit_context),
    .commit_status       (commit_status),
    .idle                (engine_idle)
  );

  prs_lookup_select u_lookup_select (
    .window             (fetch_window),
    .header_offset      (fetch_offset),
    .header_past_window (fetch_past_window),
    .lookup_offset      (lookup_offset),
    .lookup_mask        (lookup_mask),
    .length_from_field  (lookup_length_field),
    .length_value       (lookup_length_value),
    .key                (lookup_key),
    .length_byte        (lookup_length_byte),
    .beyond             (lookup_beyond)
  );

  // EXTRACTION
  prs_extractor u_extractor (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .check_command     (check_command),
    .check_offset      (fetch_offset),
    .check_past_window (fetch_past_window),
    .check_beyond      (check_beyond),
    .window            (compare_window),
    .context_id        (extract_context),
    .command           (extract_command),
    .stack_index       (extract_stack_index),
    .enable            (extract_enable),
    .first             (extract_first),
    .slot_write        (slot_write),
    .slot_data         (slot_data),
    .write_context     (write_context),
    .write_first       (write_first)
  );

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_header_vector
    prs_header_vector #(
      .CONTEXT (1'(c))
    ) u_header_vector (
      .clk           (core_clk),
      .test_mode     (test_mode),
      .slot_write    (slot_write),
      .slot_data     (slot_data),
      .write_context (write_context),
      .write_first   (write_first),
      .vector        (header_vector[c])
    );
  end

  // VECTOR OUTPUT
  prs_vector_output u_vector_output (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .commit         (commit),
    .commit_context (commit_context),
    .commit_status  (commit_status),
    .header_vector  (header_vector),
    .busy           (output_busy),
    .order_valid    (order_valid),
    .order_context  (order_context),
    .order_pop      (order_pop),
    .vec_data       (vec_data),
    .vec_beat       (vec_beat),
    .vec_status     (vec_status),
    .vec_valid      (vec_valid),
    .vec_ready      (vec_ready),
    .empty          (output_empty)
  );

  // CONFIGURATION AND TEST
  assign partition_idle = buffer_empty && engine_idle && output_empty;

  prs_table_port u_table_port (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .cfg_req_data        (cfg_req_data),
    .cfg_req_last        (cfg_req_last),
    .cfg_req_valid       (cfg_req_valid),
    .cfg_req_ready       (cfg_req_ready),
    .cfg_rsp_data        (cfg_rsp_data),
    .cfg_rsp_last        (cfg_rsp_last),
    .cfg_rsp_valid       (cfg_rsp_valid),
    .enable_next         (enable_next),
    .start_address       (start_address),
    .idle                (partition_idle),
    .bist_start          (bist_start),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_sram           (bist_sram),
    .bist_address        (bist_address),
    .bist_access         (bist_access),
    .bist_write          (bist_write),
    .bist_value          (bist_value),
    .bist_access_address (bist_access_address),
    .test_access         (test_access),
    .test_write          (test_write),
    .test_bank           (test_bank),
    .test_address        (test_address),
    .test_write_data     (test_write_data),
    .transition_data     (transition_data),
    .action_data         (action_data)
  );

  prs_mbist u_mbist (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .start           (bist_start),
    .idle            (partition_idle),
    .busy            (bist_busy),
    .done            (bist_done),
    .fail            (bist_fail),
    .fail_sram       (bist_sram),
    .fail_address    (bist_address),
    .access          (bist_access),
    .write           (bist_write),
    .value           (bist_value),
    .address         (bist_access_address),
    .transition_data (transition_data),
    .action_data     (action_data)
  );

  // TABLE SRAMS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    prs_sram_transition u_transition (
      .clk        (core_clk),
      .enable     (sram_enable[b]),
      .write      (sram_write[b]),
      .address    (sram_address[b]),
      .write_data (test_write_data[TRANSITION_BITS-1:0]),
      .read_data  (transition_data[b])
    );

    prs_sram_action u_action (
      .clk        (core_clk),
      .enable     (sram_enable[b]),
      .write      (sram_write[b]),
      .address    (sram_address[b]),
      .write_data (test_write_data[ENTRY_BITS-1:TRANSITION_BITS]),
      .read_data  (action_data[b])
    );

    assign action_commands[b] = action_data[b][EXTRACTIONS_PER_STATE*COMMAND_BITS-1:0];
  end

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

endmodule
