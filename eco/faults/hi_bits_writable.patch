# deliberate test bug: QUEUE_PAUSE_HI keeps and returns the bits of queues at or above NUM_QUEUES
--- a/rtl/rsch_config.sv
+++ b/rtl/rsch_config.sv
@@ -49,6 +49,7 @@
   logic [15:0] releases;
   logic settings_clk;
   logic [31:0] pause_value;                     // both pause registers, queues above NUM_QUEUES-1 at 0
+  logic [31:NUM_QUEUES] pause_spare;
 
   // WRITE DECODE
   assign write = acc_valid & acc_write;
@@ -72,6 +73,7 @@
       enable <= 1'b0;
       penalty <= DEFAULT_PENALTY;
       pause <= '0;
+      pause_spare <= '0;
       t_rc <= DEFAULT_T_RC;
       t_rcd <= DEFAULT_T_RCD;
       t_rpre <= DEFAULT_T_RPRE;
@@ -86,6 +88,9 @@
       if (write && acc_addr == ADDR_PENALTY) begin
         penalty <= acc_wdata[7:0];
       end
+      if (write && acc_addr == ADDR_QUEUE_PAUSE_HI) begin
+        pause_spare <= acc_wdata[15:NUM_QUEUES-16];
+      end
       for (int q = 0; q < NUM_QUEUES; q++) begin
         if (write && acc_addr == ADDR_QUEUE_PAUSE_LO && q < 16) begin
           pause[q] <= acc_wdata[q % 16];
@@ -159,6 +164,7 @@
   always_comb begin
     pause_value = '0;
     pause_value[NUM_QUEUES-1:0] = pause;
+    pause_value[31:NUM_QUEUES] = pause_spare;
   end
 
   always_comb begin
