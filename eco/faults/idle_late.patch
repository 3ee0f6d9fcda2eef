# deliberate test bug: STATUS.idle is read one cycle late
--- a/rtl/rsch_config.sv
+++ b/rtl/rsch_config.sv
@@ -48,6 +48,7 @@
   logic [15:0] status_value;
   logic [15:0] releases;
   logic settings_clk;
+  logic idle_seen;
   logic [31:0] pause_value;                     // both pause registers, queues above NUM_QUEUES-1 at 0
 
   // WRITE DECODE
@@ -139,10 +140,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    idle_seen <= sched_idle;
+  end
+
   always_comb begin
     status_value = '0;
     status_value[FLAGS-1:0] = status_flags;
-    status_value[STATUS_IDLE] = sched_idle;
+    status_value[STATUS_IDLE] = idle_seen;
     status_value[STATUS_READY] = core_ready;
   end
 
