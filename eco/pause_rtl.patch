--- a/rtl/rsch.sv
+++ b/rtl/rsch.sv
@@ -79,6 +79,7 @@
   logic core_ready_next;
   logic enable;
   logic [7:0] penalty;
+  logic [NUM_QUEUES-1:0] pause;
   logic [6:0] t_rc;
   logic [5:0] t_rcd;
   logic [6:0] t_rpre;
@@ -135,6 +136,7 @@
     .release_pulse(rl_valid),
     .enable(enable),
     .penalty(penalty),
+    .pause(pause),
     .t_rc(t_rc),
     .t_rcd(t_rcd),
     .t_rpre(t_rpre),
@@ -219,6 +221,7 @@
   logic [QUEUE_BITS-1:0] next_queue_ptr;
   logic [NUM_QUEUES-1:0] match_queue;
   logic [NUM_QUEUES-1:0] credit_ok;
+  logic [NUM_QUEUES-1:0] eligible;
   logic [NUM_QUEUES-1:0][NUM_QUEUES-1:0] prec;
   logic [NUM_QUEUES-1:0] age_zero;
   logic [NUM_QUEUES-1:0] queue_first;
@@ -246,7 +249,9 @@
     .match_queue(match_queue),
     .has_request(has_request),
     .penalty(penalty),
+    .pause(pause),
     .credit_ok(credit_ok),
+    .eligible(eligible),
     .prec(prec),
     .age_zero(age_zero),
     .queue_first(queue_first),
@@ -269,7 +274,7 @@
     .core_ready(core_ready),
     .bank_free(bank_free),
     .req(req),
-    .credit_ok(credit_ok),
+    .credit_ok(eligible),
     .prec(prec),
     .age_zero(age_zero),
     .queue_first(queue_first),
--- a/rtl/rsch_config.sv
+++ b/rtl/rsch_config.sv
@@ -10,9 +10,7 @@
   input  logic acc_valid,
   input  logic acc_write,
   input  logic [7:0] acc_addr,
-  /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [15:0] acc_wdata,                // no register is wider than 8 bits
-  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [15:0] acc_wdata,
   output logic [15:0] acc_rdata,
 
   // STATUS SOURCES
@@ -27,6 +25,7 @@
   // SETTINGS
   output logic enable,
   output logic [7:0] penalty,
+  output logic [NUM_QUEUES-1:0] pause,
   output logic [6:0] t_rc,
   output logic [5:0] t_rcd,
   output logic [6:0] t_rpre,
@@ -49,6 +48,7 @@
   logic [15:0] status_value;
   logic [15:0] releases;
   logic settings_clk;
+  logic [31:0] pause_value;                     // both pause registers, queues above NUM_QUEUES-1 at 0
 
   // WRITE DECODE
   assign write = acc_valid & acc_write;
@@ -71,6 +71,7 @@
     if (rst) begin
       enable <= 1'b0;
       penalty <= DEFAULT_PENALTY;
+      pause <= '0;
       t_rc <= DEFAULT_T_RC;
       t_rcd <= DEFAULT_T_RCD;
       t_rpre <= DEFAULT_T_RPRE;
@@ -85,6 +86,14 @@
       if (write && acc_addr == ADDR_PENALTY) begin
         penalty <= acc_wdata[7:0];
       end
+      for (int q = 0; q < NUM_QUEUES; q++) begin
+        if (write && acc_addr == ADDR_QUEUE_PAUSE_LO && q < 16) begin
+          pause[q] <= acc_wdata[q % 16];
+        end
+        if (write && acc_addr == ADDR_QUEUE_PAUSE_HI && q >= 16) begin
+          pause[q] <= acc_wdata[q % 16];
+        end
+      end
       if (timing_write && acc_addr == ADDR_T_RC) begin
         t_rc <= acc_wdata[6:0];
       end
@@ -148,11 +157,18 @@
 
   // READ
   always_comb begin
