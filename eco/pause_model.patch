--- a/model/rsch_model.sv
+++ b/model/rsch_model.sv
@@ -79,6 +79,8 @@
     int handovers;                               // last bundle in flight leaves as the next reservation is made
     int scan_lost_writes;                        // completion writes that scan_mode kept from the macro
     int scan_conflicts;                          // other SRAM accesses under scan_mode, which the model cannot follow
+    int pause_skips;                             // a paused queue passed over by a free bank
+    int held_ages;                               // a paused queue that would have aged in the slot
   } events_t;
 
   localparam longint NEVER = -(64'sd1 << 40);
@@ -88,6 +90,7 @@
     // CONFIGURATION, CLK SIDE
     bit enable;
     int penalty;
+    bit [31:0] pause;                            // QUEUE_PAUSE_HI and LO, queues in range only
     int t_rc, t_rcd, t_rpre, t_rrd_s, t_rrd_l, t_faw, t_ccd_l;
 
     // STATUS FLAGS
@@ -135,6 +138,7 @@
     longint saturated_key[32];                   // slot and pointer order in which it reached 255
     int slot_penalty;
     bit [3:0] slot_turn;
+    bit [31:0] slot_pause;                       // pause bits of the current slot
     int grant_queue[16];
     int match_bank_queue[16];                    // queue matched to the bank this slot, or -1
     int match_queue_bank[32];                    // bank matched to the queue this slot, or -1
@@ -181,6 +185,7 @@
     function void config_defaults();
       enable = 0;
       penalty = DEFAULT_PENALTY;
+      pause = 0;
       t_rc = DEFAULT_T_RC;
       t_rcd = DEFAULT_T_RCD;
       t_rpre = DEFAULT_T_RPRE;
@@ -239,6 +244,7 @@
       end
       slot_penalty = 0;
       slot_turn = 0;
+      slot_pause = 0;
       last_group = -1;
       flight_count = 0;
       pend_valid = 0;
@@ -309,9 +315,17 @@
              cycle >= last_act[b] + t_rc && cycle >= last_pre[b] + t_rpre;
     endfunction
 
-    // Grant of one iteration: banks and queues already matched take no part.
+    // Grant of one iteration: banks and queues already matched take no part, nor do paused queues.
     function bit eligible(int b, int q);
-      return match_queue_bank[q] < 0 && match_count[b][q] != 0 && credit[q] != 0;
+      return match_queue_bank[q] < 0 && match_count[b][q] != 0 && credit[q] != 0 && !slot_pause[q];
+    endfunction
+
+    // A write to QUEUE_PAUSE_LO or HI, called after the step of the cycle in which the core takes it.
+    function void write_pause(bit high, bit [15:0] data);
+      for (int i = 0; i < 16; i++) begin
+        int q = high ? 16 + i : i;
+        if (q < NUM_QUEUES) pause[q] = data[i];
+      end
     endfunction
 
     function void grant();
@@ -320,6 +334,9 @@
         grant_queue[b] = -1;
         if (match_bank_queue[b] >= 0 || !bank_free(b)) continue;
         for (int q = 0; q < NUM_QUEUES; q++)
+          if (slot_pause[q] && match_queue_bank[q] < 0 && match_count[b][q] != 0 && credit[q] != 0)
+            events.pause_skips++;
+        for (int q = 0; q < NUM_QUEUES; q++)
           if (eligible(b, q) && (best < 0 || ranks_above(q, best))) best = q;
         grant_queue[b] = best;
         if (best < 0) continue;
@@ -606,12 +623,14 @@
             saturated_key[q] = (slot + 1) * NUM_QUEUES + (q - (slot + 1) % NUM_QUEUES + NUM_QUEUES) % NUM_QUEUES;
           was_saturated[q] = age[q] == 255;
         end
+        // a paused queue keeps its age
         for (int q = 0; q < NUM_QUEUES; q++) begin
           if (matched_now[q]) age[q] = 0;
           else if (credit[q] != 0 && age[q] < 255) begin
             bit waiting = 0;
             for (int b = 0; b < 16; b++) if (match_count[b][q] != 0) waiting = 1;
-            if (waiting) age[q]++;
+            if (waiting && slot_pause[q]) events.held_ages++;
+            else if (waiting) age[q]++;
           end
         end
         for (int q = 0; q < NUM_QUEUES; q++) begin
@@ -630,6 +649,7 @@
         end
         slot_penalty = penalty;
         slot_turn = turn_reg;
+        slot_pause = pause;
       end
 
       // credits
