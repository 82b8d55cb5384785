--- a/model/prs_model_pkg.sv
+++ b/model/prs_model_pkg.sv
@@ -503,11 +503,78 @@
     endfunction
   endclass
 
+  // STATE LIMIT OVER TIME
+  // A packet uses one LIMIT value for all its states. A written value holds for every window
+  // accepted after the write's reply. A window accepted before that reply, or a packet in
+  // flight at the write, may use the old or the new value. A core reset is hard and holds
+  // for every window accepted after it.
+  class prs_limit_version;
+    int value;
+    longint written;
+    longint visible;
+    bit hard;
+
+    function new(int value, longint written, longint visible, bit hard);
+      this.value = value;
+      this.written = written;
+      this.visible = visible;
+      this.hard = hard;
+    endfunction
+  endclass
+
+  class prs_limit_history;
+    prs_limit_version versions [$];
+
+    function new();
+      prs_limit_version version = new(MAX_STATES - 1, -1, -1, 1);
+      versions.push_back(version);
+    endfunction
+
+    function prs_limit_version write(int value, longint now);
+      prs_limit_version version = new(value, now, NEVER, 0);
+      versions.push_back(version);
+      return version;
+    endfunction
+
+    function void reset(longint now);
+      prs_limit_version version = new(MAX_STATES - 1, now, now, 1);
+      versions.push_back(version);
+    endfunction
+
+    function int latest();
+      return versions[versions.size()-1].value;
+    endfunction
+
+    // The successor holds for a window accepted at that cycle, so older versions don't.
+    function bit in_force(prs_limit_version successor, longint accepted);
+      return successor.hard ? successor.written < accepted : successor.visible < accepted;
+    endfunction
+
+    function void candidates(longint accepted, longint finished, ref int values [$]);
+      values.delete();
+      for (int i = 0; i < versions.size(); i++) begin
+        prs_limit_version version = versions[i];
+        if (version.hard ? version.written >= accepted : version.written >= finished)
+          continue;
+        if (i + 1 < versions.size() && in_force(versions[i+1], accepted))
+          continue;
+        if (!(version.value inside {values}))
+          values.push_back(version.value);
+      end
+    endfunction
+
+    function void prune(longint oldest_accepted);
+      while (versions.size() > 1 && in_force(versions[1], oldest_accepted))
+        void'(versions.pop_front());
+    endfunction
+  endclass
+
   // PARSER
   class prs_result;
     header_vector_t data;
     logic [3:0] status;
     int states;
+    int limit;
     bit defined;
   endclass
 
@@ -527,6 +594,7 @@
   class prs_parser;
     prs_result results [$];
     int steps;
+    int limit;
 
     function void add_result(header_vector_t data, logic [3:0] status, int states, bit defined);
       prs_result result;
@@ -538,6 +606,7 @@
       result.data = data;
       result.status = status;
       result.states = states;
+      result.limit = limit;
       result.defined = defined;
       results.push_back(result);
     endfunction
@@ -553,11 +622,25 @@
       return 1;
     endfunction
 
+    // Without a history the limit is the reset value.
     function void parse(prs_tables tables, logic [7:0] start, header_window_t window, longint accepted,
-                        longint finished);
-      prs_path pending [$];
+                        longint finished, prs_limit_history limits = null);
+      int values [$];
       results.delete();
       steps = 0;
+      if (limits == null)
+        values.push_back(MAX_STATES - 1);
+      else
+        limits.candidates(accepted, finished, values);
+      foreach (values[i]) begin
+        limit = values[i];
+        walk(tables, start, window, accepted, finished);
+      end
+    endfunction
+
+    function void walk(prs_tables tables, logic [7:0] start, header_window_t window, longint accepted,
+                       longint finished);
+      prs_path pending [$];
       for (int bank = 0; bank < BANK_COUNT; bank++) begin
         prs_path path = new();
         path.bank = bank[0];
@@ -653,7 +736,7 @@
       table_error = op == 2'd3 || (op == OP_CONTINUE && !stack) ||
                     (op == OP_GOTO && stack && next_state[8] != path.bank);
       stack_error = op == OP_CONTINUE && path.stack_index == MAX_STACK - 1;
-      limit_error = path.count == MAX_STATES && op != OP_END;
+      limit_error = path.count == limit + 1 && op != OP_END;
       if (table_error) begin
         add_result(data, STATUS_TABLE, path.count, 1);
         return null;
@@ -713,6 +796,7 @@
     logic [3:0] status;
     longint closed;
     prs_version write;
+    prs_limit_version limit_write;
     bit bist_poll;
     bit idle_poll;
     bit disables;
@@ -721,6 +805,7 @@
     function new();
       partition = -1;
       write = null;
+      limit_write = null;
       bist_poll = 0;
       idle_poll = 0;
       disables = 0;
@@ -732,6 +817,7 @@
     prs_tables tables [PARTITIONS];
     bit enable [PARTITIONS];
     logic [7:0] start [PARTITIONS];
+    prs_limit_history limits [PARTITIONS];
     bit bist_running [PARTITIONS];
     logic [31:0] bist_register [PARTITIONS];
     int idle_state [PARTITIONS];          // IDLE as the bench knows it: -1 unknown, 0 busy, 1 idle
@@ -745,6 +831,7 @@
         tables[p] = new();
         enable[p] = 0;
         start[p] = '0;
+        limits[p] = new();
         bist_running[p] = 0;
         bist_register[p] = '0;
         idle_state[p] = -1;
@@ -828,6 +915,8 @@
               end
               REGISTER_START:
                 start[p] = packet[1][7:0];
+              REGISTER_LIMIT:
+                reply.limit_write = limits[p].write(packet[1][3:0], now);
               default:
                 status = REPLY_REGISTER;
             endcase
@@ -841,6 +930,10 @@
                 read_data.push_back(64'(start[p]));
                 read_care.push_back('1);
               end
+              REGISTER_LIMIT: begin
+                read_data.push_back(64'(limits[p].latest()));
+                read_care.push_back('1);
+              end
               REGISTER_BIST:
                 if (bist_running[p]) begin
                   // busy, or done once the march has ended, and no failure
@@ -896,6 +989,7 @@
       for (int p = 0; p < PARTITIONS; p++) begin
         enable[p] = 0;
         start[p] = '0;
+        limits[p].reset(now);
         bist_running[p] = 0;
         bist_register[p] = '0;
         idle_state[p] = -1;
