# deliberate test bug: a register port reset clears both pause registers
--- a/rtl/rsch.sv
+++ b/rtl/rsch.sv
@@ -121,6 +121,7 @@
   rsch_config u_config (
     .clk(clk),
     .rst(rst),
+    .reg_rst(reg_rst),
     .scan_en(scan_en),
     .acc_valid(acc_valid),
     .acc_write(acc_write),
--- a/rtl/rsch_config.sv
+++ b/rtl/rsch_config.sv
@@ -4,6 +4,7 @@
 (
   input  logic clk,
   input  logic rst,
+  input  logic reg_rst,
   input  logic scan_en,
 
   // ACCESS
@@ -71,7 +72,6 @@
     if (rst) begin
       enable <= 1'b0;
       penalty <= DEFAULT_PENALTY;
-      pause <= '0;
       t_rc <= DEFAULT_T_RC;
       t_rcd <= DEFAULT_T_RCD;
       t_rpre <= DEFAULT_T_RPRE;
@@ -86,14 +86,6 @@
       if (write && acc_addr == ADDR_PENALTY) begin
         penalty <= acc_wdata[7:0];
       end
-      for (int q = 0; q < NUM_QUEUES; q++) begin
-        if (write && acc_addr == ADDR_QUEUE_PAUSE_LO && q < 16) begin
-          pause[q] <= acc_wdata[q % 16];
-        end
-        if (write && acc_addr == ADDR_QUEUE_PAUSE_HI && q >= 16) begin
-          pause[q] <= acc_wdata[q % 16];
-        end
-      end
       if (timing_write && acc_addr == ADDR_T_RC) begin
         t_rc <= acc_wdata[6:0];
       end
@@ -117,6 +109,21 @@
       end
     end
   end
+
+  always_ff @(posedge clk) begin
+    if (rst || reg_rst) begin
+      pause <= '0;
+    end else begin
+      for (int q = 0; q < NUM_QUEUES; q++) begin
+        if (write && acc_addr == ADDR_QUEUE_PAUSE_LO && q < 16) begin
+          pause[q] <= acc_wdata[q % 16];
+        end
+        if (write && acc_addr == ADDR_QUEUE_PAUSE_HI && q >= 16) begin
+          pause[q] <= acc_wdata[q % 16];
+        end
+      end
+    end
+  end
 
   // STATUS
   // A flag raised in the cycle of its clear stays set.
