--- a/tb/README.rst
+++ b/tb/README.rst
@@ -104,34 +104,43 @@
 Runs
 ----
 
-The sign-off takes twelve runs of a bench at most. Release 1.0 has twelve, and
-two of them carry a second test (Two tests in one run below). Times are for the
-Verilator bench at 1.111 ns, 11.5 s for all twelve.
+The ECO build's bench has twelve runs, the most that the sign-off bench takes.
+The tests ``lengths`` and ``full`` share one run, so that ``pause`` could be
+added without dropping a test. ``fairness`` and ``hold_window`` share the runs
+of ``latency`` and ``holds``, as in release 1.0. Times are for the Verilator
+bench on the patched sources at 1.111 ns, 15.8 s for all twelve.
 
 =============================  =====  ====================================================
 run                            s      what it covers
 =============================  =====  ====================================================
 ``test=workload``              0.62   sustained traffic on every queue, read throughput
-``test=latency,fairness``      1.73   one queue and one bank, cycles from a free bank to
+``test=latency,fairness``      2.52   one queue and one bank, cycles from a free bank to
                                       its activate, then every queue at one bank
-``test=collide``               1.09   directed matching cases, intake writes against
+``test=collide``               1.61   directed matching cases, intake writes against
                                       builder reads, completions against the release scan
-``test=lengths``               0.42   every bundle length
-``test=full``                  0.28   a full (bank, queue), a full window and the stalled
-                                      link
-``test=range``                 0.72   queues out of range, credit saturation, stray and
+``test=lengths,full``          0.55   every bundle length, then a full (bank, queue), a
+                                      full window and the stalled link
+``test=range``                 0.91   queues out of range, credit saturation, stray and
                                       repeated completions, ``scan_mode`` over a
                                       completion write, ``STATUS.idle`` across handovers
-``test=timing``                1.58   timing registers, and writes refused while enabled
+``test=timing``                1.82   timing registers, and writes refused while enabled
                                       or busy
-``test=core_reset``            0.63   core resets in mid-traffic
-``test=reg_reset``             0.86   register port resets in mid-traffic
-``test=reg_phase``             0.68   core resets during register transfers
-``test=holds,hold_window``     2.05   bank and activate holds, turnaround and penalty,
+``test=core_reset``            0.53   core resets in mid-traffic
+``test=reg_reset``             0.68   register port resets in mid-traffic
+``test=reg_phase``             0.53   core resets during register transfers
+``test=holds,hold_window``     1.85   bank and activate holds, turnaround and penalty,
                                       then holds aimed at the read window
-``test=mix``                   0.89   everything at once with random timing registers
+``test=mix``                   0.96   everything at once with random timing registers
+``test=pause``                 3.27   queue pause registers (ECO build only)
 =============================  =====  ====================================================
 
+The sign-off checks of the bench on the patched sources (``--only
+design,bench,coverage,mutants``, on the bench of Bench for any core period)
+passed with 100% of lines (972) and of branches (338) covered, and 29 of 30
+mutants (all) and 20 of 20 (control) caught. The one survivor is mutant 0, the
+head pointer reset value that is argued equivalent below. The only mutant drawn
+in the pause logic (``!paused[q]`` inverted in the age update) was caught.
+
 Two tests in one run
 --------------------
 
@@ -214,6 +223,173 @@
 sweep. No other run of release 1.0 or of the ECO build fails the new window
 check, before or after the changes.
 
