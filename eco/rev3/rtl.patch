--- a/rtl/cqm.sv
+++ b/rtl/cqm.sv
@@ -112,6 +112,7 @@
   logic [1:0]  counter_rd_sel;
   logic [6:0]  counter_rd_index;
   logic [10:0] counter_rd_data;
+  logic        return_wr_en;
   logic        pool_wr_en;
   logic [2:0]  pool_wr_index;
   logic        pool_rd_sel_credit;
@@ -211,6 +212,8 @@
     .c1_popped     (c1_popped),
     .c1_index      (c1_index),
     .c2_entry      (c2_entry),
+    .return_wr_en  (return_wr_en),
+    .return_wr_queue (wr_data[6:0]),
     .cpl_ready     (cpl_ready),
     .c1_valid      (c1_valid),
     .c1_port       (c1_port),
@@ -307,6 +310,7 @@
     .counter_rd_sel       (counter_rd_sel),
     .counter_rd_index     (counter_rd_index),
     .counter_rd_data      (counter_rd_data),
+    .return_wr_en         (return_wr_en),
     .pool_wr_en           (pool_wr_en),
     .pool_wr_index        (pool_wr_index),
     .pool_rd_sel_credit   (pool_rd_sel_credit),
--- a/rtl/cqm_axi_slave.sv
+++ b/rtl/cqm_axi_slave.sv
@@ -69,8 +69,8 @@
   function automatic logic mapped(input logic [11:2] address);
     logic hit;
     hit = 1'b0;
-    // status and log registers, and the configuration lock of revision 2
-    if ((address[11:6] == 6'h00) && (address[5:2] <= 4'd12)) begin
+    // status and log registers, the configuration lock and the queue return
+    if ((address[11:6] == 6'h00) && (address[5:2] <= 4'd13)) begin
       hit = 1'b1;
     end
     // pool sizes and pool credits
--- a/rtl/cqm_completion.sv
+++ b/rtl/cqm_completion.sv
@@ -10,6 +10,8 @@
   input  logic        c1_popped,
   input  logic [3:0]  c1_index,
   input  logic [63:0] c2_entry,
+  input  logic        return_wr_en,
+  input  logic [6:0]  return_wr_queue,
   output logic        cpl_ready,
   output logic        c1_valid,
   output logic [5:0]  c1_port,
@@ -48,6 +50,7 @@
   logic        single_error;
   logic        double_error;
   logic        parity_error;
+  logic        queue_in_range;
 
   logic        d3_valid;
   logic        d3_popped;
@@ -57,7 +60,12 @@
   logic        d3_single;
   logic        d3_double;
   logic        d3_parity;
-  logic        queue_in_range;
+  logic        d3_queue_dec;
+  logic        queue_dec_next;
+
+  logic        return_pending;
+  logic [6:0]  return_queue;
+  logic        return_next;
 
   logic [63:0] fifo_data [FIFO_DEPTH];
   logic [2:0]  write_pointer;
@@ -133,14 +141,25 @@
   assign double_error = overall ? (syndrome == 4'd15) : (syndrome != 4'd0);
   assign parity_error = c2_entry[63] ^ (^c2_entry[47:0]);
 
+  // queue decrement of stage d3
+  if (NUM_QUEUES >= 128) begin : full_range
+    assign queue_in_range = 1'b1;
+  end else begin : partial_range
+    assign queue_in_range = corrected_data[9:3] < 7'(NUM_QUEUES);
+  end
+
+  assign queue_dec_next = c2_popped & !double_error & queue_in_range;
+
   // stage d3
   always_ff @(posedge clk) begin
     if (rst) begin
       d3_valid <= 1'b0;
       d3_popped <= 1'b0;
+      d3_queue_dec <= 1'b0;
     end else begin
       d3_valid <= c2_valid;
       d3_popped <= c2_popped;
+      d3_queue_dec <= queue_dec_next;
     end
   end
 
