diff -ru a/rtl/top/pluvialis_flr.sv b/rtl/top/pluvialis_flr.sv
--- a/rtl/top/pluvialis_flr.sv
+++ b/rtl/top/pluvialis_flr.sv
@@ -518,6 +518,7 @@
     .flr_accepted    (flr_accepted),
     .dropped         (dropped),
     .underflow       (underflow),
+    .underflow_func  (update_func),
     .table3_seen     (table3_seen),
     .unexpected_ack  (unexpected_ack),
     .stat_retry      (stat_retry),
diff -ru a/rtl/top/status_regs.sv b/rtl/top/status_regs.sv
--- a/rtl/top/status_regs.sv
+++ b/rtl/top/status_regs.sv
@@ -17,6 +17,7 @@
   input  logic        flr_accepted,
   input  logic        dropped,
   input  logic        underflow,
+  input  logic [10:0] underflow_func,
   input  logic        table3_seen,
   input  logic        unexpected_ack,
   input  logic [3:0]  stat_retry,
@@ -34,6 +35,8 @@
   logic        legal;
   logic [2:0]  clear;
   logic [2:0]  error_q;
+  logic        underflow_load;
+  logic [10:0] underflow_func_q;
   logic [31:0] flr_count_q;
   logic [31:0] drop_count_q;
   logic [31:0] retry_count_q;
@@ -95,6 +98,8 @@
       read_data = retry_count_q;
     end else if (apb_addr == 12'h050) begin
       read_data[2:0] = error_q;
+    end else if (apb_addr == 12'h054) begin
+      read_data[10:0] = underflow_func_q;
     end else if ((apb_addr[11:4] == 8'h06) & (apb_addr[1:0] == 2'd0)) begin
       read_data[10:0] = pass_max_q[apb_addr[3:2]];
     end else if ((apb_addr[11:4] == 8'h07) & (apb_addr[1:0] == 2'd0)) begin
@@ -134,6 +139,17 @@
     end
   end
 
+  // function of the underflow that set ERROR[0]
+  assign underflow_load = underflow & (~error_q[0] | clear[0]);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      underflow_func_q <= 11'd0;
+    end else if (underflow_load) begin
+      underflow_func_q <= underflow_func;
+    end
+  end
+
   // slice statistics through the spine
   always_ff @(posedge clk) begin
     if (!rst_n) begin
