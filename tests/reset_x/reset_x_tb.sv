`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_REG_CYCLES = 4;   // both resets are held this many reg_clk cycles
  localparam int SETTLE_EDGES = 3;       // edges of a clock in reset before its outputs are checked
  localparam int RUN_CYCLES = 600;       // clk cycles after release

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always begin
    #0.556 clk = 1'b1;
    #0.555 clk = 1'b0;
  end

  initial begin
    #3.7;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // DESIGN WITH QUIET INPUTS
  // Nothing is initialised, and the resets start unknown as at power-up.
  logic rst_n = 1'bx;
  logic reg_rst_n = 1'bx;

  wire rq_ready;
  wire rl_valid;
  wire [4:0] rl_queue;
  wire [14:0] rl_pointer;
  wire cmd_act_valid;
  wire [3:0] cmd_act_bank;
  wire [14:0] cmd_act_row;
  wire cmd_rd_valid;
  wire [3:0] cmd_rd_bank;
  wire [4:0] cmd_rd_column;
  wire cmd_rd_autopre;
  wire [9:0] cmd_rd_tag;
  wire reg_ack;
  wire [15:0] reg_rdata;
  wire [16:0] scan_out;

  rsch dut (
    .rq_valid(1'b0), .rq_ready(rq_ready), .rq_queue('0), .rq_bank('0), .rq_row('0),
    .rq_column('0), .rq_length('0), .cr_valid(1'b0), .cr_queue('0), .cr_count('0),
    .rl_valid(rl_valid), .rl_queue(rl_queue), .rl_pointer(rl_pointer),
    .clk(clk), .rst_n(rst_n),
    .cmd_act_valid(cmd_act_valid), .cmd_act_bank(cmd_act_bank), .cmd_act_row(cmd_act_row),
    .cmd_rd_valid(cmd_rd_valid), .cmd_rd_bank(cmd_rd_bank), .cmd_rd_column(cmd_rd_column),
    .cmd_rd_autopre(cmd_rd_autopre), .cmd_rd_tag(cmd_rd_tag),
    .cp_valid(1'b0), .cp_tag('0), .cp_pointer('0), .cp_bank_hold('0), .cp_act_hold(1'b0),
    .ws_turn('0),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(1'b0), .reg_write(1'b0),
    .reg_addr('0), .reg_wdata('0), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  // UNKNOWN OUTPUTS
  int unknown [string];
  realtime first_unknown [string];
  int samples = 0;

  task automatic check(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first_unknown[name] = $realtime;
        $display("%10.3f ns  %s is unknown", $realtime, name);
      end
      unknown[name]++;
    end
  endtask

  // RESET SEQUENCE
  bit clk_settled = 1'b0;
  bit reg_settled = 1'b0;
  bit released = 1'b0;
  bit core_ready = 1'b0;
  realtime ready_time;

  initial begin
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_REG_CYCLES) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    released = 1'b1;
  end

  initial begin
    wait (rst_n === 1'b0);
    repeat (SETTLE_EDGES) @(posedge clk);
    clk_settled = 1'b1;
  end

  initial begin
    wait (reg_rst_n === 1'b0);
    repeat (SETTLE_EDGES) @(posedge reg_clk);
    reg_settled = 1'b1;
  end

  // CHECKS ON CLK
  // Control outputs once reset has acted, every output once the core is ready.
  always @(negedge clk) begin
    if (clk_settled) begin
      samples++;
      check("rq_ready", rq_ready);
      check("rl_valid", rl_valid);
      check("cmd_act_valid", cmd_act_valid);
      check("cmd_rd_valid", cmd_rd_valid);
      if (rq_ready === 1'b1 && !core_ready) begin
        core_ready = 1'b1;
        ready_time = $realtime;
      end
    end
    if (core_ready) begin
      check("rl_queue", rl_queue);
      check("rl_pointer", rl_pointer);
      check("cmd_act_bank", cmd_act_bank);
      check("cmd_act_row", cmd_act_row);
      check("cmd_rd_bank", cmd_rd_bank);
      check("cmd_rd_column", cmd_rd_column);
      check("cmd_rd_autopre", cmd_rd_autopre);
      check("cmd_rd_tag", cmd_rd_tag);
      check("scan_out", scan_out);
    end
  end

  // CHECKS ON REG_CLK
  always @(negedge reg_clk) begin
    if (reg_settled) begin
      check("reg_ack", reg_ack);
    end
    if (core_ready) begin
      check("reg_rdata", reg_rdata);
    end
  end

  // RESULT
  initial begin
    wait (released);
    repeat (RUN_CYCLES) @(posedge clk);

    if (!core_ready) begin
      $display("rq_ready never rose in %0d cycles after reset", RUN_CYCLES);
    end else begin
      $display("rq_ready rose at %0.3f ns, %0d clk cycles checked", ready_time, samples);
    end
    foreach (unknown[name]) begin
      $display("%s unknown in %0d samples from %0.3f ns", name, unknown[name], first_unknown[name]);
    end
    if (core_ready && unknown.num() == 0) begin
      $display("reset_x: pass, no output unknown after reset");
    end else begin
      $display("reset_x: FAIL, %0d outputs unknown after reset%s", unknown.num(),
               core_ready ? "" : ", core never ready");
      $error("outputs unknown after reset");
    end
    $finish;
  end

endmodule
