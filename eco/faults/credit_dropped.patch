# deliberate test bug: a credit update for a paused queue is dropped
--- a/rtl/rsch_weight.sv
+++ b/rtl/rsch_weight.sv
@@ -72,7 +72,7 @@
       ws_turn_q <= '0;
     end else begin
       for (int q = 0; q < NUM_QUEUES; q++) begin
-        cr_hit[q] <= cr_valid && core_ready && (int'(cr_queue) == q);
+        cr_hit[q] <= cr_valid && core_ready && (int'(cr_queue) == q) && !paused[q];
       end
       cr_count_q <= cr_count;
       ws_turn_q <= ws_turn;
