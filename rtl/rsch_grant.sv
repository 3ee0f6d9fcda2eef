// Grant of one bank: the highest-ranked eligible queue, held until the accept.
module rsch_grant
  import rsch_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic load,                                    // grant cycle of this bank
  input  logic free,                                    // bank takes part in this iteration
  input  logic [NUM_QUEUES-1:0] request,                // eligible queues at this bank
  input  logic [NUM_QUEUES-1:0][NUM_QUEUES-1:0] order,  // order[i][j]: i ranks above j
  input  logic [NUM_QUEUES-1:0] preference,             // queue prefers a group not turning
  output logic [NUM_QUEUES-1:0] grant,                  // one-hot or zero
  output logic [QUEUE_BITS-1:0] grant_queue,
  output logic grant_valid,
  output logic grant_prefer
);

  logic [NUM_QUEUES-1:0] pick;
  logic [QUEUE_BITS-1:0] pick_queue;
  logic grant_clk;

  // MASKED PICK
  always_comb begin
    for (int i = 0; i < NUM_QUEUES; i++) begin
      pick[i] = free & request[i];
      for (int j = 0; j < NUM_QUEUES; j++) begin
        pick[i] = pick[i] & (~request[j] | order[i][j]);
      end
    end
  end

  // PICK ENCODING
  // The accepts compare queue numbers, which is far smaller than comparing
  // one-hot rows, so the number is registered beside the row.
  always_comb begin
    pick_queue = '0;
    for (int i = 0; i < NUM_QUEUES; i++) begin
      pick_queue = pick_queue | (pick[i] ? QUEUE_BITS'(i) : '0);
    end
  end

  // GRANT REGISTERS
  rsch_clock_gate u_grant_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .reset(rst),
    .gated_clk(grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    if (rst) begin
      grant <= '0;
      grant_queue <= '0;
      grant_valid <= 1'b0;
      grant_prefer <= 1'b0;
    end else begin
      grant <= pick;
      grant_queue <= pick_queue;
      grant_valid <= |pick;
      grant_prefer <= |(pick & preference);
    end
  end

endmodule
