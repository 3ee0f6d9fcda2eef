# deliberate test bug: the slot copy of the pause bits takes one more slot, so a pause or release applies one slot late
--- a/rtl/rsch_weight.sv
+++ b/rtl/rsch_weight.sv
@@ -59,6 +59,7 @@
   logic [PAIRS-1:0] above_next;
   logic [PAIRS-1:0] above;
   logic [NUM_QUEUES-1:0] paused;                         // pause bits of the slot
+  logic [NUM_QUEUES-1:0] paused_next;
   logic slot_clk;
 
   // BOUNDARY REGISTERS
@@ -190,10 +191,12 @@
       pref <= '0;
       turn_mask <= '0;
       paused <= '0;
+      paused_next <= '0;
     end else begin
       above <= above_next;
       saturated_q <= saturated;
-      paused <= pause;
+      paused_next <= pause;
+      paused <= paused_next;
       first_q <= first_next[NUM_QUEUES-2:0];
       turn_mask <= ws_turn_q;
       for (int q = 0; q < NUM_QUEUES; q++) begin
