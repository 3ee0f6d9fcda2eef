// Request intake from the queue manager up to the bank write buffers.
module rsch_intake
  import rsch_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic core_ready_next,               // core_ready as it will stand next cycle

  // PINS
  input  logic rq_valid,
  input  logic [QUEUE_BITS-1:0] rq_queue,
  input  logic [BANK_BITS-1:0] rq_bank,
  input  logic [ROW_BITS-1:0] rq_row,
  input  logic [COLUMN_BITS-1:0] rq_column,
  input  logic [LENGTH_BITS-1:0] rq_length,
  output logic rq_ready,

  // BANK SLICES
  output logic [NUM_BANKS-1:0] alloc,
  output logic [NUM_BANKS-1:0] head_bank_hot,
  output logic [QUEUE_BITS-1:0] head_queue,
  output logic [NUM_QUEUES-1:0] head_queue_hot,
  output entry_t head_entry,
  input  logic [NUM_BANKS-1:0] head_blocked,

  // SCOREBOARD
  output logic [NUM_QUEUES-1:0][5:0] alloc_count,
  input  logic [NUM_QUEUES-1:0][5:0] release_count,

  // STATUS
  output logic rq_range_set
);

  localparam int DEPTH = 4;
  localparam logic [QUEUE_BITS:0] QUEUE_LIMIT = (QUEUE_BITS + 1)'(NUM_QUEUES);

  typedef struct packed {
    logic [QUEUE_BITS-1:0] queue_id;
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0] row;
    logic [COLUMN_BITS-1:0] column;
    logic [LENGTH_BITS-1:0] length;
  } request_t;

  logic in_valid;
  request_t in_request;

  logic [DEPTH-1:0] fifo_valid;               // thermometer, entry 0 is the head
  request_t [DEPTH-1:0] fifo;
  logic [DEPTH-1:0] push_free;
  logic [DEPTH-1:0] push_last;
  logic [DEPTH-1:0] valid_kept;
  logic [DEPTH-1:0] valid_shifted;
  request_t [DEPTH-1:0] fifo_kept;
  request_t [DEPTH-1:0] fifo_shifted;

  /* verilator lint_off UNUSEDSIGNAL */
  request_t head;                             // its bank is used one-hot
  /* verilator lint_on UNUSEDSIGNAL */
  logic head_valid;
  logic [NUM_QUEUES-1:0] queue_hot_next;
  logic [NUM_BANKS-1:0] bank_hot_next;
  logic head_in_range;
  logic [NUM_QUEUES-1:0] window_open_all;
  logic window_open;
  logic bank_blocked;
  logic head_alloc;
  logic head_drop;
  logic pop;

  logic [2:0] held_after_pop;
  logic [2:0] held_after_stay;
  logic room;
  logic taken;

  // INPUT REGISTER
  // The data side loads every cycle, so only the valid bit waits on rq_ready.
  assign taken = rq_valid & rq_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_request <= '0;
    end else begin
      in_valid <= taken;
      in_request.queue_id <= rq_queue;
      in_request.bank <= rq_bank;
      in_request.row <= rq_row;
      in_request.column <= rq_column;
      in_request.length <= rq_length;
    end
  end

  // FIFO
  // A shift register keeps the head in fixed flops. The late pop only
  // chooses between the shifted and the kept contents.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        push_free[i] = in_valid & ~fifo_valid[i];
      end else begin
        push_free[i] = in_valid & fifo_valid[i-1] & ~fifo_valid[i];
      end
      if (i == DEPTH - 1) begin
        push_last[i] = in_valid & fifo_valid[i];
        valid_shifted[i] = push_last[i];
      end else begin
        push_last[i] = in_valid & fifo_valid[i] & ~fifo_valid[i+1];
        valid_shifted[i] = fifo_valid[i+1] | push_last[i];
      end
      valid_kept[i] = fifo_valid[i] | push_free[i];
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      fifo_kept[i] = push_free[i] ? in_request : fifo[i];
      if (i == DEPTH - 1) begin
        fifo_shifted[i] = in_request;
      end else begin
        fifo_shifted[i] = push_last[i] ? in_request : fifo[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_valid <= '0;
      fifo <= '0;
    end else begin
      fifo_valid <= pop ? valid_shifted : valid_kept;
      fifo <= pop ? fifo_shifted : fifo_kept;
    end
  end

  // HEAD DECODE
  // The head's queue and bank are also kept one-hot, so the checks below
  // start from flops instead of wide decoders.
  function automatic logic [NUM_QUEUES-1:0] queue_decode(logic [QUEUE_BITS-1:0] queue_id);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      queue_decode[q] = queue_id == QUEUE_BITS'(q);
    end
  endfunction

  function automatic logic [NUM_BANKS-1:0] bank_decode(logic [BANK_BITS-1:0] bank);
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_decode[b] = bank == BANK_BITS'(b);
    end
  endfunction

  always_comb begin
    if (pop) begin
      if (push_last[0]) begin
        queue_hot_next = queue_decode(in_request.queue_id);
        bank_hot_next = bank_decode(in_request.bank);
      end else begin
        queue_hot_next = queue_decode(fifo[1].queue_id);
        bank_hot_next = bank_decode(fifo[1].bank);
      end
    end else if (push_free[0]) begin
      queue_hot_next = queue_decode(in_request.queue_id);
      bank_hot_next = bank_decode(in_request.bank);
    end else begin
      queue_hot_next = head_queue_hot;
      bank_hot_next = head_bank_hot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_queue_hot <= '0;
      head_bank_hot <= '0;
    end else begin
      head_queue_hot <= queue_hot_next;
      head_bank_hot <= bank_hot_next;
    end
  end

  // HEAD CHECK
  assign head = fifo[0];
  assign head_valid = fifo_valid[0];
  assign head_in_range = {1'b0, head.queue_id} < QUEUE_LIMIT;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_window
    logic [5:0] window_used;

    assign window_used = alloc_count[q] - release_count[q];
    assign window_open_all[q] = window_used < 6'(WINDOW);
  end

  assign window_open = |(window_open_all & head_queue_hot);
  assign bank_blocked = |(head_blocked & head_bank_hot);

  assign head_alloc = head_valid & head_in_range & window_open & ~bank_blocked;
  assign head_drop = head_valid & ~head_in_range;
  assign pop = head_alloc | head_drop;
  assign rq_range_set = head_drop;
  assign alloc = head_bank_hot & {NUM_BANKS{head_alloc}};

  // ENTRY FOR THE BANK SLICES
  // The sequence number of a queue is the low part of its allocation count.
  assign head_queue = head.queue_id;
  assign head_entry.row = head.row;
  assign head_entry.column = head.column;
  assign head_entry.length = head.length;

  always_comb begin
    head_entry.seq = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      head_entry.seq = head_entry.seq | (alloc_count[q][SEQ_BITS-1:0] & {SEQ_BITS{head_queue_hot[q]}});
    end
  end

  // ALLOCATION COUNTS
  // Only the head queue can step, so the data side selects on the early
  // one-hot head and the late allocation strobe only opens the gate.
  logic count_clk;

  rsch_clock_gate u_count_gate (
    .clk(clk),
    .enable(head_alloc),
    .test_enable(scan_en),
    .reset(rst),
    .gated_clk(count_clk)
  );

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_count
    logic [5:0] count_step;

    assign count_step = alloc_count[q] + 1'b1;

    always_ff @(posedge count_clk) begin
      if (rst) begin
        alloc_count[q] <= '0;
      end else if (head_queue_hot[q]) begin
        alloc_count[q] <= count_step;
      end
    end
  end

  // READY
  // rq_ready is registered from the next state, so it counts the request
  // taken in this cycle and the head leaving in this cycle. The pin and the
  // pop only pick among limits worked out from registers.
  always_comb begin
    held_after_stay = 3'(in_valid);
    for (int i = 0; i < DEPTH; i++) begin
      held_after_stay = held_after_stay + 3'(fifo_valid[i]);
    end
    held_after_pop = held_after_stay - 3'(fifo_valid[0]);
  end

  always_comb begin
    case ({pop, taken})
      2'b00: room = held_after_stay <= 3'd2;
      2'b01: room = held_after_stay <= 3'd1;
      2'b10: room = held_after_pop <= 3'd2;
      default: room = held_after_pop <= 3'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_ready <= 1'b0;
    end else begin
      rq_ready <= core_ready_next & room;
    end
  end

endmodule
