--- a/rtl/prs_engine.sv
+++ b/rtl/prs_engine.sv
@@ -7,6 +7,7 @@
 
   // SETTINGS
   input  logic [TABLE_ADDRESS_BITS-1:0]                   start_address,
+  input  logic [STATE_COUNT_BITS-1:0]                     state_limit,
 
   // CONFIGURATION AND TEST ACCESS
   input  logic                                            test_access,
@@ -61,7 +62,6 @@
   localparam logic [1:0] MODE_IDLE = 2'd0;
   localparam logic [1:0] MODE_RUN = 2'd1;
   localparam logic [1:0] MODE_DONE = 2'd2;
-  localparam logic [STATE_COUNT_BITS-1:0] LAST_STATE = STATE_COUNT_BITS'(MAX_STATES - 1);
   localparam logic [STACK_INDEX_BITS-1:0] LAST_COPY = STACK_INDEX_BITS'(MAX_STACK - 1);
   localparam int WORD_SELECT_COPIES = 4;
 
@@ -75,6 +75,7 @@
   logic                                          fetch_past;
   logic [STACK_INDEX_BITS-1:0]                   fetch_stack_index;
   logic [STATE_COUNT_BITS-1:0]                   fetch_count;
+  logic [STATE_COUNT_BITS-1:0]                   fetch_limit;
   logic [3:0]                                    fetch_status;
   logic [WINDOW_SELECT_COPIES-1:0]               fetch_select;
 
@@ -89,6 +90,7 @@
   logic                                          compare_past;
   logic [STACK_INDEX_BITS-1:0]                   compare_stack_index;
   logic [STATE_COUNT_BITS-1:0]                   compare_count;
+  logic [STATE_COUNT_BITS-1:0]                   compare_limit;
   logic [3:0]                                    compare_status;
   logic [WINDOW_SELECT_COPIES-1:0]               compare_select;
   branch_t                                       branch;
@@ -139,6 +141,7 @@
   logic                                          past_next;
   logic [STACK_INDEX_BITS-1:0]                   stack_index_next;
   logic [STATE_COUNT_BITS-1:0]                   count_next;
+  logic [STATE_COUNT_BITS-1:0]                   limit_next;
   logic [3:0]                                    status_next;
 
   // READ ADDRESSES
@@ -200,7 +203,7 @@
                     || (is_continue && !branch_word.stack_copy)
                     || (is_goto && branch_word.stack_copy && (bank != fetch_bank));
       stack_error = is_continue && (fetch_stack_index == LAST_COPY);
-      limit_error = (fetch_count == LAST_STATE) && !is_end;
+      limit_error = (fetch_count == fetch_limit) && !is_end;
 
       outcome_continue_next[k] = is_continue;
       outcome_finish_next[k] = is_end || table_error || stack_error || limit_error;
@@ -290,6 +293,7 @@
     past_next = compare_past;
     stack_index_next = compare_stack_index;
     count_next = compare_count;
+    limit_next = compare_limit;
     status_next = fresh ? status : compare_status;
 
     if (start) begin
@@ -302,6 +306,9 @@
       past_next = 1'b0;
       stack_index_next = '0;
       count_next = '0;
+      // A packet keeps the limit in force at its start, so that a write never
+      // moves the limit past the state count of a packet in flight.
+      limit_next = state_limit;
     end else if (commit) begin
       mode_next = MODE_IDLE;
     end else if (finishing) begin
@@ -385,6 +392,7 @@
     fetch_past <= past_next;
     fetch_stack_index <= stack_index_next;
     fetch_count <= count_next;
+    fetch_limit <= limit_next;
     fetch_status <= status_next;
     compare_bank <= fetch_bank;
     compare_address <= fetch_address;
@@ -392,6 +400,7 @@
     compare_past <= fetch_past;
     compare_stack_index <= fetch_stack_index;
     compare_count <= fetch_count;
+    compare_limit <= fetch_limit;
     compare_status <= fetch_status;
   end
 
--- a/rtl/prs_partition.sv
+++ b/rtl/prs_partition.sv
@@ -36,6 +36,7 @@
   // UNIT CONNECTIONS
   logic                                            enable_next;
   logic [TABLE_ADDRESS_BITS-1:0]                   start_address;
+  logic [STATE_COUNT_BITS-1:0]                     state_limit;
   logic                                            partition_idle;
   logic                                            buffer_empty;
   logic                                            engine_idle;
@@ -133,6 +134,7 @@
     .clk                 (core_clk),
     .rst_n               (core_rst_n),
     .start_address       (start_address),
+    .state_limit         (state_limit),
     .test_access         (test_access),
     .test_write          (test_write),
     .test_bank           (test_bank),
@@ -255,6 +257,7 @@
     .cfg_rsp_valid       (cfg_rsp_valid),
     .enable_next         (enable_next),
     .start_address       (start_address),
+    .state_limit         (state_limit),
     .idle                (partition_idle),
     .bist_start          (bist_start),
     .bist_busy           (bist_busy),
--- a/rtl/prs_pkg.sv
+++ b/rtl/prs_pkg.sv
@@ -57,6 +57,7 @@
   localparam logic [7:0] REGISTER_START = 8'h01;
   localparam logic [7:0] REGISTER_BIST = 8'h02;
   localparam logic [7:0] REGISTER_IDLE = 8'h03;
+  localparam logic [7:0] REGISTER_LIMIT = 8'h04;
 
   // PARTITION
   localparam int CONTEXTS = 2;
--- a/rtl/prs_table_port.sv
+++ b/rtl/prs_table_port.sv
@@ -18,6 +18,7 @@
   // REGISTERS
   output logic                                 enable_next,
   output logic [TABLE_ADDRESS_BITS-1:0]        start_address,
+  output logic [STATE_COUNT_BITS-1:0]          state_limit,
   input  logic                                 idle,
 
   // BIST
@@ -92,7 +93,7 @@
   assign register_write = (opcode == OPCODE_REGISTER_WRITE);
   assign register_read = (opcode == OPCODE_REGISTER_READ);
   assign bist_command = (opcode == OPCODE_BIST_START);
-  assign register_writable = (address == REGISTER_CONTROL) || (address == REGISTER_START);
+  assign register_writable = (address == REGISTER_CONTROL) || (address == REGISTER_START) || (address == REGISTER_LIMIT);
   assign register_known = register_writable || (address == REGISTER_BIST) || (address == REGISTER_IDLE);
 
   always_comb begin
@@ -118,6 +119,7 @@
         register_value[23:16] = bist_address;
       end
       REGISTER_IDLE:    register_value[0] = idle;
+      REGISTER_LIMIT:   register_value[STATE_COUNT_BITS-1:0] = state_limit;
       default:          register_value = '0;
     endcase
   end
@@ -188,6 +190,7 @@
       reply_left <= 2'd0;
       enable <= 1'b0;
       start_address <= '0;
+      state_limit <= STATE_COUNT_BITS'(MAX_STATES - 1);
       bist_start <= 1'b0;
     end else begin
       enable <= enable_next;
@@ -219,6 +222,9 @@
           if (register_write && (status == REPLY_OK) && (address == REGISTER_START)) begin
             start_address <= entry[0][TABLE_ADDRESS_BITS-1:0];
           end
+          if (register_write && (status == REPLY_OK) && (address == REGISTER_LIMIT)) begin
+            state_limit <= entry[0][STATE_COUNT_BITS-1:0];
+          end
           if (bist_command && (status == REPLY_OK)) begin
             bist_start <= 1'b1;
           end
