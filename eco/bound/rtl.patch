--- a/rtl/cqm_csr.sv
+++ b/rtl/cqm_csr.sv
@@ -81,6 +81,8 @@
   logic write_strobe;
   logic lock;
   logic locked_address;
+  logic [7:0] returns_owed;
+  logic return_refused;
   logic read_strobe;
 
   logic [31:0] write_mask;
@@ -148,7 +150,7 @@
     if (rst) begin
       write_ack <= 1'b0;
     end else begin
-      write_ack <= write_strobe;
+      write_ack <= write_strobe & !return_refused;
     end
   end
 
@@ -175,8 +177,25 @@
   assign pool_wr_en = write_strobe & (wr_addr[11:5] == 7'h08);
   assign pool_wr_index = wr_addr[4:2];
 
-  // the lock does not hold the queue return, so recovery still works after it is set
-  assign return_wr_en = write_strobe & (wr_addr == 10'(WORD_QUEUE_RETURN)) & wr_strb[0];
+  // The lock does not hold the queue return, so recovery still works after it is set. A return
+  // is taken only while a double error awaits it, and one refused is answered SLVERR.
+  assign return_refused = (wr_addr == 10'(WORD_QUEUE_RETURN)) & wr_strb[0] & (returns_owed == 8'd0);
+  assign return_wr_en = write_strobe & (wr_addr == 10'(WORD_QUEUE_RETURN)) & wr_strb[0] & !return_refused;
+
+  // Double errors not yet returned. A double error and a return taken at one edge leave the
+  // count as it is. It stops at 255, as the double error count of ECC_LOG does, which it never
+  // exceeds.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      returns_owed <= '0;
+    end else if (ev_double & !return_wr_en) begin
+      if (returns_owed != 8'hff) begin
+        returns_owed <= returns_owed + 8'd1;
+      end
+    end else if (return_wr_en & !ev_double) begin
+      returns_owed <= returns_owed - 8'd1;
+    end
+  end
 
   // the ingress flags arrive one cycle after their grant, so they are read as
   // already set in that cycle, and a clear at its closing edge removes them