+Register access cycle
+---------------------
+
+The interface document gives the ``clk`` cycle in which the core takes a
+register access (Figures for verification). The bench follows pause writes, and
+``STATUS`` reads that ask for it, in exactly that cycle. The other registers are
+still tracked at the acknowledge, as in release 1.0, so the older runs keep
+their stimulus.
+
+- The sampling edge is the first ``reg_clk`` edge that sees ``reg_req`` high
+  with the port out of reset, which is the third edge with ``reg_rst_n`` high or
+  a later one.
+- The access is taken in the cycle that ends with the fourth ``clk`` edge after
+  the sampling edge. The model's pause bits change after the step of that
+  cycle, so a write in phase 3 misses the slot copy made at the end of it.
+- After a core reset the interface says only that a waiting access is served
+  once the sweep is over. The bench takes it in the first ready cycle, phase 0
+  of slot 0. A pause written there applies from slot 1 whichever of phases 0 to
+  2 takes it, and the scheduler is disabled until software enables it.
+- A request is not raised while a ``clk`` edge falls within 50 ps after the
+  ``reg_clk`` edge that would sample it, because a netlist with delays could
+  see the request on either side of that edge. The ``reg_clk`` phase moves on at
+  every edge (Clocks), so such a request waits a few ``reg_clk`` cycles.
+- A request can be aimed at a phase of a slot. It waits for a ``reg_clk`` edge
+  whose access falls in that phase, and the bench checks that the access is
+  taken there.
+
+Queue pause test
+----------------
+
+``test=pause`` runs the steps below in order. Every command and release is
+checked against the model, as in the other runs, and each step adds checks of
+its own.
+
+=====================  ===================================================================
+step                   what it shows
+=====================  ===================================================================
+register map           Both registers read 0 after reset. ``QUEUE_PAUSE_LO`` takes
+                       every bit and ``QUEUE_PAUSE_HI`` only bits 0 to 7, so ``ffff``
+                       reads back as ``00ff`` and ``5a81`` as ``0081``.
+reservations           Queue 6 is paused with four reservations held by
+                       ``cp_act_hold``. All four are activated, read and released while
+                       it stays paused, and its fifth entry waits.
+matching slot          Queue 11 has two entries on every bank and is matched in every
+                       slot for some 30 slots from the rise of the aimed request.
+                       Pauses are aimed at phases 3, 0, 1 and 2 of such a slot. After
+                       the phase 3 write the queue must be matched in that slot and in
+                       the next.
+held ages              Two contests at held banks. At bank 5 the paused queue holds the
+                       higher age and wins, at bank 9 the lower and loses. The step
+                       checks that a cleared age would lose the first and an age that
+                       kept growing would win the second.
+credit                 Queue 19 spends its credit, is paused, gets 5 more and five
+                       requests, and spends the 5 once it is let go.
+random                 3,000 cycles of random pauses and releases of both registers in
+                       random traffic.
+every queue paused     No activate follows the reservations already made. ``STATUS``
+                       is read in the model's first idle cycle and in its last busy
+                       cycle, with ``cp_act_hold`` released so that the idle edge falls
+                       on the cycle of the access. Completions withheld until then are
+                       still released.
+port resets            The bits are kept. The first transfer after a port reset reads
+                       ``QUEUE_PAUSE_LO``, and after the second one writes
+                       ``QUEUE_PAUSE_HI``.
+core resets            Both registers return to 0. The first transfer after the reset is
+                       served after the sweep, a read of ``QUEUE_PAUSE_LO`` and then a
+                       write of ``QUEUE_PAUSE_HI`` that returns 0.
+throughput             Read throughput of the queues not paused, with one queue and then
+                       four paused (figures ``pause_one_read_gbps`` and
+                       ``pause_several_read_gbps``). Below one four-read bundle a
+                       slot, one read a cycle, fails (28.8 GB/s at 1.111 ns).
+=====================  ===================================================================
+
+At the end the run also needs pause writes aimed at and taken in each of the
+four phases, a paused queue passed over by a free bank and a paused queue whose
+age was held.
+
+The idle check pins one reading of "the last bundle in flight has sent its last
+read" (interface document, Where requests meet). The model is idle, and
+``STATUS.idle`` reads 1, from the cycle in which that read is at the port.
+
+Throughput with queues paused
+-----------------------------
+
+The figures are measured as in ``test=workload``, over 2,400 cycles after 400
+of warm-up, counting only reads of queues that are not paused. At seed 1 both
+are one read a cycle, 2,400 reads in 2,400 cycles (28.803 GB/s at 1.111 ns,
+30.389 at 1.053 ns and 32.000 at 1.000 ns). With the bench of release 1.1 and
+``reg_clk`` at 10 ns, we ran the whole test at 1.111 ns on 16 seeds with more
+queues paused in the last window:
+
+==============  ==================  ==============
+queues paused   seeds at 28.803     lowest GB/s
+==============  ==================  ==============
+1               16                  28.803
+4               16                  28.803
+6               16                  28.803
+8               16                  28.803
+12              7                   28.563
+==============  ==================  ==============
+
+With twelve queues at work there are fewer reservations to choose from, and the
+builder now and then has to take two activates in one bank group, which loses
+a read. Release 1.0 does the same with twelve queues left without traffic and
+none paused: 13 of 16 seeds at 28.803 and the lowest at 28.611 GB/s. An earlier
+version of this test, with other stimulus before the window, also lost one or
+two reads at two seeds of 16 with eight queues paused. The interface document
+does not say how much work is enough for one bundle a slot, so the run pauses
+four queues for its second figure and the shortfall with more is an open
+question.
+
+Damaged copies of the pause change
+----------------------------------
+
+Each patch in ``eco/faults`` damages the patched sources on purpose and says
+how in its first line. It is applied to a copy of the patched RTL, and
+``test=pause`` was run on it with ``make sim`` as under Running the bench, at
+1.111, 1.053 and 1.000 ns. Every copy failed at every period, and the copy as
+patched passed. Release 1.0's RTL and one change to the bench itself are listed
+too. The messages are those at 1.111 ns.
+
+=====================  =====================  ==============================================
+copy                   step that fails        message
+=====================  =====================  ==============================================
+release 1.0 RTL        register map           register 04 (QUEUE_PAUSE_LO with every bit
+                                              written) reads 0000, expected ffff
+``pause_late``         reservations           cmd_act differs from the model in cycle 3128
+                                              after ready (slot 782 phase 0): expected bank
+                                              1 row 6f99, saw none
+``pause_early``        reservations, and      cmd_act differs from the model in cycle 3124
+                       matching slot at       after ready (slot 781 phase 0): expected none,
+                       1.053 and 1.000 ns     saw bank 1 row 6f99
+``age_grows``          held ages              cmd_act differs from the model in cycle 5732
+                                              after ready (slot 1433 phase 0): expected bank
+                                              9 row 3b8e, saw bank 9 row 37b
+``age_cleared``        held ages              cmd_act differs from the model in cycle 5728
+                                              after ready (slot 1432 phase 0): expected bank
+                                              5 row 4f43, saw bank 5 row 4c87
+``hi_bits_writable``   register map           register 05 (QUEUE_PAUSE_HI with every bit
+                                              written) reads ffff, expected 00ff
+``port_reset_clears``  port resets            cmd_act differs from the model in cycle 13708
+                                              after ready (slot 3427 phase 0): expected bank
+                                              0 row 472, saw bank 0 row 3d4f
+``core_reset_keeps``   register map           reg_rdata of 04 moved while reg_ack was high
+``credit_dropped``     credit                 cmd_act differs from the model in cycle 6340
+                                              after ready (slot 1585 phase 0): expected bank
+                                              0 row 130, saw none
+``idle_late``          every queue paused     STATUS.idle reads 0 in cycle 11243, the model's
+                                              first idle cycle with every queue paused
+``T_FAW`` 20 in the    throughput             queues not paused read 23.042 GB/s, below one
+                                              four-read bundle a slot (28.803 GB/s)
+throughput step
+(bench)
+=====================  =====================  ==============================================
+
+Without a reset value the pause registers of ``core_reset_keeps`` start at 0
+in Verilator, where release 1.1's run of this copy failed at the core reset as
+intended ("QUEUE_PAUSE_LO reads 8421 after a core reset"). The simulator is
+four-state, so they start unknown there, and the register map step fails first.
+
+The throughput check cannot fail on a damaged RTL copy alone, because any copy
+that slows the reads also leaves the model. It was seen to fail in a copy of
+the bench that sets ``T_FAW`` to 20 for the throughput step, which allows four
+activates in 20 cycles, at each of the three periods against the bound of that
+period (23.042 GB/s against 28.803 at 1.111 ns, 24.311
+against 30.389 at 1.053 ns and 25.600 against 32.000 at 1.000 ns).
+
 Bench for any core period
 -------------------------
 
