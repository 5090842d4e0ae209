--- a/tb/cqm_tb.sv
+++ b/tb/cqm_tb.sv
@@ -250,6 +250,14 @@
   // CFG_LOCK as the bench follows it from the register port
   logic cfg_locked;
   logic lock_unknown;
+
+  // Double errors that await a return, counted from the entries that the bench decodes. Each counts
+  // at the end of its completion's cycle 3, and the bench adds it three cycles after that cycle, so
+  // that at the rise of s_axi_bvalid the count is the one that judged the write at M1.
+  int returns_owed;
+  logic owed_unknown;
+  logic doubles_due [8];
+
   // AXI readies against the core reset, over the two core cycles of each cfg cycle
   logic core_down;
   logic ready_seen;
@@ -373,6 +381,9 @@
     injected_live = 0;
     cfg_locked = 1'b0;
     lock_unknown = 1'b0;
+    returns_owed = 0;
+    owed_unknown = 1'b0;
+    for (int i = 0; i < 8; i++) doubles_due[i] = 1'b0;
   endtask
 
   task automatic note_test(string message);
@@ -436,6 +447,11 @@
                                address));
   endtask
 
+  task automatic report_owed(int queue);
+    report_assertion($sformatf("ASSERT cycle %0d return of queue %0d answered OKAY with no double error awaiting it",
+                               cycle, queue));
+  endtask
+
   task automatic check_field(int field, string name, logic [127:0] expected, logic [127:0] got);
     if (line.care[FIELDS-1-field] && got !== expected) begin
       report_mismatch(name, expected, got);
@@ -500,6 +516,11 @@
     bvalid_now = s_axi_bvalid === 1'b1;
     core_up = line.care[FIELDS-2] && grant_ready === 1'b1;
 
+    if (doubles_due[(cycle + 5) % 8]) begin
+      if (returns_owed < 255) returns_owed++;
+      doubles_due[(cycle + 5) % 8] = 1'b0;
+    end
+
     if (bvalid_now && !bvalid_last && inject_aw_held && inject_w_held) begin
       inject_answered = 1'b1;
       if (cfg_locked && locked_address(inject_address) && s_axi_bresp === OKAY) report_lock(inject_address);
@@ -508,7 +529,11 @@
           10'h004: for (int b = 0; b < 4; b++) if (inject_strobe[b]) inject_high[8*b +: 8] = inject_data[8*b +: 8];
           10'h005: if (inject_strobe[0]) inject_armed = inject_data[0];
           10'h00C: if (inject_strobe[0] && inject_data[0]) cfg_locked = 1'b1;
-          10'h00D: if (inject_strobe[0]) return_place(int'(inject_data[6:0]));
+          10'h00D: if (inject_strobe[0]) begin
+            if (returns_owed > 0) returns_owed--;
+            else if (!owed_unknown && !inject_unknown) report_owed(int'(inject_data[6:0]));
+            return_place(int'(inject_data[6:0]));
+          end
           default: ;
         endcase
       end
@@ -537,8 +562,9 @@
       if (inject_aw_held && inject_register) inject_unknown = 1'b1;
       if (inject_aw_held && !inject_answered && inject_address[11:2] == 10'h00C) lock_unknown = 1'b1;
       if (inject_aw_held && inject_w_held && !inject_answered && inject_address[11:2] == 10'h00D
-          && inject_strobe[0] && int'(inject_data[6:0]) < NUM_QUEUES) begin
-        queue_broken[int'(inject_data[6:0])] = 1'b1;
+          && inject_strobe[0]) begin
+        owed_unknown = 1'b1;
+        if (int'(inject_data[6:0]) < NUM_QUEUES) queue_broken[int'(inject_data[6:0])] = 1'b1;
       end
       inject_aw_held = 1'b0;
       inject_w_held = 1'b0;
@@ -620,6 +646,7 @@
       port_count[retire_port]--;
       port_quiet[retire_port] = -1;
       if (queue != granted && granted < NUM_QUEUES) queue_lost[granted]++;
+      if (queue < 0) doubles_due[(cycle + 2) % 8] = 1'b1;
       if (queue >= 0 && queue < NUM_QUEUES) begin
         if (queue_count[queue] > 0) queue_count[queue]--;
         queue_quiet[queue] = -1;
@@ -796,7 +823,7 @@
     void'($value$plusargs("scheduler_delay=%d", scheduler_delay));
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
-    case_directory = "tests/cases/rev3";
+    case_directory = "tests/cases/bound";
     void'($value$plusargs("cases=%s", case_directory));
     case_path = {case_directory, "/", test_name, ".hex"};
 
