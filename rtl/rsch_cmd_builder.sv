// Reservations, activate selection, bundles in flight and the command registers.
module rsch_cmd_builder
  import rsch_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   core_ready,
  input  logic                                   cp_act_hold,
  input  logic [5:0]                             t_rcd,
  input  logic [3:0]                             t_rrd_s,
  input  logic [3:0]                             t_rrd_l,
  input  logic [5:0]                             t_faw,
  input  logic [2:0]                             t_ccd_l,
  input  logic                                   phase_last,
  input  logic [NUM_BANKS-1:0]                   match_bank,
  input  logic [NUM_BANKS-1:0][NUM_QUEUES-1:0]   match_bank_queue,
  input  logic [NUM_BANKS-1:0][SLOT_BITS-1:0]    match_slot,
  input  logic [NUM_BANKS-1:0]                   bank_hold,
  input  entry_t [NUM_BANKS-1:0]                 rd_entry,
  output logic [NUM_BANKS-1:0]                   rd_select,
  output logic [QUEUE_BITS-1:0]                  rd_queue,
  output logic [SLOT_BITS-1:0]                   rd_slot,
  output logic [NUM_BANKS-1:0]                   activate_bank,
  output logic [NUM_BANKS-1:0]                   precharge_bank,
  output logic                                   cmd_act_valid,
  output logic [BANK_BITS-1:0]                   cmd_act_bank,
  output logic [ROW_BITS-1:0]                    cmd_act_row,
  output logic                                   cmd_rd_valid,
  output logic [BANK_BITS-1:0]                   cmd_rd_bank,
  output logic [COLUMN_BITS-1:0]                 cmd_rd_column,
  output logic                                   cmd_rd_autopre,
  output logic [TAG_BITS-1:0]                    cmd_rd_tag,
  output logic                                   sched_idle
);

  localparam int GROUP_BANKS = NUM_BANKS / NUM_GROUPS;
  localparam int GROUP_BITS = $clog2(NUM_GROUPS);
  localparam int FLIGHT_BITS = $clog2(FLIGHT + 1);

  // Position of the pair (first < second) in a packed upper triangle of size count.
  function automatic int pair_index(int first, int second, int count);
    return first * count - (first * (first + 1)) / 2 + (second - first - 1);
  endfunction

  // ACTIVATE HOLD REGISTER
  logic act_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      act_hold <= 1'b0;
    end else begin
      act_hold <= cp_act_hold & core_ready;
    end
  end

  // RESERVATIONS
  logic [NUM_BANKS-1:0]  new_reservation;
  logic [NUM_BANKS-1:0]  reserved;
  logic [QUEUE_BITS-1:0] match_queue_index [NUM_BANKS];
  logic [QUEUE_BITS-1:0] reserved_queue [NUM_BANKS];
  logic [SLOT_BITS-1:0]  reserved_slot [NUM_BANKS];

  assign new_reservation = match_bank & {NUM_BANKS{phase_last}};

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      match_queue_index[b] = '0;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (match_bank_queue[b][q]) begin
          match_queue_index[b] = match_queue_index[b] | QUEUE_BITS'(q);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= (reserved & ~rd_select) | new_reservation;
    end
  end

  // Queue and slot load in every phase 3 while the bank is unreserved, so match_bank only sets the valid bit.
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rst) begin
        reserved_queue[b] <= '0;
        reserved_slot[b] <= '0;
      end else if (phase_last && !reserved[b]) begin
        reserved_queue[b] <= match_queue_index[b];
        reserved_slot[b] <= match_slot[b];
      end
    end
  end

  // RESERVATION AGE
  // older[i][j] is set when the reservation of bank i came before that of bank j.
  // In one slot the lower bank counts as older. One flop per pair of banks.
  logic [NUM_BANKS*(NUM_BANKS-1)/2-1:0] bank_first;
  logic [NUM_BANKS-1:0]                 older [NUM_BANKS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_BANKS; i++) begin
      for (int j = i + 1; j < NUM_BANKS; j++) begin
        if (rst) begin
          bank_first[pair_index(i, j, NUM_BANKS)] <= 1'b0;
        end else if (new_reservation[j]) begin
          bank_first[pair_index(i, j, NUM_BANKS)] <= 1'b1;
        end else if (new_reservation[i]) begin
          bank_first[pair_index(i, j, NUM_BANKS)] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_BANKS; i++) begin
      for (int j = 0; j < NUM_BANKS; j++) begin
        if (i < j) begin
          older[i][j] = bank_first[pair_index(i, j, NUM_BANKS)];
        end else if (i > j) begin
          older[i][j] = ~bank_first[pair_index(j, i, NUM_BANKS)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // ACTIVATE SELECTION
  logic [NUM_GROUPS-1:0] group_legal;       // an activate of the group may be selected this cycle
  logic [NUM_GROUPS-1:0] group_preferred;   // legal and not the last selected group
  logic [NUM_BANKS-1:0]  candidate;
  logic [NUM_BANKS-1:0]  preferred;
  logic [NUM_BANKS-1:0]  pick_any;
  logic [NUM_BANKS-1:0]  pick_preferred;
  logic                  selecting;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      candidate[b] = reserved[b] & ~bank_hold[b] & ~act_hold & group_legal[b / GROUP_BANKS];
      preferred[b] = reserved[b] & ~bank_hold[b] & ~act_hold & group_preferred[b / GROUP_BANKS];
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_BANKS; i++) begin
      logic beaten_any;
      logic beaten_preferred;
      beaten_any = 1'b0;
      beaten_preferred = 1'b0;
      for (int j = 0; j < NUM_BANKS; j++) begin
        beaten_any = beaten_any | (candidate[j] & older[j][i]);
        beaten_preferred = beaten_preferred | (preferred[j] & older[j][i]);
      end
      pick_any[i] = candidate[i] & ~beaten_any;
      pick_preferred[i] = preferred[i] & ~beaten_preferred;
    end
  end

  assign rd_select = (|preferred) ? pick_preferred : pick_any;
  assign selecting = |candidate;

  always_comb begin
    rd_queue = '0;
    rd_slot = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      rd_queue = rd_queue | (reserved_queue[b] & {QUEUE_BITS{rd_select[b]}});
      rd_slot = rd_slot | (reserved_slot[b] & {SLOT_BITS{rd_select[b]}});
    end
  end

  // SELECTED BANK
  logic [BANK_BITS-1:0]  selected_bank;
  logic [GROUP_BITS-1:0] selected_group;

  always_comb begin
    selected_bank = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (rd_select[b]) begin
        selected_bank = selected_bank | BANK_BITS'(b);
      end
    end
  end

  assign selected_group = selected_bank[BANK_BITS-1:BANK_BITS-GROUP_BITS];

  // ACTIVATE SPACING
  // Activates leave a fixed four cycles after selection, so every rule is kept in selection cycles.
  // A wait counter loaded with max(T, 1) - 1 allows the next selection T cycles later.
  // Two activates of one group are also 4 x max(T_CCD_L, 1) apart, the time that a bundle's reads
  // take in its group, so a group never takes bundles faster than it can read them.
  logic [1:0]            spacing_wait;
  logic [4:0]            same_group_wait [NUM_GROUPS];
  logic [3:0]            other_group_wait [NUM_GROUPS];
  logic [5:0]            faw_wait [4];
  logic [3:0]            rrd_l_load;
  logic [4:0]            read_span_load;
  logic [4:0]            same_group_load;
  logic [3:0]            rrd_s_load;
  logic [5:0]            faw_load;
  logic [GROUP_BITS-1:0] last_group;
  logic                  last_group_valid;

  assign rrd_l_load = (t_rrd_l == 4'd0) ? 4'd0 : t_rrd_l - 4'd1;
  assign read_span_load = (t_ccd_l == 3'd0) ? 5'd3 : {t_ccd_l, 2'b00} - 5'd1;
  assign same_group_load = ({1'b0, rrd_l_load} > read_span_load) ? {1'b0, rrd_l_load} : read_span_load;
  assign rrd_s_load = (t_rrd_s == 4'd0) ? 4'd0 : t_rrd_s - 4'd1;
  assign faw_load = (t_faw == 6'd0) ? 6'd0 : t_faw - 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      spacing_wait <= '0;
    end else if (selecting) begin
      spacing_wait <= 2'd3;
    end else if (spacing_wait != 2'd0) begin
      spacing_wait <= spacing_wait - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (rst) begin
        same_group_wait[g] <= '0;
        other_group_wait[g] <= '0;
      end else if (selecting && selected_group == GROUP_BITS'(g)) begin
        same_group_wait[g] <= same_group_load;
        other_group_wait[g] <= rrd_s_load;
      end else begin
        if (same_group_wait[g] != 5'd0) begin
          same_group_wait[g] <= same_group_wait[g] - 5'd1;
        end
        if (other_group_wait[g] != 4'd0) begin
          other_group_wait[g] <= other_group_wait[g] - 4'd1;
        end
      end
    end
  end

  // faw_wait[3] belongs to the fourth activate before the next one.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        faw_wait[k] <= '0;
      end else if (selecting) begin
        if (k == 0) begin
          faw_wait[k] <= faw_load;
        end else if (faw_wait[k-1] != 6'd0) begin
          faw_wait[k] <= faw_wait[k-1] - 6'd1;
        end else begin
          faw_wait[k] <= '0;
        end
      end else if (faw_wait[k] != 6'd0) begin
        faw_wait[k] <= faw_wait[k] - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_group <= '0;
      last_group_valid <= 1'b0;
    end else if (selecting) begin
      last_group <= selected_group;
      last_group_valid <= 1'b1;
    end
  end

  // BUNDLE COUNT
  // Bundles are counted from the selection cycle to the cycle their last read is issued.
  logic [FLIGHT_BITS-1:0] bundle_count;
  logic [FLIGHT_BITS-1:0] bundle_count_next;
  logic                   finishing;

  always_comb begin
    bundle_count_next = bundle_count;
    if (selecting && !finishing) begin
      bundle_count_next = bundle_count + 1'b1;
    end else if (finishing && !selecting) begin
      bundle_count_next = bundle_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bundle_count <= '0;
    end else begin
      bundle_count <= bundle_count_next;
    end
  end

  // IDLE FLAG
  // With no reservation there is no selection, so only a finishing bundle can empty the count.
  logic idle_next;

  assign idle_next = !(|reserved)
                     && !(|new_reservation)
                     && (bundle_count == '0 || (bundle_count == FLIGHT_BITS'(1) && finishing));

  always_ff @(posedge clk) begin
    if (rst) begin
      sched_idle <= 1'b1;
    end else begin
      sched_idle <= idle_next;
    end
  end

  // GROUP LEGALITY
  // Flags are built one cycle ahead from the counters' next values. A selection this cycle
  // clears them, which the spacing rule requires anyway. The preference may use the old
  // last group, and the room check may skip the count adder, for the same reason.
  logic [NUM_GROUPS-1:0] legal_next;
  logic [NUM_GROUPS-1:0] preferred_next;
  logic                  common_next;

  assign common_next = !selecting
                       && spacing_wait <= 2'd1
                       && faw_wait[3] <= 6'd1
                       && (bundle_count < FLIGHT_BITS'(FLIGHT) || finishing);

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      legal_next[g] = common_next && same_group_wait[g] <= 5'd1;
      for (int h = 0; h < NUM_GROUPS; h++) begin
        if (h != g && other_group_wait[h] > 4'd1) begin
          legal_next[g] = 1'b0;
        end
      end
      preferred_next[g] = legal_next[g] && (!last_group_valid || last_group != GROUP_BITS'(g));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_legal <= '1;
      group_preferred <= '1;
    end else begin
      group_legal <= legal_next;
      group_preferred <= preferred_next;
    end
  end

  // SRAM READ PIPELINE
  logic                  stage_valid [3];
  logic [BANK_BITS-1:0]  stage_bank [3];
  logic [QUEUE_BITS-1:0] stage_queue [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 3; s++) begin
        stage_valid[s] <= 1'b0;
        stage_bank[s] <= '0;
        stage_queue[s] <= '0;
      end
    end else begin
      stage_valid[0] <= selecting;
      stage_bank[0] <= selected_bank;
      stage_queue[0] <= rd_queue;
      for (int s = 1; s < 3; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_bank[s] <= stage_bank[s-1];
        stage_queue[s] <= stage_queue[s-1];
      end
    end
  end

  // ENTRY FROM THE BANK SLICE
  entry_t loaded_entry;

  always_comb begin
    activate_bank = '0;
    loaded_entry = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      activate_bank[b] = stage_valid[2] && stage_bank[2] == BANK_BITS'(b);
      loaded_entry = loaded_entry | (rd_entry[b] & {ENTRY_BITS{activate_bank[b]}});
    end
  end

  // ACTIVATE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_act_valid <= 1'b0;
      cmd_act_bank <= '0;
      cmd_act_row <= '0;
    end else begin
      cmd_act_valid <= stage_valid[2];
      cmd_act_bank <= stage_valid[2] ? stage_bank[2] : '0;
      cmd_act_row <= loaded_entry.row;
    end
  end

  // FLIGHT TABLE
  logic [FLIGHT-1:0]      flight_valid;
  logic [5:0]             flight_wait [FLIGHT];
  logic [BANK_BITS-1:0]   flight_bank [FLIGHT];
  logic [COLUMN_BITS-1:0] flight_column [FLIGHT];
  logic [LENGTH_BITS-1:0] flight_left [FLIGHT];
  logic [TAG_BITS-1:0]    flight_tag [FLIGHT];
  logic [FLIGHT-1:0]      allocate;
  logic [5:0]             rcd_load;
  logic                   rcd_at_entry;

  assign rcd_load = (t_rcd == 6'd0) ? 6'd0 : t_rcd - 6'd1;
  assign rcd_at_entry = (t_rcd <= 6'd1);

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int k = 0; k < FLIGHT; k++) begin
      allocate[k] = stage_valid[2] && !flight_valid[k] && !taken;
      taken = taken | !flight_valid[k];
    end
  end

  // FLIGHT AGE
  logic [FLIGHT*(FLIGHT-1)/2-1:0] flight_first;
  logic [FLIGHT-1:0]              flight_older [FLIGHT];

  always_ff @(posedge clk) begin
    for (int i = 0; i < FLIGHT; i++) begin
      for (int j = i + 1; j < FLIGHT; j++) begin
        if (rst) begin
          flight_first[pair_index(i, j, FLIGHT)] <= 1'b0;
        end else if (allocate[j]) begin
          flight_first[pair_index(i, j, FLIGHT)] <= 1'b1;
        end else if (allocate[i]) begin
          flight_first[pair_index(i, j, FLIGHT)] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < FLIGHT; i++) begin
      for (int j = 0; j < FLIGHT; j++) begin
        if (i < j) begin
          flight_older[i][j] = flight_first[pair_index(i, j, FLIGHT)];
        end else if (i > j) begin
          flight_older[i][j] = ~flight_first[pair_index(j, i, FLIGHT)];
        end else begin
          flight_older[i][j] = 1'b0;
        end
      end
    end
  end

  // COLUMN ISSUE
  // eligible holds both read rules one cycle ahead, so the pick starts straight from flops.
  logic [FLIGHT-1:0]     eligible;
  logic [FLIGHT-1:0]     issue;
  logic [FLIGHT-1:0]     flight_last;
  logic [NUM_GROUPS-1:0] issue_group;
  logic                  issuing;

  always_comb begin
    for (int i = 0; i < FLIGHT; i++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < FLIGHT; j++) begin
        beaten = beaten | (eligible[j] & flight_older[j][i]);
      end
      issue[i] = eligible[i] & ~beaten;
      flight_last[i] = (flight_left[i] == '0);
    end
  end

  assign issuing = |eligible;
  assign finishing = |(issue & flight_last);

  always_comb begin
    issue_group = '0;
    precharge_bank = '0;
    for (int k = 0; k < FLIGHT; k++) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (flight_bank[k][BANK_BITS-1:BANK_BITS-GROUP_BITS] == GROUP_BITS'(g)) begin
          issue_group[g] = issue_group[g] | issue[k];
        end
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (flight_bank[k] == BANK_BITS'(b)) begin
          precharge_bank[b] = precharge_bank[b] | (issue[k] & flight_last[k]);
        end
      end
    end
  end

  // READ SPACING
  logic [2:0]            ccd_wait [NUM_GROUPS];
  logic [2:0]            ccd_load;
  logic [NUM_GROUPS-1:0] ccd_clear_next;

  assign ccd_load = (t_ccd_l == 3'd0) ? 3'd0 : t_ccd_l - 3'd1;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (issue_group[g]) begin
        ccd_clear_next[g] = (t_ccd_l <= 3'd1);
      end else begin
        ccd_clear_next[g] = (ccd_wait[g] <= 3'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (rst) begin
        ccd_wait[g] <= '0;
      end else if (issue_group[g]) begin
        ccd_wait[g] <= ccd_load;
      end else if (ccd_wait[g] != 3'd0) begin
        ccd_wait[g] <= ccd_wait[g] - 3'd1;
      end
    end
  end

  // READ ELIGIBILITY
  logic [FLIGHT-1:0] ready_next;
  logic [FLIGHT-1:0] eligible_next;

  always_comb begin
    for (int k = 0; k < FLIGHT; k++) begin
      logic [GROUP_BITS-1:0] group;
      if (allocate[k]) begin
        ready_next[k] = rcd_at_entry;
        group = stage_bank[2][BANK_BITS-1:BANK_BITS-GROUP_BITS];
      end else begin
        ready_next[k] = flight_valid[k] && !(issue[k] && flight_last[k]) && flight_wait[k] <= 6'd1;
        group = flight_bank[k][BANK_BITS-1:BANK_BITS-GROUP_BITS];
      end
      eligible_next[k] = ready_next[k] & ccd_clear_next[group];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eligible <= '0;
    end else begin
      eligible <= eligible_next;
    end
  end

  // FLIGHT ENTRIES
  always_ff @(posedge clk) begin
    for (int k = 0; k < FLIGHT; k++) begin
      if (rst) begin
        flight_valid[k] <= 1'b0;
        flight_wait[k] <= '0;
        flight_bank[k] <= '0;
        flight_column[k] <= '0;
        flight_left[k] <= '0;
        flight_tag[k] <= '0;
      end else if (allocate[k]) begin
        flight_valid[k] <= 1'b1;
        flight_wait[k] <= rcd_load;
        flight_bank[k] <= stage_bank[2];
        flight_column[k] <= loaded_entry.column;
        flight_left[k] <= loaded_entry.length;
        flight_tag[k] <= {stage_queue[2], loaded_entry.seq};
      end else if (issue[k]) begin
        flight_valid[k] <= !flight_last[k];
        flight_column[k] <= flight_column[k] + 1'b1;
        flight_left[k] <= flight_left[k] - 1'b1;
      end else if (flight_wait[k] != 6'd0) begin
        flight_wait[k] <= flight_wait[k] - 6'd1;
      end
    end
  end

  // READ REGISTER
  logic [BANK_BITS-1:0]   issue_bank;
  logic [COLUMN_BITS-1:0] issue_column;
  logic [TAG_BITS-1:0]    issue_tag;

  always_comb begin
    issue_bank = '0;
    issue_column = '0;
    issue_tag = '0;
    for (int k = 0; k < FLIGHT; k++) begin
      issue_bank = issue_bank | (flight_bank[k] & {BANK_BITS{issue[k]}});
      issue_column = issue_column | (flight_column[k] & {COLUMN_BITS{issue[k]}});
      issue_tag = issue_tag | (flight_tag[k] & {TAG_BITS{issue[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_rd_valid <= 1'b0;
      cmd_rd_bank <= '0;
      cmd_rd_column <= '0;
      cmd_rd_autopre <= 1'b0;
      cmd_rd_tag <= '0;
    end else begin
      cmd_rd_valid <= issuing;
      cmd_rd_bank <= issue_bank;
      cmd_rd_column <= issue_column;
      cmd_rd_autopre <= finishing;
      cmd_rd_tag <= issue_tag;
    end
  end

endmodule
