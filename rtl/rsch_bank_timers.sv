// Bank free flags from the row timers, the bank holds and the work held by each bank.
module rsch_bank_timers
  import rsch_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 core_ready,
  input  logic                 enable,
  input  logic [NUM_BANKS-1:0] cp_bank_hold,
  input  logic [6:0]           t_rc,
  input  logic [6:0]           t_rpre,
  input  logic                 phase_last,
  input  logic [NUM_BANKS-1:0] match_bank,
  input  logic [NUM_BANKS-1:0] activate_bank,   // activate register loads for the bank
  input  logic [NUM_BANKS-1:0] precharge_bank,  // auto-precharge read register loads for the bank
  output logic [NUM_BANKS-1:0] bank_hold,
  output logic [NUM_BANKS-1:0] bank_free
);

  // HOLD REGISTERS
  logic [NUM_BANKS-1:0] hold_next;

  assign hold_next = cp_bank_hold & {NUM_BANKS{core_ready}};

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_hold <= '0;
    end else begin
      bank_hold <= hold_next;
    end
  end

  // BUSY BANKS
  // A bank is busy from its reservation up to the cycle its last read is issued.
  logic [NUM_BANKS-1:0] busy;
  logic [NUM_BANKS-1:0] busy_next;

  assign busy_next = (busy & ~precharge_bank) | (match_bank & {NUM_BANKS{phase_last}});

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      busy <= busy_next;
    end
  end

  // ROW TIMERS
  // The counter takes tRPRE one cycle after the precharge read, off the column issue path.
  // The free flag still sees the precharge in its own cycle.
  logic [NUM_BANKS-1:0] precharged;
  logic                 rc_zero;
  logic                 rpre_zero;
  logic                 rpre_low;
  logic [6:0]           rpre_less;
  logic [NUM_BANKS-1:0] free_next;
  logic [NUM_BANKS-1:0] free;

  assign rc_zero = (t_rc == 7'd0);
  assign rpre_zero = (t_rpre == 7'd0);
  assign rpre_low = (t_rpre <= 7'd1);
  assign rpre_less = rpre_zero ? 7'd0 : t_rpre - 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      precharged <= '0;
    end else begin
      precharged <= precharge_bank;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [6:0] remaining;        // cycles left of tRC and tRPRE
    logic [6:0] remaining_down;
    logic [6:0] remaining_next;
    logic       remaining_low;
    logic       done_next;

    assign remaining_low = (remaining <= 7'd1);
    assign remaining_down = remaining_low ? 7'd0 : remaining - 7'd1;

    // The precharge load keeps whatever is left of tRC, so one counter covers both rules.
    always_comb begin
      if (precharged[b]) begin
        remaining_next = (remaining_down > rpre_less) ? remaining_down : rpre_less;
      end else if (activate_bank[b]) begin
        remaining_next = t_rc;
      end else begin
        remaining_next = remaining_down;
      end
    end

    always_comb begin
      if (precharge_bank[b]) begin
        done_next = remaining_low & rpre_zero;
      end else if (precharged[b]) begin
        done_next = remaining_low & rpre_low;
      end else if (activate_bank[b]) begin
        done_next = rc_zero;
      end else begin
        done_next = remaining_low;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        remaining <= '0;
      end else begin
        remaining <= remaining_next;
      end
    end

    assign free_next[b] = ~busy_next[b] & done_next & ~hold_next[b];
  end

  // FREE FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '0;
    end else begin
      free <= free_next;
    end
  end

  // Enable is gated after the flop because its next value is not known here.
  assign bank_free = free & {NUM_BANKS{enable}};

endmodule