--- a/tb/rsch_tb.sv
+++ b/tb/rsch_tb.sv
@@ -190,12 +190,19 @@
   endfunction
 
   // CONFIGURATION AS THE CORE HOLDS IT
+  // The pause registers are named here, as release 1.0's package does not hold them.
+  localparam bit [7:0] ADDR_PAUSE_LO = 8'h04;
+  localparam bit [7:0] ADDR_PAUSE_HI = 8'h05;
+  localparam bit [15:0] PAUSE_HI_MASK = 16'((32'd1 << (NUM_QUEUES - 16)) - 1);
+
   rsch_model model;
   int cfg_value[int];                            // by register address
 
   function automatic void cfg_defaults();
     cfg_value[ADDR_CONTROL] = 0;
     cfg_value[ADDR_PENALTY] = DEFAULT_PENALTY;
+    cfg_value[ADDR_PAUSE_LO] = 0;
+    cfg_value[ADDR_PAUSE_HI] = 0;
     cfg_value[ADDR_T_RC] = DEFAULT_T_RC;
     cfg_value[ADDR_T_RCD] = DEFAULT_T_RCD;
     cfg_value[ADDR_T_RPRE] = DEFAULT_T_RPRE;
@@ -209,6 +216,8 @@
     case (addr)
       ADDR_CONTROL: return 16'h0001;
       ADDR_PENALTY: return 16'h00ff;
+      ADDR_PAUSE_LO: return 16'hffff;
+      ADDR_PAUSE_HI: return PAUSE_HI_MASK;
       ADDR_T_RC: return 16'h007f;
       ADDR_T_RCD: return 16'h003f;
       ADDR_T_RPRE: return 16'h007f;
@@ -223,6 +232,7 @@
   function automatic void cfg_to_model();
     model.enable = cfg_value[ADDR_CONTROL][0];
     model.penalty = cfg_value[ADDR_PENALTY];
+    model.pause = {16'(cfg_value[ADDR_PAUSE_HI]), 16'(cfg_value[ADDR_PAUSE_LO])};
     model.t_rc = cfg_value[ADDR_T_RC];
     model.t_rcd = cfg_value[ADDR_T_RCD];
     model.t_rpre = cfg_value[ADDR_T_RPRE];
@@ -281,6 +291,7 @@
   int next_release[32] = '{default: 0};
   int accepted_total = 0;
   int released_total = 0;
