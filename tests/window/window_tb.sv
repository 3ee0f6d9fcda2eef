// Random reservations and holds at the command builder, against the read window of a held bank.
module window_tb;
  import rsch_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [5:0] t_rcd;
  logic [3:0] t_rrd_s;
  logic [3:0] t_rrd_l;
  logic [5:0] t_faw;
  logic [2:0] t_ccd_l;
  logic phase_last;
  logic [NUM_BANKS-1:0] match_bank;
  logic [NUM_BANKS-1:0][NUM_QUEUES-1:0] match_bank_queue;
  logic [NUM_BANKS-1:0][SLOT_BITS-1:0] match_slot;
  logic [NUM_BANKS-1:0] bank_hold;
  logic [NUM_BANKS-1:0] hold_pin;
  entry_t [NUM_BANKS-1:0] rd_entry;
  logic [NUM_BANKS-1:0] rd_select;
  logic [QUEUE_BITS-1:0] rd_queue;
  logic [SLOT_BITS-1:0] rd_slot;
  logic [NUM_BANKS-1:0] activate_bank;
  logic [NUM_BANKS-1:0] precharge_bank;
  logic cmd_act_valid;
  logic [BANK_BITS-1:0] cmd_act_bank;
  logic [ROW_BITS-1:0] cmd_act_row;
  logic cmd_rd_valid;
  logic [BANK_BITS-1:0] cmd_rd_bank;
  logic [COLUMN_BITS-1:0] cmd_rd_column;
  logic cmd_rd_autopre;
  logic [TAG_BITS-1:0] cmd_rd_tag;
  logic sched_idle;

  rsch_cmd_builder dut (
    .clk(clk),
    .rst(rst),
    .core_ready(1'b1),
    .cp_act_hold(1'b0),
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

  always #0.5 clk = ~clk;

  // Outputs are sampled 50 ps after the edge and inputs change 100 ps after it.
  // The bank timers register the hold pin once before the builder sees it.
  always_ff @(posedge clk) bank_hold <= hold_pin;

  int unsigned episodes = 400;
  bit focus = 0;
  int unsigned episode_cycles = 3000;
  longint cycle = 0;
  longint act_cycle [NUM_BANKS];
  longint hold_since [NUM_BANKS];
  bit busy [NUM_BANKS];
  int window;
  int failures = 0;
  longint reads = 0;
  int group_bias;
  string history [$];
  int load;

  function automatic int at_least_one(int value);
    return value == 0 ? 1 : value;
  endfunction

  task automatic report(string what);
    failures++;
    if (failures <= 10) begin
      $display("FAIL cycle %0d: %s (T_RCD %0d T_CCD_L %0d T_RRD_S %0d T_RRD_L %0d T_FAW %0d)",
               cycle, what, t_rcd, t_ccd_l, t_rrd_s, t_rrd_l, t_faw);
      foreach (history[i]) $display("  %s", history[i]);
    end
  endtask

  // A hold seen in cycle h stops activates from h+5 and every command after h + 4 + window.
  task automatic check_command(int bank, bit activate);
    if (hold_since[bank] < 0) return;
    if (activate && cycle >= hold_since[bank] + 5)
      report($sformatf("activate of bank %0d, held since %0d", bank, hold_since[bank]));
    if (cycle > hold_since[bank] + 4 + window)
      report($sformatf("%s of bank %0d, held since %0d, window %0d", activate ? "activate" : "read",
                       bank, hold_since[bank], window));
  endtask

  initial begin
    void'($value$plusargs("episodes=%d", episodes));
    focus = $test$plusargs("focus");
    for (int episode = 0; episode < episodes; episode++) begin
      rst = 1'b1;
      phase_last = 1'b0;
      match_bank = '0;
      match_bank_queue = '0;
      match_slot = '0;
      hold_pin = '0;
      rd_entry = '0;
      t_rcd = 6'($urandom_range(0, 63));
      t_ccd_l = 3'($urandom_range(0, 7));
      t_rrd_s = 4'($urandom_range(0, 15));
      t_rrd_l = 4'($urandom_range(0, 15));
      t_faw = 6'($urandom_range(0, 63));
      if ($urandom_range(0, 1)) begin
        t_rrd_s = 4'($urandom_range(0, 3));
        t_rrd_l = 4'($urandom_range(0, 6));
        t_faw = 6'($urandom_range(0, 20));
      end
      if ($urandom_range(0, 2) == 0) t_rcd = 6'($urandom_range(0, 16));
      if (focus) begin
        t_rcd = 6'($urandom_range(0, 12));
        t_ccd_l = 3'($urandom_range(2, 3));
        t_rrd_s = 4'($urandom_range(0, 2));
        t_rrd_l = 4'($urandom_range(0, 4));
        t_faw = 6'($urandom_range(0, 16));
      end
      group_bias = $urandom_range(0, 3);
      load = $urandom_range(0, 1) ? 100 : $urandom_range(20, 100);
      window = at_least_one(int'(t_rcd)) + 8 * at_least_one(int'(t_ccd_l));
      for (int b = 0; b < NUM_BANKS; b++) begin
        act_cycle[b] = -1;
        hold_since[b] = -1;
        busy[b] = 0;
      end
      repeat (3) @(posedge clk);
      #0.1 rst = 1'b0;
      for (int step = 0; step < episode_cycles; step++) begin
        @(posedge clk);
        cycle++;
        #0.05;

        // COMMANDS AT THE PORT
        if (cmd_act_valid)
          history.push_back($sformatf("%0d activate bank %0d group %0d", cycle, cmd_act_bank, cmd_act_bank / 4));
        if (cmd_rd_valid)
          history.push_back($sformatf("%0d read bank %0d group %0d%s", cycle, cmd_rd_bank, cmd_rd_bank / 4,
                                      cmd_rd_autopre ? ", last" : ""));
        while (history.size() > 60) void'(history.pop_front());
        if (cmd_act_valid) begin
          check_command(cmd_act_bank, 1);
          act_cycle[cmd_act_bank] = cycle;
        end
        if (cmd_rd_valid) begin
          reads++;
          check_command(cmd_rd_bank, 0);
          if (cycle > act_cycle[cmd_rd_bank] + window)
            report($sformatf("read of bank %0d, activate %0d, window %0d", cmd_rd_bank, act_cycle[cmd_rd_bank], window));
          if (cmd_rd_autopre) busy[cmd_rd_bank] = 0;
        end

        // NEXT INPUTS
        #0.05;
        phase_last = (step % 4) == 2;
        match_bank = '0;
        match_bank_queue = '0;
        if (phase_last && step < episode_cycles - 400) begin
          for (int b = 0; b < NUM_BANKS; b++) begin
            int chance;
            chance = (b / 4 == group_bias || load == 100) ? load : load / 3;
            if (!busy[b] && $urandom_range(1, 100) <= chance) begin
              entry_t entry;
              busy[b] = 1;
              match_bank[b] = 1'b1;
              match_bank_queue[b][$urandom_range(0, NUM_QUEUES - 1)] = 1'b1;
              match_slot[b] = SLOT_BITS'($urandom);
              entry.row = ROW_BITS'($urandom);
              entry.column = COLUMN_BITS'($urandom);
              entry.length = ($urandom_range(0, 3) == 0) ? LENGTH_BITS'($urandom) : 2'd3;
              entry.seq = SEQ_BITS'($urandom);
              rd_entry[b] = entry;
            end
          end
        end
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (hold_pin[b]) begin
            if ($urandom_range(1, 100) <= 4) begin
              hold_pin[b] = 1'b0;
              hold_since[b] = -1;
            end
          end else if ($urandom_range(1, 1000) <= 5) begin
            hold_pin[b] = 1'b1;
            hold_since[b] = cycle;
          end
        end
      end
    end
    $display("window: %0d episodes, %0d reads, %0d failures", episodes, reads, failures);
    if (failures != 0 || reads == 0) $display("WINDOW FAIL");
    else $display("WINDOW PASS");
    $finish;
  end

endmodule
