--- a/tb/cqm_tb.sv
+++ b/tb/cqm_tb.sv
@@ -226,6 +226,10 @@
   int queue_quiet [QUEUES];
   int port_quiet [PORTS];
 
+  // places that completions left in the queue they were granted to, by a double error or by a
+  // decrement of another queue, for QUEUE_RETURN to take back
+  int queue_lost [QUEUES];
+
   // injection registers as the bench follows them from the register port
   logic [11:0] inject_address;
   logic [31:0] inject_data;
@@ -339,6 +343,7 @@
       queue_limit_old[q] = 0;
       queue_grace[q] = 0;
       queue_quiet[q] = 0;
+      queue_lost[q] = 0;
     end
     for (int p = 0; p < PORTS; p++) begin
       port_count[p] = 0;
@@ -377,6 +382,17 @@
     test_failures[id]++;
   endtask
 
+  // A return performed at M1 takes a place from a count above 0 within four cycles. A place that a
+  // completion left is returned exactly. Otherwise the return takes the place of an event that the
+  // bench still counts, so the queue is exempt from the limit and idle checks until it is empty.
+  task automatic return_place(int queue);
+    if (queue >= NUM_QUEUES || queue_count[queue] == 0) return;
+    queue_count[queue]--;
+    queue_quiet[queue] = -1;
+    if (queue_lost[queue] > 0) queue_lost[queue]--;
+    else queue_broken[queue] = 1'b1;
+  endtask
+
   task automatic report_mismatch(string name, logic [127:0] expected, logic [127:0] got);
     string message;
     message = $sformatf("MISMATCH cycle %0d %s expected %0h got %0h", cycle, name, expected, got);
@@ -492,6 +508,7 @@
           10'h004: for (int b = 0; b < 4; b++) if (inject_strobe[b]) inject_high[8*b +: 8] = inject_data[8*b +: 8];
           10'h005: if (inject_strobe[0]) inject_armed = inject_data[0];
           10'h00C: if (inject_strobe[0] && inject_data[0]) cfg_locked = 1'b1;
+          10'h00D: if (inject_strobe[0]) return_place(int'(inject_data[6:0]));
           default: ;
         endcase
       end
@@ -519,6 +536,10 @@
     if (!cfg_rst_n) begin
       if (inject_aw_held && inject_register) inject_unknown = 1'b1;
       if (inject_aw_held && !inject_answered && inject_address[11:2] == 10'h00C) lock_unknown = 1'b1;
+      if (inject_aw_held && inject_w_held && !inject_answered && inject_address[11:2] == 10'h00D
+          && inject_strobe[0] && int'(inject_data[6:0]) < NUM_QUEUES) begin
+        queue_broken[int'(inject_data[6:0])] = 1'b1;
+      end
       inject_aw_held = 1'b0;
       inject_w_held = 1'b0;
       inject_answered = 1'b0;
@@ -545,6 +566,7 @@
     logic [63:0] decided_port;
     int port;
     int queue;
+    int granted;
     int slot;
 
     // no AXI ready may be high in a cfg cycle in which the core is in reset in either core cycle
@@ -589,13 +611,17 @@
       injections++;
     end
 
-    // the completion taken in the previous cycle leaves its port, and its queue unless a double error
+    // The completion taken in the previous cycle leaves its port, and its queue unless a double error.
+    // A decrement that finds a count of 0 is not applied, and one that goes to another queue leaves
+    // the place of its own.
     if (retire_valid) begin
       queue = retired_queue(entry_data[retire_port][retire_slot], entry_mask[retire_port][retire_slot]);
+      granted = int'(entry_data[retire_port][retire_slot][9:3]);
       port_count[retire_port]--;
       port_quiet[retire_port] = -1;
+      if (queue != granted && granted < NUM_QUEUES) queue_lost[granted]++;
       if (queue >= 0 && queue < NUM_QUEUES) begin
-        queue_count[queue]--;
+        if (queue_count[queue] > 0) queue_count[queue]--;
         queue_quiet[queue] = -1;
       end
       if (entry_marked[retire_port][retire_slot]) injected_live--;
@@ -770,7 +796,7 @@
     void'($value$plusargs("scheduler_delay=%d", scheduler_delay));
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
-    case_directory = "tests/cases/rev2";
+    case_directory = "tests/cases/rev3";
     void'($value$plusargs("cases=%s", case_directory));
     case_path = {case_directory, "/", test_name, ".hex"};
 
