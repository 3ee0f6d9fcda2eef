// Random test of the weight unit against release 1.1's, cycle by cycle, with any payload on cr_.
module weight_tb;
  import rsch_pkg::*;

  logic clk = 1'b0;
  logic rst;
  logic core_ready;
  logic cr_valid;
  logic [QUEUE_BITS-1:0] cr_queue;
  logic [3:0] cr_count;
  logic [NUM_GROUPS-1:0] ws_turn;
  logic phase_last;
  logic [QUEUE_BITS-1:0] next_queue_ptr;
  logic [NUM_QUEUES-1:0] match_queue;
  logic [NUM_QUEUES-1:0] has_request;
  logic [7:0] penalty;
  logic [NUM_QUEUES-1:0] pause;

  // OUTPUTS OF BOTH
  typedef struct packed {
    logic [NUM_QUEUES-1:0] credit_ok;
    logic [NUM_QUEUES-1:0] eligible;
    logic [NUM_QUEUES-1:0][NUM_QUEUES-1:0] prec;
    logic [NUM_QUEUES-1:0] age_zero;
    logic [NUM_QUEUES-1:0] queue_first;
    logic [NUM_QUEUES-1:0] pref;
    logic [NUM_GROUPS-1:0] turn_mask;
    logic cr_range_set;
    logic cr_overflow_set;
  } result_t;

  result_t got;
  result_t want;

  rsch_weight dut (
    .clk(clk), .rst(rst), .scan_en(1'b0), .core_ready(core_ready),
    .cr_valid(cr_valid), .cr_queue(cr_queue), .cr_count(cr_count), .ws_turn(ws_turn),
    .phase_last(phase_last), .next_queue_ptr(next_queue_ptr), .match_queue(match_queue),
    .has_request(has_request), .penalty(penalty), .pause(pause),
    .credit_ok(got.credit_ok), .eligible(got.eligible), .prec(got.prec), .age_zero(got.age_zero),
    .queue_first(got.queue_first), .pref(got.pref), .turn_mask(got.turn_mask),
    .cr_range_set(got.cr_range_set), .cr_overflow_set(got.cr_overflow_set)
  );

  rsch_weight_reference reference (
    .clk(clk), .rst(rst), .scan_en(1'b0), .core_ready(core_ready),
    .cr_valid(cr_valid), .cr_queue(cr_queue), .cr_count(cr_count), .ws_turn(ws_turn),
    .phase_last(phase_last), .next_queue_ptr(next_queue_ptr), .match_queue(match_queue),
    .has_request(has_request), .penalty(penalty), .pause(pause),
    .credit_ok(want.credit_ok), .eligible(want.eligible), .prec(want.prec), .age_zero(want.age_zero),
    .queue_first(want.queue_first), .pref(want.pref), .turn_mask(want.turn_mask),
    .cr_range_set(want.cr_range_set), .cr_overflow_set(want.cr_overflow_set)
  );

  always #1 clk = ~clk;

  int unsigned cycles = 20000;
  int errors = 0;
  int credits = 0;
  int match_count = 0;

  // STIMULUS
  // Payloads are drawn whether cr_valid is set or not, as the queue manager may leave any value
  // there. Matches come in phase 3 only, as the matcher gives them, and mostly to queues with
  // credit, so that credits and ages rise, saturate and clear many times.
  task automatic draw(int cycle);
    int phase = cycle % 4;
    cr_valid = $urandom_range(0, 3) == 0;
    cr_queue = QUEUE_BITS'($urandom);
    cr_count = 4'($urandom);
    if ($urandom_range(0, 49) == 0) ws_turn = NUM_GROUPS'($urandom);
    phase_last = phase == 3;
    next_queue_ptr = QUEUE_BITS'((cycle / 4 + 1) % NUM_QUEUES);
    match_queue = '0;
    if (phase_last) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (got.credit_ok[q] && $urandom_range(0, 15) == 0) match_queue[q] = 1'b1;
      end
    end
    if ($urandom_range(0, 99) == 0) has_request = NUM_QUEUES'({$urandom, $urandom});
    if ($urandom_range(0, 199) == 0) penalty = 8'($urandom_range(0, 3) == 0 ? 0 : $urandom);
    if ($urandom_range(0, 299) == 0) pause = NUM_QUEUES'($urandom) & NUM_QUEUES'($urandom);
    core_ready = $urandom_range(0, 499) != 0;
    credits += (cr_valid && core_ready) ? 1 : 0;
    match_count += $countones(match_queue);
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    rst = 1'b1;
    core_ready = 1'b0;
    ws_turn = '0;
    has_request = '1;
    penalty = 8'd16;
    pause = '0;
    draw(0);
    repeat (4) @(posedge clk);
    #0.5 rst = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #0.1;
      if (got !== want) begin
        errors++;
        if (errors <= 5)
          $display("WEIGHT FAIL cycle %0d: credit_ok %h/%h, eligible %h/%h, age_zero %h/%h, pref %h/%h",
                   cycle, got.credit_ok, want.credit_ok, got.eligible, want.eligible,
                   got.age_zero, want.age_zero, got.pref, want.pref);
      end
      #0.4;
      draw(cycle);
    end
    $display("weight: %0d cycles, %0d credits, %0d matches, %0d mismatching cycles", cycles, credits, match_count, errors);
    if (errors == 0 && credits > 0 && match_count > 0) $display("WEIGHT PASS");
    else $error("WEIGHT FAIL");
    $finish;
  end

endmodule