+  int released_of[32] = '{default: 0};
 
   // Bundles by {queue, sequence}, as the bench itself numbers them.
   typedef struct {
@@ -359,9 +370,9 @@
   realtime request_time = 0;
 
   // STATUS READ WINDOW
-  // The interface fixes no clk cycle for a register access, only that it lies between the rise of
-  // reg_req and that of reg_ack. While a probed transfer is open, the clk process notes whether
-  // the model was idle, or busy, in any cycle of that window.
+  // A probed transfer is judged over its whole window, from the rise of reg_req to that of
+  // reg_ack, so that the check does not rest on the access delay. While it is open, the clk
+  // process notes whether the model was idle, or busy, in any cycle of that window.
   bit probe_next = 0;                            // the next transfer is probed
   bit probe_on = 0;
   bit probe_any_idle = 0;
@@ -559,7 +570,7 @@
     book[q][s].reads++;
     chk_group_read[g] = r;
     reads_seen++;
-    if (window_on) window_reads++;
+    if (window_on && !model.pause[q]) window_reads++;
     if (act_hold_edge >= 0) begin
       int tail = int'(r - act_hold_edge);
       if (tail > act_hold_tail_worst) act_hold_tail_worst = tail;
@@ -593,6 +604,7 @@
     next_release[q] = (s + 1) % 32;
     if (parked[q].size() != 0) book[q][s] = parked[q].pop_front();
     released_total++;
+    released_of[q]++;
   endfunction
 
   // ACCEPTED REQUESTS
@@ -813,6 +825,103 @@
     $display("%s", line);
   endfunction
 
+  // CYCLE IN WHICH THE CORE TAKES AN ACCESS
+  // The core takes an access in the clk cycle that ends with the fourth clk edge after the reg_clk
+  // edge that first samples reg_req high, or in the first ready cycle if that is later. Pause
+  // writes, and reads that ask for it, are followed in exactly that cycle. A clk edge up to
+  // GUARD_PS after the sampling edge could see the request either way in a netlist with delays,
+  // so such a request waits for a later reg_clk edge. The reg_clk phase moves on at every edge
+  // (see CLOCKS), so the wait is a few reg_clk cycles.
+  localparam longint GUARD_PS = 50;
+  longint last_reg_rise_ps = 0;
+  int reg_up_edges = 0;                          // reg_clk edges in a row with reg_rst_n high
+  bit take_armed = 0;                            // the request is up and not yet sampled
+  bit take_pending = 0;
+  longint take_edge = 0;                         // in clk edges since time 0
+  bit take_write = 0;
+  bit [7:0] take_addr = 0;
+  bit [15:0] take_data = 0;
+  int take_phase = -1;                           // phase aimed at, or -1
+  bit take_idle = 0;                             // the model's idle in the cycle of the access
+  longint take_cycle = 0;
+
+  // clk edges before time at_ps, an edge at at_ps not counted
+  function automatic longint clk_edges_before(longint at_ps);
+    if (at_ps <= clk_first_ps) return 0;
+    return (at_ps - clk_first_ps - 1) / clk_period_ps + 1;
+  endfunction
+
+  function automatic bit edge_clear(longint at_ps);
+    return clk_first_ps + clk_edges_before(at_ps) * clk_period_ps - at_ps > GUARD_PS;
+  endfunction
+
+  // For a request raised now, after a reg_clk edge: the model cycle of the access.
+  function automatic longint planned_take_cycle();
+    return clk_edges_before(last_reg_rise_ps + reg_period_ps) + 4 - ready_edge;
+  endfunction
+
+  function automatic bit aim_ok(int phase);
+    if (!edge_clear(last_reg_rise_ps + reg_period_ps)) return 0;
+    return phase < 0 || planned_take_cycle() % 4 == phase;
+  endfunction
+
+  function automatic bit is_pause(bit [7:0] addr);
+    return addr == ADDR_PAUSE_LO || addr == ADDR_PAUSE_HI;
+  endfunction
+
+  // PAUSE WRITES AS THE CORE TAKES THEM
+  typedef struct {
+    int queue;
+    longint slot;
+    int phase;
+    bit matched;                                 // matched in the slot of the write
+  } pause_watch_t;
+  pause_watch_t pause_watches[$];
+  int pause_phase_seen[4] = '{default: 0};
+  int aimed_phase_seen[4] = '{default: 0};
+  int late_matches = 0;                          // phase 3 write, queue matched in that slot and the next
+  int paused_reservations = 0;                   // reservations of a queue as it was paused
+
+  function automatic void take_access();
+    bit [31:0] was_paused;
+    take_pending = 0;
+    take_cycle = model.cycle - 1;
+    if (take_phase >= 0) begin
+      if (take_cycle % 4 != take_phase)
+        fail($sformatf("an access to %02h aimed at phase %0d was taken in cycle %0d, phase %0d", take_addr, take_phase,
+                       take_cycle, take_cycle % 4));
+      aimed_phase_seen[take_phase]++;
+    end
+    if (!take_write || !is_pause(take_addr)) return;
+    was_paused = model.pause;
+    cfg_value[take_addr] = take_data & field_mask(take_addr);
+    model.write_pause(take_addr == ADDR_PAUSE_HI, take_data);
+    pause_phase_seen[take_cycle % 4]++;
+    if (trace) $display("TRACE pause %08h from cycle %0d (phase %0d)", model.pause, take_cycle, take_cycle % 4);
+    for (int q = 0; q < NUM_QUEUES; q++) begin
+      if (was_paused[q] || !model.pause[q]) continue;
+      pause_watches.push_back('{q, take_cycle / 4, int'(take_cycle % 4), 0});
+      for (int b = 0; b < 16; b++)
+        if (model.res_valid[b] && model.res_bundle[b].queue == q) paused_reservations++;
+    end
+  endfunction
+
+  // Called after the step that ends a slot.
+  function automatic void follow_watches();
+    longint done_slot = model.cycle / 4 - 1;
+    for (int i = pause_watches.size() - 1; i >= 0; i--) begin
+      int q = pause_watches[i].queue;
+      if (done_slot == pause_watches[i].slot) pause_watches[i].matched = model.matched_last[q];
+      else if (done_slot > pause_watches[i].slot) begin
+        if (trace)
+          $display("TRACE queue %0d paused in phase %0d of slot %0d: matched %0d then %0d", q, pause_watches[i].phase,
+                   pause_watches[i].slot, pause_watches[i].matched, model.matched_last[q]);
+        if (pause_watches[i].phase == 3 && pause_watches[i].matched && model.matched_last[q]) late_matches++;
+        pause_watches.delete(i);
+      end
+    end
+  endfunction
+
   // ONE CLK EDGE
   always @(posedge clk) begin
     inputs_t in;
@@ -859,6 +968,7 @@
           ready_time = $realtime;
           model.start();
           cfg_to_model();
