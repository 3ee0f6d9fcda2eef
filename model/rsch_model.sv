package rsch_model_pkg;

  import rsch_pkg::*;

  // PORT VALUES OF ONE CYCLE
  typedef struct {
    bit rq_valid;
    bit [4:0] rq_queue;
    bit [3:0] rq_bank;
    bit [14:0] rq_row;
    bit [4:0] rq_column;
    bit [1:0] rq_length;
    bit cr_valid;
    bit [4:0] cr_queue;
    bit [3:0] cr_count;
    bit cp_valid;
    bit [9:0] cp_tag;
    bit [14:0] cp_pointer;
    bit [15:0] cp_bank_hold;
    bit cp_act_hold;
    bit [3:0] ws_turn;
    bit scan_mode;                               // holds every SRAM's enables low (not a functional port)
  } inputs_t;

  typedef struct {
    bit rq_ready;
    bit act_valid;
    bit [3:0] act_bank;
    bit [14:0] act_row;
    bit rd_valid;
    bit [3:0] rd_bank;
    bit [4:0] rd_column;
    bit rd_autopre;
    bit [9:0] rd_tag;
    bit rl_valid;
    bit [4:0] rl_queue;
    bit [14:0] rl_pointer;
  } outputs_t;

  typedef struct {
    bit [4:0] queue;
    bit [3:0] bank;
    bit [14:0] row;
    bit [4:0] column;
    bit [1:0] length;
    bit [4:0] seq;
  } bundle_t;

  typedef struct {
    bundle_t bundle;
    longint act;                                 // port cycle of its activate
    int reads;
  } flight_t;

  // EVENTS COUNTED FOR THE TESTS
  typedef struct {
    int requests;
    int pairs;
    int second_iteration;
    int multi_grant;
    int preference;
    int override;
    int age_ties;
    int rotation_ties;                           // tie of two queues matched in the last slot
    int split_second;                            // a queue granted by several banks in grant 2
    int write_waits;
    int backlog;
    int occupancy_stalls;
    int window_stalls;
    int ready_low;
    int scan_skips;
    int late_completions;
    int replaced_pointers;
    int strays;
    int group_repeats;
    int releases;
    int reads;
    int activates;
    int handovers;                               // last bundle in flight leaves as the next reservation is made
    int scan_lost_writes;                        // completion writes that scan_mode kept from the macro
    int scan_conflicts;                          // other SRAM accesses under scan_mode, which the model cannot follow
  } events_t;

  localparam longint NEVER = -(64'sd1 << 40);

  class rsch_model;

    // CONFIGURATION, CLK SIDE
    bit enable;
    int penalty;
    int t_rc, t_rcd, t_rpre, t_rrd_s, t_rrd_l, t_faw, t_ccd_l;

    // STATUS FLAGS
    bit flag_rq_range, flag_cr_range, flag_cr_overflow, flag_cp_stray;
    int releases_register;

    bit started;
    longint cycle;                               // 0 is phase 0 of slot 0
    outputs_t out;
    events_t events;

    // BOUNDARY REGISTERS
    bit [15:0] bank_hold_reg;
    bit act_hold_reg;
    bit [3:0] turn_reg;
    bit cr_reg_valid;
    int cr_reg_queue, cr_reg_count;
    bit cp_reg_valid;
    int cp_reg_queue, cp_reg_seq, cp_reg_pointer;

    // INTAKE
    bit in_valid;
    bundle_t in_reg;
    bundle_t fifo[$];
    int seq_next[32];
    int window[32];
    int occupancy[16][32];
    bit wbuf_valid[16];
    bundle_t wbuf[16];
    bit sram_write_valid[16];
    bundle_t sram_write[16];

    // WRITTEN ENTRIES NOT YET MATCHED, PER (BANK, QUEUE), IN REQUEST ORDER
    bundle_t entry[16][32][8];
    int entry_head[16][32];
    int match_count[16][32];

    // WEIGHTS AND MATCHING
    int credit[32];
    int age[32];
    int eff_age[32];                             // A(q) of the current slot
    int stale_age[32];                           // the same without the override
    bit matched_last[32];
    bit was_saturated[32];                       // credit age 255 at the last slot's end
    longint saturated_key[32];                   // slot and pointer order in which it reached 255
    int slot_penalty;
    bit [3:0] slot_turn;
    int grant_queue[16];
    int match_bank_queue[16];                    // queue matched to the bank this slot, or -1
    int match_queue_bank[32];                    // bank matched to the queue this slot, or -1

    // BANK TIMERS AND BUILDER
    bit res_valid[16];
    bundle_t res_bundle[16];
    longint res_slot[16];
    bit busy[16];
    longint last_act[16];
    longint last_pre[16];
    longint recent_act[4];                       // most recent first
    longint group_act[4];
    longint group_read[4];
    int last_group;
    int flight_count;
    bit pend_valid;
    longint pend_select;
    bundle_t pend_bundle;
    flight_t flight[$];

    // SCOREBOARD
    bit sb_done[32][32];
    int sb_pointer[32][32];
    bit wr_valid;
    int wr_queue, wr_seq, wr_pointer;
    bit wr_done;
    int release_count[32];
    bit mark[32];
    int scan_pointer;
    bit pipe_valid[1:3];
    int pipe_queue[1:3];
    bit pipe_done[2:3];
    int pipe_pointer[2:3];

    longint last_handover;                      // cycle of the last handover, NEVER before the first

    function new();
      events = '{default: 0};
      core_reset();
    endfunction

    // RESETS
    function void config_defaults();
      enable = 0;
      penalty = DEFAULT_PENALTY;
      t_rc = DEFAULT_T_RC;
      t_rcd = DEFAULT_T_RCD;
      t_rpre = DEFAULT_T_RPRE;
      t_rrd_s = DEFAULT_T_RRD_S;
      t_rrd_l = DEFAULT_T_RRD_L;
      t_faw = DEFAULT_T_FAW;
      t_ccd_l = DEFAULT_T_CCD_L;
    endfunction

    function void clear_state();
      cycle = 0;
      last_handover = NEVER;
      out = '{default: 0};
      cr_reg_valid = 0;
      cp_reg_valid = 0;
      in_valid = 0;
      fifo.delete();
      flight.delete();
      for (int q = 0; q < 32; q++) begin
        seq_next[q] = 0;
        window[q] = 0;
        credit[q] = 0;
        age[q] = 0;
        eff_age[q] = 0;
        stale_age[q] = 0;
        matched_last[q] = 0;
        was_saturated[q] = 0;
        saturated_key[q] = 0;
        match_queue_bank[q] = -1;
        release_count[q] = 0;
        mark[q] = 0;
        for (int s = 0; s < 32; s++) begin
          sb_done[q][s] = 0;
          sb_pointer[q][s] = 0;
        end
      end
      for (int b = 0; b < 16; b++) begin
        wbuf_valid[b] = 0;
        sram_write_valid[b] = 0;
        res_valid[b] = 0;
        busy[b] = 0;
        last_act[b] = NEVER;
        last_pre[b] = NEVER;
        grant_queue[b] = -1;
        match_bank_queue[b] = -1;
        for (int q = 0; q < 32; q++) begin
          occupancy[b][q] = 0;
          entry_head[b][q] = 0;
          match_count[b][q] = 0;
        end
      end
      for (int i = 0; i < 4; i++) begin
        recent_act[i] = NEVER;
        group_act[i] = NEVER;
        group_read[i] = NEVER;
      end
      slot_penalty = 0;
      slot_turn = 0;
      last_group = -1;
      flight_count = 0;
      pend_valid = 0;
      wr_valid = 0;
      scan_pointer = 0;
      for (int i = 1; i <= 3; i++) begin
        pipe_valid[i] = 0;
        pipe_queue[i] = 0;
      end
      for (int i = 2; i <= 3; i++) begin
        pipe_done[i] = 0;
        pipe_pointer[i] = 0;
      end
    endfunction

    function void core_reset();
      config_defaults();
      clear_state();
      flag_rq_range = 0;
      flag_cr_range = 0;
      flag_cr_overflow = 0;
      flag_cp_stray = 0;
      releases_register = 0;
      bank_hold_reg = 0;
      act_hold_reg = 0;
      turn_reg = 0;
      started = 0;
    endfunction

    // Called for the cycle in which rq_ready first rises.
    function void start();
      clear_state();
      started = 1;
      out.rq_ready = 1;
    endfunction

    function bit idle();
      for (int b = 0; b < 16; b++) if (res_valid[b]) return 0;
      return flight_count == 0;
    endfunction

    function bit busy_any();
      if (in_valid || fifo.size() != 0) return 1;
      for (int b = 0; b < 16; b++) begin
        if (wbuf_valid[b] || sram_write_valid[b] || res_valid[b] || busy[b]) return 1;
        for (int q = 0; q < 32; q++) if (occupancy[b][q] != 0) return 1;
      end
      for (int q = 0; q < 32; q++) if (window[q] != 0) return 1;
      return 0;
    endfunction

    // RANKING
    // Position of q counted from the queue pointer upward.
    function int queue_order(int q);
      int pointer = int'((cycle / 4) % NUM_QUEUES);
      return (q - pointer + NUM_QUEUES) % NUM_QUEUES;
    endfunction

    // Two saturated ages rank in the order in which they reached 255.
    function bit ranks_above(int q, int r);
      if (eff_age[q] != eff_age[r]) return eff_age[q] > eff_age[r];
      if (eff_age[q] == 255) return saturated_key[q] < saturated_key[r];
      return queue_order(q) < queue_order(r);
    endfunction

    function bit bank_free(int b);
      return enable && !res_valid[b] && !busy[b] && !bank_hold_reg[b] &&
             cycle >= last_act[b] + t_rc && cycle >= last_pre[b] + t_rpre;
    endfunction

    // Grant of one iteration: banks and queues already matched take no part.
    function bit eligible(int b, int q);
      return match_queue_bank[q] < 0 && match_count[b][q] != 0 && credit[q] != 0;
    endfunction

    function void grant();
      for (int b = 0; b < 16; b++) begin
        int best = -1;
        grant_queue[b] = -1;
        if (match_bank_queue[b] >= 0 || !bank_free(b)) continue;
        for (int q = 0; q < NUM_QUEUES; q++)
          if (eligible(b, q) && (best < 0 || ranks_above(q, best))) best = q;
        grant_queue[b] = best;
        if (best < 0) continue;
        for (int q = 0; q < NUM_QUEUES; q++) begin
          if (q == best || !eligible(b, q)) continue;
          if (eff_age[q] == eff_age[best]) events.age_ties++;
          if (matched_last[q] && matched_last[best]) events.rotation_ties++;
          if (matched_last[q] && stale_age[q] > eff_age[best]) events.override++;
        end
      end
    endfunction

    function void accept(bit second);
      int bank_pointer = int'((cycle / 4) % 16);
      for (int q = 0; q < NUM_QUEUES; q++) begin
        int granted = 0;
        bit any_straight = 0, any_turning = 0;
        bit prefer;
        int pick = -1;
        for (int b = 0; b < 16; b++) begin
          if (grant_queue[b] != q) continue;
          granted++;
          if (slot_turn[b / 4]) any_turning = 1;
          else any_straight = 1;
        end
        if (granted == 0) continue;
        if (granted > 1) events.multi_grant++;
        if (granted > 1 && second) events.split_second++;
        prefer = eff_age[q] != 0 && slot_penalty != 0 && any_straight;
        if (prefer && any_turning) events.preference++;
        for (int i = 0; i < 16; i++) begin
          int b = (bank_pointer + i) % 16;
          if (grant_queue[b] != q) continue;
          if (prefer && slot_turn[b / 4]) continue;
          pick = b;
          break;
        end
        match_bank_queue[pick] = q;
        match_queue_bank[q] = pick;
        if (second) events.second_iteration++;
      end
      for (int b = 0; b < 16; b++) grant_queue[b] = -1;
    endfunction

    // BUILDER
    function bit activate_legal(int b);
      longint when = cycle + 4;
      int g = b / 4;
      if (!res_valid[b] || bank_hold_reg[b]) return 0;
      if (when - recent_act[0] < 4) return 0;
      if (when - recent_act[3] < t_faw) return 0;
      for (int h = 0; h < 4; h++) begin
        if (h == g) begin
          if (when - group_act[h] < t_rrd_l) return 0;
          if (when - group_act[h] < 4 * (t_ccd_l == 0 ? 1 : t_ccd_l)) return 0;
        end else begin
          if (when - group_act[h] < t_rrd_s) return 0;
        end
      end
      return 1;
    endfunction

    function bit older(int a, int b);
      if (res_slot[a] != res_slot[b]) return res_slot[a] < res_slot[b];
      return a < b;
    endfunction

    function int select_bank();
      int best_other = -1, best_any = -1;
      int waiting = 0;
      for (int b = 0; b < 16; b++) if (res_valid[b]) waiting++;
      if (waiting > 1) events.backlog++;
      if (act_hold_reg || flight_count >= FLIGHT) return -1;
      for (int b = 0; b < 16; b++) begin
        if (!activate_legal(b)) continue;
        if (best_any < 0 || older(b, best_any)) best_any = b;
        if (b / 4 != last_group && (best_other < 0 || older(b, best_other))) best_other = b;
      end
      if (best_other >= 0) return best_other;
      if (best_any >= 0 && last_group >= 0) events.group_repeats++;
      return best_any;
    endfunction

    // Column issue in this cycle for a read at the port in the next one.
    function int issue_index();
      int rcd = t_rcd == 0 ? 1 : t_rcd;
      foreach (flight[i]) begin
        int g = flight[i].bundle.bank / 4;
        if (flight[i].act > cycle) continue;
        if (cycle + 1 - flight[i].act < rcd) continue;
        if (cycle + 1 - group_read[g] < t_ccd_l) continue;
        return i;
      end
      return -1;
    endfunction

    // ONE CLK CYCLE
    // State holds the register values of the cycle, in the port values of the
    // cycle, and the call leaves the values of the next cycle.
    function void step(inputs_t in);
      outputs_t next;
      int phase;
      longint slot;
      int sel_bank, issue;
      bit head_drop, head_alloc;
      bundle_t head;
      bit wbuf_move[16];
      bit cp_good;
      int cp_position;
      int pick;
      bit release_now;
      int release_queue, release_pointer;
      bit matched_now[32];
      int matched_bank_of[32];
      int credit_add[32];
      bit res_before;
      int flight_before;
      int pairs_before;

      if (!started) begin
        bank_hold_reg = in.cp_bank_hold;
        act_hold_reg = in.cp_act_hold;
        turn_reg = in.ws_turn;
        return;
      end

      next = '{default: 0};
      phase = int'(cycle % 4);
      slot = cycle / 4;
      res_before = 0;
      for (int b = 0; b < 16; b++) if (res_valid[b]) res_before = 1;
      flight_before = flight_count;
      pairs_before = events.pairs;

      // SRAM ACCESSES UNDER SCAN_MODE
      // scan_mode holds every macro's enables low, so a macro samples nothing at the end of a
      // cycle with scan_mode high. Only a completion write is followed (it is lost and the word
      // keeps its value); any other access under scan_mode is counted for the bench to refuse.
      if (in.scan_mode) begin
        if (pipe_valid[1]) events.scan_conflicts++;
        if (pend_valid && pend_select + 1 == cycle) events.scan_conflicts++;
        for (int b = 0; b < 16; b++) if (sram_write_valid[b]) events.scan_conflicts++;
      end
      for (int q = 0; q < 32; q++) begin
        matched_now[q] = 0;
        matched_bank_of[q] = -1;
        credit_add[q] = 0;
      end

      // MATCHING
      case (phase)
        0: begin
          for (int b = 0; b < 16; b++) match_bank_queue[b] = -1;
          for (int q = 0; q < 32; q++) match_queue_bank[q] = -1;
          grant();
        end
        1: accept(0);
        2: grant();
        3: accept(1);
      endcase

      // SELECTION AND COLUMN ISSUE
      sel_bank = select_bank();
      issue = issue_index();

      // INTAKE HEAD
      head_drop = 0;
      head_alloc = 0;
      if (fifo.size() != 0) begin
        head = fifo[0];
        if (head.queue >= NUM_QUEUES) head_drop = 1;
        else if (occupancy[head.bank][head.queue] >= BANK_DEPTH) events.occupancy_stalls++;
        else if (window[head.queue] >= WINDOW) events.window_stalls++;
        else if (!wbuf_valid[head.bank]) head_alloc = 1;
      end
      for (int b = 0; b < 16; b++) begin
        wbuf_move[b] = wbuf_valid[b] && sel_bank != b;
        if (wbuf_valid[b] && sel_bank == b) events.write_waits++;
      end

      // COMPLETION CHECK
      cp_good = 0;
      cp_position = 0;
      if (cp_reg_valid) begin
        if (cp_reg_queue < NUM_QUEUES &&
            ((cp_reg_seq - release_count[cp_reg_queue]) & 31) < window[cp_reg_queue]) begin
          cp_good = 1;
          cp_position = (release_count[cp_reg_queue] +
                         ((cp_reg_seq - release_count[cp_reg_queue]) & 31)) & 63;
        end else begin
          flag_cp_stray = 1;
          events.strays++;
        end
      end

      // RELEASE SCAN
      pick = -1;
      for (int i = 0; i < NUM_QUEUES; i++) begin
        int q = (scan_pointer + i) % NUM_QUEUES;
        if (!mark[q]) continue;
        if ((pipe_valid[1] && pipe_queue[1] == q) || (pipe_valid[2] && pipe_queue[2] == q) ||
            (pipe_valid[3] && pipe_queue[3] == q))
          continue;
        if (cp_good && cp_reg_queue == q) begin
          events.scan_skips++;
          continue;
        end
        pick = q;
        break;
      end
      release_now = 0;
      release_queue = 0;
      release_pointer = 0;
      if (pipe_valid[3]) begin
        int q = pipe_queue[3];
        if (pipe_done[3] == !release_count[q][5]) begin
          release_now = 1;
          release_queue = q;
          release_pointer = pipe_pointer[3];
        end else if (mark[q]) events.late_completions++;
      end

      // UPDATES AT THE END OF THE CYCLE

      // scan pipeline, macro sampled before this cycle's write
      pipe_valid[3] = pipe_valid[2];
      pipe_queue[3] = pipe_queue[2];
      pipe_done[3] = pipe_done[2];
      pipe_pointer[3] = pipe_pointer[2];
      pipe_valid[2] = pipe_valid[1];
      pipe_queue[2] = pipe_queue[1];
      if (pipe_valid[1]) begin
        int q = pipe_queue[1];
        int s = release_count[q] & 31;
        pipe_done[2] = sb_done[q][s];
        pipe_pointer[2] = sb_pointer[q][s];
      end
      pipe_valid[1] = pick >= 0;
      pipe_queue[1] = pick;
      if (pick >= 0) begin
        mark[pick] = 0;
        scan_pointer = (pick + 1) % NUM_QUEUES;
      end

      // scoreboard write, then the new write register
      if (wr_valid && in.scan_mode) events.scan_lost_writes++;
      else if (wr_valid) begin
        sb_done[wr_queue][wr_seq] = wr_done;
        sb_pointer[wr_queue][wr_seq] = wr_pointer;
      end
      wr_valid = cp_good;
      if (cp_good) begin
        wr_queue = cp_reg_queue;
        wr_seq = cp_reg_seq;
        wr_pointer = cp_reg_pointer;
        wr_done = !cp_position[5];
        if (sb_done[wr_queue][wr_seq] == wr_done) events.replaced_pointers++;
        mark[cp_reg_queue] = 1;
      end
      if (release_now) begin
        release_count[release_queue] = (release_count[release_queue] + 1) & 63;
        window[release_queue]--;
        mark[release_queue] = 1;
        releases_register = (releases_register + 1) & 16'hffff;
        events.releases++;
        next.rl_valid = 1;
        next.rl_queue = release_queue;
        next.rl_pointer = release_pointer;
      end

      // matches of the slot
      if (phase == 3) begin
        int new_eff[32];
        for (int b = 0; b < 16; b++) begin
          int q = match_bank_queue[b];
          if (q < 0) continue;
          matched_now[q] = 1;
          matched_bank_of[q] = b;
        end
        for (int q = 0; q < 32; q++) begin
          new_eff[q] = matched_now[q] ? 0 : age[q];
          stale_age[q] = age[q];
          if (age[q] == 255 && !was_saturated[q])
            saturated_key[q] = (slot + 1) * NUM_QUEUES + (q - (slot + 1) % NUM_QUEUES + NUM_QUEUES) % NUM_QUEUES;
          was_saturated[q] = age[q] == 255;
        end
        for (int q = 0; q < NUM_QUEUES; q++) begin
          if (matched_now[q]) age[q] = 0;
          else if (credit[q] != 0 && age[q] < 255) begin
            bit waiting = 0;
            for (int b = 0; b < 16; b++) if (match_count[b][q] != 0) waiting = 1;
            if (waiting) age[q]++;
          end
        end
        for (int q = 0; q < NUM_QUEUES; q++) begin
          int b = matched_bank_of[q];
          if (b < 0) continue;
          res_valid[b] = 1;
          res_bundle[b] = entry[b][q][entry_head[b][q]];
          res_slot[b] = slot;
          entry_head[b][q] = (entry_head[b][q] + 1) % 8;
          match_count[b][q]--;
          events.pairs++;
        end
        for (int q = 0; q < 32; q++) begin
          eff_age[q] = new_eff[q];
          matched_last[q] = matched_now[q];
        end
        slot_penalty = penalty;
        slot_turn = turn_reg;
      end

      // credits
      if (cr_reg_valid) begin
        if (cr_reg_queue >= NUM_QUEUES) flag_cr_range = 1;
        else credit_add[cr_reg_queue] = cr_reg_count;
      end
      for (int q = 0; q < NUM_QUEUES; q++) begin
        int value = credit[q] + credit_add[q] - (matched_now[q] ? 1 : 0);
        if (value > 255) begin
          value = 255;
          flag_cr_overflow = 1;
        end
        credit[q] = value;
      end

      // column issue
      if (issue >= 0) begin
        bundle_t bundle = flight[issue].bundle;
        int k = flight[issue].reads;
        next.rd_valid = 1;
        next.rd_bank = bundle.bank;
        next.rd_column = bundle.column + k;
        next.rd_autopre = k == bundle.length;
        next.rd_tag = {bundle.queue, bundle.seq};
        group_read[bundle.bank / 4] = cycle + 1;
        events.reads++;
        if (k == bundle.length) begin
          flight.delete(issue);
          flight_count--;
          busy[bundle.bank] = 0;
          last_pre[bundle.bank] = cycle + 1;
        end else flight[issue].reads = k + 1;
      end

      // activate register and flight table
      if (pend_valid && pend_select + 3 == cycle) begin
        flight_t f;
        f.bundle = pend_bundle;
        f.act = cycle + 1;
        f.reads = 0;
        flight.push_back(f);
        next.act_valid = 1;
        next.act_bank = pend_bundle.bank;
        next.act_row = pend_bundle.row;
        pend_valid = 0;
        events.activates++;
      end

      // selection
      if (sel_bank >= 0) begin
        bundle_t bundle = res_bundle[sel_bank];
        int g = sel_bank / 4;
        res_valid[sel_bank] = 0;
        busy[sel_bank] = 1;
        flight_count++;
        occupancy[sel_bank][bundle.queue]--;
        last_act[sel_bank] = cycle + 4;
        for (int i = 3; i > 0; i--) recent_act[i] = recent_act[i - 1];
        recent_act[0] = cycle + 4;
        group_act[g] = cycle + 4;
        last_group = g;
        pend_valid = 1;
        pend_select = cycle;
        pend_bundle = bundle;
      end

      // bank slices: written entries count, write buffers move on
      for (int b = 0; b < 16; b++) begin
        if (sram_write_valid[b]) begin
          bundle_t e = sram_write[b];
          entry[b][e.queue][(entry_head[b][e.queue] + match_count[b][e.queue]) % 8] = e;
          match_count[b][e.queue]++;
        end
        sram_write_valid[b] = wbuf_move[b];
        if (wbuf_move[b]) begin
          sram_write[b] = wbuf[b];
          wbuf_valid[b] = 0;
        end
      end

      // intake
      if (head_drop) begin
        void'(fifo.pop_front());
        flag_rq_range = 1;
      end else if (head_alloc) begin
        head = fifo.pop_front();
        head.seq = seq_next[head.queue];
        seq_next[head.queue] = (seq_next[head.queue] + 1) % 32;
        occupancy[head.bank][head.queue]++;
        window[head.queue]++;
        wbuf_valid[head.bank] = 1;
        wbuf[head.bank] = head;
      end
      if (in_valid) fifo.push_back(in_reg);
      in_valid = in.rq_valid && out.rq_ready;
      if (in_valid) begin
        in_reg.queue = in.rq_queue;
        in_reg.bank = in.rq_bank;
        in_reg.row = in.rq_row;
        in_reg.column = in.rq_column;
        in_reg.length = in.rq_length;
        in_reg.seq = 0;
        events.requests++;
      end
      next.rq_ready = (fifo.size() + (in_valid ? 1 : 0)) <= 2;
      if (!next.rq_ready) events.ready_low++;

      // boundary registers
      cr_reg_valid = in.cr_valid;
      cr_reg_queue = in.cr_queue;
      cr_reg_count = in.cr_count;
      cp_reg_valid = in.cp_valid;
      cp_reg_queue = in.cp_tag[9:5];
      cp_reg_seq = in.cp_tag[4:0];
      cp_reg_pointer = in.cp_pointer;
      bank_hold_reg = in.cp_bank_hold;
      act_hold_reg = in.cp_act_hold;
      turn_reg = in.ws_turn;

      // The only bundle in flight issued its last read in this phase 3, in which the slot's match
      // made the first reservation: STATUS.idle stays 0 across the change.
      if (phase == 3 && !res_before && flight_before == 1 && flight_count == 0 && !pend_valid &&
          events.pairs != pairs_before) begin
        events.handovers++;
        last_handover = cycle;
      end

      out = next;
      cycle++;
    endfunction

  endclass

endpackage
