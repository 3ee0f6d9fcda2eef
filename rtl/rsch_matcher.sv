// Slot counters and the two grant and accept iterations of every slot.
module rsch_matcher
  import rsch_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic core_ready,

  // BANK SLICES AND BANK TIMERS
  input  logic [NUM_BANKS-1:0] bank_free,
  input  logic [NUM_BANKS-1:0][NUM_QUEUES-1:0] req,

  // WEIGHTS
  input  logic [NUM_QUEUES-1:0] credit_ok,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_QUEUES-1:0][NUM_QUEUES-1:0] prec,  // upper triangle read, lower is its complement
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [NUM_QUEUES-1:0] age_zero,
  input  logic [NUM_QUEUES-1:0] queue_first,
  input  logic [NUM_QUEUES-1:0] pref,
  input  logic [NUM_GROUPS-1:0] turn_mask,

  // SLOT
  output logic [1:0] phase,
  output logic phase_last,
  output logic [QUEUE_BITS-1:0] next_queue_ptr,

  // MATCHES, PHASE 3 ONLY
  output logic [NUM_BANKS-1:0] match_bank,
  output logic [NUM_BANKS-1:0][NUM_QUEUES-1:0] match_bank_queue,
  output logic [NUM_QUEUES-1:0] match_queue
);

  logic [3:0] phase_hot;
  logic [NUM_BANKS-1:0] bank_first;              // bank at or above the slot's bank pointer
  logic [NUM_BANKS-2:0] first_q;                 // the last bank is never below the pointer
  logic [NUM_QUEUES-1:0] matched_prev;           // queue matched in the previous slot
  logic [NUM_QUEUES-1:0][NUM_QUEUES-1:0] order;
  logic [NUM_BANKS-1:0] bank_matched;            // iteration 1
  logic [NUM_QUEUES-1:0] queue_matched;          // iteration 1
  logic [NUM_QUEUES-1:0] queue_open;
  logic [NUM_QUEUES-1:0] preference;
  logic [NUM_BANKS-1:0][NUM_QUEUES-1:0] grant;
  logic [NUM_BANKS-1:0][QUEUE_BITS-1:0] grant_queue;
  logic [NUM_BANKS-1:0] grant_valid;
  logic [NUM_BANKS-1:0] grant_prefer;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0] same_queue;
  logic [NUM_BANKS-1:0] bank_taken;
  logic [NUM_QUEUES-1:0] queue_taken;

  // PHASE COUNTER
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_hot <= 4'b0001;
    end else if (core_ready) begin
      phase_hot <= {phase_hot[2:0], phase_hot[3]};
    end
  end

  assign phase = {phase_hot[3] | phase_hot[2], phase_hot[3] | phase_hot[1]};
  assign phase_last = phase_hot[3];

  // SLOT POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      next_queue_ptr <= QUEUE_BITS'(1);
      first_q <= '1;
    end else if (phase_last) begin
      if (next_queue_ptr == QUEUE_BITS'(NUM_QUEUES - 1)) begin
        next_queue_ptr <= '0;
      end else begin
        next_queue_ptr <= next_queue_ptr + 1'b1;
      end
      if (first_q[NUM_BANKS-2]) begin
        first_q <= {first_q[NUM_BANKS-3:0], 1'b0};
      end else begin
        first_q <= '1;
      end
    end
  end

  assign bank_first = {1'b1, first_q};

  // QUEUE ORDER OF THE SLOT
  // A queue matched in the previous slot ranks with age zero. The override
  // is taken from flops, so the registered matrix needs no recomputation.
  always_comb begin
    logic rotation;
    for (int i = 0; i < NUM_QUEUES; i++) begin
      order[i][i] = 1'b1;  // a queue never blocks its own grant
      for (int j = i + 1; j < NUM_QUEUES; j++) begin
        rotation = queue_first[i] | ~queue_first[j];
        case ({matched_prev[i], matched_prev[j]})
          2'b11: order[i][j] = rotation;
          2'b10: order[i][j] = age_zero[j] & rotation;
          2'b01: order[i][j] = ~age_zero[i] | rotation;
          default: order[i][j] = prec[i][j];
        endcase
        order[j][i] = ~order[i][j];
      end
    end
  end

  // GRANTS
  assign queue_open = credit_ok & ~queue_matched;
  assign preference = pref & ~matched_prev;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    rsch_grant u_grant (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .load(phase_hot[0] | (phase_hot[2] & ~bank_matched[b])),
      .free(bank_free[b] & ~bank_matched[b]),
      .request(req[b] & queue_open),
      .order(order),
      .preference(preference),
      .grant(grant[b]),
      .grant_queue(grant_queue[b]),
      .grant_valid(grant_valid[b]),
      .grant_prefer(grant_prefer[b])
    );
  end

  // ACCEPTS
  // Each bank learns whether the queue it granted takes it, from the banks
  // that granted the same queue. A bank matched in iteration 1 keeps its
  // grant, so in phase 3 every matched pair of the slot shows here.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int c = 0; c < NUM_BANKS; c++) begin
        same_queue[b][c] = grant_valid[c] && (grant_queue[c] == grant_queue[b]);
      end
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_accept
    rsch_accept #(
      .BANK(b)
    ) u_accept (
      .granted(grant_valid[b]),
      .prefer(grant_prefer[b]),
      .same_queue(same_queue[b]),
      .turn_mask(turn_mask),
      .bank_first(bank_first),
      .accepted(bank_taken[b])
    );
  end

  always_comb begin
    queue_taken = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      queue_taken = queue_taken | grant[b];
    end
  end

  // ITERATION 1 RESULT
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_matched <= '0;
      queue_matched <= '0;
    end else if (phase_hot[1]) begin
      bank_matched <= bank_taken;
      queue_matched <= queue_taken;
    end else if (phase_last) begin
      bank_matched <= '0;
      queue_matched <= '0;
    end
  end

  // SLOT RESULT
  assign match_bank = bank_taken & {NUM_BANKS{phase_last}};
  assign match_queue = queue_taken & {NUM_QUEUES{phase_last}};
  assign match_bank_queue = grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      matched_prev <= '0;
    end else if (phase_last) begin
      matched_prev <= queue_taken;
    end
  end

endmodule
