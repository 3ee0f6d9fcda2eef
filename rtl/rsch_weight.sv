// Credits, credit ages and the queue order that every bank uses in the next slot.
module rsch_weight
  import rsch_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic core_ready,

  // PINS
  input  logic cr_valid,
  input  logic [QUEUE_BITS-1:0] cr_queue,
  input  logic [3:0] cr_count,
  input  logic [NUM_GROUPS-1:0] ws_turn,

  // SLOT AND MATCHES
  input  logic phase_last,
  input  logic [QUEUE_BITS-1:0] next_queue_ptr,
  input  logic [NUM_QUEUES-1:0] match_queue,
  input  logic [NUM_QUEUES-1:0] has_request,
  input  logic [7:0] penalty,

  // TO THE MATCHER
  output logic [NUM_QUEUES-1:0] credit_ok,
  output logic [NUM_QUEUES-1:0][NUM_QUEUES-1:0] prec,  // prec[i][j]: i ranks above j
  output logic [NUM_QUEUES-1:0] age_zero,
  output logic [NUM_QUEUES-1:0] queue_first,           // queue at or above the slot's queue pointer
  output logic [NUM_QUEUES-1:0] pref,
  output logic [NUM_GROUPS-1:0] turn_mask,

  // STATUS
  output logic cr_range_set,
  output logic cr_overflow_set
);

  localparam int PAIRS = NUM_QUEUES * (NUM_QUEUES - 1) / 2;

  // Bit of the stored triangle that holds prec[i][j], for i < j.
  function automatic int pair(int i, int j);
    return i * (2 * NUM_QUEUES - i - 1) / 2 + j - i - 1;
  endfunction

  logic [NUM_QUEUES-1:0] cr_hit;                         // credit for this queue
  logic [3:0] cr_count_q;
  logic [NUM_GROUPS-1:0] ws_turn_q;
  logic [NUM_QUEUES-1:0][CREDIT_BITS-1:0] credit;
  logic [NUM_QUEUES-1:0][CREDIT_BITS-1:0] credit_keep;  // next credit without a match
  logic [NUM_QUEUES-1:0][CREDIT_BITS-1:0] credit_take;  // next credit with a match
  logic [NUM_QUEUES-1:0] overflow_keep;
  logic [NUM_QUEUES-1:0] overflow_take;
  logic [NUM_QUEUES-1:0][AGE_BITS-1:0] age;
  logic [NUM_QUEUES-1:0] saturated;
  logic [NUM_QUEUES-1:0] saturated_q;                    // age at its maximum when the order last loaded
  logic [NUM_QUEUES-1:0] settled;                        // saturated since before the last load
  logic [NUM_QUEUES-1:0] first_next;
  logic [NUM_QUEUES-2:0] first_q;                        // the last queue is never below the pointer
  logic [PAIRS-1:0] above_next;
  logic [PAIRS-1:0] above;
  logic slot_clk;

  // BOUNDARY REGISTERS
  // The queue is decoded ahead of its register to keep the decode out of the
  // credit arithmetic. A credit presented before the core is ready, or for a
  // queue out of range, is dropped here.
  always_ff @(posedge clk) begin
    if (rst) begin
      cr_hit <= '0;
      cr_count_q <= '0;
      ws_turn_q <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        cr_hit[q] <= cr_valid && core_ready && (int'(cr_queue) == q);
      end
      cr_count_q <= cr_count;
      ws_turn_q <= ws_turn;
    end
  end

  // OUT OF RANGE
  // With 32 queues every queue number is in range, and the flag would be a
  // constant register.
  if (NUM_QUEUES < 2 ** QUEUE_BITS) begin : g_range
    always_ff @(posedge clk) begin
      if (rst) begin
        cr_range_set <= 1'b0;
      end else begin
        cr_range_set <= cr_valid && core_ready && (int'(cr_queue) >= NUM_QUEUES);
      end
    end
  end else begin : g_all_in_range
    assign cr_range_set = 1'b0;
  end

  // CREDIT ARITHMETIC
  // Both outcomes are formed ahead, so the late match only selects. The
  // match is taken before saturation, so count + added - 1 is kept exact.
  always_comb begin
    logic [CREDIT_BITS-1:0] added;
    logic [CREDIT_BITS:0] sum_keep;
    logic [CREDIT_BITS:0] sum_take;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      added = '0;
      if (cr_hit[q]) begin
        added = CREDIT_BITS'(cr_count_q);
      end
      sum_keep = {1'b0, credit[q]} + {1'b0, added};
      sum_take = sum_keep - 1'b1;
      overflow_keep[q] = sum_keep[CREDIT_BITS];
      overflow_take[q] = sum_take[CREDIT_BITS];
      credit_keep[q] = overflow_keep[q] ? '1 : sum_keep[CREDIT_BITS-1:0];
      credit_take[q] = overflow_take[q] ? '1 : sum_take[CREDIT_BITS-1:0];
    end
  end

  // CREDITS
  // A matched queue had credit, so it keeps some when it held two or more or
  // gains any. This spares credit_ok the wait for the sum.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= '0;
      credit_ok <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (match_queue[q]) begin
          credit[q] <= credit_take[q];
          credit_ok[q] <= (|credit[q][CREDIT_BITS-1:1]) || (cr_hit[q] && (|cr_count_q));
        end else begin
          credit[q] <= credit_keep[q];
          credit_ok[q] <= credit_ok[q] || (cr_hit[q] && (|cr_count_q));
        end
      end
    end
  end

  // OVERFLOW PULSE
  always_ff @(posedge clk) begin
    if (rst) begin
      cr_overflow_set <= 1'b0;
    end else begin
      cr_overflow_set <= |((match_queue & overflow_take) | (~match_queue & overflow_keep));
    end
  end

  // NEXT QUEUE ORDER
  // Queues rank by age, then from the next slot's queue pointer upward.
  // Comparing {age, at or above the pointer} and letting the lower index
  // win a tie gives exactly that order. Two saturated ages keep the order in
  // which they saturated instead, because a bank that goes free in the same
  // slot of every pointer cycle would otherwise always start from one queue.
  always_comb begin
    for (int i = 0; i < NUM_QUEUES - 1; i++) begin
      first_next[i] = QUEUE_BITS'(i) >= next_queue_ptr;
    end
    first_next[NUM_QUEUES-1] = 1'b1;
    for (int i = 0; i < NUM_QUEUES; i++) begin
      saturated[i] = &age[i];
      settled[i] = saturated[i] & saturated_q[i];
    end
    for (int i = 0; i < NUM_QUEUES; i++) begin
      for (int j = i + 1; j < NUM_QUEUES; j++) begin
        if (settled[i] && settled[j]) begin
          above_next[pair(i, j)] = above[pair(i, j)];
        end else begin
          above_next[pair(i, j)] = {settled[i], age[i], first_next[i]} >= {settled[j], age[j], first_next[j]};
        end
      end
    end
  end

  // SLOT REGISTERS
  // Everything below loads once a slot, at the end of phase 3. The reset
  // values are the order of slot 0: all ages zero and queue 0 first.
  rsch_clock_gate u_slot_gate (
    .clk(clk),
    .enable(phase_last),
    .test_enable(scan_en),
    .reset(rst),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      above <= '1;
      saturated_q <= '0;
      age_zero <= '1;
      first_q <= '1;
      pref <= '0;
      turn_mask <= '0;
    end else begin
      above <= above_next;
      saturated_q <= saturated;
      first_q <= first_next[NUM_QUEUES-2:0];
      turn_mask <= ws_turn_q;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        age_zero[q] <= age[q] == '0;
        pref[q] <= (age[q] != '0) && (penalty != '0);
      end
    end
  end

  assign queue_first = {1'b1, first_q};

  // CREDIT AGES
  always_ff @(posedge slot_clk) begin
    if (rst) begin
      age <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (match_queue[q]) begin
          age[q] <= '0;
        end else if (credit_ok[q] && has_request[q] && (age[q] != '1)) begin
          age[q] <= age[q] + 1'b1;
        end
      end
    end
  end

  // FULL MATRIX
  always_comb begin
    for (int i = 0; i < NUM_QUEUES; i++) begin
      prec[i][i] = 1'b0;
      for (int j = i + 1; j < NUM_QUEUES; j++) begin
        prec[i][j] = above[pair(i, j)];
        prec[j][i] = ~above[pair(i, j)];
      end
    end
  end

endmodule
