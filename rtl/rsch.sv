// Read scheduler for one HBM3 pseudo-channel.
module rsch
  import rsch_pkg::*;
(
  // QUEUE MANAGER
  input  logic rq_valid,
  output logic rq_ready,
  input  logic [QUEUE_BITS-1:0] rq_queue,
  input  logic [BANK_BITS-1:0] rq_bank,
  input  logic [ROW_BITS-1:0] rq_row,
  input  logic [COLUMN_BITS-1:0] rq_column,
  input  logic [LENGTH_BITS-1:0] rq_length,
  input  logic cr_valid,
  input  logic [QUEUE_BITS-1:0] cr_queue,
  input  logic [3:0] cr_count,
  output logic rl_valid,
  output logic [QUEUE_BITS-1:0] rl_queue,
  output logic [POINTER_BITS-1:0] rl_pointer,

  // MEMORY CONTROLLER
  input  logic clk,
  input  logic rst_n,
  output logic cmd_act_valid,
  output logic [BANK_BITS-1:0] cmd_act_bank,
  output logic [ROW_BITS-1:0] cmd_act_row,
  output logic cmd_rd_valid,
  output logic [BANK_BITS-1:0] cmd_rd_bank,
  output logic [COLUMN_BITS-1:0] cmd_rd_column,
  output logic cmd_rd_autopre,
  output logic [TAG_BITS-1:0] cmd_rd_tag,
  input  logic cp_valid,
  input  logic [TAG_BITS-1:0] cp_tag,
  input  logic [POINTER_BITS-1:0] cp_pointer,
  input  logic [NUM_BANKS-1:0] cp_bank_hold,
  input  logic cp_act_hold,

  // WRITE SCHEDULER
  input  logic [NUM_GROUPS-1:0] ws_turn,

  // REGISTER PORT
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic reg_ack,
  output logic [15:0] reg_rdata,

  // SCAN
  input  logic scan_en,
  input  logic scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,     // stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic rst;
  logic reg_rst;

  rsch_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst)
  );

  rsch_reset_sync u_port_reset (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .rst(reg_rst)
  );

  assign scan_out = '0;

  // CONFIGURATION
  logic core_ready;
  logic core_ready_next;
  logic enable;
  logic [7:0] penalty;
  logic [6:0] t_rc;
  logic [5:0] t_rcd;
  logic [6:0] t_rpre;
  logic [3:0] t_rrd_s;
  logic [3:0] t_rrd_l;
  logic [5:0] t_faw;
  logic [2:0] t_ccd_l;
  logic acc_valid;
  logic acc_write;
  logic [7:0] acc_addr;
  logic [15:0] acc_wdata;
  logic [15:0] acc_rdata;
  logic rq_range_set;
  logic cr_range_set;
  logic cr_overflow_set;
  logic cp_stray_set;
  logic sched_idle;

  rsch_regport u_regport (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata)
  );

  rsch_config u_config (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .rq_range_set(rq_range_set),
    .cr_range_set(cr_range_set),
    .cr_overflow_set(cr_overflow_set),
    .cp_stray_set(cp_stray_set),
    .sched_idle(sched_idle),
    .core_ready(core_ready),
    .release_pulse(rl_valid),
    .enable(enable),
    .penalty(penalty),
    .t_rc(t_rc),
    .t_rcd(t_rcd),
    .t_rpre(t_rpre),
    .t_rrd_s(t_rrd_s),
    .t_rrd_l(t_rrd_l),
    .t_faw(t_faw),
    .t_ccd_l(t_ccd_l)
  );

  // INTAKE
  logic [NUM_BANKS-1:0] alloc;
  logic [NUM_BANKS-1:0] head_bank_hot;
  logic [QUEUE_BITS-1:0] head_queue;
  logic [NUM_QUEUES-1:0] head_queue_hot;
  entry_t head_entry;
  logic [NUM_BANKS-1:0] head_blocked;
  logic [NUM_QUEUES-1:0][5:0] alloc_count;
  logic [NUM_QUEUES-1:0][5:0] release_count;

  rsch_intake u_intake (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_ready_next(core_ready_next),
    .rq_valid(rq_valid),
    .rq_queue(rq_queue),
    .rq_bank(rq_bank),
    .rq_row(rq_row),
    .rq_column(rq_column),
    .rq_length(rq_length),
    .rq_ready(rq_ready),
    .alloc(alloc),
    .head_bank_hot(head_bank_hot),
    .head_queue(head_queue),
    .head_queue_hot(head_queue_hot),
    .head_entry(head_entry),
    .head_blocked(head_blocked),
    .alloc_count(alloc_count),
    .release_count(release_count),
    .rq_range_set(rq_range_set)
  );

  // BANK SLICES
  logic phase_last;
  logic [NUM_BANKS-1:0] match_bank;
  logic [NUM_BANKS-1:0][NUM_QUEUES-1:0] match_bank_queue;
  logic [NUM_BANKS-1:0][NUM_QUEUES-1:0] req;
  logic [NUM_BANKS-1:0][SLOT_BITS-1:0] match_slot;
  logic [NUM_BANKS-1:0] rd_select;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [QUEUE_BITS-1:0] rd_queue;            // the slices keep their own copy
  logic [SLOT_BITS-1:0] rd_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  entry_t [NUM_BANKS-1:0] rd_entry;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    rsch_bank_slice #(
      .BANK(b)
    ) u_slice (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .alloc(alloc),
      .head_bank_hot(head_bank_hot),
      .head_queue(head_queue),
      .head_queue_hot(head_queue_hot),
      .head_entry(head_entry),
      .head_blocked(head_blocked[b]),
      .phase_last(phase_last),
      .match_bank(match_bank),
      .match_bank_queue(match_bank_queue),
      .req(req[b]),
      .match_slot(match_slot[b]),
      .rd_select(rd_select),
      .rd_entry(rd_entry[b])
    );
  end

  // WEIGHTS
  logic [NUM_QUEUES-1:0] has_request;
  logic [QUEUE_BITS-1:0] next_queue_ptr;
  logic [NUM_QUEUES-1:0] match_queue;
  logic [NUM_QUEUES-1:0] credit_ok;
  logic [NUM_QUEUES-1:0][NUM_QUEUES-1:0] prec;
  logic [NUM_QUEUES-1:0] age_zero;
  logic [NUM_QUEUES-1:0] queue_first;
  logic [NUM_QUEUES-1:0] pref;
  logic [NUM_GROUPS-1:0] turn_mask;

  always_comb begin
    has_request = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      has_request = has_request | req[b];
    end
  end

  rsch_weight u_weight (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .cr_valid(cr_valid),
    .cr_queue(cr_queue),
    .cr_count(cr_count),
    .ws_turn(ws_turn),
    .phase_last(phase_last),
    .next_queue_ptr(next_queue_ptr),
    .match_queue(match_queue),
    .has_request(has_request),
    .penalty(penalty),
    .credit_ok(credit_ok),
    .prec(prec),
    .age_zero(age_zero),
    .queue_first(queue_first),
    .pref(pref),
    .turn_mask(turn_mask),
    .cr_range_set(cr_range_set),
    .cr_overflow_set(cr_overflow_set)
  );

  // MATCHER
  logic [NUM_BANKS-1:0] bank_free;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] phase;                          // for the testbench and debug
  /* verilator lint_on UNUSEDSIGNAL */

  rsch_matcher u_matcher (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .bank_free(bank_free),
    .req(req),
    .credit_ok(credit_ok),
    .prec(prec),
    .age_zero(age_zero),
    .queue_first(queue_first),
    .pref(pref),
    .turn_mask(turn_mask),
    .phase(phase),
    .phase_last(phase_last),
    .next_queue_ptr(next_queue_ptr),
    .match_bank(match_bank),
    .match_bank_queue(match_bank_queue),
    .match_queue(match_queue)
  );

  // BANK TIMERS AND COMMAND BUILDER
  logic [NUM_BANKS-1:0] bank_hold;
  logic [NUM_BANKS-1:0] activate_bank;
  logic [NUM_BANKS-1:0] precharge_bank;

  rsch_bank_timers u_bank_timers (
    .clk(clk),
    .rst(rst),
    .core_ready(core_ready),
    .enable(enable),
    .cp_bank_hold(cp_bank_hold),
    .t_rc(t_rc),
    .t_rpre(t_rpre),
    .phase_last(phase_last),
    .match_bank(match_bank),
    .activate_bank(activate_bank),
    .precharge_bank(precharge_bank),
    .bank_hold(bank_hold),
    .bank_free(bank_free)
  );

  rsch_cmd_builder u_cmd_builder (
    .clk(clk),
    .rst(rst),
    .core_ready(core_ready),
    .cp_act_hold(cp_act_hold),
    .t_rcd(t_rcd),
    .t_rrd_s(t_rrd_s),
    .t_rrd_l(t_rrd_l),
    .t_faw(t_faw),
    .t_ccd_l(t_ccd_l),
    .phase_last(phase_last),
    .match_bank(match_bank),
    .match_bank_queue(match_bank_queue),
    .match_slot(match_slot),
    .bank_hold(bank_hold),
    .rd_entry(rd_entry),
    .rd_select(rd_select),
    .rd_queue(rd_queue),
    .rd_slot(rd_slot),
    .activate_bank(activate_bank),
    .precharge_bank(precharge_bank),
    .cmd_act_valid(cmd_act_valid),
    .cmd_act_bank(cmd_act_bank),
    .cmd_act_row(cmd_act_row),
    .cmd_rd_valid(cmd_rd_valid),
    .cmd_rd_bank(cmd_rd_bank),
    .cmd_rd_column(cmd_rd_column),
    .cmd_rd_autopre(cmd_rd_autopre),
    .cmd_rd_tag(cmd_rd_tag),
    .sched_idle(sched_idle)
  );

  // SCOREBOARD
  rsch_scoreboard u_scoreboard (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .cp_valid(cp_valid),
    .cp_tag(cp_tag),
    .cp_pointer(cp_pointer),
    .alloc_count(alloc_count),
    .release_count(release_count),
    .rl_valid(rl_valid),
    .rl_queue(rl_queue),
    .rl_pointer(rl_pointer),
    .core_ready(core_ready),
    .core_ready_next(core_ready_next),
    .cp_stray_set(cp_stray_set)
  );

endmodule
