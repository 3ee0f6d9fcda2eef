// Completion scoreboard with the in-order release scan and the sweep after reset.
module rsch_scoreboard
  import rsch_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_mode,

  // COMPLETION PINS
  input  logic cp_valid,
  input  logic [TAG_BITS-1:0] cp_tag,
  input  logic [POINTER_BITS-1:0] cp_pointer,

  // WINDOW
  input  logic [NUM_QUEUES-1:0][SEQ_BITS:0] alloc_count,
  output logic [NUM_QUEUES-1:0][SEQ_BITS:0] release_count,

  // RELEASE PINS
  output logic rl_valid,
  output logic [QUEUE_BITS-1:0] rl_queue,
  output logic [POINTER_BITS-1:0] rl_pointer,

  output logic core_ready,
  output logic core_ready_next,                 // core_ready as it will stand next cycle
  output logic cp_stray_set
);

  localparam int COUNT_BITS = SEQ_BITS + 1;
  localparam int LANES = SB_SRAM_WIDTH / SB_LANE_BITS;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int SWEEP_BITS = $clog2(SWEEP_CYCLES);

  // One-hot first set bit among the upper bits, else among all bits.
  function automatic logic [NUM_QUEUES-1:0] first_from(
    input logic [NUM_QUEUES-1:0] bits,
    input logic [NUM_QUEUES-1:0] upper
  );
    logic [NUM_QUEUES-1:0] masked;
    logic [NUM_QUEUES-1:0] first_masked;
    logic [NUM_QUEUES-1:0] first_any;
    logic seen_masked;
    logic seen_any;
    masked = bits & upper;
    seen_masked = 1'b0;
    seen_any = 1'b0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      first_masked[q] = masked[q] & ~seen_masked;
      first_any[q] = bits[q] & ~seen_any;
      seen_masked = seen_masked | masked[q];
      seen_any = seen_any | bits[q];
    end
    return seen_masked ? first_masked : first_any;
  endfunction

  logic cp_valid_q;
  logic [QUEUE_BITS-1:0] cp_queue_q;
  logic [SEQ_BITS-1:0] cp_seq_q;
  logic [POINTER_BITS-1:0] cp_pointer_q;

  logic check_hit;
  logic [COUNT_BITS-1:0] check_alloc;
  logic [COUNT_BITS-1:0] check_release;
  logic [COUNT_BITS-1:0] check_window;
  logic [SEQ_BITS-1:0] check_distance;
  logic [COUNT_BITS-1:0] check_position;
  logic check_outstanding;
  logic complete;
  logic [NUM_QUEUES-1:0] check_queue;
  logic [NUM_QUEUES-1:0] complete_queue;

  logic [SWEEP_BITS-1:0] sweep_count;

  logic [1:0] write_enable;
  logic [SB_SRAM_ADDR_BITS-1:0] write_address;
  logic [LANES-1:0] write_lane;
  logic [SB_LANE_BITS-1:0] write_entry;
  logic [SB_SRAM_WIDTH-1:0] write_data;
  logic [SB_SRAM_WIDTH-1:0] write_mask;

  logic [NUM_QUEUES-1:0] mark;
  logic [QUEUE_BITS-1:0] scan_last;
  logic [NUM_QUEUES-1:0] scan_upper;
  logic [NUM_QUEUES-1:0] scan_busy;
  logic [NUM_QUEUES-1:0] scan_candidate;
  logic [NUM_QUEUES-1:0] pick_keep;
  logic [NUM_QUEUES-1:0] pick_skip;
  logic [NUM_QUEUES-1:0] pick;
  logic picked;
  logic [QUEUE_BITS-1:0] pick_queue;
  logic [COUNT_BITS-1:0] pick_release;

  logic [1:0] read_enable;
  logic [SB_SRAM_ADDR_BITS-1:0] read_address;
  logic [1:0][SB_SRAM_WIDTH-1:0] read_data;
  logic [SB_SRAM_WIDTH-1:0] read_word;

  logic stage1_valid;
  logic [QUEUE_BITS-1:0] stage1_queue;
  logic [LANE_BITS-1:0] stage1_lane;
  logic stage1_lap;
  logic stage2_valid;
  logic [QUEUE_BITS-1:0] stage2_queue;
  logic [LANE_BITS-1:0] stage2_lane;
  logic stage2_lap;
  logic stage3_valid;
  logic [QUEUE_BITS-1:0] stage3_queue;
  logic stage3_lap;
  logic [SB_LANE_BITS-1:0] head_entry;  // {done, pointer}
  logic release_now;
  logic [NUM_QUEUES-1:0] release_queue;

  // BOUNDARY REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      cp_valid_q <= 1'b0;
      cp_queue_q <= '0;
      cp_seq_q <= '0;
      cp_pointer_q <= '0;
    end else begin
      cp_valid_q <= cp_valid & core_ready;
      cp_queue_q <= cp_tag[TAG_BITS-1:SEQ_BITS];
      cp_seq_q <= cp_tag[SEQ_BITS-1:0];
      cp_pointer_q <= cp_pointer;
    end
  end

  // WINDOW CHECK
  always_comb begin
    check_hit = 1'b0;
    check_alloc = '0;
    check_release = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (cp_queue_q == QUEUE_BITS'(q)) begin
        check_hit = 1'b1;
        check_alloc = alloc_count[q];
        check_release = release_count[q];
      end
    end
  end

  assign check_window = check_alloc - check_release;
  assign check_distance = cp_seq_q - check_release[SEQ_BITS-1:0];
  assign check_position = check_release + COUNT_BITS'(check_distance);
  assign check_outstanding = check_hit & ({1'b0, check_distance} < check_window);
  assign complete = cp_valid_q & check_outstanding;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      check_queue[q] = cp_valid_q & (cp_queue_q == QUEUE_BITS'(q));
      complete_queue[q] = check_queue[q] & check_outstanding;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cp_stray_set <= 1'b0;
    end else begin
      cp_stray_set <= cp_valid_q & ~check_outstanding;
    end
  end

  // SWEEP
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_count <= '0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      sweep_count <= sweep_count + 1'b1;
      core_ready <= &sweep_count;
    end
  end

  assign core_ready_next = ~rst & (core_ready | (&sweep_count));

  // WRITE REGISTER
  // The done bit is the inverse of bit 5 of the bundle's position, so it
  // flips every lap and a release never has to clear it.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= '0;
      write_address <= '0;
      write_lane <= '0;
      write_entry <= '0;
    end else if (!core_ready) begin
      write_enable <= '1;
      write_address <= sweep_count;
      write_lane <= '1;
      write_entry <= '0;
    end else begin
      write_enable[0] <= complete & ~cp_queue_q[0];
      write_enable[1] <= complete & cp_queue_q[0];
      write_address <= {cp_queue_q[QUEUE_BITS-1:1], cp_seq_q[SEQ_BITS-1:LANE_BITS]};
      for (int lane = 0; lane < LANES; lane++) begin
        write_lane[lane] <= (cp_seq_q[LANE_BITS-1:0] == LANE_BITS'(lane));
      end
      write_entry <= {~check_position[COUNT_BITS-1], cp_pointer_q};
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_data[lane*SB_LANE_BITS +: SB_LANE_BITS] = write_entry;
      write_mask[lane*SB_LANE_BITS +: SB_LANE_BITS] = {SB_LANE_BITS{write_lane[lane]}};
    end
  end

  // MACROS
  // The even queues live in one macro and the odd queues in the other.
  rsch_sram_sb u_sram_even (
    .clk      (clk),
    .scan_mode(scan_mode),
    .ren      (read_enable[0]),
    .raddr    (read_address),
    .rdata    (read_data[0]),
    .wen      (write_enable[0]),
    .waddr    (write_address),
    .wdata    (write_data),
    .wmask    (write_mask)
  );

  rsch_sram_sb u_sram_odd (
    .clk      (clk),
    .scan_mode(scan_mode),
    .ren      (read_enable[1]),
    .raddr    (read_address),
    .rdata    (read_data[1]),
    .wen      (write_enable[1]),
    .waddr    (write_address),
    .wdata    (write_data),
    .wmask    (write_mask)
  );

  // SCAN PICK
  // The queue whose completion loads the write register in this cycle is
  // skipped, because its write reaches the macro at the same edge as this
  // pick's read. Queues still in the scan pipeline are skipped too. The
  // window check is late, so both picks are made and the check selects one.
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      scan_upper[q] = (QUEUE_BITS'(q) > scan_last);
      scan_busy[q] = (stage1_valid & (stage1_queue == QUEUE_BITS'(q)))
                   | (stage2_valid & (stage2_queue == QUEUE_BITS'(q)))
                   | (stage3_valid & (stage3_queue == QUEUE_BITS'(q)));
    end
  end

  assign scan_candidate = mark & ~scan_busy;
  assign pick_keep = first_from(scan_candidate, scan_upper);
  assign pick_skip = first_from(scan_candidate & ~check_queue, scan_upper);
  assign pick = check_outstanding ? pick_skip : pick_keep;
  assign picked = |pick;

  always_comb begin
    pick_queue = '0;
    pick_release = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      pick_queue = pick_queue | ({QUEUE_BITS{pick[q]}} & QUEUE_BITS'(q));
      pick_release = pick_release | ({COUNT_BITS{pick[q]}} & release_count[q]);
    end
  end

  // MARKS
  // A mark set by a completion or a release wins over the clear of a pick.
  always_ff @(posedge clk) begin
    if (rst) begin
      mark <= '0;
    end else begin
      mark <= (mark & ~pick) | complete_queue | release_queue;
    end
  end

  // The search starts above the last queue picked.
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_last <= QUEUE_BITS'(NUM_QUEUES - 1);
    end else if (picked) begin
      scan_last <= pick_queue;
    end
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= '0;
      read_address <= '0;
      stage1_valid <= 1'b0;
      stage1_queue <= '0;
      stage1_lane <= '0;
      stage1_lap <= 1'b0;
    end else begin
      read_enable[0] <= picked & ~pick_queue[0];
      read_enable[1] <= picked & pick_queue[0];
      read_address <= {pick_queue[QUEUE_BITS-1:1], pick_release[SEQ_BITS-1:LANE_BITS]};
      stage1_valid <= picked;
      stage1_queue <= pick_queue;
      stage1_lane <= pick_release[LANE_BITS-1:0];
      stage1_lap <= ~pick_release[COUNT_BITS-1];
    end
  end

  // MACRO READ
  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_queue <= '0;
      stage2_lane <= '0;
      stage2_lap <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_queue <= stage1_queue;
      stage2_lane <= stage1_lane;
      stage2_lap <= stage1_lap;
    end
  end

  // OUTPUT REGISTER
  // Only the head lane of the selected macro is kept.
  assign read_word = stage2_queue[0] ? read_data[1] : read_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
      stage3_queue <= '0;
      stage3_lap <= 1'b0;
      head_entry <= '0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_queue <= stage2_queue;
      stage3_lap <= stage2_lap;
      if (stage2_valid) begin
        head_entry <= read_word[stage2_lane*SB_LANE_BITS +: SB_LANE_BITS];
      end
    end
  end

  // EVALUATE
  assign release_now = stage3_valid & (head_entry[SB_LANE_BITS-1] == stage3_lap);

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      release_queue[q] = release_now & (stage3_queue == QUEUE_BITS'(q));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_count <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (release_queue[q]) begin
          release_count[q] <= release_count[q] + 1'b1;
        end
      end
    end
  end

  // RELEASE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      rl_valid <= 1'b0;
      rl_queue <= '0;
      rl_pointer <= '0;
    end else begin
      rl_valid <= release_now;
      if (release_now) begin
        rl_queue <= stage3_queue;
        rl_pointer <= head_entry[POINTER_BITS-1:0];
      end
    end
  end

endmodule
