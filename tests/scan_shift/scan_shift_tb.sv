`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int REG_CHAIN = 16;         // the chain on reg_clk
  localparam realtime PERIOD = 10ns;     // shift at 100 MHz on both clocks
  localparam realtime REG_OFFSET = 3ns;  // reg_clk is asynchronous to clk
  localparam int WALK = 64;              // a single 1, then zeros, ahead of the 0011 runs

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_OFFSET);
    forever #(PERIOD / 2) reg_clk = ~reg_clk;
  end

  // DESIGN IN SHIFT MODE
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  rsch dut (
    .rq_valid(1'b0), .rq_ready(), .rq_queue('0), .rq_bank('0), .rq_row('0), .rq_column('0),
    .rq_length('0), .cr_valid(1'b0), .cr_queue('0), .cr_count('0),
    .rl_valid(), .rl_queue(), .rl_pointer(),
    .clk(clk), .rst_n(1'b1),
    .cmd_act_valid(), .cmd_act_bank(), .cmd_act_row(), .cmd_rd_valid(), .cmd_rd_bank(),
    .cmd_rd_column(), .cmd_rd_autopre(), .cmd_rd_tag(),
    .cp_valid(1'b0), .cp_tag('0), .cp_pointer('0), .cp_bank_hold('0), .cp_act_hold(1'b0),
    .ws_turn('0),
    .reg_clk(reg_clk), .reg_rst_n(1'b1), .reg_req(1'b0), .reg_write(1'b0), .reg_addr('0),
    .reg_wdata('0), .reg_ack(), .reg_rdata(),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // CHAIN TABLE
  // One line per chain: number, length, 1 if the chain inverts, clock.
  int length [CHAINS];
  bit inverts [CHAINS];
  string clock_name [CHAINS];
  int longest;
  int pattern_length;
  bit table_read = 1'b0;

  initial begin
    string path;
    int file;
    int chain;
    int stages;
    int inverting;
    string clock;
    int found;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no chain table, give +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open the chain table %s", path);
    longest = 0;
    found = 0;
    while ($fscanf(file, "%d %d %d %s", chain, stages, inverting, clock) == 4) begin
      if (chain < 0 || chain >= CHAINS || stages < 1) $fatal(1, "bad line for chain %0d in %s", chain, path);
      length[chain] = stages;
      inverts[chain] = inverting[0];
      clock_name[chain] = clock;
      longest = (stages > longest) ? stages : longest;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) $fatal(1, "%s lists %0d chains, the design has %0d", path, found, CHAINS);

    // The 0011 runs fill the longest chain once.
    pattern_length = WALK + 4 * ((longest + 3) / 4);
    table_read = 1'b1;
  end

  function automatic logic pattern(int index);
    if (index < WALK) return index == 0;
    if (index < pattern_length) return ((index - WALK) % 4) >= 2;
    return 1'b0;
  endfunction

  // SHIFT AND COMPARE
  // Each chain is fed and sampled at the falling edge of its clock. The bit fed in cycle c is
  // expected at scan_out in cycle c + length, after the chain's own inversion.
  int misses [CHAINS];
  int compared [CHAINS];
  bit done [CHAINS];

  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    wire chain_clock = (k == REG_CHAIN) ? reg_clk : clk;

    initial begin
      logic expected;

      wait (table_read);

      for (int cycle = 0; cycle < pattern_length + length[k]; cycle++) begin
        @(negedge chain_clock);
        if (cycle >= length[k]) begin
          expected = pattern(cycle - length[k]) ^ inverts[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            misses[k]++;
            if (misses[k] <= 3) begin
              $display("chain %0d: cycle %0d, scan_out %b, expected %b", k, cycle, scan_out[k], expected);
            end
          end
        end
        scan_in[k] = pattern(cycle);
      end
      done[k] = 1'b1;
    end
  end

  // RESULT
  initial begin
    int passed;
    int failed;

    passed = 0;
    failed = 0;
    wait (table_read);
    for (int k = 0; k < CHAINS; k++) wait (done[k]);

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d  length %3d  %s  %0d bits compared  %s  (%s)", k, length[k],
               inverts[k] ? "inverting    " : "non-inverting", compared[k],
               misses[k] == 0 ? "pass" : $sformatf("FAIL, %0d misses", misses[k]), clock_name[k]);
      if (misses[k] == 0) passed++;
      else failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("scan shift failed on %0d chains", failed);
    $finish;
  end

  initial begin
    wait (table_read);
    #(PERIOD * (pattern_length + longest + 64) + REG_OFFSET);
    $fatal(1, "scan shift did not finish");
  end

endmodule
