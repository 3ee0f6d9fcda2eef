# deliberate test bug: the matcher reads the pause register itself instead of the slot copy, so a write applies from the next cycle
--- a/rtl/rsch_weight.sv
+++ b/rtl/rsch_weight.sv
@@ -204,7 +204,7 @@
   end
 
   assign queue_first = {1'b1, first_q};
-  assign eligible = credit_ok & ~paused;
+  assign eligible = credit_ok & ~pause;
 
   // CREDIT AGES
   // A paused queue keeps its age: the pause is not time spent waiting for the scheduler.
