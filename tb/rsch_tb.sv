module rsch_tb;

  import rsch_pkg::*;
  import rsch_model_pkg::*;

  // CLOCKS
  // Inputs change a quarter period after the edge, as they would behind real
  // drivers, so that no simulator can sample them at it.
  real period_ns = 1.111;
  real drive_ns = 0.28;
  real reg_period_ns = 10.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  longint clk_first_ps = 0;                      // time of clk edge 1
  longint clk_period_ps = 1;
  longint reg_first_ps = 0;                      // time of the first reg_clk edge
  longint reg_period_ps = 10000;

  function automatic longint to_ps(realtime t);
    return longint'($floor(t * 1000.0 + 0.5));
  endfunction

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    drive_ns = period_ns / 4.0;
    clk_first_ps = to_ps(period_ns - high_ns);
    clk_period_ps = clk_first_ps + to_ps(high_ns);
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The register clock must meet clk at every phase in every run, whatever the clk period. It
  // starts 3.7 ns in, and its period is the one within 0.5% of 10 ns, in even ps, whose rising
  // edges are quickest to reach every quarter cycle of an 8-cycle frame of clk. A period of
  // exactly 10 ns would stand still against a 1 ns clk. +reg_period_ns sets it instead.
  localparam int FRAME_BINS = 32;

  function automatic int frame_fill(longint period_ps);
    bit reached[FRAME_BINS] = '{default: 0};
    longint frame_ps = 8 * clk_period_ps;
    int count = 0;
    for (int n = 0; n < 1000; n++) begin
      longint at = (3700 + period_ps / 2 + n * period_ps - clk_first_ps) % frame_ps;
      int bin = int'(at * FRAME_BINS / frame_ps);
      if (!reached[bin]) begin
        reached[bin] = 1;
        if (++count == FRAME_BINS) return n + 1;
      end
    end
    return 1000000;
  endfunction

  function automatic longint off_grid_period();
    longint best = 10000;
    int best_fill = frame_fill(best);
    for (longint candidate = 9950; candidate <= 10050; candidate += 2) begin
      int fill = frame_fill(candidate);
      longint distance = candidate > 10000 ? candidate - 10000 : 10000 - candidate;
      longint best_distance = best > 10000 ? best - 10000 : 10000 - best;
      if (fill < best_fill || (fill == best_fill && distance < best_distance)) begin
        best = candidate;
        best_fill = fill;
      end
    end
    return best;
  endfunction

  initial begin
    real forced_ns;
    #3.7;
    if ($value$plusargs("reg_period_ns=%f", forced_ns)) reg_period_ps = 2 * to_ps(forced_ns / 2.0);
    else reg_period_ps = off_grid_period();
    reg_period_ns = reg_period_ps / 1000.0;
    reg_first_ps = 3700 + reg_period_ps / 2;
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // A change that the other clock's process reads is kept 10 ps clear of that clock's rising
  // edges, so that no simulator has to order the two within one time step.
  localparam longint CLEAR_PS = 10;

  function automatic bit near_edge(longint first_ps, longint period_ps);
    longint at = to_ps($realtime) - first_ps;
    if (at < 0) return at > -CLEAR_PS;
    at = at % period_ps;
    return at < CLEAR_PS || period_ps - at < CLEAR_PS;
  endfunction

  task automatic step_clear();
    while (near_edge(clk_first_ps, clk_period_ps) || near_edge(reg_first_ps, reg_period_ps)) #0.001;
  endtask

  // PORTS
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic rq_valid = 1'b0;
  logic [4:0] rq_queue = '0;
  logic [3:0] rq_bank = '0;
  logic [14:0] rq_row = '0;
  logic [4:0] rq_column = '0;
  logic [1:0] rq_length = '0;
  wire rq_ready;
  logic cr_valid = 1'b0;
  logic [4:0] cr_queue = '0;
  logic [3:0] cr_count = '0;
  wire rl_valid;
  wire [4:0] rl_queue;
  wire [14:0] rl_pointer;
  wire cmd_act_valid;
  wire [3:0] cmd_act_bank;
  wire [14:0] cmd_act_row;
  wire cmd_rd_valid;
  wire [3:0] cmd_rd_bank;
  wire [4:0] cmd_rd_column;
  wire cmd_rd_autopre;
  wire [9:0] cmd_rd_tag;
  logic cp_valid = 1'b0;
  logic [9:0] cp_tag = '0;
  logic [14:0] cp_pointer = '0;
  logic [15:0] cp_bank_hold = '0;
  logic cp_act_hold = 1'b0;
  logic [3:0] ws_turn = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  wire reg_ack;
  wire [15:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  rsch dut (
    .clk(clk), .rst_n(rst_n),
    .rq_valid(rq_valid), .rq_ready(rq_ready), .rq_queue(rq_queue), .rq_bank(rq_bank),
    .rq_row(rq_row), .rq_column(rq_column), .rq_length(rq_length),
    .cr_valid(cr_valid), .cr_queue(cr_queue), .cr_count(cr_count),
    .rl_valid(rl_valid), .rl_queue(rl_queue), .rl_pointer(rl_pointer),
    .cmd_act_valid(cmd_act_valid), .cmd_act_bank(cmd_act_bank), .cmd_act_row(cmd_act_row),
    .cmd_rd_valid(cmd_rd_valid), .cmd_rd_bank(cmd_rd_bank), .cmd_rd_column(cmd_rd_column),
    .cmd_rd_autopre(cmd_rd_autopre), .cmd_rd_tag(cmd_rd_tag),
    .cp_valid(cp_valid), .cp_tag(cp_tag), .cp_pointer(cp_pointer),
    .cp_bank_hold(cp_bank_hold), .cp_act_hold(cp_act_hold), .ws_turn(ws_turn),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_write(reg_write),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  rsch_payload_check u_payload_check (.*);       // payload fields at 0 while their valid is low

  // RANDOM NUMBERS
  // A bench generator, so that both simulators draw the same stream.
  bit [31:0] rng_state = 32'h1234_5678;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  // REPORTING
  string test = "workload";
  longint cycle_count = 0;                       // clk edges since time 0
  bit finished = 0;

  function automatic void fail(string message);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL at %0.3f ns, clk edge %0d, test %s: %s", $realtime, cycle_count, test, message);
    end
    $finish;
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  // CONFIGURATION AS THE CORE HOLDS IT
  rsch_model model;
  int cfg_value[int];                            // by register address

  function automatic void cfg_defaults();
    cfg_value[ADDR_CONTROL] = 0;
    cfg_value[ADDR_PENALTY] = DEFAULT_PENALTY;
    cfg_value[ADDR_T_RC] = DEFAULT_T_RC;
    cfg_value[ADDR_T_RCD] = DEFAULT_T_RCD;
    cfg_value[ADDR_T_RPRE] = DEFAULT_T_RPRE;
    cfg_value[ADDR_T_RRD_S] = DEFAULT_T_RRD_S;
    cfg_value[ADDR_T_RRD_L] = DEFAULT_T_RRD_L;
    cfg_value[ADDR_T_FAW] = DEFAULT_T_FAW;
    cfg_value[ADDR_T_CCD_L] = DEFAULT_T_CCD_L;
  endfunction

  function automatic int field_mask(int addr);
    case (addr)
      ADDR_CONTROL: return 16'h0001;
      ADDR_PENALTY: return 16'h00ff;
      ADDR_T_RC: return 16'h007f;
      ADDR_T_RCD: return 16'h003f;
      ADDR_T_RPRE: return 16'h007f;
      ADDR_T_RRD_S: return 16'h000f;
      ADDR_T_RRD_L: return 16'h000f;
      ADDR_T_FAW: return 16'h003f;
      ADDR_T_CCD_L: return 16'h0007;
      default: return 0;
    endcase
  endfunction

  function automatic void cfg_to_model();
    model.enable = cfg_value[ADDR_CONTROL][0];
    model.penalty = cfg_value[ADDR_PENALTY];
    model.t_rc = cfg_value[ADDR_T_RC];
    model.t_rcd = cfg_value[ADDR_T_RCD];
    model.t_rpre = cfg_value[ADDR_T_RPRE];
    model.t_rrd_s = cfg_value[ADDR_T_RRD_S];
    model.t_rrd_l = cfg_value[ADDR_T_RRD_L];
    model.t_faw = cfg_value[ADDR_T_FAW];
    model.t_ccd_l = cfg_value[ADDR_T_CCD_L];
  endfunction

  // CORE STATE SEEN BY THE BENCH
  typedef enum int {IN_RESET, SWEEP, RUNNING} core_state_t;
  core_state_t core_state = IN_RESET;
  longint reset_edges = 0;                       // edges sampled with rst_n low
  longint release_edge = 0;
  longint ready_edge = 0;
  realtime ready_time = 0;
  int core_resets = 0;
  int open_at_reset = 0;

  // QUEUE MANAGER
  typedef struct {
    bit [4:0] queue;
    bit [3:0] bank;
    bit [14:0] row;
    bit [4:0] column;
    bit [1:0] length;
    bit force_send;                              // sent past the (bank, queue) and window limits
  } request_t;

  request_t todo[$];
  bit traffic;
  int traffic_rate;
  bit [31:0] queue_mask;
  bit [15:0] bank_mask;
  int bank_cap;                                  // random requests outstanding per bank
  int total_cap;                                 // random requests outstanding in all
  int fixed_length;                              // -1 for random lengths
  bit credit_auto;
  bit [31:0] credit_mask;
  int cushion;
  int credit_pointer = 0;
  typedef struct {
    bit [4:0] queue;
    bit [3:0] count;
  } credit_t;
  credit_t credit_todo[$];

  bit presenting = 0;
  request_t presented = '{default: 0};
  request_t presented_noise = '{default: 0};
  int granted[32] = '{default: 0};
  int sent[32] = '{default: 0};
  int outstanding_bq[16][32] = '{default: '{default: 0}};
  int outstanding_q[32] = '{default: 0};
  int next_seq[32] = '{default: 0};
  int next_release[32] = '{default: 0};
  int accepted_total = 0;
  int released_total = 0;

  // Bundles by {queue, sequence}, as the bench itself numbers them.
  typedef struct {
    bit valid;
    request_t request;
    longint accepted;
    int reads;
    bit read_done;
    int completions;
    bit [14:0] pointer_first;
    bit [14:0] pointer_last;
  } bundle_record_t;
  bundle_record_t book[32][32];
  bundle_record_t parked[32][$];                 // taken while its sequence number is still in use

  // CONTROLLER
  typedef struct {
    bit [9:0] tag;
    longint due;
  } completion_t;
  completion_t due_list[$];
  completion_t cp_todo[$];
  int cp_delay_low;
  int cp_delay_high;
  int cp_rate;
  bit [31:0] cp_withhold;
  int duplicate_percent;
  int cp_counter = 0;

  // SCAN_MODE ACROSS ONE COMPLETION WRITE
  // When the completion of scan_tag leaves the bench from cp_todo in cycle c, scan_mode is high
  // for the whole of cycle c+2, in which the scoreboard macro takes the write (specification, Scoreboard).
  bit scan_armed = 0;
  bit [9:0] scan_tag = 0;
  longint scan_edge = -1;                        // edge after which scan_mode rises

  // HOLDS AND TURNAROUND
  bit [15:0] bank_hold_knob;
  bit act_hold_knob;
  bit [3:0] turn_knob;
  int random_holds;                              // per mille of cycles a bank hold starts
  int random_turn;                               // percent of slots with a new turn mask
  int bank_hold_left[16] = '{default: 0};
  bit [16:0] hold_history[8] = '{default: 0};    // {act, bank} pins by cycle

  // COMMAND CHECKER STATE
  bit bank_open[16] = '{default: 0};
  longint open_act[16] = '{default: 0};
  bit [14:0] open_row[16] = '{default: 0};
  bit open_has_tag[16] = '{default: 0};
  bit [9:0] open_tag[16] = '{default: 0};
  longint chk_last_act[16] = '{default: -1000};
  longint chk_last_pre[16] = '{default: -1000};
  longint chk_recent[4] = '{default: -1000};
  longint chk_group_act[4] = '{default: -1000};
  longint chk_group_read[4] = '{default: -1000};
  longint first_act_after_reset = -1;
  longint hold_since[16] = '{default: -1};       // first cycle of the bank's present hold at the pins
  int held_tail_worst = 0;                       // latest command of a held bank after its hold
  int held_commands = 0;                         // commands of a bank after its hold was seen

  // MEASUREMENTS
  int reads_seen = 0;
  int activates_seen = 0;
  bit window_on = 0;
  int window_reads = 0;
  longint window_cycles = 0;
  int latency_worst = -1;
  int latency_count = 0;
  longint accepted_at[16][$];
  longint act_hold_edge = -1;
  int act_hold_tail_worst = 0;
  int length_seen[4] = '{default: 0};
  bit early_credit;                              // one credit while the core is not ready
  int probe_queue;                               // one credit to land with a match at 255
  realtime request_time = 0;

  // STATUS READ WINDOW
  // The interface fixes no clk cycle for a register access, only that it lies between the rise of
  // reg_req and that of reg_ack. While a probed transfer is open, the clk process notes whether
  // the model was idle, or busy, in any cycle of that window.
  bit probe_next = 0;                            // the next transfer is probed
  bit probe_on = 0;
  bit probe_any_idle = 0;
  bit probe_any_busy = 0;
  longint probe_raise_cycle = 0;
  int probe_handovers = 0;

  // GRANTS OF ONE BANK SHARED BY EVERY QUEUE
  // A queue's pending request counts as waiting at the bank 32 cycles after it was accepted, by
  // when it has passed the intake and its match count has been seen by a grant.
  localparam int SETTLE_CYCLES = 32;
  int shared_bank = -1;                          // bank whose grants are counted, or -1
  longint shared_waiting[32][$];                 // accept cycles of the queue's pending requests
  int shared_passed[32];                         // grants to other queues while the queue waited
  int shared_served[32];
  int shared_grants = 0;
  int passed_worst = 0;
  int passed_worst_queue = 0;
  longint wait_worst = 0;
  int wait_worst_queue = 0;

  function automatic void count_grant(int q, longint a);
    longint accepted = shared_waiting[q].size() != 0 ? shared_waiting[q].pop_front() : a;
    shared_grants++;
    shared_served[q]++;
    shared_passed[q] = 0;
    if (a - accepted > wait_worst) begin
      wait_worst = a - accepted;
      wait_worst_queue = q;
    end
    for (int r = 0; r < NUM_QUEUES; r++) begin
      if (r == q || shared_waiting[r].size() == 0 || shared_waiting[r][0] + SETTLE_CYCLES > a) continue;
      shared_passed[r]++;
      if (shared_passed[r] > passed_worst) begin
        passed_worst = shared_passed[r];
        passed_worst_queue = r;
      end
    end
  endfunction

  function automatic void share_bank(int bank);
    shared_bank = bank;
    shared_grants = 0;
    passed_worst = 0;
    wait_worst = 0;
    for (int q = 0; q < 32; q++) begin
      shared_waiting[q].delete();
      shared_passed[q] = 0;
      shared_served[q] = 0;
    end
  endfunction

  // MODEL COMPARISON
  function automatic void mismatch(string name, string expected, string seen);
    fail($sformatf("%s differs from the model in cycle %0d after ready (slot %0d phase %0d): expected %s, saw %s",
                   name, model.cycle, model.cycle / 4, model.cycle % 4, expected, seen));
  endfunction

  function automatic void compare();
    outputs_t e = model.out;
    if ($isunknown({rq_ready, cmd_act_valid, cmd_rd_valid, rl_valid}))
      fail("an output valid or rq_ready is unknown");
    if (rq_ready != e.rq_ready)
      mismatch("rq_ready", $sformatf("%0d", e.rq_ready), $sformatf("%0d", rq_ready));
    if (cmd_act_valid != e.act_valid ||
        (e.act_valid && (cmd_act_bank !== e.act_bank || cmd_act_row !== e.act_row)))
      mismatch("cmd_act", e.act_valid ? $sformatf("bank %0d row %0h", e.act_bank, e.act_row) : "none",
               cmd_act_valid ? $sformatf("bank %0d row %0h", cmd_act_bank, cmd_act_row) : "none");
    if (cmd_rd_valid != e.rd_valid ||
        (e.rd_valid && (cmd_rd_bank !== e.rd_bank || cmd_rd_column !== e.rd_column ||
                        cmd_rd_autopre !== e.rd_autopre || cmd_rd_tag !== e.rd_tag)))
      mismatch("cmd_rd",
               e.rd_valid ? $sformatf("bank %0d column %0d autopre %0d tag q%0d/s%0d", e.rd_bank,
                                      e.rd_column, e.rd_autopre, e.rd_tag[9:5], e.rd_tag[4:0]) : "none",
               cmd_rd_valid ? $sformatf("bank %0d column %0d autopre %0d tag q%0d/s%0d", cmd_rd_bank,
                                        cmd_rd_column, cmd_rd_autopre, cmd_rd_tag[9:5], cmd_rd_tag[4:0]) : "none");
    if (rl_valid != e.rl_valid ||
        (e.rl_valid && (rl_queue !== e.rl_queue || rl_pointer !== e.rl_pointer)))
      mismatch("rl", e.rl_valid ? $sformatf("queue %0d pointer %0h", e.rl_queue, e.rl_pointer) : "none",
               rl_valid ? $sformatf("queue %0d pointer %0h", rl_queue, rl_pointer) : "none");
  endfunction

  function automatic void expect_quiet(string when);
    if (cmd_act_valid !== 1'b0 || cmd_rd_valid !== 1'b0 || rl_valid !== 1'b0)
      fail($sformatf("a command or release left the block %s", when));
  endfunction

  function automatic inputs_t pins();
    inputs_t in;
    in.rq_valid = rq_valid;
    in.rq_queue = rq_queue;
    in.rq_bank = rq_bank;
    in.rq_row = rq_row;
    in.rq_column = rq_column;
    in.rq_length = rq_length;
    in.cr_valid = cr_valid;
    in.cr_queue = cr_queue;
    in.cr_count = cr_count;
    in.cp_valid = cp_valid;
    in.cp_tag = cp_tag;
    in.cp_pointer = cp_pointer;
    in.cp_bank_hold = cp_bank_hold;
    in.cp_act_hold = cp_act_hold;
    in.ws_turn = ws_turn;
    in.scan_mode = scan_mode;
    return in;
  endfunction

  // COMMAND CHECKER
  // Every rule of the command timing table, on the stream at the pins.

  // A held bank still takes the activates of the first 4 cycles of its hold and the reads of
  // bundles already activated, up to the controller's read window of the timing in force.
  function automatic void check_held_bank(longint c, int bank, string command);
    int rcd = cfg_value[ADDR_T_RCD] == 0 ? 1 : cfg_value[ADDR_T_RCD];
    int ccd = cfg_value[ADDR_T_CCD_L] == 0 ? 1 : cfg_value[ADDR_T_CCD_L];
    int tail;
    if (hold_since[bank] < 0) return;
    tail = int'(c - hold_since[bank]);
    held_commands++;
    if (tail > held_tail_worst) held_tail_worst = tail;
    if (tail > 4 + rcd + 8 * ccd)
      fail($sformatf("%s of bank %0d %0d cycles after its hold was seen (clk edge %0d), past the window of 4 + T_RCD + 8 * T_CCD_L = %0d",
                     command, bank, tail, hold_since[bank], 4 + rcd + 8 * ccd));
  endfunction

  function automatic void check_activate(longint a, int bank, bit [14:0] row);
    int g = bank / 4;
    bit [16:0] hold = hold_history[(a - 5) % 8];
    if (bank_open[bank]) fail($sformatf("activate to bank %0d, whose row is still open", bank));
    if (a - chk_last_act[bank] < cfg_value[ADDR_T_RC])
      fail($sformatf("T_RC: bank %0d activated %0d cycles after its last activate", bank, a - chk_last_act[bank]));
    if (a - chk_last_pre[bank] < cfg_value[ADDR_T_RPRE])
      fail($sformatf("T_RPRE: bank %0d activated %0d cycles after its precharge", bank, a - chk_last_pre[bank]));
    if (a - chk_recent[0] < 4) fail($sformatf("activates %0d cycles apart", a - chk_recent[0]));
    if (a - chk_recent[3] < cfg_value[ADDR_T_FAW])
      fail($sformatf("T_FAW: five activates within %0d cycles", a - chk_recent[3]));
    for (int h = 0; h < 4; h++) begin
      if (h == g && a - chk_group_act[h] < cfg_value[ADDR_T_RRD_L])
        fail($sformatf("T_RRD_L: group %0d activated %0d cycles apart", g, a - chk_group_act[h]));
      if (h != g && a - chk_group_act[h] < cfg_value[ADDR_T_RRD_S])
        fail($sformatf("T_RRD_S: groups %0d and %0d activated %0d cycles apart", h, g, a - chk_group_act[h]));
    end
    if (hold[16]) fail("activate more than 4 cycles after cp_act_hold was raised");
    if (hold[bank]) fail($sformatf("activate more than 4 cycles after bank %0d was held", bank));
    check_held_bank(a, bank, "activate");
    if (first_act_after_reset < 0) begin
      first_act_after_reset = a;
      if (core_resets > 0)
        note($sformatf("first activate after the core reset: %0d cycles after the precharge of all banks",
                       a - release_edge));
    end
    bank_open[bank] = 1;
    open_act[bank] = a;
    open_row[bank] = row;
    open_has_tag[bank] = 0;
    chk_last_act[bank] = a;
    for (int i = 3; i > 0; i--) chk_recent[i] = chk_recent[i - 1];
    chk_recent[0] = a;
    chk_group_act[g] = a;
    activates_seen++;
  endfunction

  function automatic void check_read(longint r, int bank, bit [4:0] column, bit autopre, bit [9:0] tag);
    int g = bank / 4;
    int q = tag[9:5];
    int s = tag[4:0];
    int rcd = cfg_value[ADDR_T_RCD] == 0 ? 1 : cfg_value[ADDR_T_RCD];
    bit [4:0] want_column;
    if (!bank_open[bank]) fail($sformatf("read to bank %0d, which has no open row", bank));
    if (r - open_act[bank] < rcd)
      fail($sformatf("T_RCD: read %0d cycles after the activate of bank %0d", r - open_act[bank], bank));
    if (r - chk_group_read[g] < cfg_value[ADDR_T_CCD_L])
      fail($sformatf("T_CCD_L: reads to group %0d %0d cycles apart", g, r - chk_group_read[g]));
    check_held_bank(r, bank, $sformatf("read of q%0d/s%0d", q, s));
    if (open_has_tag[bank] && open_tag[bank] != tag)
      fail($sformatf("bank %0d mixes the reads of tags %0h and %0h", bank, open_tag[bank], tag));
    open_has_tag[bank] = 1;
    open_tag[bank] = tag;
    if (!book[q][s].valid) fail($sformatf("read with tag q%0d/s%0d, which no request holds", q, s));
    if (book[q][s].read_done) fail($sformatf("bundle q%0d/s%0d is read a second time", q, s));
    if (book[q][s].request.bank != bank)
      fail($sformatf("bundle q%0d/s%0d asked for bank %0d, read on bank %0d", q, s, book[q][s].request.bank, bank));
    if (book[q][s].request.row != open_row[bank])
      fail($sformatf("bundle q%0d/s%0d asked for row %0h, bank %0d has row %0h open", q, s,
                     book[q][s].request.row, bank, open_row[bank]));
    if (bank == shared_bank && book[q][s].reads == 0) count_grant(q, open_act[bank]);
    want_column = book[q][s].request.column + book[q][s].reads;
    if (column != want_column)
      fail($sformatf("read %0d of bundle q%0d/s%0d goes to column %0d, not %0d", book[q][s].reads, q, s,
                     column, want_column));
    if (autopre != (book[q][s].reads == book[q][s].request.length))
      fail($sformatf("read %0d of bundle q%0d/s%0d (length field %0d) has autopre %0d", book[q][s].reads, q, s,
                     book[q][s].request.length, autopre));
    book[q][s].reads++;
    chk_group_read[g] = r;
    reads_seen++;
    if (window_on) window_reads++;
    if (act_hold_edge >= 0) begin
      int tail = int'(r - act_hold_edge);
      if (tail > act_hold_tail_worst) act_hold_tail_worst = tail;
      if (tail > 4 + rcd + 8 * cfg_value[ADDR_T_CCD_L])
        fail($sformatf("a read left %0d cycles after cp_act_hold rose, past 4 + T_RCD + 8 * T_CCD_L", tail));
    end
    if (autopre) begin
      length_seen[book[q][s].request.length]++;
      book[q][s].read_done = 1;
      bank_open[bank] = 0;
      chk_last_pre[bank] = r;
      if (cp_withhold[q]) due_list.push_back('{tag, -1});
      else due_list.push_back('{tag, r + urange(cp_delay_low, cp_delay_high)});
    end
  endfunction

  // RELEASES
  function automatic void check_release(bit [4:0] queue, bit [14:0] pointer);
    int q = queue;
    int s = next_release[q];
    bundle_record_t rec = book[q][s];
    if (!rec.valid) fail($sformatf("release of queue %0d, sequence %0d, which is not outstanding", q, s));
    if (!rec.read_done || rec.completions == 0)
      fail($sformatf("release of q%0d/s%0d before its completion", q, s));
    if (pointer != rec.pointer_last && pointer != rec.pointer_first)
      fail($sformatf("release of q%0d/s%0d carries pointer %0h; its completions carried %0h and %0h", q, s,
                     pointer, rec.pointer_first, rec.pointer_last));
    outstanding_bq[rec.request.bank][q]--;
    outstanding_q[q]--;
    book[q][s].valid = 0;
    next_release[q] = (s + 1) % 32;
    if (parked[q].size() != 0) book[q][s] = parked[q].pop_front();
    released_total++;
  endfunction

  // ACCEPTED REQUESTS
  function automatic void accept_request(longint t);
    int q = rq_queue;
    int s;
    presenting = 0;
    accepted_total++;
    if (q >= NUM_QUEUES) return;
    s = next_seq[q];
    next_seq[q] = (s + 1) % 32;
    if (book[q][s].valid || parked[q].size() != 0) begin
      bundle_record_t rec = '{default: 0};
      rec.valid = 1;
      rec.request = presented;
      rec.accepted = t;
      parked[q].push_back(rec);
    end else begin
      book[q][s] = '{default: 0};
      book[q][s].valid = 1;
      book[q][s].request = presented;
      book[q][s].accepted = t;
    end
    accepted_at[presented.bank].push_back(t);
    if (presented.bank == shared_bank) shared_waiting[q].push_back(t);
  endfunction

  // LATENCY FROM A BANK GOING FREE
  function automatic void measure_latency(longint a, int bank);
    longint free_at;
    longint accepted;
    if (accepted_at[bank].size() == 0) return;
    accepted = accepted_at[bank].pop_front();
    if (chk_last_act[bank] < 0) return;
    free_at = chk_last_act[bank] + cfg_value[ADDR_T_RC];
    if (chk_last_pre[bank] + cfg_value[ADDR_T_RPRE] > free_at)
      free_at = chk_last_pre[bank] + cfg_value[ADDR_T_RPRE];
    if (accepted + 8 > free_at) return;
    latency_count++;
    if (a - free_at > latency_worst) latency_worst = int'(a - free_at);
  endfunction

  // NEXT REQUEST
  function automatic int outstanding_bank(int b);
    int n = 0;
    for (int q = 0; q < 32; q++) n += outstanding_bq[b][q];
    return n;
  endfunction

  // A forced request passes the limits of the queue manager, never the credit rule.
  function automatic bit may_send(request_t r);
    int q = r.queue;
    if (q >= NUM_QUEUES) return 1;
    if (sent[q] >= granted[q]) return 0;
    if (r.force_send) return 1;
    return outstanding_bq[r.bank][q] < BANK_DEPTH && outstanding_q[q] < WINDOW;
  endfunction

  function automatic request_t random_request();
    request_t r;
    r.force_send = 0;
    do r.queue = urange(0, NUM_QUEUES - 1); while (!queue_mask[r.queue]);
    do r.bank = urange(0, 15); while (!bank_mask[r.bank]);
    r.row = urange(0, 32767);
    r.column = urange(0, 31);
    r.length = fixed_length < 0 ? urange(0, 3) : fixed_length;
    return r;
  endfunction

  function automatic void choose_request();
    request_t r;
    if (presenting) return;
    if (todo.size() != 0) begin
      if (!may_send(todo[0])) return;
      r = todo.pop_front();
    end else begin
      bit found = 0;
      if (!traffic || !chance(traffic_rate) || outstanding_total() >= total_cap) return;
      for (int i = 0; i < 8 && !found; i++) begin
        r = random_request();
        found = may_send(r) && outstanding_bank(r.bank) < bank_cap;
      end
      if (!found) return;
    end
    presenting = 1;
    presented = r;
    if (r.queue < NUM_QUEUES) begin
      sent[r.queue]++;
      outstanding_bq[r.bank][r.queue]++;
      outstanding_q[r.queue]++;
    end
  endfunction

  function automatic credit_t choose_credit();
    credit_t c = '{0, 0};
    if (credit_todo.size() != 0) return credit_todo.pop_front();
    if (!credit_auto) return c;
    for (int i = 0; i < 32; i++) begin
      int q = (credit_pointer + i) % 32;
      int lack = cushion - (granted[q] - sent[q]);
      if (!credit_mask[q] || q >= NUM_QUEUES || lack <= 0) continue;
      c.queue = q;
      c.count = lack > 15 ? 15 : lack;
      credit_pointer = (q + 1) % 32;
      break;
    end
    return c;
  endfunction

  // NEXT COMPLETION
  function automatic bit [14:0] pointer_of(bit [9:0] tag);
    cp_counter++;
    return 15'((tag * 613 + cp_counter * 29 + 7) & 16'h7fff);
  endfunction

  function automatic int choose_completion(longint t, output bit [9:0] tag);
    int ready[$];
    if (cp_todo.size() != 0) begin
      tag = cp_todo.pop_front().tag;
      return 2;
    end
    foreach (due_list[i]) if (due_list[i].due >= 0 && due_list[i].due <= t) ready.push_back(i);
    if (ready.size() == 0 || !chance(cp_rate)) return 0;
    begin
      int i = ready[urange(0, ready.size() - 1)];
      tag = due_list[i].tag;
      if (duplicate_percent > 0 && chance(duplicate_percent) && book[tag[9:5]][tag[4:0]].completions == 0)
        due_list[i].due = t + urange(1, 12);
      else due_list.delete(i);
    end
    return 1;
  endfunction

  function automatic void release_withheld(int q);
    cp_withhold[q] = 0;
    foreach (due_list[i])
      if (due_list[i].tag[9:5] == q && due_list[i].due < 0) due_list[i].due = cycle_count + urange(1, 30);
  endfunction

  // BENCH RESET OF THE QUEUE MANAGER AND CONTROLLER
  function automatic void forget_traffic();
    todo.delete();
    credit_todo.delete();
    due_list.delete();
    cp_todo.delete();
    presenting = 0;
    for (int q = 0; q < 32; q++) begin
      granted[q] = 0;
      sent[q] = 0;
      outstanding_q[q] = 0;
      next_seq[q] = 0;
      next_release[q] = 0;
      parked[q].delete();
      shared_waiting[q].delete();
      for (int s = 0; s < 32; s++) book[q][s] = '{default: 0};
    end
    for (int b = 0; b < 16; b++) begin
      accepted_at[b].delete();
      for (int q = 0; q < 32; q++) outstanding_bq[b][q] = 0;
    end
  endfunction

  // Knobs of the queue manager and controller as each test finds them.
  function automatic void default_knobs();
    traffic = 0;
    traffic_rate = 100;
    queue_mask = '1;
    bank_mask = '1;
    bank_cap = 1000;
    total_cap = 128;
    fixed_length = 3;
    credit_auto = 1;
    credit_mask = '1;
    cushion = 8;
    cp_delay_low = 2;
    cp_delay_high = 40;
    cp_rate = 100;
    cp_withhold = 0;
    duplicate_percent = 0;
    bank_hold_knob = 0;
    act_hold_knob = 0;
    turn_knob = 0;
    random_holds = 0;
    random_turn = 0;
    early_credit = 0;
    probe_queue = -1;
  endfunction

  function automatic void enter_reset();
    core_state = IN_RESET;
    reset_edges = 2;
    open_at_reset = 0;
    for (int b = 0; b < 16; b++) if (bank_open[b]) open_at_reset++;
    model.core_reset();
    cfg_defaults();
    forget_traffic();
    window_on = 0;
  endfunction

  // TRACE
  bit trace = 0;

  function automatic void show_cycle();
    string line = $sformatf("TRACE %0d s%0d.%0d ready %0d/%0d", model.cycle, model.cycle / 4, model.cycle % 4,
                            rq_ready, model.out.rq_ready);
    if (rq_valid) line = {line, $sformatf(" rq q%0d b%0d l%0d", rq_queue, rq_bank, rq_length)};
    if (cr_valid) line = {line, $sformatf(" cr q%0d +%0d", cr_queue, cr_count)};
    if (cp_valid) line = {line, $sformatf(" cp q%0d/s%0d", cp_tag[9:5], cp_tag[4:0])};
    if (cp_act_hold || cp_bank_hold != 0) line = {line, $sformatf(" hold %0d/%04h", cp_act_hold, cp_bank_hold)};
    if (cmd_act_valid) line = {line, $sformatf(" ACT b%0d", cmd_act_bank)};
    if (model.out.act_valid) line = {line, $sformatf(" (act b%0d)", model.out.act_bank)};
    if (cmd_rd_valid) line = {line, $sformatf(" RD b%0d c%0d q%0d/s%0d%s", cmd_rd_bank, cmd_rd_column,
                                              cmd_rd_tag[9:5], cmd_rd_tag[4:0], cmd_rd_autopre ? " A" : "")};
    if (model.out.rd_valid) line = {line, $sformatf(" (rd b%0d q%0d/s%0d)", model.out.rd_bank,
                                                    model.out.rd_tag[9:5], model.out.rd_tag[4:0])};
    if (rl_valid) line = {line, $sformatf(" RL q%0d %0h", rl_queue, rl_pointer)};
    if (model.out.rl_valid) line = {line, $sformatf(" (rl q%0d)", model.out.rl_queue)};
    $display("%s", line);
  endfunction

  // ONE CLK EDGE
  always @(posedge clk) begin
    inputs_t in;
    longint t;
    bit [9:0] tag;
    int kind;
    credit_t credit;

    cycle_count++;
    t = cycle_count;
    in = pins();
    hold_history[t % 8] = {cp_act_hold, cp_bank_hold};
    for (int b = 0; b < 16; b++)
      if (!cp_bank_hold[b]) hold_since[b] = -1;
      else if (hold_since[b] < 0) hold_since[b] = t;
    if (!cp_act_hold) act_hold_edge = -1;
    else if (act_hold_edge < 0) act_hold_edge = t;

    // core state and comparison
    case (core_state)
      IN_RESET: begin
        reset_edges++;
        if (reset_edges > 2) expect_quiet("during a core reset");
        if (reset_edges > 2 && $isunknown(rq_ready)) fail("rq_ready is unknown during a core reset");
        if (reset_edges > 2 && rq_ready !== 1'b0) fail("rq_ready is high during a core reset");
        if (rst_n) begin
          core_state = SWEEP;
          release_edge = t;
          for (int b = 0; b < 16; b++) begin
            bank_open[b] = 0;
            chk_last_pre[b] = t;
          end
          first_act_after_reset = -1;
        end
      end
      SWEEP: begin
        expect_quiet("before rq_ready first rose");
        if (!rst_n) enter_reset();
        else if (rq_ready === 1'b1) begin
          if (t - release_edge < 128 || t - release_edge > 140)
            fail($sformatf("rq_ready first rose %0d cycles after the core reset ended", t - release_edge));
          core_state = RUNNING;
          ready_edge = t;
          ready_time = $realtime;
          model.start();
          cfg_to_model();
        end else if (rq_ready !== 1'b0) fail("rq_ready is unknown after the core reset");
        else if (t - release_edge > 140) fail("rq_ready did not rise after the core reset");
      end
      default: ;
    endcase

    if (trace && core_state == RUNNING) show_cycle();
    if (core_state == RUNNING) begin
      compare();
      if (cmd_act_valid) begin
        measure_latency(t, cmd_act_bank);
        check_activate(t, cmd_act_bank, cmd_act_row);
      end
      if (cmd_rd_valid) check_read(t, cmd_rd_bank, cmd_rd_column, cmd_rd_autopre, cmd_rd_tag);
      if (rl_valid) check_release(rl_queue, rl_pointer);
      if (rq_valid && rq_ready) accept_request(t);
      if (cp_valid && cp_tag[9:5] < NUM_QUEUES && book[cp_tag[9:5]][cp_tag[4:0]].valid) begin
        bundle_record_t rec;
        rec = book[cp_tag[9:5]][cp_tag[4:0]];
        if (rec.completions == 0) rec.pointer_first = cp_pointer;
        rec.pointer_last = cp_pointer;
        rec.completions++;
        book[cp_tag[9:5]][cp_tag[4:0]] = rec;
      end
      if (window_on) window_cycles++;
      if (!rst_n) enter_reset();
      else model.step(in);
    end else if (core_state == SWEEP) model.step(in);

    if (core_state == RUNNING) check_idle();
    if (model.events.scan_conflicts != 0)
      fail("scan_mode was high while an SRAM access other than a completion write was due");
    if (probe_on) begin
      if (model.idle()) probe_any_idle = 1;
      else probe_any_busy = 1;
    end

    // inputs for the next cycle
    if (core_state == RUNNING) begin
      choose_request();
      credit = choose_credit();

      // A credit on the pin in phase 2 is added at the end of phase 3, together
      // with the match that accept 1 has just made.
      if (probe_queue >= 0 && model.cycle % 4 == 2 && model.match_queue_bank[probe_queue] >= 0 &&
          model.credit[probe_queue] == 255) begin
        if (credit.count != 0) credit_todo.push_front(credit);
        credit = '{5'(probe_queue), 4'd1};
        probe_queue = -1;
      end
      if (credit.count != 0) granted[credit.queue] += credit.count;
      kind = choose_completion(t, tag);
      if (kind == 2 && scan_armed && scan_edge < 0 && tag == scan_tag) scan_edge = t + 2;
    end else begin
      credit = '{0, 0};
      if (early_credit) credit = '{5'd2, 4'd3};
      early_credit = 0;
      kind = 0;
    end
    // fields without a valid carry noise, which the block must ignore
    if (!presenting) presented_noise = random_request();
    rq_valid <= #(drive_ns) presenting;
    rq_queue <= #(drive_ns) presenting ? presented.queue : presented_noise.queue;
    rq_bank <= #(drive_ns) presenting ? presented.bank : presented_noise.bank;
    rq_row <= #(drive_ns) presenting ? presented.row : presented_noise.row;
    rq_column <= #(drive_ns) presenting ? presented.column : presented_noise.column;
    rq_length <= #(drive_ns) presenting ? presented.length : presented_noise.length;
    cr_valid <= #(drive_ns) credit.count != 0;
    cr_queue <= #(drive_ns) credit.count != 0 ? credit.queue : 5'(rnd());
    cr_count <= #(drive_ns) credit.count != 0 ? credit.count : 4'(rnd());
    if (scan_edge >= 0 && t == scan_edge) scan_mode <= #(drive_ns) 1'b1;
    if (scan_edge >= 0 && t == scan_edge + 1) begin
      scan_mode <= #(drive_ns) 1'b0;
      scan_edge = -1;
      scan_armed = 0;
    end
    cp_valid <= #(drive_ns) kind != 0;
    cp_tag <= #(drive_ns) kind != 0 ? tag : 10'(rnd());
    cp_pointer <= #(drive_ns) kind != 0 ? pointer_of(tag) : 15'(rnd());

    // holds and turnaround
    begin
      bit [15:0] held;
      held = bank_hold_knob;
      for (int b = 0; b < 16; b++) begin
        if (bank_hold_left[b] > 0) bank_hold_left[b]--;
        else if (random_holds > 0 && int'(rnd() % 1000) < random_holds) bank_hold_left[b] = urange(1, 60);
        if (bank_hold_left[b] > 0) held[b] = 1;
      end
      cp_bank_hold <= #(drive_ns) held;
      cp_act_hold <= #(drive_ns) act_hold_knob;
      if (random_turn > 0 && t % 4 == 0 && chance(random_turn)) turn_knob = 4'(rnd());
      ws_turn <= #(drive_ns) turn_knob;
    end
  end

  // REGISTER PORT MASTER
  bit reg_abandon = 0;                           // set by a test to drop a transfer
  bit ack_expected = 0;

  // The port's own reset must have acted before reg_ack is judged.
  int reg_reset_edges = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) reg_reset_edges++;
    if (reg_reset_edges > 2) begin
      if ($isunknown(reg_ack)) fail("reg_ack is unknown");
      if (!reg_rst_n && reg_ack === 1'b1) fail("reg_ack is high during a register port reset");
      if (reg_rst_n && reg_ack === 1'b1 && !ack_expected) fail("reg_ack rose with no request");
    end
  end

  // PHASE OF REG_CLK AGAINST CLK
  // Every run must see the crossings at every phase, so the reg_clk edges of open transfers are
  // binned by their place in the clk period and each bin must be reached by the end of the run.
  localparam int PHASE_BINS = 8;
  bit phase_reached[PHASE_BINS] = '{default: 0};
  int transfer_edges = 0;

  always @(posedge reg_clk)
    if (reg_req || reg_ack === 1'b1) begin
      longint at;
      at = (to_ps($realtime) - clk_first_ps) % clk_period_ps;
      phase_reached[int'(at * PHASE_BINS / clk_period_ps)] = 1;
      transfer_edges++;
    end

  function automatic void check_sweep();
    string map = "";
    int reached = 0;
    foreach (phase_reached[i]) begin
      map = {map, phase_reached[i] ? "x" : "."};
      if (phase_reached[i]) reached++;
    end
    note($sformatf("reg_clk period %0.3f ns against clk %0.3f ns: %0d edges of open transfers, phase bins %s",
                   reg_period_ns, clk_period_ps / 1000.0, transfer_edges, map));
    if (transfer_edges > 0 && reached < PHASE_BINS)
      fail($sformatf("reg_clk edges of register transfers reached %0d of the %0d phase bins of the clk period (%s), so reg_clk did not sweep clk",
                     reached, PHASE_BINS, map));
  endfunction

  // STATUS FLAGS AS EXPECTED
  bit model_flag_refused = 0;

  function automatic void clear_flags(bit [15:0] data);
    if (data[STATUS_RQ_RANGE]) model.flag_rq_range = 0;
    if (data[STATUS_CR_RANGE]) model.flag_cr_range = 0;
    if (data[STATUS_CR_OVERFLOW]) model.flag_cr_overflow = 0;
    if (data[STATUS_CP_STRAY]) model.flag_cp_stray = 0;
    if (data[STATUS_TIMING_REFUSED]) model_flag_refused = 0;
  endfunction

  // One four-phase transfer, run by a process of its own so that callers stay small.
  // An abandoned transfer returns a negative ack_time.
  // Inputs change a while after the edge, so that no simulator can sample them at it.
  realtime reg_drive_ns = 1.0;
  bit job_valid = 0;
  bit job_done = 0;
  bit job_write = 0;
  bit job_now = 0;
  bit job_track = 0;
  bit [7:0] job_addr = 0;
  bit [15:0] job_wdata = 0;
  bit [15:0] job_rdata = 0;
  realtime job_ack = 0;

  task automatic reg_access(input bit write, input bit [7:0] addr, input bit [15:0] wdata,
                            output bit [15:0] rdata, output realtime ack_time, input bit now = 0,
                            input bit track = 0);
    job_track = track;
    job_write = write;
    job_addr = addr;
    job_wdata = wdata;
    job_now = now;
    job_done = 0;
    job_valid = 1;
    wait (job_done);
    rdata = job_rdata;
    ack_time = job_ack;
  endtask

  initial forever begin
    int waited;
    bit refused;
    wait (job_valid);
    job_valid = 0;
    refused = job_addr >= ADDR_T_RC && job_addr <= ADDR_T_CCD_L && (cfg_value[ADDR_CONTROL][0] || !model.idle());
    if (job_now) begin
      step_clear();
      reg_write = job_write;
      reg_addr = job_addr;
      reg_wdata = job_wdata;
      reg_req = 1'b1;
    end else begin
      @(posedge reg_clk);
      #(reg_drive_ns);
      step_clear();
      reg_write = job_write;
      reg_addr = job_addr;
      reg_wdata = job_wdata;
      reg_req = 1'b1;
    end
    ack_expected = 1;
    request_time = $realtime;
    if (probe_next) begin
      probe_next = 0;
      probe_on = 1;
      probe_any_idle = model.idle();
      probe_any_busy = !model.idle();
      probe_raise_cycle = model.cycle;
      probe_handovers = model.events.handovers;
    end
    waited = 0;
    job_ack = -1;
    job_rdata = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 2000) fail($sformatf("no acknowledge for the register access to %02h", job_addr));
    end while (reg_ack !== 1'b1 && !reg_abandon);
    if (!reg_abandon) begin
      job_rdata = reg_rdata;
      job_ack = $realtime;
      if (probe_on) begin
        probe_on = 0;
        probe_handovers = model.events.handovers - probe_handovers;
      end
      // hold the request a while to catch a short acknowledge or moving data
      repeat (2) begin
        @(posedge reg_clk);
        if (reg_ack !== 1'b1) fail($sformatf("reg_ack fell while the request to %02h was still high", job_addr));
        if (!job_write && reg_rdata !== job_rdata)
          fail($sformatf("reg_rdata of %02h moved while reg_ack was high", job_addr));
      end
    end
    #(reg_drive_ns);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 2000) fail($sformatf("reg_ack stayed high after the access to %02h", job_addr));
    end while (reg_ack !== 1'b0 && !reg_abandon);
    ack_expected = 0;
    if (trace)
      $display("TRACE register %s %02h data %04h, request %0.3f ns, acknowledge %0.3f ns", job_write ? "write" : "read",
               job_addr, job_write ? job_wdata : job_rdata, request_time, job_ack);
    if (job_track && job_ack >= 0) begin
      if (refused) model_flag_refused = 1;
      else if (job_addr == ADDR_STATUS) clear_flags(job_wdata);
      else if (field_mask(job_addr) != 0) begin
        cfg_value[job_addr] = job_wdata & field_mask(job_addr);
        cfg_to_model();
      end
    end
    job_done = 1;
  end

  task automatic reg_read(input bit [7:0] addr, output bit [15:0] data);
    realtime when;
    reg_access(0, addr, 0, data, when);
  endtask

  // Writes that the bench keeps track of. A write to a timing register is refused while enabled or busy.
  task automatic reg_write_cfg(input bit [7:0] addr, input bit [15:0] data);
    bit [15:0] dummy;
    realtime when;
    reg_access(1, addr, data, dummy, when, 0, 1);
  endtask

  task automatic reg_expect(input bit [7:0] addr, input bit [15:0] want, input string what);
    bit [15:0] data;
    reg_read(addr, data);
    if (data !== want) fail($sformatf("register %02h (%s) reads %04h, expected %04h", addr, what, data, want));
  endtask

  function automatic bit [15:0] status_expected();
    bit [15:0] s = 0;
    s[STATUS_RQ_RANGE] = model.flag_rq_range;
    s[STATUS_CR_RANGE] = model.flag_cr_range;
    s[STATUS_CR_OVERFLOW] = model.flag_cr_overflow;
    s[STATUS_CP_STRAY] = model.flag_cp_stray;
    s[STATUS_TIMING_REFUSED] = model_flag_refused;
    s[STATUS_IDLE] = model.idle();
    s[STATUS_READY] = core_state == RUNNING;
    return s;
  endfunction

  task automatic check_status(input string when);
    reg_expect(ADDR_STATUS, status_expected(), when);
  endtask

  task automatic check_config();
    int addrs[$] = '{ADDR_CONTROL, ADDR_PENALTY, ADDR_T_RC, ADDR_T_RCD, ADDR_T_RPRE, ADDR_T_RRD_S,
                     ADDR_T_RRD_L, ADDR_T_FAW, ADDR_T_CCD_L};
    foreach (addrs[i]) reg_expect(addrs[i], cfg_value[addrs[i]], "configuration");
  endtask

  // TEST STEPS
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (core_state != RUNNING) begin
      @(negedge clk);
      waited++;
      if (waited > 400) fail("the core did not become ready");
    end
  endtask

  // With at_read, the reset starts in a cycle with a read at the pins whose every payload field is nonzero.
  task automatic core_reset(int low_cycles, bit at_read = 0);
    do @(negedge clk); while (at_read && !(cmd_rd_valid && cmd_rd_autopre && cmd_rd_bank && cmd_rd_column && cmd_rd_tag[9:5] && cmd_rd_tag[4:0]));
    #(period_ns * 0.15);
    rst_n = 1'b0;
    #(low_cycles * period_ns);
    rst_n = 1'b1;
    core_resets++;
  endtask

  // Timing registers are written with the scheduler disabled and idle.
  task automatic set_timing(int t_rc, int t_rcd, int t_rpre, int t_rrd_s, int t_rrd_l, int t_faw, int t_ccd_l);
    if (cfg_value[ADDR_CONTROL][0]) reg_write_cfg(ADDR_CONTROL, 0);
    wait_idle(2000);
    reg_write_cfg(ADDR_T_RC, t_rc);
    reg_write_cfg(ADDR_T_RCD, t_rcd);
    reg_write_cfg(ADDR_T_RPRE, t_rpre);
    reg_write_cfg(ADDR_T_RRD_S, t_rrd_s);
    reg_write_cfg(ADDR_T_RRD_L, t_rrd_l);
    reg_write_cfg(ADDR_T_FAW, t_faw);
    reg_write_cfg(ADDR_T_CCD_L, t_ccd_l);
  endtask

  task automatic enable();
    reg_write_cfg(ADDR_CONTROL, 1);
  endtask

  // Waits until nothing is queued, matched, in flight or outstanding. The clk
  // process does the checking, so that this task stays small where it is used.
  bit idle_wanted = 0;
  int idle_limit = 0;
  int idle_waited = 0;

  task automatic wait_idle(int limit);
    idle_limit = limit;
    idle_waited = 0;
    idle_wanted = 1;
    wait (!idle_wanted);
    cycles(8);
  endtask

  function automatic void check_idle();
    if (!idle_wanted) return;
    if (todo.size() == 0 && !presenting && outstanding_total() == 0 && due_list.size() == 0 &&
        !model.busy_any() && model.idle()) begin
      idle_wanted = 0;
      return;
    end
    if (++idle_waited > idle_limit) begin
      show_backlog();
      fail($sformatf("traffic did not drain: %0d bundles outstanding, %0d completions due",
                     outstanding_total(), due_list.size()));
    end
  endfunction

  function automatic void show_backlog();
    note($sformatf("enable %0d, flight %0d, cycle %0d", model.enable, model.flight_count, model.cycle));
    for (int b = 0; b < 16; b++)
      note($sformatf("bank %0d: reservation %0d, busy %0d, held %0d, free %0d, last activate %0d, precharge %0d",
                     b, model.res_valid[b], model.busy[b], model.bank_hold_reg[b], model.bank_free(b),
                     model.last_act[b], model.last_pre[b]));
    for (int q = 0; q < 32; q++) begin
      string line = "";
      if (outstanding_q[q] == 0) continue;
      for (int b = 0; b < 16; b++)
        if (outstanding_bq[b][q] != 0)
          line = {line, $sformatf(" b%0d:%0d/%0d/%0d", b, outstanding_bq[b][q], model.occupancy[b][q],
                                  model.match_count[b][q])};
      note($sformatf("queue %0d: %0d outstanding, credit %0d, age %0d, window %0d;%s", q, outstanding_q[q],
                     model.credit[q], model.age[q], model.window[q], line));
    end
  endfunction

  function automatic int outstanding_total();
    int n = 0;
    for (int q = 0; q < 32; q++) n += outstanding_q[q];
    return n;
  endfunction

  task automatic drain();
    traffic = 0;
    wait_idle(8000);
  endtask

  task automatic send(int queue, int bank, int length = 3, bit force_send = 0);
    request_t r;
    r.queue = queue;
    r.bank = bank;
    r.row = urange(0, 32767);
    r.column = urange(0, 31);
    r.length = length;
    r.force_send = force_send;
    todo.push_back(r);
  endtask

  task automatic finish_run();
    end_checks();
    check_sweep();
    if (!finished) $display("BENCH PASS");
    finished = 1;
    $finish;
  endtask

  task automatic end_checks();
    drain();
    check_status("at the end of the run");
    reg_expect(ADDR_RELEASES, model.releases_register, "release count");
    note($sformatf("%0d requests, %0d activates, %0d reads, %0d releases; model saw %0d pairs, %0d in the second iteration, %0d multiple grants, %0d preference picks, %0d overrides, %0d write waits, %0d scan skips, %0d late completions, %0d stalls on occupancy, %0d on the window",
                   accepted_total, activates_seen, reads_seen, released_total, model.events.pairs,
                   model.events.second_iteration, model.events.multi_grant, model.events.preference,
                   model.events.override, model.events.write_waits, model.events.scan_skips,
                   model.events.late_completions, model.events.occupancy_stalls, model.events.window_stalls));
  endtask

  function automatic void expect_event(int count, string what);
    if (count == 0) fail($sformatf("the run never reached %s", what));
  endfunction

  // WATCHDOG
  // The longest run, test=pause of the ECO build, ends near clk edge 37,000.
  localparam int WATCHDOG_CYCLES = 54000;

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: the run took more than %0d clk cycles", WATCHDOG_CYCLES));
  end

  // TESTS
  // +test=A,B runs the tests in turn without a reset between them. Each starts from the bench's
  // knobs, its own stream of random numbers and fresh model events.
  int seed = 1;

  function automatic void seed_for(string name);
    rng_state = 32'(seed) * 32'h9e37_79b9 ^ 32'h1234_5678;
    foreach (name[i]) rng_state = rng_state * 33 + 32'(name[i]);
    if (rng_state == 0) rng_state = 1;
  endfunction

  initial begin
    string list;
    string tests[$];
    int from;
    list = "workload";
    from = 0;
    void'($value$plusargs("test=%s", list));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    test = tests[0];
    seed_for(test);
    default_knobs();
    model = new();
    cfg_defaults();
    forget_traffic();
    #23.3;
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    note($sformatf("core ready %0d cycles after its reset ended", ready_edge - release_edge));
    foreach (tests[i]) begin
      if (i > 0) begin
        end_checks();
        test = tests[i];
        seed_for(test);
        default_knobs();
        model.events = '{default: 0};
      end
      case (test)
        "workload": run_workload();
        "latency": run_latency();
        "collide": run_collide();
        "lengths": run_lengths();
        "full": run_full();
        "range": run_range();
        "timing": run_timing();
        "core_reset": run_core_reset();
        "reg_reset": run_reg_reset();
        "reg_phase": run_reg_phase();
        "holds": run_holds();
        "mix": run_mix();
        "fairness": run_fairness();
        "hold_window": run_hold_window();
        default: fail($sformatf("unknown test %s", test));
      endcase
    end
    finish_run();
  end

  // SUSTAINED WORKLOAD
  task automatic run_workload();
    real gbps;
    set_timing(43, 13, 17, 3, 4, 16, 2);
    reg_write_cfg(ADDR_PENALTY, 16);
    enable();
    // The queue manager fills every (bank, queue) and window it may, so that
    // every bank group always has a reservation to offer.
    total_cap = 1024;
    traffic = 1;
    random_turn = 10;
    cp_delay_low = 4;
    cp_delay_high = 60;
    while (reads_seen == 0) cycles(1);
    cycles(400);
    window_on = 1;
    cycles(2400);
    window_on = 0;
    gbps = window_reads * 32.0 / (window_cycles * period_ns);
    $display("FIGURE read_gbps %0.3f", gbps);
    note($sformatf("%0d reads in %0d cycles of the window", window_reads, window_cycles));
  endtask

  // LATENCY, ONE QUEUE AND ONE BANK
  task automatic run_latency();
    queue_mask = 32'h0000_0020;
    credit_mask = queue_mask;
    bank_mask = 16'h0200;
    for (int round = 0; round < 4; round++) begin
      set_timing(40 + round, 13, 17, 2, 4, 15, 2);
      enable();
      traffic = 1;
      cycles(700);
      traffic = 0;
      wait_idle(3000);
    end
    $display("FIGURE free_to_act_cycles %0d", latency_worst);
    note($sformatf("latency measured at %0d activates", latency_count));
    if (latency_count < 20) fail("too few activates for the latency figure");
  endtask

  // COLLISIONS AND DIRECTED MATCHING CASES
  task automatic run_collide();
    set_timing(43, 13, 17, 2, 4, 16, 2);
    reg_write_cfg(ADDR_PENALTY, 16);
    enable();

    // one queue granted by many banks, with turning groups and an age above zero (R5)
    turn_knob = 4'b0101;
    bank_hold_knob = 16'hffff;
    for (int b = 0; b < 16; b++) send(3, b);
    cycles(40);
    bank_hold_knob = 0;
    cycles(200);
    expect_event(model.events.multi_grant, "a queue granted by several banks");
    expect_event(model.events.preference, "an accept that preferred a group not turning");
    turn_knob = 0;
    wait_idle(2000);

    // two queues on the same banks, the older matched first and then overridden (R4)
    bank_hold_knob = 16'h001c;
    for (int b = 2; b < 5; b++) send(5, b);
    cycles(30);
    for (int b = 2; b < 5; b++) send(6, b);
    cycles(30);
    for (int b = 2; b < 5; b++) send(7, b);
    cycles(30);
    bank_hold_knob = 0;
    wait_idle(2000);
    expect_event(model.events.override, "a queue ranked at age zero after its match");

    // several entries of one (bank, queue) behind a backlog of reservations (R2)
    act_hold_knob = 1;
    for (int i = 0; i < 6; i++) send(7, 2);
    for (int b = 0; b < 16; b++) if (b != 2) send(8 + b % 4, b);
    cycles(80);
    act_hold_knob = 0;
    wait_idle(3000);
    expect_event(model.events.backlog, "a backlog of reservations");

    // accepts between two banks: eight queues, each granted by one pair of banks,
    // the pairs taken from a round-robin schedule and each schedule twice, the second
    // time with the other bank of every pair first in the rotation
    set_timing(8, 1, 0, 0, 0, 0, 0);
    enable();
    for (int episode = 0; episode < 30; episode++) begin
      int round = episode % 15;
      int pointer = pair_pointer(round, episode / 15);
      int grants = model.events.multi_grant;
      bank_hold_knob = 16'hffff;
      for (int k = 0; k < 8; k++) begin
        send(k + 1, pair_bank(round, k, 0), 0);
        send(k + 1, pair_bank(round, k, 1), 0);
      end
      cycles(urange(30, 40));
      while (model.cycle % 4 != 2 || (model.cycle / 4 + 1) % 16 != pointer) cycles(1);
      bank_hold_knob = 0;
      wait_idle(1000);
      if (model.events.multi_grant - grants < 8)
        fail($sformatf("round %0d of the two-bank accepts granted only %0d queues by two banks", round,
                       model.events.multi_grant - grants));
    end
    set_timing(43, 13, 17, 2, 4, 16, 2);
    enable();

    // two queues matched in one slot meet at a third bank in the next
    for (int phase = 0; phase < 4; phase++) tie_after_match(9, 22, phase);
    expect_event(model.events.rotation_ties, "a tie between two queues matched in the last slot");

    // one queue granted by two banks in grant 2, the later bank refused
    for (int phase = 0; phase < 4; phase++) split_second_grant(0, 4, 7, phase);
    expect_event(model.events.split_second, "a queue granted by several banks in grant 2");

    // intake writes against builder reads: a burst of writes to a bank as its
    // reservation is let through
    for (int b = 0; b < 4; b++) begin
      act_hold_knob = 1;
      send(20, 4 * b + 1);
      cycles(40);
      for (int q = 12; q < 20; q++) send(q, 4 * b + 1);
      cycles(5 + b);
      act_hold_knob = 0;
      wait_idle(3000);
    end

    // and in traffic on two banks
    bank_mask = 16'h0011;
    bank_cap = 12;
    traffic = 1;
    cycles(500);
    traffic = 0;
    bank_mask = '1;
    bank_cap = 1000;
    wait_idle(3000);
    expect_event(model.events.write_waits, "an intake write held behind a builder read");

    // completions against the release scan
    cp_delay_low = 0;
    cp_delay_high = 6;
    traffic = 1;
    random_turn = 20;
    cycles(1500);
    traffic = 0;
    wait_idle(3000);
    expect_event(model.events.scan_skips, "a release scan that skipped a queue being written");
    expect_event(model.events.late_completions, "a completion that landed after the scan read");
  endtask

  // Pair k of a round-robin round over banks 0 to 14, with bank 15 paired to the round.
  function automatic int pair_bank(int round, int k, bit second);
    if (k == 0) return second ? round : 15;
    return second ? (round + 15 - k) % 15 : (round + k) % 15;
  endfunction

  // Bank pointers for the two passes of a round. Every pair has its lower bank first in the
  // rotation in one pass and its higher bank in the other.
  function automatic int pair_pointer(int round, int pass);
    for (int first = 0; first < 16; first++)
      for (int second = 0; second < 16; second++) begin
        bit split = 1;
        for (int k = 0; k < 8; k++) begin
          int one = pair_bank(round, k, 0);
          int other = pair_bank(round, k, 1);
          int low = one < other ? one : other;
          int high = one + other - low;
          if ((first > low && first <= high) == (second > low && second <= high)) split = 0;
        end
        if (split) return pass == 0 ? first : second;
      end
    fail($sformatf("no bank pointers split the pairs of round %0d", round));
    return 0;
  endfunction

  // Queues low and high are matched on banks 1 and 2, then meet at bank 3 one
  // slot later with the queue pointer between them, so the rotation decides.
  task automatic tie_after_match(int low, int high, int phase);
    bank_hold_knob = 16'hffff;
    send(low, 1);
    send(high, 2);
    send(low, 3);
    send(high, 3);
    cycles(40);
    while (model.cycle % 4 != phase || (model.cycle / 4 + 1) % NUM_QUEUES != (low + high + 1) / 2) cycles(1);
    bank_hold_knob[2:1] = 0;
    cycles(3);
    bank_hold_knob[3] = 0;
    cycles(20);
    bank_hold_knob = 0;
    wait_idle(2000);
  endtask

  // Banks first and second go free between grant 1 and grant 2 of a slot whose
  // bank pointer lies at or below first, so grant 2 offers the queue both banks.
  task automatic split_second_grant(int queue, int first, int second, int phase);
    bank_hold_knob = 16'hffff;
    send(queue, first);
    send(queue, second);
    cycles(40);
    while (model.cycle % 4 != phase || (model.cycle / 4 + 1) % 16 != (first + 14) % 16) cycles(1);
    bank_hold_knob[first] = 0;
    bank_hold_knob[second] = 0;
    cycles(20);
    bank_hold_knob = 0;
    wait_idle(2000);
  endtask

  // EVERY BUNDLE LENGTH (R1)

  task automatic run_lengths();
    set_timing(43, 13, 17, 2, 4, 16, 2);
    enable();
    for (int length = 0; length < 4; length++) begin
      request_t r;
      r.queue = 12;
      r.bank = 4 * length + 1;
      r.row = 15'h7000 + length;
      r.column = 30;
      r.length = length;
      r.force_send = 0;
      todo.push_back(r);
    end
    wait_idle(2000);
    fixed_length = -1;
    traffic = 1;
    cycles(1500);
    traffic = 0;
    wait_idle(3000);
    for (int length = 0; length < 4; length++)
      if (length_seen[length] == 0) fail($sformatf("no bundle of %0d reads was released", length + 1));
    note($sformatf("bundles by reads: %0d, %0d, %0d, %0d", length_seen[0], length_seen[1], length_seen[2],
                   length_seen[3]));
  endtask

  // FULL (BANK, QUEUE), FULL WINDOW AND THE STALLED LINK (R14)
  task automatic run_full();
    set_timing(43, 13, 17, 2, 4, 16, 2);
    enable();

    // eight pending on (bank 6, queue 4), one matched and not yet read, then a ninth
    act_hold_knob = 1;
    for (int i = 0; i < 8; i++) send(4, 6);
    cycles(80);
    send(4, 6, 3, 1);
    for (int i = 0; i < 3; i++) send(13 + i, i);
    cycles(60);
    expect_event(model.events.occupancy_stalls, "a request held by a full (bank, queue)");
    expect_event(model.events.ready_low, "rq_ready low behind a held request");
    act_hold_knob = 0;
    wait_idle(4000);

    // thirty-two outstanding on queue 9, completions held back, then one more
    cp_withhold[9] = 1;
    for (int i = 0; i < 32; i++) send(9, i % 16);
    begin
      int waited = 0;
      while (withheld_count(9) < 32) begin
        cycles(1);
        if (++waited > 3000) fail("the thirty-two bundles of queue 9 were not read");
      end
    end
    send(9, 3, 3, 1);
    for (int i = 0; i < 3; i++) send(20 + i, 8 + i);
    cycles(60);
    expect_event(model.events.window_stalls, "a request held by a full window");
    release_withheld(9);
    wait_idle(4000);
  endtask

  function automatic int withheld_count(int q);
    int n = 0;
    foreach (due_list[i]) if (due_list[i].tag[9:5] == q && due_list[i].due < 0) n++;
    return n;
  endfunction

  // OUT OF RANGE, CREDIT OVERFLOW, STRAY AND REPEATED COMPLETIONS, STATUS
  task automatic run_range();
    bit [15:0] data;
    set_timing(43, 13, 17, 2, 4, 16, 2);
    enable();

    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_write_cfg(ADDR_ID, 16'h1111);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write_cfg(8'h40, 16'hffff);
    reg_expect(8'h40, 0, "unmapped address");
    reg_expect(8'hff, 0, "unmapped address");
    reg_expect(ADDR_RELEASES, 0, "release count");
    check_status("after reset");

    // queues at or above NUM_QUEUES: dropped, flagged, and no sequence number used
    if (NUM_QUEUES < 32) begin
      for (int q = NUM_QUEUES; q < 32; q += 3) begin
        request_t r;
        r = random_request();
        r.queue = q;
        r.force_send = 1;
        todo.push_back(r);
        send(1, r.bank);
      end
      wait_idle(2000);
      check_status("after requests out of range");
      reg_write_cfg(ADDR_STATUS, 16'h0001);
      credit_todo.push_back('{5'(NUM_QUEUES), 4'd3});
      credit_todo.push_back('{5'd31, 4'd15});
      cycles(10);
      check_status("after credits out of range");
      reg_write_cfg(ADDR_STATUS, 16'h0002);
      cp_todo.push_back('{10'({5'd31, 5'd0}), 0});
      cycles(10);
      check_status("after a completion out of range");
      reg_write_cfg(ADDR_STATUS, 16'h0008);
    end else note("NUM_QUEUES is 32, so no 5-bit queue is out of range and rq_range and cr_range must stay clear");
    check_status("after queues out of range");

    // credit saturation, then a credit and a match together at 255, which stays
    // at 255 and is no overflow
    credit_mask[20] = 0;
    repeat (18) credit_todo.push_back('{5'd20, 4'd15});
    cycles(40);
    if (model.credit[20] != 255) fail("the credit of queue 20 did not saturate");
    check_status("after a credit overflow");
    reg_write_cfg(ADDR_STATUS, 16'h0004);
    probe_queue = 20;
    bank_hold_knob = 16'hffff;
    for (int i = 0; i < 24; i++) send(20, i % 16);
    cycles(60);

    // the hold leaves the pins in phase 3, so the first grant is grant 1
    while (model.cycle % 4 != 2) cycles(1);
    bank_hold_knob = 0;
    wait_idle(4000);
    if (probe_queue >= 0) fail("no match of queue 20 came with its credit at 255");
    check_status("after a credit and a match together at 255");

    // a completion for a queue with nothing outstanding, and one for a released tag
    cp_todo.push_back('{10'({5'd11, 5'd5}), 0});
    cp_todo.push_back('{10'({5'd20, 5'd0}), 0});
    cycles(20);
    expect_event(model.events.strays, "a stray completion");
    check_status("after stray completions");
    reg_write_cfg(ADDR_STATUS, 16'h031f);
    check_status("after clearing the flags");

    // repeated completions for outstanding tags
    duplicate_percent = 30;
    traffic = 1;
    cycles(1200);
    traffic = 0;
    wait_idle(3000);
    expect_event(model.events.replaced_pointers, "a second completion for an outstanding tag");
    check_status("after repeated completions");
    reg_expect(ADDR_RELEASES, model.releases_register, "release count");

    // scan_mode high in the cycle a completion is written, for each scoreboard macro
    completion_under_scan_mode(5);
    completion_under_scan_mode(10);

    // STATUS.idle across handovers from the last bundle in flight to a new reservation
    idle_across_handovers(13);
  endtask

  // COMPLETION WRITE UNDER SCAN_MODE
  // scan_mode holds every macro's enables low (specification, Memories and Modes; interface document, scan_mode). A
  // completion of cycle c is written into the scoreboard macro at the end of c+2 (specification,
  // Scoreboard); with scan_mode high in c+2 the word keeps its value, the head is not found done
  // and the bundle is not released. A second completion for the tag, still outstanding, is then
  // written and released once, with its own pointer (interface document, Where requests meet). Queue q
  // picks the macro (queue[0]). Nothing else may use an SRAM in that cycle, which the model checks.
  task automatic completion_under_scan_mode(int q);
    bit [9:0] tag;
    int lost = model.events.scan_lost_writes;
    int released = released_total;
    wait_idle(3000);
    cp_withhold[q] = 1;
    send(q, urange(0, 15));
    begin
      int waited = 0;
      while (withheld_count(q) < 1) begin
        cycles(1);
        if (++waited > 2000) fail($sformatf("the bundle of queue %0d was not read", q));
      end
    end
    cycles(40);
    foreach (due_list[i])
      if (due_list[i].tag[9:5] == q && due_list[i].due < 0) begin
        tag = due_list[i].tag;
        due_list.delete(i);
        break;
      end
    scan_tag = tag;
    scan_armed = 1;
    cp_todo.push_back('{tag, 0});
    while (scan_armed) cycles(1);
    cycles(40);
    if (model.events.scan_lost_writes != lost + 1)
      fail($sformatf("the completion of q%0d/s%0d was not written under scan_mode", tag[9:5], tag[4:0]));
    if (released_total != released || outstanding_q[q] != 1)
      fail($sformatf("q%0d/s%0d was released although its completion met scan_mode", tag[9:5], tag[4:0]));
    cp_withhold[q] = 0;
    cp_todo.push_back('{tag, 0});
    wait_idle(2000);
    if (released_total != released + 1) fail($sformatf("q%0d/s%0d was not released once", tag[9:5], tag[4:0]));
    note($sformatf("queue %0d: a completion written under scan_mode was lost and the second one released", q));
  endtask

  // STATUS.IDLE ACROSS HANDOVERS
  // STATUS.idle is 1 only with no reservation and no bundle in flight (interface document, STATUS). A chain
  // of one-read bundles is matched so that each is applied at the end of the phase 3 in which the
  // bundle before it, the only one in flight, issues its read: T_RCD 4, the match applied in
  // cycle m (phase 3), selection in m+1, the activate at m+5, the read issued in m+8 and at the
  // port in m+9 (specification, Slot pipeline and Command builder). The block is never idle while the chain
  // runs. The interface gives no clk cycle for a register access, so each STATUS read is judged
  // over its whole window from reg_req rising to reg_ack rising: if the model was busy in every
  // cycle of it, idle must read 0. The reads start at every offset modulo 8 from the handovers,
  // three rounds, so that whatever the access delay, some read falls on the first cycle of a new
  // reservation.
  longint chain_next = 0;
  bit chain_stop = 0;

  task automatic wait_model_cycle(longint c);
    while (model.cycle < c) cycles(1);
    if (model.cycle != c) fail($sformatf("the handover chain fell behind at cycle %0d", c));
  endtask

  task automatic idle_across_handovers(int q);
    longint first;
    int handover_reads = 0;
    bit covered[3][8];
    set_timing(43, 4, 17, 4, 4, 16, 2);
    enable();
    bank_hold_knob = 16'hffff;
    for (int b = 0; b < 16; b++) send(q, b, 0);
    cycles(100);
    first = model.cycle + 12;
    first = first - first % 4 + 3;
    chain_next = first;
    chain_stop = 0;
    fork
      begin
        // bank k % 16 is free from phase 0 of the slot whose phase 3 is chain_next, and held
        // again from the cycle after; its next request follows at once
        for (int k = 0; !chain_stop; k++) begin
          int b = k % 16;
          wait_model_cycle(chain_next - 5);
          bank_hold_knob[b] = 0;
          wait_model_cycle(chain_next);
          bank_hold_knob[b] = 1;
          send(q, b, 0);
          chain_next += 8;
        end
      end
      begin
        while (model.events.handovers < 2) cycles(1);
        for (int round = 0; round < 3; round++)
          for (int offset = 0; offset < 8; offset++) begin
            bit [15:0] data;
            realtime when;
            longint grid;
            int waited = 0;
            do begin
              @(posedge reg_clk);
              #(reg_drive_ns);
              step_clear();
              grid = model.last_handover + 1;
              if (++waited > 400)
                fail($sformatf("no reg_clk edge in 400 fell at offset %0d modulo 8 from the handovers, so reg_clk keeps one phase to clk",
                               offset));
            end while ((model.cycle - grid) % 8 != offset);
            probe_next = 1;
            reg_access(0, ADDR_STATUS, 0, data, when, 1);
            if (!probe_any_idle && data[STATUS_IDLE] !== 1'b0)
              fail($sformatf("STATUS reads idle while the model held a reservation or a bundle in flight in every cycle from the request (cycle %0d) to the acknowledge",
                             probe_raise_cycle));
            if (!probe_any_busy && data[STATUS_IDLE] !== 1'b1)
              fail($sformatf("STATUS reads busy although the model was idle from the request (cycle %0d) to the acknowledge",
                             probe_raise_cycle));
            if (!probe_any_idle && probe_handovers > 0) begin
              covered[round][offset] = 1;
              handover_reads++;
            end
          end
        chain_stop = 1;
      end
    join
    bank_hold_knob = 0;
    wait_idle(3000);
    for (int round = 0; round < 3; round++)
      for (int offset = 0; offset < 8; offset++)
        if (!covered[round][offset])
          fail($sformatf("no STATUS read of round %0d at offset %0d spanned a handover with the block busy",
                         round, offset));
    note($sformatf("%0d handovers, %0d STATUS reads spanning one with the block busy throughout",
                   model.events.handovers, handover_reads));
  endtask

  // TIMING REGISTERS (R3)
  task automatic run_timing();
    traffic_phase(43, 13, 17, 2, 5, 20, 2, 700);
    traffic_phase(43, 13, 17, 4, 6, 24, 3, 700);
    traffic_phase(0, 0, 0, 0, 0, 0, 1, 500);
    traffic_phase(60, 20, 30, 0, 0, 0, 4, 600);
    traffic_phase(20, 2, 3, 1, 1, 4, 0, 500);
    traffic_phase(127, 63, 127, 15, 15, 63, 7, 500);

    // writes while enabled are refused
    set_timing(43, 13, 17, 2, 4, 16, 2);
    enable();
    traffic = 1;
    reg_write_cfg(ADDR_T_RC, 50);
    reg_write_cfg(ADDR_T_CCD_L, 1);
    check_config();
    traffic = 0;
    wait_idle(3000);
    check_status("after timing writes while enabled");
    reg_write_cfg(ADDR_STATUS, 16'h0010);
    check_status("after clearing timing_refused");

    // and while disabled with reservations still waiting
    act_hold_knob = 1;
    for (int b = 0; b < 4; b++) send(2, b);
    cycles(60);
    reg_write_cfg(ADDR_CONTROL, 0);
    if (model.idle()) fail("no reservation waited behind cp_act_hold");
    reg_write_cfg(ADDR_T_RCD, 20);
    check_config();
    act_hold_knob = 0;
    wait_idle(2000);
    check_status("after a timing write while busy");
    reg_write_cfg(ADDR_STATUS, 16'h0010);
    enable();
  endtask

  task automatic traffic_phase(int t_rc, int t_rcd, int t_rpre, int t_rrd_s, int t_rrd_l, int t_faw, int t_ccd_l,
                               int length);
    traffic = 0;
    wait_idle(4000);
    set_timing(t_rc, t_rcd, t_rpre, t_rrd_s, t_rrd_l, t_faw, t_ccd_l);
    check_config();
    enable();
    fixed_length = -1;
    total_cap = t_rc > 100 ? 32 : 128;
    traffic = 1;
    cycles(length);
    traffic = 0;
    wait_idle(4000);
    total_cap = 128;
  endtask

  // CORE RESET IN MID-TRAFFIC (R13)
  task automatic run_core_reset();
    bit [15:0] data;
    realtime ack_time;
    set_timing(45, 13, 17, 2, 4, 16, 2);
    enable();
    traffic = 1;
    cycles(600);

    // reset five cycles after an activate, while its reads are still to come
    while (!cmd_act_valid) @(posedge clk);
    cycles(5);
    core_reset(18);
    if (open_at_reset == 0) fail("the core reset found no row open");
    traffic = 0;

    // a request, a credit and a register read in the first cycle after the reset
    presented = '{5'd2, 4'd5, 15'h1234, 5'd7, 2'd3, 1'b0};
    presenting = 1;
    sent[2]++;
    outstanding_bq[5][2]++;
    outstanding_q[2]++;
    early_credit = 1;
    credit_auto = 0;
    reg_access(0, ADDR_T_RC, 0, data, ack_time, 1);
    if (data != DEFAULT_T_RC) fail($sformatf("T_RC reads %0d after a core reset", data));
    if (core_state != RUNNING || ack_time < ready_time)
      fail("the register read was acknowledged before the core was ready");
    wait_ready();
    enable();
    cycles(120);
    if (book[2][0].reads != 0) fail("a request was served on a credit sent before rq_ready rose");
    credit_auto = 1;
    wait_idle(2000);
    check_status("after the core reset");
    check_config();

    // again with requests pending in most (bank, queue) slices, which the reset
    // must clear even where their clocks are gated
    set_timing(43, 13, 17, 2, 4, 16, 2);
    enable();
    total_cap = 1024;
    traffic = 1;
    cycles(urange(300, 500));
    bank_hold_knob = 16'hffff;
    cycles(300);
    core_reset(7);
    traffic = 0;
    bank_hold_knob = 0;
    total_cap = 128;
    wait_ready();
    check_status("just after the second core reset");
    set_timing(43, 13, 17, 2, 4, 16, 2);
    enable();
    traffic = 1;
    cycles(600);
    core_reset(9, 1);                            // again at a read, whose payload must clear with its valid
    traffic = 0;
    wait_ready();
  endtask

  // REGISTER PORT RESET IN MID-TRAFFIC
  task automatic run_reg_reset();
    set_timing(41, 13, 17, 2, 4, 16, 2);
    reg_write_cfg(ADDR_PENALTY, 9);
    enable();
    traffic = 1;
    random_turn = 20;
    cycles(300);
    for (int round = 0; round < 4; round++) begin
      bit [15:0] data;
      realtime ack_time;
      fork
        begin
          case (round)
            0: reg_access(0, ADDR_T_RC, 0, data, ack_time);
            1: reg_access(1, ADDR_PENALTY, 9, data, ack_time);
            2: reg_access(0, ADDR_RELEASES, 0, data, ack_time);
            default: ;
          endcase
        end
        begin
          repeat (round + 1) @(posedge reg_clk);
          #2.1;
          reg_abandon = 1;
          reg_rst_n = 1'b0;
          repeat (3) @(posedge reg_clk);
          #1.3;
        end
      join
      reg_abandon = 0;

      // a transfer in the first reg_clk cycle after the reset
      reg_rst_n = 1'b1;
      reg_access(0, ADDR_CONTROL, 0, data, ack_time, 1);
      if (data != 1) fail($sformatf("CONTROL reads %04h after a register port reset", data));
      check_config();
      cycles(200);
    end

    // a request raised while the port is in reset is served once the reset ends
    begin
      bit [15:0] data;
      realtime ack_time, release_time;
      @(posedge reg_clk);
      #2.1;
      reg_rst_n = 1'b0;
      fork
        begin
          repeat (3) @(posedge reg_clk);
          #1.3;
          reg_rst_n = 1'b1;
          release_time = $realtime;
        end
        begin
          @(posedge reg_clk);
          #1.0;
          reg_access(0, ADDR_T_RC, 0, data, ack_time, 1);
        end
      join
      if (ack_time < release_time) fail("a register request was acknowledged during the port's reset");
      if (data != cfg_value[ADDR_T_RC]) fail($sformatf("T_RC reads %0d after a register port reset", data));
    end

    // A request held through the reset is taken in the first reg_clk cycle after the reset ends,
    // the same cycle as a request first raised just after the second reg_clk edge with reg_rst_n
    // high, so both are acknowledged at the same edge. A reference transfer on each side of the
    // held one shows that the crossing's delay did not move in between.
    begin
      int held, first_ref, second_ref;
      int tries = 0;
      do begin
        port_reset_transfer(0, first_ref);
        port_reset_transfer(1, held);
        port_reset_transfer(0, second_ref);
        if (++tries > 4) fail("the reference transfers after a port reset never agreed");
        if (first_ref != second_ref) cycles(300);
      end while (first_ref != second_ref);
      if (held != first_ref)
        fail($sformatf("a request held through a register port reset was acknowledged at the %0d%s reg_clk edge after reg_rst_n rose, a request raised after the second edge at the %0d%s",
                       held, ordinal(held), first_ref, ordinal(first_ref)));
      note($sformatf("a request held through a register port reset and one raised after the second edge are both acknowledged at the %0d%s reg_clk edge after reg_rst_n rose",
                     held, ordinal(held)));
    end
    traffic = 0;
  endtask

  function automatic string ordinal(int n);
    if (n % 100 >= 11 && n % 100 <= 13) return "th";
    case (n % 10)
      1: return "st";
      2: return "nd";
      3: return "rd";
      default: return "th";
    endcase
  endfunction

  // One register port reset, three reg_clk edges long, with a read of T_RC either raised during the
  // reset and held through it, or raised just after the second reg_clk edge with reg_rst_n high
  // (the reset synchronizer has two stages: interface, Resets). Returns the reg_clk edge, counted
  // from the release, at which the acknowledge was seen.
  function automatic int edges_after(realtime release_time, realtime edge_time);
    // release_time lies 1.3 ns after an edge, and int' rounds to the nearest
    return int'((edge_time - release_time + 1.3) / reg_period_ns);
  endfunction

  task automatic port_reset_transfer(input bit held, output int edge_count);
    bit [15:0] data;
    realtime ack_time, release_time;
    cycles(50);
    @(posedge reg_clk);
    #2.1;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (3) @(posedge reg_clk);
        #1.3;
        reg_rst_n = 1'b1;
        release_time = $realtime;
      end
      begin
        if (held) begin
          @(posedge reg_clk);
          #(reg_drive_ns);
        end else begin
          wait (reg_rst_n === 1'b1);
          repeat (2) @(posedge reg_clk);
          #(reg_drive_ns);
        end
        reg_access(0, ADDR_T_RC, 0, data, ack_time, 1);
      end
    join
    if (ack_time < release_time) fail("a register request was acknowledged during the port's reset");
    if (data != cfg_value[ADDR_T_RC]) fail($sformatf("T_RC reads %0d after a register port reset", data));
    edge_count = edges_after(release_time, ack_time);
  endtask

  // CORE RESET DURING REGISTER TRANSFERS (R11)
  task automatic run_reg_phase();
    realtime start, span;
    bit [15:0] data;
    realtime ack_time;

    // length of an undisturbed transfer
    start = $realtime;
    reg_read(ADDR_ID, data);
    span = $realtime - start;
    note($sformatf("a register read takes %0.1f ns", span));

    for (int round = 0; round < 14; round++) begin
      bit write = round % 2;
      int value = 44 + round;
      realtime delay = 1.7 + round * span / 12.0;
      realtime cut_at;
      reg_write_cfg(ADDR_T_RC, value);
      fork
        begin
          if (write) reg_access(1, ADDR_PENALTY, 16'(value), data, ack_time);
          else reg_access(0, ADDR_T_RC, 0, data, ack_time);
        end
        begin
          @(posedge reg_clk);
          #(delay);
          step_clear();
          cut_at = $realtime - request_time;
          rst_n = 1'b0;
          #(12 * period_ns);
          rst_n = 1'b1;
          core_resets++;
        end
      join
      wait_ready();
      if (write) begin
        int want = ack_time < ready_time ? DEFAULT_PENALTY : value;
        reg_expect(ADDR_PENALTY, want, "PENALTY after a write cut by a core reset");
        cfg_value[ADDR_PENALTY] = want;
        cfg_to_model();
      end else begin
        int want = ack_time < ready_time ? value : DEFAULT_T_RC;
        if (data != want)
          fail($sformatf("T_RC read across a core reset returned %0d; the register held %0d", data, want));
      end
      note($sformatf("%s with the core reset %0.1f ns after the request: served %s", write ? "write" : "read",
                     cut_at, ack_time < ready_time ? "before the reset" : "after the sweep"));
    end
    enable();
    traffic = 1;
    cycles(400);
    traffic = 0;
  endtask

  // HOLDS, TURNAROUND AND PENALTY (R5)
  task automatic run_holds();
    set_timing(43, 13, 17, 2, 4, 16, 2);
    reg_write_cfg(ADDR_PENALTY, 6);
    enable();
    total_cap = 1024;
    traffic = 1;
    random_turn = 30;
    random_holds = 4;
    for (int round = 0; round < 6; round++) begin
      cycles(urange(150, 300));
      act_hold_knob = 1;
      cycles(urange(40, 80));
      act_hold_knob = 0;

      // every bank held and let go together, so that queues see grants from turning and straight groups at once
      if (round % 2 == 0) begin
        random_turn = 0;
        turn_knob = round == 0 ? 4'b0011 : 4'b0110;
        bank_hold_knob = 16'hffff;
        cycles(60);
        bank_hold_knob = 0;
        cycles(40);
        random_turn = 30;
      end
    end
    random_holds = 0;
    traffic = 0;
    wait_idle(4000);
    expect_event(model.events.preference, "an accept that preferred a group not turning");
    note($sformatf("reads went on for at most %0d cycles after cp_act_hold rose", act_hold_tail_worst));
  endtask

  // ONE BANK SHARED BY EVERY QUEUE
  // The bank's free slots recur every NUM_QUEUES slots, so its grants all meet one queue pointer.
  // Ages with ties at 255 taken by the earlier slot to reach it let each other queue be granted
  // once at most between two grants of a waiting queue, hence the bound of NUM_QUEUES - 1.
  task automatic run_fairness();
    int bank = 5;

    // the bank goes free in phase 0 and is activated 8 cycles later, every NUM_QUEUES slots
    set_timing(4 * NUM_QUEUES - 8, 13, 10, 2, 4, 15, 2);
    reg_write_cfg(ADDR_PENALTY, 16);
    enable();
    shared_load(bank, 3200, 0, "free every NUM_QUEUES slots by T_RC");

    // default timing, the bank let go from phase 3 of slot s - 1 to phase 3 of slot s for s mod NUM_QUEUES = 1
    set_timing(43, 13, 17, 2, 4, 15, 2);
    enable();
    shared_load(bank, 5600, 1, "let go by its hold one slot in NUM_QUEUES");
  endtask

  task automatic shared_load(int bank, int length, bit gaps, string how);
    int next = 0;
    cp_delay_low = 1;
    cp_delay_high = 20;
    share_bank(bank);
    for (int n = 0; n < length; n++) begin
      if (todo.size() == 0)
        for (int i = 0; i < NUM_QUEUES; i++) begin
          int q = (next + i) % NUM_QUEUES;
          if (outstanding_bq[bank][q] == 0) begin
            send(q, bank);
            next = (q + 1) % NUM_QUEUES;
            break;
          end
        end
      // a knob set now reaches the pins in the cycle after model.cycle
      if (gaps) bank_hold_knob[bank] = (model.cycle + 2) / 4 % NUM_QUEUES != 1;
      cycles(1);
    end
    bank_hold_knob[bank] = 0;
    for (int q = 0; q < NUM_QUEUES; q++)
      if (shared_waiting[q].size() != 0 && cycle_count - shared_waiting[q][0] > wait_worst) begin
        wait_worst = cycle_count - shared_waiting[q][0];
        wait_worst_queue = q;
      end
    note($sformatf("bank %0d %s: %0d grants, at most %0d to other queues while queue %0d waited, longest wait %0d cycles (queue %0d)",
                   bank, how, shared_grants, passed_worst, passed_worst_queue, wait_worst, wait_worst_queue));
    begin
      string never = "";
      for (int q = 0; q < NUM_QUEUES; q++) if (shared_served[q] == 0) never = {never, $sformatf(" %0d", q)};
      if (never != "")
        fail($sformatf("bank %0d %s: queues%s were never granted in %0d grants while the load lasted", bank, how,
                       never, shared_grants));
    end
    if (passed_worst > NUM_QUEUES - 1)
      fail($sformatf("bank %0d %s: queue %0d waited through %0d grants to other queues, more than NUM_QUEUES - 1 = %0d",
                     bank, how, passed_worst_queue, passed_worst, NUM_QUEUES - 1));
    if (shared_grants <= NUM_QUEUES)
      fail($sformatf("bank %0d %s: only %0d grants while the load lasted", bank, how, shared_grants));
    wait_idle(8000);
    shared_bank = -1;
  endtask

  // HOLD AGAINST THE READ WINDOW
  // Group 0 is held again at every offset from its first activate up to the read window, and the
  // command checker judges each command of a held bank.
  task automatic run_hold_window();
    hold_sweep(43, 13, 17, 2, 4, 15, 2);
    hold_sweep(48, 15, 19, 3, 5, 17, 3);
    expect_event(held_commands, "a command of a held bank");
  endtask

  task automatic hold_sweep(int t_rc, int t_rcd, int t_rpre, int t_rrd_s, int t_rrd_l, int t_faw, int t_ccd_l);
    int window = 4 + (t_rcd == 0 ? 1 : t_rcd) + 8 * (t_ccd_l == 0 ? 1 : t_ccd_l);
    int worst = 0;
    int worst_offset = 0;
    set_timing(t_rc, t_rcd, t_rpre, t_rrd_s, t_rrd_l, t_faw, t_ccd_l);
    cp_delay_low = 1;
    cp_delay_high = 10;
    bank_hold_knob[3:0] = 4'hf;
    enable();

    // The bench follows CONTROL only once its write is acknowledged, so the four are held back by
    // the group's hold rather than by the enable.
    for (int offset = 2; offset <= window; offset++) begin
      int activates = activates_seen;
      longint first;
      bank_hold_knob[3:0] = 4'hf;
      for (int b = 0; b < 4; b++) send(1 + b, b);
      cycles(30);
      bank_hold_knob[3:0] = 0;
      for (int waited = 0; activates_seen == activates; waited++) begin
        if (waited > 200) fail($sformatf("the bundles of group 0 were not activated in the episode at offset %0d", offset));
        cycles(1);
      end
      first = chk_recent[0];

      // a knob set after edge e reaches the pins at edge e + 2
      while (cycle_count < first + offset - 2) cycles(1);
      held_tail_worst = 0;
      bank_hold_knob[3:0] = 4'hf;
      cycles(window + 8);
      if (held_tail_worst > worst) begin
        worst = held_tail_worst;
        worst_offset = offset;
      end
      bank_hold_knob[3:0] = 0;
      wait_idle(2000);
    end
    note($sformatf("T_RCD %0d, T_CCD_L %0d: group 0 held at offsets 2 to %0d from its first activate, the latest command of a held bank %0d cycles after the hold (offset %0d), window %0d",
                   t_rcd, t_ccd_l, window, worst, worst_offset, window));
  endtask

  // EVERYTHING AT ONCE
  task automatic run_mix();
    for (int round = 0; round < 3; round++) begin
      // drawn one at a time, as simulators order the arguments of a call differently
      int t_rc = urange(30, 50);
      int t_rcd = urange(8, 16);
      int t_rpre = urange(10, 20);
      int t_rrd_s = urange(1, 4);
      int t_rrd_l = urange(3, 6);
      int t_faw = urange(12, 24);
      int t_ccd_l = urange(1, 3);
      set_timing(t_rc, t_rcd, t_rpre, t_rrd_s, t_rrd_l, t_faw, t_ccd_l);
      reg_write_cfg(ADDR_PENALTY, urange(0, 40));
      enable();
      fixed_length = -1;
      duplicate_percent = 10;
      random_turn = 25;
      random_holds = 2;
      cp_delay_low = 0;
      cp_delay_high = 80;
      traffic = 1;
      cycles(1200);
      act_hold_knob = 1;
      cycles(30);
      act_hold_knob = 0;
      traffic = 0;
      random_holds = 0;
      wait_idle(4000);
    end
  endtask

endmodule
