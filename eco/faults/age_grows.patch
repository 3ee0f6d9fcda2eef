# deliberate test bug: the credit age of a paused queue keeps growing
--- a/rtl/rsch_weight.sv
+++ b/rtl/rsch_weight.sv
@@ -215,7 +215,7 @@
       for (int q = 0; q < NUM_QUEUES; q++) begin
         if (match_queue[q]) begin
           age[q] <= '0;
-        end else if (credit_ok[q] && !paused[q] && has_request[q] && (age[q] != '1)) begin
+        end else if (credit_ok[q] && has_request[q] && (age[q] != '1)) begin
           age[q] <= age[q] + 1'b1;
         end
       end