+          pause_watches.delete();
         end else if (rq_ready !== 1'b0) fail("rq_ready is unknown after the core reset");
         else if (t - release_edge > 140) fail("rq_ready did not rise after the core reset");
       end
@@ -885,7 +995,14 @@
       end
       if (window_on) window_cycles++;
       if (!rst_n) enter_reset();
-      else model.step(in);
+      else begin
+        bit taking;
+        taking = take_pending && t >= take_edge;
+        if (taking) take_idle = model.idle();
+        model.step(in);
+        if (taking) take_access();
+        if (model.cycle % 4 == 0) follow_watches();
+      end
     end else if (core_state == SWEEP) model.step(in);
 
     if (core_state == RUNNING) check_idle();
@@ -969,6 +1086,16 @@
       if (!reg_rst_n && reg_ack === 1'b1) fail("reg_ack is high during a register port reset");
       if (reg_rst_n && reg_ack === 1'b1 && !ack_expected) fail("reg_ack rose with no request");
     end
+
+    // the port samples reg_req from the third edge with reg_rst_n high
+    last_reg_rise_ps = to_ps($realtime);
+    if (reg_rst_n) reg_up_edges++;
+    else reg_up_edges = 0;
+    if (take_armed && reg_req && reg_up_edges >= 3) begin
+      take_armed = 0;
+      take_pending = 1;
+      take_edge = clk_edges_before(last_reg_rise_ps) + 4;
+    end
   end
 
   // PHASE OF REG_CLK AGAINST CLK
@@ -1020,6 +1147,8 @@
   bit job_write = 0;
   bit job_now = 0;
   bit job_track = 0;
+  bit job_exact = 0;                             // followed in the cycle the core takes it
+  int job_phase = -1;                            // phase aimed at, or -1
   bit [7:0] job_addr = 0;
   bit [15:0] job_wdata = 0;
   bit [15:0] job_rdata = 0;
@@ -1027,8 +1156,10 @@
 
   task automatic reg_access(input bit write, input bit [7:0] addr, input bit [15:0] wdata,
                             output bit [15:0] rdata, output realtime ack_time, input bit now = 0,
-                            input bit track = 0);
+                            input bit track = 0, input bit exact = 0, input int phase = -1);
     job_track = track;
+    job_exact = exact || (write && is_pause(addr));
+    job_phase = phase;
     job_write = write;
     job_addr = addr;
     job_wdata = wdata;
@@ -1053,14 +1184,23 @@
       reg_wdata = job_wdata;
       reg_req = 1'b1;
     end else begin
-      @(posedge reg_clk);
-      #(reg_drive_ns);
-      step_clear();
+      waited = 0;
+      do begin
+        @(posedge reg_clk);
+        #(reg_drive_ns);
+        step_clear();
+        if (++waited > 200) fail($sformatf("no clear reg_clk edge for the access to %02h", job_addr));
+      end while (job_exact && !aim_ok(job_phase));
       reg_write = job_write;
       reg_addr = job_addr;
       reg_wdata = job_wdata;
       reg_req = 1'b1;
     end
+    take_armed = job_exact;
+    take_write = job_write;
+    take_addr = job_addr;
+    take_data = job_wdata;
+    take_phase = job_phase;
     ack_expected = 1;
     request_time = $realtime;
     if (probe_next) begin
@@ -1109,7 +1249,7 @@
     if (job_track && job_ack >= 0) begin
       if (refused) model_flag_refused = 1;
       else if (job_addr == ADDR_STATUS) clear_flags(job_wdata);
-      else if (field_mask(job_addr) != 0) begin
+      else if (field_mask(job_addr) != 0 && !is_pause(job_addr)) begin
         cfg_value[job_addr] = job_wdata & field_mask(job_addr);
         cfg_to_model();
       end
@@ -1359,6 +1499,7 @@
         "mix": run_mix();
         "fairness": run_fairness();
         "hold_window": run_hold_window();
+        "pause": run_pause();
         default: fail($sformatf("unknown test %s", test));
       endcase
     end
@@ -1776,11 +1917,10 @@
   // bundle before it, the only one in flight, issues its read: T_RCD 4, the match applied in
   // cycle m (phase 3), selection in m+1, the activate at m+5, the read issued in m+8 and at the
   // port in m+9 (specification, Slot pipeline and Command builder). The block is never idle while the chain
-  // runs. The interface gives no clk cycle for a register access, so each STATUS read is judged
-  // over its whole window from reg_req rising to reg_ack rising: if the model was busy in every
-  // cycle of it, idle must read 0. The reads start at every offset modulo 8 from the handovers,
-  // three rounds, so that whatever the access delay, some read falls on the first cycle of a new
-  // reservation.
+  // runs. Each STATUS read is judged over its whole window from reg_req rising to reg_ack rising:
+  // if the model was busy in every cycle of it, idle must read 0. The reads start at every offset
+  // modulo 8 from the handovers, three rounds, so that whatever the access delay, some read falls
+  // on the first cycle of a new reservation.
   longint chain_next = 0;
   bit chain_stop = 0;
 
@@ -2340,4 +2480,411 @@
     end
   endtask
 
+  // QUEUE PAUSE (ECO BUILD)
+  task automatic run_pause();
+    set_timing(43, 13, 17, 2, 4, 16, 2);
+    reg_write_cfg(ADDR_PENALTY, 16);
+    enable();
+    note("pause: register map");
+    pause_map();
+    note("pause: a queue with reservations");
+    pause_reserved(6);
+    note("pause: writes aimed at each phase of a matching slot");
+    pause_in_match(11);
+    note("pause: held ages");
+    pause_ages();
+    note("pause: credit to a paused queue");
+    pause_credit(19);
+    note("pause: random pauses in traffic");
+    pause_random(3000);
+    note("pause: every queue paused");
+    pause_all(2);
+    note("pause: register port resets");
+    pause_port_resets();
+    note("pause: core resets");
+    pause_core_resets();
+    note("pause: throughput");
+    pause_throughput();
+    for (int phase = 0; phase < 4; phase++)
+      if (pause_phase_seen[phase] == 0 || aimed_phase_seen[phase] == 0)
+        fail($sformatf("no pause write aimed at phase %0d was taken there", phase));
+    expect_event(late_matches, "a queue matched in the slot after a pause written in phase 3 of a slot that matched it");
+    expect_event(paused_reservations, "a pause of a queue with a reservation not yet activated");
+    expect_event(model.events.pause_skips, "a paused queue passed over by a free bank");
+    expect_event(model.events.held_ages, "a paused queue whose age was held");
+    note($sformatf("pause writes taken in phases 0 to 3: %0d, %0d, %0d, %0d, of them aimed %0d, %0d, %0d, %0d; %0d matches in the slot after a phase 3 pause",
+                   pause_phase_seen[0], pause_phase_seen[1], pause_phase_seen[2], pause_phase_seen[3],
+                   aimed_phase_seen[0], aimed_phase_seen[1], aimed_phase_seen[2], aimed_phase_seen[3], late_matches));
+  endtask
+
+  task automatic pause_write(input bit high, input bit [15:0] data, input int phase = -1);
+    bit [15:0] dummy;
+    realtime when;
+    reg_access(1, high ? ADDR_PAUSE_HI : ADDR_PAUSE_LO, data, dummy, when, 0, 0, 1, phase);
+  endtask
+
+  task automatic pause_set(bit [31:0] queues);
+    pause_write(0, queues[15:0]);
+    pause_write(1, queues[31:16]);
+  endtask
+
+  task automatic check_pause(string when);
+    reg_expect(ADDR_PAUSE_LO, cfg_value[ADDR_PAUSE_LO], {"QUEUE_PAUSE_LO ", when});
+    reg_expect(ADDR_PAUSE_HI, cfg_value[ADDR_PAUSE_HI], {"QUEUE_PAUSE_HI ", when});
+  endtask
+
+  task automatic wait_slot(longint slot);
+    while (model.cycle < 4 * slot) cycles(1);
+  endtask
+
+  function automatic int reservations_of(int q);
+    int n = 0;
+    for (int b = 0; b < 16; b++) if (model.res_valid[b] && model.res_bundle[b].queue == q) n++;
+    return n;
+  endfunction
+
+  // Field masks: queues at or above NUM_QUEUES read 0 and ignore writes.
+  task automatic pause_map();
+    check_pause("after reset");
+    pause_write(0, 16'hffff);
+    pause_write(1, 16'hffff);
+    check_pause("with every bit written");
+    pause_write(1, 16'h5a81);
+    check_pause("with bits above the queues written");
+    pause_set(0);
+    check_pause("cleared");
+  endtask
+
+  // Reservations made before the pause are activated, read and released as usual, and the
+  // entry left behind them waits.
+  task automatic pause_reserved(int q);
+    int released = released_of[q];
+    int reserved;
+    int counted = paused_reservations;
+    wait_idle(2000);
+    act_hold_knob = 1;
+    for (int g = 0; g < 4; g++) send(q, 4 * g + 1);
+    send(q, 1);
+    cycles(60);
+    reserved = reservations_of(q);
+    if (reserved != 4) fail($sformatf("queue %0d holds %0d reservations behind cp_act_hold, not 4", q, reserved));
+    pause_write(0, 16'(1 << q));
+    if (paused_reservations != counted + reserved)
+      fail($sformatf("queue %0d lost a reservation before its pause was taken", q));
+    cycles(40);
+    act_hold_knob = 0;
+    cycles(300);
+    if (released_of[q] != released + reserved)
+      fail($sformatf("paused queue %0d released %0d of its %0d reserved bundles", q, released_of[q] - released,
+                     reserved));
+    if (outstanding_q[q] != 1) fail($sformatf("paused queue %0d has %0d bundles outstanding, not 1", q, outstanding_q[q]));
+    pause_write(0, 0);
+    wait_idle(2000);
+  endtask
+
+  // Queue q has two entries on every bank, all held and then let go together, so it is matched
+  // in every slot for some 30 slots. A pause is aimed at each phase of one of those slots, phase
+  // 3 first: the match of that slot stands and the next slot matches it again.
+  // The holds are let go as the aimed request rises, one reg_clk period and four cycles before the
+  // access. Where reg_clk drifts slowly against the slot, the aim alone can outlast the 30 slots.
+  task automatic pause_in_match(int q);
+    int phases[4] = '{3, 0, 1, 2};
+    foreach (phases[i]) begin
+      wait_idle(2000);
+      bank_hold_knob = 16'hffff;
+      for (int k = 0; k < 32; k++) send(q, k % 16);
+      cycles(80);
+      fork
+        pause_write(0, 16'(1 << q), phases[i]);
+        begin
+          wait (reg_req === 1'b1);
+          bank_hold_knob = 0;
+        end
+      join
+      cycles(urange(4, 40));
+      pause_write(0, 0);
+    end
+    wait_idle(3000);
+  endtask
+
+  // Two contests at held banks after a pause. At bank 5 the paused queue holds the higher age
+  // and must win (a cleared age would lose). At bank 9 it holds the lower age and must lose
+  // (an age that went on growing would win).
+  task automatic pause_ages();
+    longint start;
+    longint paused_at;
+    wait_idle(2000);
+    bank_hold_knob = 16'hffff;
+    send(3, 5);
+    send(7, 9);
+    cycles(20);
+    start = model.cycle / 4;
+    wait_slot(start + 12);
+    pause_write(0, 16'h0080);
+    paused_at = take_cycle / 4;
+    send(8, 9);
+    wait_slot(start + 50);
+    pause_write(0, 16'h0088);
+    send(4, 5);
+    cycles(40);
+
+    // the release write applies some 35 ns before its acknowledge (8 slots at 1.111 ns, 9 at
+    // 1.0 ns), so the margins cover the slots in which the queues let go age again and the
+    // others go on
+    if (model.age[3] < model.age[4] + 12 || model.age[4] < 8 || model.age[7] + 8 > model.age[8] ||
+        model.age[7] + (model.cycle / 4 - paused_at) < model.age[8] + 8)
+      fail($sformatf("the age contest is not set up: queues 3, 4, 7, 8 at ages %0d, %0d, %0d, %0d", model.age[3],
+                     model.age[4], model.age[7], model.age[8]));
+    note($sformatf("held ages: queue 3 at %0d against 4 at %0d on bank 5, queue 7 at %0d against 8 at %0d on bank 9",
+                   model.age[3], model.age[4], model.age[7], model.age[8]));
+    pause_write(0, 0);
+    cycles(12);
+    bank_hold_knob = 0;
+    wait_idle(2000);
+  endtask
+
+  // Credit granted to a paused queue that had none is added, and is spent once it is let go.
+  task automatic pause_credit(int q);
+    wait_idle(2000);
+    credit_mask[q] = 0;
+    for (int i = 0; i < granted[q] - sent[q]; i++) send(q, i % 16);
+    wait_idle(2000);
+    if (model.credit[q] != 0) fail($sformatf("queue %0d kept credit %0d", q, model.credit[q]));
+    pause_write(1, 16'(1 << (q - 16)));
+    credit_todo.push_back('{5'(q), 4'd5});
+    for (int i = 0; i < 5; i++) send(q, 2 * i);
+    cycles(200);
+    if (model.credit[q] != 5 || outstanding_q[q] != 5)
+      fail($sformatf("paused queue %0d has credit %0d and %0d bundles outstanding, not 5 and 5", q, model.credit[q],
+                     outstanding_q[q]));
+    pause_write(1, 0);
+    wait_idle(2000);
+    credit_mask[q] = 1;
+  endtask
+
+  // Pauses and releases of random queues in random traffic.
+  task automatic pause_random(int length);
+    longint stop = model.cycle + length;
+    total_cap = 256;
+    fixed_length = -1;
+    random_turn = 10;
+    cp_delay_low = 0;
+    cp_delay_high = 60;
+    traffic = 1;
+    while (model.cycle < stop) begin
+      bit [15:0] bits = 16'(rnd()) & 16'(rnd());
+      bit high;
+      int phase;
+      if (chance(20)) bits = 0;
+
+      // drawn one at a time, as simulators order the arguments of a call differently
+      high = chance(40);
+      phase = urange(-1, 3);
+      pause_write(high, bits, phase);
+      cycles(urange(10, 120));
+    end
+    pause_set(0);
+    traffic = 0;
+    wait_idle(4000);
+    total_cap = 128;
+    fixed_length = 3;
+    random_turn = 0;
+    cp_delay_low = 2;
+    cp_delay_high = 40;
+  endtask
+
+  // Every queue paused behind cp_act_hold: the reservations still go out, STATUS.idle rises once
+  // the last read has left, no activate follows, and withheld completions are still released.
+  // The first round reads STATUS in the first idle cycle, the second in the last busy one.
+  task automatic pause_all(int q);
+    bit [15:0] data;
+    realtime when;
+    int activates;
+    int released;
+    cp_withhold[q] = 1;
+    queue_mask[q] = 0;
+    for (int i = 0; i < 4; i++) send(q, 4 * i + 2);
+    traffic = 1;
+    cycles(300);
+    for (int round = 0; round < 2; round++) begin
+      act_hold_knob = 1;
+      cycles(80);
+      pause_set(32'hffff_ffff);
+      if (model.idle()) fail("no reservation waited behind cp_act_hold as every queue was paused");
+      read_idle_edge(round == 0 ? 0 : -1);
+      if (round == 0) pause_set(0);
+    end
+    reg_access(0, ADDR_STATUS, 0, data, when, 0, 0, 1);
+    if (data[STATUS_IDLE] !== 1'b1 || !take_idle) fail("STATUS.idle is not 1 with every queue paused");
+    if (!model.busy_any()) fail("no request waited while every queue was paused");
+    activates = activates_seen;
+    cycles(200);
+    if (activates_seen != activates) fail("an activate left the block with every queue paused");
+    released = released_of[q];
+    release_withheld(q);
+    cycles(100);
+    if (released_of[q] != released + 4)
+      fail($sformatf("%0d of the 4 bundles of queue %0d were released with every queue paused", released_of[q] - released, q));
+    queue_mask[q] = 1;
+    pause_set(0);
+    traffic = 0;
+    wait_idle(4000);
+  endtask
+
+  // Cycles from the one about to be stepped until the model is idle, with cp_act_hold low from the
+  // cycle after it. With every queue paused, only the holds move the model towards idle.
+  function automatic int cycles_to_idle();
+    rsch_model copy = new model;
+    inputs_t in = '{default: 0};
+    for (int k = 0; k < 400; k++) begin
+      if (copy.idle()) return k;
+      in.cp_act_hold = k == 0;
+      copy.step(in);
+    end
+    return -1;
+  endfunction
+
+  // Releases cp_act_hold so that the model goes idle exactly offset cycles after the cycle in which
+  // the core takes a STATUS read, and checks what the read returns.
+  task automatic read_idle_edge(int offset);
+    bit [15:0] data;
+    realtime when;
+    longint take = 0;
+    longint release_at = 0;
+    int ahead = 0;
+    int k;
+    @(posedge reg_clk);
+    #(reg_drive_ns);
+    step_clear();
+    k = cycles_to_idle();
+    if (k < 0) fail("the model does not go idle once cp_act_hold falls");
+    do begin
+      longint sample_ps;
+      ahead++;
+      sample_ps = last_reg_rise_ps + (ahead + 1) * reg_period_ps;
+      take = clk_edges_before(sample_ps) + 4 - ready_edge;
+      release_at = take - offset - k;
+      if (!edge_clear(sample_ps)) release_at = -1;
+    end while (release_at < model.cycle + 1);
+    fork
+      begin
+        while (model.cycle < release_at) cycles(1);
+        if (cycles_to_idle() != k) fail("the cycles to idle changed while cp_act_hold was high");
+        act_hold_knob = 0;
+      end
+      begin
+        repeat (ahead - 1) @(posedge reg_clk);
+        #(reg_drive_ns / 2.0);
+        reg_access(0, ADDR_STATUS, 0, data, when, 0, 0, 1);
+      end
+    join
+    if (take_cycle != take) fail($sformatf("the STATUS read was taken in cycle %0d, not %0d", take_cycle, take));
+    if (take_idle != (offset >= 0)) fail("the STATUS read missed the cycle it was aimed at");
+    if (data[STATUS_IDLE] !== take_idle)
+      fail($sformatf("STATUS.idle reads %0d in cycle %0d, the model's %s cycle with every queue paused",
+                     data[STATUS_IDLE], take_cycle, take_idle ? "first idle" : "last busy"));
+  endtask
+
+  // A register port reset alone keeps the bits, and scheduling goes on. The first transfer after
+  // each reset is a read of QUEUE_PAUSE_LO, then a write of QUEUE_PAUSE_HI.
+  task automatic pause_port_resets();
+    bit [15:0] data;
+    pause_set(32'h0081_0041);
+    traffic = 1;
+    for (int round = 0; round < 2; round++) begin
+      cycles(200);
+
+      // the first request after the reset is sampled six reg_clk edges from the one that starts it
+      do @(posedge reg_clk); while (!edge_clear(to_ps($realtime) + 6 * reg_period_ps));
+      #2.1;
+      reg_rst_n = 1'b0;
+      repeat (3) @(posedge reg_clk);
+      #1.3;
+      reg_rst_n = 1'b1;
+      @(posedge reg_clk);
+      if (round == 0) begin
+        reg_read(ADDR_PAUSE_LO, data);
+        if (data != cfg_value[ADDR_PAUSE_LO])
+          fail($sformatf("QUEUE_PAUSE_LO reads %04h after a register port reset, expected %04h", data,
+                         cfg_value[ADDR_PAUSE_LO]));
+      end else begin
+        realtime first = $realtime;
+        pause_write(1, 16'h0003);
+        if (request_time > first + 2 * reg_period_ns) fail("the first write after a register port reset was held back");
+      end
+      check_pause("after a register port reset");
+      check_config();
+    end
+    cycles(200);
+    pause_set(0);
+    traffic = 0;
+    wait_idle(4000);
+  endtask
+
+  // A core reset clears both registers. The first transfer after each reset is served after the
+  // sweep: a read of QUEUE_PAUSE_LO, then a write of QUEUE_PAUSE_HI, which returns 0.
+  task automatic pause_core_resets();
+    for (int round = 0; round < 2; round++) begin
+      bit [15:0] data;
+      realtime ack_time;
+      pause_set(32'h0042_8421);
+      traffic = 1;
+      cycles(300);
+      core_reset(18);
+      traffic = 0;
+      if (round == 0) reg_access(0, ADDR_PAUSE_LO, 0, data, ack_time, 1);
+      else reg_access(1, ADDR_PAUSE_HI, 16'h0024, data, ack_time, 1);
+      if (data != 0) fail($sformatf("QUEUE_PAUSE_%s reads %04h after a core reset", round == 0 ? "LO" : "HI", data));
+      if (core_state != RUNNING || ack_time < ready_time)
+        fail("a pause register access was acknowledged before the core was ready");
+      check_pause("after a core reset");
+      set_timing(43, 13, 17, 2, 4, 16, 2);
+      reg_write_cfg(ADDR_PENALTY, 16);
+      enable();
+      traffic = 1;
+      cycles(500);
+      pause_set(0);
+      traffic = 0;
+      wait_idle(4000);
+    end
+  endtask
+
+  // Read throughput of the queues not paused, measured as in the workload run.
+  task automatic pause_throughput();
+    bit [31:0] several = 0;
+    for (int q = 1; q < NUM_QUEUES; q += 6) several[q] = 1;
+    set_timing(43, 13, 17, 3, 4, 16, 2);
+    reg_write_cfg(ADDR_PENALTY, 16);
+    enable();
+    total_cap = 1024;
+    random_turn = 10;
+    cp_delay_low = 4;
+    cp_delay_high = 60;
+    traffic = 1;
+    pause_throughput_window("pause_one_read_gbps", 32'h0000_0020);
+    pause_throughput_window("pause_several_read_gbps", several);
+    pause_set(0);
+    traffic = 0;
+  endtask
+
+  // One four-read bundle a slot, at 32 B a read, is one read a cycle.
+  task automatic pause_throughput_window(string figure, bit [31:0] queues);
+    real gbps;
+    real full_gbps = 32.0 / period_ns;
+    pause_set(queues);
+    cycles(400);
+    window_reads = 0;
+    window_cycles = 0;
+    window_on = 1;
+    cycles(2400);
+    window_on = 0;
+    gbps = window_reads * 32.0 / (window_cycles * period_ns);
+    $display("FIGURE %s %0.3f", figure, gbps);
+    note($sformatf("%0d reads of queues not paused in %0d cycles, queues %08h paused", window_reads, window_cycles,
+                   model.pause));
+    if (window_reads < window_cycles)
+      fail($sformatf("queues not paused read %0.3f GB/s, below one four-read bundle a slot (%0.3f GB/s)", gbps,
+                     full_gbps));
+  endtask
+
 endmodule