@@ -153,17 +172,35 @@
     d3_parity <= parity_error;
   end
 
-  // decrement and credit return
-  if (NUM_QUEUES >= 128) begin : full_range
-    assign queue_in_range = 1'b1;
-  end else begin : partial_range
-    assign queue_in_range = d3_fields[57:51] < 7'(NUM_QUEUES);
+  // queue return, pending until a cycle in which no completion decrements a queue
+  assign return_next = return_wr_en | (return_pending & d3_queue_dec);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      return_pending <= 1'b0;
+      return_queue <= 7'd0;
+    end else begin
+      return_pending <= return_next;
+      if (return_wr_en) begin
+        return_queue <= return_wr_queue;
+      end
+    end
   end
 
+  // The queue decrement and its enable are registered a stage early, so that only the select of
+  // the queue number lies between the registers and the decoders of the counter bank.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      dec_queue_en <= 1'b0;
+    end else begin
+      dec_queue_en <= queue_dec_next | return_next;
+    end
+  end
+
+  // decrement and credit return
   assign dec_valid = d3_popped;
   assign dec_port = d3_port;
-  assign dec_queue_en = d3_popped & !d3_double & queue_in_range;
-  assign dec_queue = d3_fields[57:51];
+  assign dec_queue = d3_queue_dec ? d3_fields[57:51] : return_queue;
   assign ret_valid = d3_popped & !d3_double;
   assign ret_pool = d3_fields[50:48];
 
@@ -219,7 +256,9 @@
   assign release_valid = release_valid_q & run;
   assign release_data = release_valid ? fifo_data[read_pointer] : 64'd0;
 
-  // completion ready, with the late pin transfer selecting between two precomputed compares
+  // completion ready, with the late pin transfer selecting between two precomputed compares. A
+  // pending return holds it low, so that the decrement slot comes free once the completions
+  // already taken have passed.
   assign pipe_count = 4'(c1_valid) + 4'(c2_valid) + 4'(d3_valid);
   assign occupied = 5'(fifo_count) + 5'(pipe_count);
   assign room_for_one = occupied <= 5'd7;
@@ -229,7 +268,7 @@
     if (rst) begin
       cpl_ready_q <= 1'b0;
     end else begin
-      cpl_ready_q <= run & (transfer ? room_for_two : room_for_one);
+      cpl_ready_q <= run & !return_next & (transfer ? room_for_two : room_for_one);
     end
   end
 