+    pause_value = '0;
+    pause_value[NUM_QUEUES-1:0] = pause;
+  end
+
+  always_comb begin
     case (acc_addr)
       ADDR_ID: acc_rdata = ID_VALUE;
       ADDR_CONTROL: acc_rdata = {15'b0, enable};
       ADDR_STATUS: acc_rdata = status_value;
       ADDR_PENALTY: acc_rdata = {8'b0, penalty};
+      ADDR_QUEUE_PAUSE_LO: acc_rdata = pause_value[15:0];
+      ADDR_QUEUE_PAUSE_HI: acc_rdata = pause_value[31:16];
       ADDR_T_RC: acc_rdata = {9'b0, t_rc};
       ADDR_T_RCD: acc_rdata = {10'b0, t_rcd};
       ADDR_T_RPRE: acc_rdata = {9'b0, t_rpre};
--- a/rtl/rsch_pkg.sv
+++ b/rtl/rsch_pkg.sv
@@ -45,6 +45,8 @@
   localparam logic [7:0] ADDR_CONTROL = 8'h01;
   localparam logic [7:0] ADDR_STATUS = 8'h02;
   localparam logic [7:0] ADDR_PENALTY = 8'h03;
+  localparam logic [7:0] ADDR_QUEUE_PAUSE_LO = 8'h04;
+  localparam logic [7:0] ADDR_QUEUE_PAUSE_HI = 8'h05;
   localparam logic [7:0] ADDR_T_RC = 8'h10;
   localparam logic [7:0] ADDR_T_RCD = 8'h11;
   localparam logic [7:0] ADDR_T_RPRE = 8'h12;
--- a/rtl/rsch_weight.sv
+++ b/rtl/rsch_weight.sv
@@ -19,9 +19,11 @@
   input  logic [NUM_QUEUES-1:0] match_queue,
   input  logic [NUM_QUEUES-1:0] has_request,
   input  logic [7:0] penalty,
+  input  logic [NUM_QUEUES-1:0] pause,
 
   // TO THE MATCHER
   output logic [NUM_QUEUES-1:0] credit_ok,
+  output logic [NUM_QUEUES-1:0] eligible,              // credit and not paused
   output logic [NUM_QUEUES-1:0][NUM_QUEUES-1:0] prec,  // prec[i][j]: i ranks above j
   output logic [NUM_QUEUES-1:0] age_zero,
   output logic [NUM_QUEUES-1:0] queue_first,           // queue at or above the slot's queue pointer
@@ -56,6 +58,7 @@
   logic [NUM_QUEUES-2:0] first_q;                        // the last queue is never below the pointer
   logic [PAIRS-1:0] above_next;
   logic [PAIRS-1:0] above;
+  logic [NUM_QUEUES-1:0] paused;                         // pause bits of the slot
   logic slot_clk;
 
   // BOUNDARY REGISTERS
@@ -186,9 +189,11 @@
       first_q <= '1;
       pref <= '0;
       turn_mask <= '0;
+      paused <= '0;
     end else begin
       above <= above_next;
       saturated_q <= saturated;
+      paused <= pause;
       first_q <= first_next[NUM_QUEUES-2:0];
       turn_mask <= ws_turn_q;
       for (int q = 0; q < NUM_QUEUES; q++) begin
@@ -199,8 +204,10 @@
   end
 
   assign queue_first = {1'b1, first_q};
+  assign eligible = credit_ok & ~paused;
 
   // CREDIT AGES
+  // A paused queue keeps its age: the pause is not time spent waiting for the scheduler.
   always_ff @(posedge slot_clk) begin
     if (rst) begin
       age <= '0;
@@ -208,7 +215,7 @@
       for (int q = 0; q < NUM_QUEUES; q++) begin
         if (match_queue[q]) begin
           age[q] <= '0;
-        end else if (credit_ok[q] && has_request[q] && (age[q] != '1)) begin
+        end else if (credit_ok[q] && !paused[q] && has_request[q] && (age[q] != '1)) begin
           age[q] <= age[q] + 1'b1;
         end
       end
