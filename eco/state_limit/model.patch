--- a/model/prs_model_pkg.sv
+++ b/model/prs_model_pkg.sv
@@ -503,11 +503,81 @@
     endfunction
   endclass
 
+  // STATE LIMIT OVER TIME
+  // A packet uses one LIMIT value for all its states, one that the register held at some
+  // edge from the window's acceptance to the vector's transfer. A write reaches the register
+  // at an edge from the one where its request's last word is taken to its reply, so a version
+  // is a candidate if it was written before the transfer and the reply to the next write came
+  // no earlier than the acceptance. With several writes in that span, every one of them and
+  // the value before the first are candidates. A core reset is hard and holds for every
+  // window accepted after it.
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
+    function void candidates(longint accepted, longint finished, ref prs_limit_version chosen [$]);
+      chosen.delete();
+      for (int i = 0; i < versions.size(); i++) begin
+        prs_limit_version version = versions[i];
+        if (version.hard ? version.written >= accepted : version.written >= finished)
+          continue;
+        if (i + 1 < versions.size() && in_force(versions[i+1], accepted))
+          continue;
+        chosen.push_back(version);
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
+    prs_limit_version limits [$];       // every candidate version whose value gives this outcome
     bit defined;
   endclass
 
@@ -526,19 +596,36 @@
   // The parser follows every candidate and returns each distinct outcome.
   class prs_parser;
     prs_result results [$];
+    prs_limit_version limit_versions [$]; // LIMIT versions that the last packet may use
+    prs_limit_version reset_limit;
     int steps;
+    int limit;
+
+    function new();
+      reset_limit = new(MAX_STATES - 1, -1, -1, 1);
+    endfunction
+
+    function void note_limit(prs_result result);
+      foreach (limit_versions[k])
+        if (limit_versions[k].value == limit && !(limit_versions[k] inside {result.limits}))
+          result.limits.push_back(limit_versions[k]);
+    endfunction
 
     function void add_result(header_vector_t data, logic [3:0] status, int states, bit defined);
       prs_result result;
       foreach (results[i])
         if (results[i].defined == defined && results[i].data === data &&
-            results[i].status === status)
+            results[i].status === status) begin
+          note_limit(results[i]);
           return;
+        end
       result = new();
       result.data = data;
       result.status = status;
       result.states = states;
+      result.limit = limit;
       result.defined = defined;
+      note_limit(result);
       results.push_back(result);
     endfunction
 
@@ -553,11 +640,29 @@
       return 1;
     endfunction
 
+    // Each candidate value is walked once, with one limit for all states. Without a history
+    // the limit is the reset value.
     function void parse(prs_tables tables, logic [7:0] start, header_window_t window, longint accepted,
-                        longint finished);
-      prs_path pending [$];
+                        longint finished, prs_limit_history limits = null);
+      int walked [$];
       results.delete();
       steps = 0;
+      limit_versions.delete();
+      if (limits == null)
+        limit_versions.push_back(reset_limit);
+      else
+        limits.candidates(accepted, finished, limit_versions);
+      foreach (limit_versions[i])
+        if (!(limit_versions[i].value inside {walked})) begin
+          limit = limit_versions[i].value;
+          walked.push_back(limit);
+          walk(tables, start, window, accepted, finished);
+        end
+    endfunction
+
+    function void walk(prs_tables tables, logic [7:0] start, header_window_t window, longint accepted,
+                       longint finished);
+      prs_path pending [$];
       for (int bank = 0; bank < BANK_COUNT; bank++) begin
         prs_path path = new();
         path.bank = bank[0];
@@ -653,7 +758,7 @@
       table_error = op == 2'd3 || (op == OP_CONTINUE && !stack) ||
                     (op == OP_GOTO && stack && next_state[8] != path.bank);
       stack_error = op == OP_CONTINUE && path.stack_index == MAX_STACK - 1;
-      limit_error = path.count == MAX_STATES && op != OP_END;
+      limit_error = path.count == limit + 1 && op != OP_END;
       if (table_error) begin
         add_result(data, STATUS_TABLE, path.count, 1);
         return null;
@@ -713,6 +818,7 @@
     logic [3:0] status;
     longint closed;
     prs_version write;
+    prs_limit_version limit_write;
     bit bist_poll;
     bit idle_poll;
     bit disables;
@@ -721,6 +827,7 @@
     function new();
       partition = -1;
       write = null;
+      limit_write = null;
       bist_poll = 0;
       idle_poll = 0;
       disables = 0;
@@ -732,6 +839,7 @@
     prs_tables tables [PARTITIONS];
     bit enable [PARTITIONS];
     logic [7:0] start [PARTITIONS];
+    prs_limit_history limits [PARTITIONS];
     bit bist_running [PARTITIONS];
     logic [31:0] bist_register [PARTITIONS];
     int idle_state [PARTITIONS];          // IDLE as the bench knows it: -1 unknown, 0 busy, 1 idle
@@ -745,6 +853,7 @@
         tables[p] = new();
         enable[p] = 0;
         start[p] = '0;
+        limits[p] = new();
         bist_running[p] = 0;
         bist_register[p] = '0;
         idle_state[p] = -1;
@@ -828,6 +937,8 @@
               end
               REGISTER_START:
                 start[p] = packet[1][7:0];
+              REGISTER_LIMIT:
+                reply.limit_write = limits[p].write(packet[1][3:0], now);
               default:
                 status = REPLY_REGISTER;
             endcase
@@ -841,6 +952,10 @@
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
@@ -896,6 +1011,7 @@
       for (int p = 0; p < PARTITIONS; p++) begin
         enable[p] = 0;
         start[p] = '0;
+        limits[p].reset(now);
         bist_running[p] = 0;
         bist_register[p] = '0;
         idle_state[p] = -1;
