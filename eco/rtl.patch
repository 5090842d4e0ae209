--- a/rtl/cqm_axi_slave.sv
+++ b/rtl/cqm_axi_slave.sv
@@ -69,8 +69,8 @@
   function automatic logic mapped(input logic [11:2] address);
     logic hit;
     hit = 1'b0;
-    // status and log registers
-    if ((address[11:6] == 6'h00) && (address[5:2] <= 4'd11)) begin
+    // status and log registers, and the configuration lock of revision 2
+    if ((address[11:6] == 6'h00) && (address[5:2] <= 4'd12)) begin
       hit = 1'b1;
     end
     // pool sizes and pool credits
--- a/rtl/cqm_csr.sv
+++ b/rtl/cqm_csr.sv
@@ -57,7 +57,7 @@
   output logic [63:0] inject_mask
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h43514D01;
+  localparam logic [31:0] ID_VALUE = 32'h43514D02;
   localparam logic [31:0] CONFIG_VALUE = {8'h00, 8'(ELIG_RESERVE), 8'd64, 8'(NUM_QUEUES)};
 
   localparam logic [3:0] WORD_ID = 4'd0;
@@ -72,9 +72,12 @@
   localparam logic [3:0] WORD_PARITY_LOG = 4'd9;
   localparam logic [3:0] WORD_OVERFLOW_LOG = 4'd10;
   localparam logic [3:0] WORD_ECC_HANDLE = 4'd11;
+  localparam logic [3:0] WORD_CFG_LOCK = 4'd12;
 
   logic phase_q;
   logic write_strobe;
+  logic lock;
+  logic locked_address;
   logic read_strobe;
 
   logic [31:0] write_mask;
@@ -127,7 +130,13 @@
     end
   end
 
-  assign write_strobe = wr_req & phase_q;
+  // revision 2: while LOCK is set, a write to the injection registers, a pool size, a queue
+  // limit or a port limit is not performed, so write_ack stays low and the slave answers SLVERR
+  assign locked_address = ((wr_addr[11:6] == 6'h00) & ((wr_addr[5:2] == WORD_INJECT_LO) |
+                                                      (wr_addr[5:2] == WORD_INJECT_HI) |
+                                                      (wr_addr[5:2] == WORD_INJECT_ARM))) |
+                          (wr_addr[11:5] == 7'h08) | (wr_addr[11:9] == 3'b010) | (wr_addr[11:8] == 4'h8);
+  assign write_strobe = wr_req & phase_q & !(lock & locked_address);
   assign read_strobe = rd_req & phase_q;
 
   // the slave answers SLVERR unless the core took the write, and this flag shows it at the
@@ -140,6 +149,15 @@
     end
   end
 
+  // configuration lock: set by a write of 1 to bit 0 with strobe 0, cleared only by the core reset
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lock <= 1'b0;
+    end else if (write_strobe && (wr_addr == 10'(WORD_CFG_LOCK)) && wr_strb[0] && wr_data[0]) begin
+      lock <= 1'b1;
+    end
+  end
+
   // write decode
   assign write_mask = {{8{wr_strb[3]}}, {8{wr_strb[2]}}, {8{wr_strb[1]}}, {8{wr_strb[0]}}};
   assign write_status = write_strobe & (wr_addr == 10'(WORD_ERR_STATUS));
@@ -295,6 +313,7 @@
       WORD_PARITY_LOG:   local_value = {12'd0, parity_last_entry, 2'd0, parity_last_port, parity_count};
       WORD_OVERFLOW_LOG: local_value = {21'd0, overflow_last_pool, overflow_count};
       WORD_ECC_HANDLE:   local_value = double_last_handle;
+      WORD_CFG_LOCK:     local_value = {31'd0, lock};
       default:           local_value = '0;
     endcase
   end
