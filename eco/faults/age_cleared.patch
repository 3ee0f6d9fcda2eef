# deliberate test bug: the credit age of a paused queue is cleared in every slot
--- a/rtl/rsch_weight.sv
+++ b/rtl/rsch_weight.sv
@@ -213,7 +213,7 @@
       age <= '0;
     end else begin
       for (int q = 0; q < NUM_QUEUES; q++) begin
-        if (match_queue[q]) begin
+        if (match_queue[q] || paused[q]) begin
           age[q] <= '0;
         end else if (credit_ok[q] && !paused[q] && has_request[q] && (age[q] != '1)) begin
           age[q] <= age[q] + 1'b1;
