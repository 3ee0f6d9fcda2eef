// Request state of one bank and the registers around its request SRAM.
module rsch_bank_slice
  import rsch_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic scan_mode,

  // INTAKE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_BANKS-1:0] alloc,
  input  logic [NUM_BANKS-1:0] head_bank_hot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [QUEUE_BITS-1:0] head_queue,
  input  logic [NUM_QUEUES-1:0] head_queue_hot,
  input  entry_t head_entry,
  output logic head_blocked,                  // head queue full here, or a write pending

  // MATCHER
  input  logic phase_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_BANKS-1:0] match_bank,
  input  logic [NUM_BANKS-1:0][NUM_QUEUES-1:0] match_bank_queue,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [NUM_QUEUES-1:0] req,
  output logic [SLOT_BITS-1:0] match_slot,

  // COMMAND BUILDER
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_BANKS-1:0] rd_select,
  /* verilator lint_on UNUSEDSIGNAL */
  output entry_t rd_entry
);

  localparam int COUNT_BITS = $clog2(BANK_DEPTH + 1);

  logic alloc_here;
  logic read_here;
  logic match_here;
  logic [NUM_QUEUES-1:0] match_choice;
  logic [QUEUE_BITS-1:0] matched_queue;
  logic [QUEUE_BITS-1:0] reserved_queue;
  logic [SLOT_BITS-1:0] reserved_slot;

  logic [NUM_QUEUES-1:0][SLOT_BITS-1:0] match_head;
  logic [NUM_QUEUES-1:0][COUNT_BITS-1:0] match_count;

  logic write_pending;                        // write buffer holds an entry
  logic [QUEUE_BITS-1:0] write_queue;
  logic [SLOT_BITS-1:0] write_slot;
  logic reserved;                             // reservation not yet read
  logic [NUM_QUEUES-1:0] written;
  logic [COUNT_BITS-1:0] head_count;
  logic [SLOT_BITS-1:0] head_slot;
  logic head_reserved;
  logic head_written;
  logic [COUNT_BITS-1:0] head_occupancy;
  logic [SLOT_BITS-1:0] tail_slot;

  logic sram_ce;
  logic sram_we;
  logic [REQ_SRAM_ADDR_BITS-1:0] sram_addr;
  entry_t sram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [REQ_SRAM_WIDTH-1:0] sram_rdata;      // upper bits written as zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic read_sampled;

  assign alloc_here = alloc[BANK];
  assign read_here = rd_select[BANK];
  assign match_here = match_bank[BANK];
  assign match_choice = match_bank_queue[BANK];

  // COUNT STEPS
  // Steps are written as tables, not adders, so that synthesis cannot share
  // one adder behind the late match strobe.
  function automatic logic [COUNT_BITS-1:0] count_up(logic [COUNT_BITS-1:0] value);
    count_up = COUNT_BITS'(BANK_DEPTH);
    for (int i = 0; i < BANK_DEPTH; i++) begin
      if (value == COUNT_BITS'(i)) begin
        count_up = COUNT_BITS'(i + 1);
      end
    end
  endfunction

  function automatic logic [COUNT_BITS-1:0] count_down(logic [COUNT_BITS-1:0] value);
    count_down = '0;
    for (int i = 1; i <= BANK_DEPTH; i++) begin
      if (value == COUNT_BITS'(i)) begin
        count_down = COUNT_BITS'(i - 1);
      end
    end
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_up(logic [SLOT_BITS-1:0] value);
    slot_up = '0;
    for (int i = 0; i < BANK_DEPTH - 1; i++) begin
      if (value == SLOT_BITS'(i)) begin
        slot_up = SLOT_BITS'(i + 1);
      end
    end
  endfunction

  // RESERVATION
  // A bank holds one reservation at most, the pair matched last, so the
  // builder's read of this bank always names it. The copy kept here takes
  // the builder's queue and slot off the late paths.
  always_comb begin
    matched_queue = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      matched_queue = matched_queue | (match_choice[q] ? QUEUE_BITS'(q) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved_queue <= '0;
      reserved_slot <= '0;
    end else if (phase_last && match_here) begin
      reserved_queue <= matched_queue;
      reserved_slot <= match_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 1'b0;
    end else begin
      reserved <= (phase_last & match_here) | (reserved & ~read_here);
    end
  end

  // PER-QUEUE STATE
  // Every event is decoded from registers ahead of time, so the late match
  // strobe only picks among results. A pair of queues shares one gate, which
  // opens on the early part of either queue's events.
  localparam int PAIRS = (NUM_QUEUES + 1) / 2;

  logic [NUM_QUEUES-1:0] state_armed;
  logic [PAIRS-1:0] pair_clk;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic pair_enable;

    if (2 * p + 1 < NUM_QUEUES) begin : g_both
      assign pair_enable = state_armed[2*p] | state_armed[2*p+1];
    end else begin : g_last
      assign pair_enable = state_armed[2*p];
    end

    rsch_clock_gate u_state_gate (
      .clk(clk),
      .enable(pair_enable),
      .test_enable(scan_en),
      .reset(rst),
      .gated_clk(pair_clk[p])
    );
  end

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
    logic match_armed;
    logic match_hit;
    logic [SLOT_BITS-1:0] head_state;
    logic [COUNT_BITS-1:0] count_state;
    logic [SLOT_BITS-1:0] head_next;
    logic [COUNT_BITS-1:0] count_kept;
    logic [COUNT_BITS-1:0] count_taken;
    logic [COUNT_BITS-1:0] count_next;

    assign match_armed = phase_last & match_choice[q];
    assign match_hit = match_here & match_armed;
    assign written[q] = sram_we & (sram_addr[REQ_SRAM_ADDR_BITS-1:SLOT_BITS] == QUEUE_BITS'(q));
    assign state_armed[q] = match_armed | written[q];

    // match head
    assign head_next = match_hit ? slot_up(head_state) : head_state;

    // match count: up once the SRAM has sampled the write, down at a match
    assign count_kept = written[q] ? count_up(count_state) : count_state;
    assign count_taken = written[q] ? count_state : count_down(count_state);
    assign count_next = match_hit ? count_taken : count_kept;

    always_ff @(posedge pair_clk[q/2]) begin
      if (rst) begin
        head_state <= '0;
        count_state <= '0;
      end else begin
        head_state <= head_next;
        count_state <= count_next;
      end
    end

    assign match_head[q] = head_state;
    assign match_count[q] = count_state;
    assign req[q] = count_state != '0;
  end

  // MATCH SLOT
  always_comb begin
    match_slot = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      match_slot = match_slot | (match_choice[q] ? match_head[q] : '0);
    end
  end

  // HEAD CHECK
  // The occupancy of the head queue is its match count, plus one while the
  // bank's reservation for it is unread, plus one while its write is in the
  // SRAM input register. A write still in the buffer blocks the whole bank,
  // and the bank never holds more than one reservation, so no occupancy
  // count is stored.
  always_comb begin
    head_count = '0;
    head_slot = '0;
    head_reserved = 1'b0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      head_count = head_count | (head_queue_hot[q] ? match_count[q] : '0);
      head_slot = head_slot | (head_queue_hot[q] ? match_head[q] : '0);
      head_reserved = head_reserved | (head_queue_hot[q] & (reserved_queue == QUEUE_BITS'(q)));
    end
  end

  assign head_written = |(head_queue_hot & written);
  assign head_occupancy = head_count + COUNT_BITS'(reserved & head_reserved) + COUNT_BITS'(head_written);
  assign head_blocked = (head_occupancy >= COUNT_BITS'(BANK_DEPTH)) | write_pending;

  // The new entry goes behind the entries already counted and behind a write
  // of the same queue that the SRAM samples in this cycle. Matches leave the
  // tail where it is.
  assign tail_slot = head_slot + head_count[SLOT_BITS-1:0] + SLOT_BITS'(head_written);

  // WRITE BUFFER
  // The buffered entry waits in the SRAM write data register, which a read
  // leaves untouched. The gate opens whenever the head is for this bank, and
  // the late allocation strobe only selects the data.
  logic write_clk;

  rsch_clock_gate u_write_gate (
    .clk(clk),
    .enable(head_bank_hot[BANK]),
    .test_enable(scan_en),
    .reset(rst),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_queue <= '0;
      write_slot <= '0;
      sram_wdata <= '0;
    end else if (alloc_here) begin
      write_queue <= head_queue;
      write_slot <= tail_slot;
      sram_wdata <= head_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= alloc_here | (write_pending & read_here);
    end
  end

  // SRAM INPUT REGISTERS
  // The builder's read goes first, the buffered write waits behind it.
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      sram_addr <= '0;
    end else begin
      sram_ce <= read_here | write_pending;
      sram_we <= write_pending & ~read_here;
      sram_addr <= read_here ? {reserved_queue, reserved_slot} : {write_queue, write_slot};
    end
  end

  rsch_sram_req u_sram (
    .clk(clk),
    .scan_mode(scan_mode),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata({{(REQ_SRAM_WIDTH - ENTRY_BITS){1'b0}}, sram_wdata}),
    .rdata(sram_rdata)
  );

  // SRAM OUTPUT REGISTER
  logic entry_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_sampled <= 1'b0;
    end else begin
      read_sampled <= sram_ce & ~sram_we;
    end
  end

  rsch_clock_gate u_entry_gate (
    .clk(clk),
    .enable(read_sampled),
    .test_enable(scan_en),
    .reset(rst),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (rst) begin
      rd_entry <= '0;
    end else begin
      rd_entry <= sram_rdata[ENTRY_BITS-1:0];
    end
  end

endmodule
