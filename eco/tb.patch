--- a/tb/cqm_tb.sv
+++ b/tb/cqm_tb.sv
@@ -13,6 +13,7 @@
   localparam int FIELDS = 18;
   localparam int MAX_REPORTS = 8;
   localparam logic [1:0] OKAY = 2'b00;
+  localparam int TESTS = 256;
   localparam logic [127:0] QUEUE_RANGE = NUM_QUEUES >= QUEUES ? '1 : (128'(1) << NUM_QUEUES) - 128'(1);
   localparam int MIN_ROOM = ELIG_RESERVE > 2 ? ELIG_RESERVE - 1 : 1;
 
@@ -63,7 +64,8 @@
   } response_t;
 
   typedef struct packed {
-    logic [11:0]        spare;
+    logic [3:0]         spare;
+    logic [7:0]         test;
     logic               present;
     logic               window;
     stimulus_t          stimulus;
@@ -184,6 +186,11 @@
   int mismatches;
   int violations;
 
+  // directed tests, numbered in the case lines
+  int test_cycles [TESTS];
+  int test_failures [TESTS];
+  string test_first [TESTS];
+
   // figures
   int window_cycles;
   int window_grants;
@@ -235,6 +242,10 @@
   int injected_live;
   int injections;
   int idle_off_cycles;
+
+  // CFG_LOCK as the bench follows it from the register port
+  logic cfg_locked;
+  logic lock_unknown;
   // AXI readies against the core reset, over the two core cycles of each cfg cycle
   logic core_down;
   logic ready_seen;
@@ -266,6 +277,14 @@
     return limit;
   endfunction
 
+  // INJECT_LO to INJECT_ARM, POOL_SIZE, QUEUE_LIMIT and PORT_LIMIT
+  function automatic logic locked_address(logic [11:0] address);
+    if (address[11:2] >= 10'h003 && address[11:2] <= 10'h005) return 1'b1;
+    if (address[11:5] == 7'b0001000) return 1'b1;
+    if (address[11:9] == 3'b010) return 1'b1;
+    return address[11:8] == 4'h8;
+  endfunction
+
   function automatic int min16(int value);
     return value < ENTRIES ? value : ENTRIES;
   endfunction
@@ -347,50 +366,58 @@
     inject_armed = 1'b0;
     inject_unknown = 1'b0;
     injected_live = 0;
+    cfg_locked = 1'b0;
+    lock_unknown = 1'b0;
+  endtask
+
+  task automatic note_test(string message);
+    int id;
+    id = int'(line.test);
+    if (test_failures[id] == 0) test_first[id] = message;
+    test_failures[id]++;
   endtask
 
   task automatic report_mismatch(string name, logic [127:0] expected, logic [127:0] got);
+    string message;
+    message = $sformatf("MISMATCH cycle %0d %s expected %0h got %0h", cycle, name, expected, got);
     mismatches++;
-    if (mismatches <= MAX_REPORTS) begin
-      $display("MISMATCH cycle %0d %s expected %0h got %0h", cycle, name, expected, got);
-    end
+    if (mismatches <= MAX_REPORTS) $display("%s", message);
+    note_test(message);
   endtask
 
-  task automatic report_violation(string what, int index, int count, int limit);
+  task automatic report_assertion(string message);
     violations++;
-    if (violations <= MAX_REPORTS) begin
-      $display("ASSERT cycle %0d %s %0d holds %0d events over its limit %0d", cycle, what, index, count, limit);
-    end
+    if (violations <= MAX_REPORTS) $display("%s", message);
+    note_test(message);
+  endtask
+
+  task automatic report_violation(string what, int index, int count, int limit);
+    report_assertion($sformatf("ASSERT cycle %0d %s %0d holds %0d events over its limit %0d", cycle, what, index,
+                               count, limit));
   endtask
 
   task automatic report_idle(string what, int index);
-    violations++;
-    if (violations <= MAX_REPORTS) begin
-      $display("ASSERT cycle %0d %s %0d holds no event and has room, but its eligibility bit %s", cycle, what,
-               index, "was low in this cycle and the one before");
-    end
+    report_assertion($sformatf("ASSERT cycle %0d %s %0d holds no event and has room, but its eligibility bit %s",
+                               cycle, what, index, "was low in this cycle and the one before"));
   endtask
 
   task automatic report_step();
-    violations++;
-    if (violations <= MAX_REPORTS) begin
-      $display("ASSERT cycle %0d idle queue and port eligibility bits alternate in opposite cycles", cycle);
-    end
+    report_assertion($sformatf("ASSERT cycle %0d idle queue and port eligibility bits alternate in opposite cycles",
+                               cycle));
   endtask
 
   task automatic report_range();
-    violations++;
-    if (violations <= MAX_REPORTS) begin
-      $display("ASSERT cycle %0d elig_queue %0h shows a bit at or above NUM_QUEUES = %0d", cycle, elig_queue,
-               NUM_QUEUES);
-    end
+    report_assertion($sformatf("ASSERT cycle %0d elig_queue %0h shows a bit at or above NUM_QUEUES = %0d", cycle,
+                               elig_queue, NUM_QUEUES));
   endtask
 
   task automatic report_ready();
-    violations++;
-    if (violations <= MAX_REPORTS) begin
-      $display("ASSERT cycle %0d an AXI ready is high in a cfg cycle with grant_ready low", cycle);
-    end
+    report_assertion($sformatf("ASSERT cycle %0d an AXI ready is high in a cfg cycle with grant_ready low", cycle));
+  endtask
+
+  task automatic report_lock(logic [11:0] address);
+    report_assertion($sformatf("ASSERT cycle %0d write to 0x%03h answered OKAY while CFG_LOCK is set", cycle,
+                               address));
   endtask
 
   task automatic check_field(int field, string name, logic [127:0] expected, logic [127:0] got);
@@ -459,10 +486,12 @@
 
     if (bvalid_now && !bvalid_last && inject_aw_held && inject_w_held) begin
       inject_answered = 1'b1;
+      if (cfg_locked && locked_address(inject_address) && s_axi_bresp === OKAY) report_lock(inject_address);
       if (s_axi_bresp === OKAY && core_up && core_up_last) begin
         case (inject_address[11:2])
           10'h004: for (int b = 0; b < 4; b++) if (inject_strobe[b]) inject_high[8*b +: 8] = inject_data[8*b +: 8];
           10'h005: if (inject_strobe[0]) inject_armed = inject_data[0];
+          10'h00C: if (inject_strobe[0] && inject_data[0]) cfg_locked = 1'b1;
           default: ;
         endcase
       end
@@ -489,6 +518,7 @@
     // a write that a cfg reset abandons may still take effect without a response
     if (!cfg_rst_n) begin
       if (inject_aw_held && inject_register) inject_unknown = 1'b1;
+      if (inject_aw_held && !inject_answered && inject_address[11:2] == 10'h00C) lock_unknown = 1'b1;
       inject_aw_held = 1'b0;
       inject_w_held = 1'b0;
       inject_answered = 1'b0;
@@ -610,7 +640,8 @@
       end
     end
 
-    // limit writes seen on the register port
+    // Limit writes seen on the register port. A write refused under the lock changes nothing, and
+    // while the lock is unknown the higher of the old and new limit stands.
     if (cfg_edge) begin
       if (s_axi_awvalid && s_axi_awready === 1'b1) begin
         aw_seen = 1'b1;
@@ -623,17 +654,19 @@
       end
       if (aw_seen && w_seen && !write_pending) begin
         write_pending = 1'b1;
-        if (write_address[11:9] == 3'b010) begin
+        if (!cfg_locked && write_address[11:9] == 3'b010) begin
           queue = int'(write_address[8:2]);
           if (queue < NUM_QUEUES) begin
             queue_limit_old[queue] = queue_limit[queue];
             queue_limit[queue] = merge_limit(queue_limit[queue], write_data, write_strobe);
+            if (lock_unknown && queue_limit_old[queue] > queue_limit[queue]) queue_limit[queue] = queue_limit_old[queue];
             queue_grace[queue] = -1;
           end
-        end else if (write_address[11:8] == 4'h8) begin
+        end else if (!cfg_locked && write_address[11:8] == 4'h8) begin
           port = int'(write_address[7:2]);
           port_limit_old[port] = port_limit[port];
           port_limit[port] = merge_limit(port_limit[port], write_data, write_strobe);
+          if (lock_unknown && port_limit_old[port] > port_limit[port]) port_limit[port] = port_limit_old[port];
           port_grace[port] = -1;
         end
       end
@@ -681,7 +714,7 @@
     // rise in the same cycles, so the scheduler can pair them. An injected entry changes the counts
     // only when it is completed, so the check rests from the INJECT_ARM write until that entry has
     // retired, and after a cfg reset that cut short a write of the injection registers.
-    idle_off = inject_unknown || arm_in_flight || inject_armed || injected_live > 0;
+    idle_off = inject_unknown || lock_unknown || arm_in_flight || inject_armed || injected_live > 0;
     if (idle_off) idle_off_cycles++;
     queue_falls = 1'b0;
     queue_rises = 1'b0;
@@ -737,7 +770,7 @@
     void'($value$plusargs("scheduler_delay=%d", scheduler_delay));
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
-    case_directory = "tests/cases";
+    case_directory = "tests/cases/rev2";
     void'($value$plusargs("cases=%s", case_directory));
     case_path = {case_directory, "/", test_name, ".hex"};
 
@@ -785,6 +818,11 @@
     arm_in_flight = 1'b0;
     injections = 0;
     idle_off_cycles = 0;
+    for (int id = 0; id < TESTS; id++) begin
+      test_cycles[id] = 0;
+      test_failures[id] = 0;
+      test_first[id] = "";
+    end
     clear_scoreboard();
 
     core_clk = 1'b0;
@@ -802,6 +840,7 @@
       #(rest_ns);
       core_clk = 1'b0;
       #(quarter_ns);
+      test_cycles[int'(line.test)]++;
       compare();
       track();
       if (line.window) begin
@@ -825,6 +864,12 @@
     if (cycle == 0) $display("no case lines read from %s", case_path);
     if (case_length == CASE_LINES) $display("case file fills all %0d lines of the bench, so it may be cut", CASE_LINES);
     if (scheduler_delay < 1 || scheduler_delay > 2) $display("scheduler delay %0d is not 1 or 2", scheduler_delay);
+    for (int id = 1; id < TESTS; id++) begin
+      if (test_cycles[id] > 0 && test_failures[id] == 0) $display("TEST %0d PASS in %0d cycles", id, test_cycles[id]);
+      if (test_failures[id] > 0) begin
+        $display("TEST %0d FAIL with %0d failures, first %s", id, test_failures[id], test_first[id]);
+      end
+    end
     if (mismatches > 0) $display("%0d mismatches", mismatches);
     if (violations > 0) $display("%0d assertion failures", violations);
     if (cycle > 0 && mismatches == 0 && violations == 0 && case_length < CASE_LINES && scheduler_delay >= 1