--- a/rtl/cqm_counter_bank.sv
+++ b/rtl/cqm_counter_bank.sv
@@ -75,7 +75,7 @@
     for (int i = 0; i < NUM_QUEUES; i++) begin
       take_queue_hit[i] = take & (take_queue == 7'(i));
       inc_queue_hit[i] = inc_valid & (inc_queue == 7'(i));
-      dec_queue_hit[i] = dec_valid & dec_queue_en & (dec_queue == 7'(i));
+      dec_queue_hit[i] = dec_queue_en & (dec_queue == 7'(i));
       limit_queue_hit[i] = wr_en & wr_sel_queue & (wr_index == 7'(i));
     end
   end
@@ -94,7 +94,8 @@
   for (genvar q = 0; q < QUEUE_SLOTS; q++) begin : g_queue
     if (q < NUM_QUEUES) begin : g_used
       cqm_limit_counter #(
-        .ELIG_RESERVE (ELIG_RESERVE)
+        .ELIG_RESERVE (ELIG_RESERVE),
+        .ZERO_FLOOR   (1'b1)
       ) u_counter (
         .clk             (clk),
         .rst             (rst),
--- a/rtl/cqm_csr.sv
+++ b/rtl/cqm_csr.sv
@@ -23,6 +23,8 @@
   output logic [6:0]  counter_rd_index,
   input  logic [10:0] counter_rd_data,
 
+  output logic        return_wr_en,
+
   output logic        pool_wr_en,
   output logic [2:0]  pool_wr_index,
   output logic        pool_rd_sel_credit,
@@ -57,7 +59,7 @@
   output logic [63:0] inject_mask
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h43514D02;
+  localparam logic [31:0] ID_VALUE = 32'h43514D03;
   localparam logic [31:0] CONFIG_VALUE = {8'h00, 8'(ELIG_RESERVE), 8'd64, 8'(NUM_QUEUES)};
 
   localparam logic [3:0] WORD_ID = 4'd0;
@@ -73,6 +75,7 @@
   localparam logic [3:0] WORD_OVERFLOW_LOG = 4'd10;
   localparam logic [3:0] WORD_ECC_HANDLE = 4'd11;
   localparam logic [3:0] WORD_CFG_LOCK = 4'd12;
+  localparam logic [3:0] WORD_QUEUE_RETURN = 4'd13;
 
   logic phase_q;
   logic write_strobe;
@@ -172,6 +175,9 @@
   assign pool_wr_en = write_strobe & (wr_addr[11:5] == 7'h08);
   assign pool_wr_index = wr_addr[4:2];
 
+  // the lock does not hold the queue return, so recovery still works after it is set
+  assign return_wr_en = write_strobe & (wr_addr == 10'(WORD_QUEUE_RETURN)) & wr_strb[0];
+
   // the ingress flags arrive one cycle after their grant, so they are read as
   // already set in that cycle, and a clear at its closing edge removes them
   assign status_view = status | {5'b00000, err_bad_queue, 1'b0, err_inelig_port, err_inelig_queue};
--- a/rtl/cqm_limit_counter.sv
+++ b/rtl/cqm_limit_counter.sv
@@ -1,6 +1,7 @@
 module cqm_limit_counter #(
   parameter int ELIG_RESERVE = 2,
-  parameter int CAP = 2047
+  parameter int CAP = 2047,
+  parameter bit ZERO_FLOOR = 1'b0
 ) (
   input  logic        clk,
   input  logic        rst,
@@ -27,8 +28,9 @@
   localparam logic [12:0] NEED_ONE = 13'(ELIG_RESERVE + 1);
   localparam logic [12:0] NEED_TWO = 13'(ELIG_RESERVE + 2);
 
-  logic [10:0] count_up;
-  logic [10:0] count_down;
+  logic [10:0] count_step;
+  logic empty;
+  logic dec_applied;
   logic [10:0] cap;
   logic [12:0] headroom;
   logic fits_less;
@@ -40,12 +42,22 @@
   logic count_clk;
   logic limit_clk;
 
-  assign count_up = count + 11'd1;
-  assign count_down = count - 11'd1;
+  // one adder with a step of +1 or -1, which synthesizes smaller than a choice of two sums
+  assign count_step = {{10{dec_hit}}, 1'b1};
+
+  // A queue return may name an empty queue, so a decrement at a count of 0 is dropped. The gate
+  // then opens only for an increment in the same cycle, and the count becomes 1.
+  if (ZERO_FLOOR) begin : g_floor
+    assign empty = count == 11'd0;
+  end else begin : g_wrap
+    assign empty = 1'b0;
+  end
+
+  assign dec_applied = dec_hit & !empty;
 
   cqm_clock_gate u_count_gate (
     .clk         (clk),
-    .enable      (rst | (inc_hit ^ dec_hit)),
+    .enable      (rst | (inc_hit ^ dec_applied)),
     .test_enable (scan_en),
     .gated_clk   (count_clk)
   );
@@ -55,10 +67,10 @@
   always_ff @(posedge count_clk) begin
     if (rst) begin
       count <= '0;
-    end else if (dec_hit) begin
-      count <= count_down;
+    end else if (dec_hit & empty) begin
+      count <= 11'd1;
     end else begin
-      count <= count_up;
+      count <= count + count_step;
     end
   end
 
