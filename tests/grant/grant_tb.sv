// Random test of one bank's grant registers against release 1.1's behaviour, cycle by cycle.
module grant_tb;
  import rsch_pkg::*;

  logic clk = 1'b0;
  logic rst;
  logic load;
  logic free;
  logic [NUM_QUEUES-1:0] request;
  logic [NUM_QUEUES-1:0][NUM_QUEUES-1:0] order;
  logic [NUM_QUEUES-1:0] preference;
  logic [NUM_QUEUES-1:0] grant;
  logic [QUEUE_BITS-1:0] grant_queue;
  logic grant_valid;
  logic grant_prefer;

  rsch_grant dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .load(load),
    .free(free),
    .request(request),
    .order(order),
    .preference(preference),
    .grant(grant),
    .grant_queue(grant_queue),
    .grant_valid(grant_valid),
    .grant_prefer(grant_prefer)
  );

  always #1 clk = ~clk;

  // REFERENCE
  // Release 1.1 loads the grant on every load cycle, whether the bank takes part or not.
  logic [NUM_QUEUES-1:0] pick;
  logic [QUEUE_BITS-1:0] pick_queue;
  logic [NUM_QUEUES-1:0] model_grant;
  logic [QUEUE_BITS-1:0] model_queue;
  logic model_valid;
  logic model_prefer;

  always_comb begin
    pick_queue = '0;
    for (int i = 0; i < NUM_QUEUES; i++) begin
      pick[i] = free & request[i];
      for (int j = 0; j < NUM_QUEUES; j++) begin
        pick[i] = pick[i] & (~request[j] | order[i][j]);
      end
      pick_queue = pick_queue | (pick[i] ? QUEUE_BITS'(i) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      model_grant <= '0;
      model_queue <= '0;
      model_valid <= 1'b0;
      model_prefer <= 1'b0;
    end else if (load) begin
      model_grant <= pick;
      model_queue <= pick_queue;
      model_valid <= |pick;
      model_prefer <= |(pick & preference);
    end
  end

  // STIMULUS
  // A random ranking each cycle, so that one queue at most is picked. Loads, free banks and
  // preferences are drawn so that grants are set, held and cleared many times.
  function automatic void draw_order();
    int rank [NUM_QUEUES];
    for (int q = 0; q < NUM_QUEUES; q++) rank[q] = q;
    rank.shuffle();
    for (int i = 0; i < NUM_QUEUES; i++) begin
      for (int j = 0; j < NUM_QUEUES; j++) begin
        order[i][j] = rank[i] <= rank[j];
      end
    end
  endfunction

  int cycles = 20000;
  int compared = 0;
  int prefer_set = 0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    rst = 1'b1;
    {load, free, request, preference} = '0;
    draw_order();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      load = ($urandom_range(3) != 0);
      free = ($urandom_range(2) != 0);
      request = {$urandom(), $urandom()} & {NUM_QUEUES{$urandom_range(4) != 0}};
      preference = {$urandom(), $urandom()};
      draw_order();
      if (grant !== model_grant || grant_queue !== model_queue || grant_valid !== model_valid
          || grant_prefer !== model_prefer) begin
        $error("GRANT FAIL in cycle %0d: grant %h queue %0d valid %b prefer %b, expected %h %0d %b %b",
               cycle, grant, grant_queue, grant_valid, grant_prefer,
               model_grant, model_queue, model_valid, model_prefer);
        $finish;
      end
      compared++;
      prefer_set += model_prefer;
    end
    $display("GRANT PASS: %0d cycles compared, %0d with a preferred grant", compared, prefer_set);
    $finish;
  end

endmodule
