// Configuration and status registers behind the register port.
module rsch_config
  import rsch_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // ACCESS
  input  logic acc_valid,
  input  logic acc_write,
  input  logic [7:0] acc_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] acc_wdata,                // no register is wider than 8 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] acc_rdata,

  // STATUS SOURCES
  input  logic rq_range_set,
  input  logic cr_range_set,
  input  logic cr_overflow_set,
  input  logic cp_stray_set,
  input  logic sched_idle,
  input  logic core_ready,
  input  logic release_pulse,

  // SETTINGS
  output logic enable,
  output logic [7:0] penalty,
  output logic [6:0] t_rc,
  output logic [5:0] t_rcd,
  output logic [6:0] t_rpre,
  output logic [3:0] t_rrd_s,
  output logic [3:0] t_rrd_l,
  output logic [5:0] t_faw,
  output logic [2:0] t_ccd_l
);

  localparam int FLAGS = STATUS_TIMING_REFUSED + 1;

  logic write;
  logic timing_address;
  logic timing_open;
  logic timing_write;
  logic timing_refused;
  logic [FLAGS-1:0] status_flags;
  logic [FLAGS-1:0] status_set;
  logic [FLAGS-1:0] status_clear;
  logic [15:0] status_value;
  logic [15:0] releases;
  logic settings_clk;

  // WRITE DECODE
  assign write = acc_valid & acc_write;
  assign timing_address = (acc_addr >= ADDR_T_RC) & (acc_addr <= ADDR_T_CCD_L);
  assign timing_open = ~enable & sched_idle;
  assign timing_write = write & timing_address & timing_open;
  assign timing_refused = write & timing_address & ~timing_open;

  // SETTINGS
  // The settings change only on a write, so their clock is gated by it.
  rsch_clock_gate u_settings_gate (
    .clk        (clk),
    .enable     (write),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      enable <= 1'b0;
      penalty <= DEFAULT_PENALTY;
      t_rc <= DEFAULT_T_RC;
      t_rcd <= DEFAULT_T_RCD;
      t_rpre <= DEFAULT_T_RPRE;
      t_rrd_s <= DEFAULT_T_RRD_S;
      t_rrd_l <= DEFAULT_T_RRD_L;
      t_faw <= DEFAULT_T_FAW;
      t_ccd_l <= DEFAULT_T_CCD_L;
    end else begin
      if (write && acc_addr == ADDR_CONTROL) begin
        enable <= acc_wdata[0];
      end
      if (write && acc_addr == ADDR_PENALTY) begin
        penalty <= acc_wdata[7:0];
      end
      if (timing_write && acc_addr == ADDR_T_RC) begin
        t_rc <= acc_wdata[6:0];
      end
      if (timing_write && acc_addr == ADDR_T_RCD) begin
        t_rcd <= acc_wdata[5:0];
      end
      if (timing_write && acc_addr == ADDR_T_RPRE) begin
        t_rpre <= acc_wdata[6:0];
      end
      if (timing_write && acc_addr == ADDR_T_RRD_S) begin
        t_rrd_s <= acc_wdata[3:0];
      end
      if (timing_write && acc_addr == ADDR_T_RRD_L) begin
        t_rrd_l <= acc_wdata[3:0];
      end
      if (timing_write && acc_addr == ADDR_T_FAW) begin
        t_faw <= acc_wdata[5:0];
      end
      if (timing_write && acc_addr == ADDR_T_CCD_L) begin
        t_ccd_l <= acc_wdata[2:0];
      end
    end
  end

  // STATUS
  // A flag raised in the cycle of its clear stays set.
  always_comb begin
    status_set = '0;
    status_set[STATUS_RQ_RANGE] = rq_range_set;
    status_set[STATUS_CR_RANGE] = cr_range_set;
    status_set[STATUS_CR_OVERFLOW] = cr_overflow_set;
    status_set[STATUS_CP_STRAY] = cp_stray_set;
    status_set[STATUS_TIMING_REFUSED] = timing_refused;
  end

  assign status_clear = (write && acc_addr == ADDR_STATUS) ? acc_wdata[FLAGS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_flags <= '0;
    end else begin
      status_flags <= status_set | (status_flags & ~status_clear);
    end
  end

  always_comb begin
    status_value = '0;
    status_value[FLAGS-1:0] = status_flags;
    status_value[STATUS_IDLE] = sched_idle;
    status_value[STATUS_READY] = core_ready;
  end

  // RELEASE COUNTER
  always_ff @(posedge clk) begin
    if (rst) begin
      releases <= '0;
    end else if (release_pulse) begin
      releases <= releases + 1'b1;
    end
  end

  // READ
  always_comb begin
    case (acc_addr)
      ADDR_ID: acc_rdata = ID_VALUE;
      ADDR_CONTROL: acc_rdata = {15'b0, enable};
      ADDR_STATUS: acc_rdata = status_value;
      ADDR_PENALTY: acc_rdata = {8'b0, penalty};
      ADDR_T_RC: acc_rdata = {9'b0, t_rc};
      ADDR_T_RCD: acc_rdata = {10'b0, t_rcd};
      ADDR_T_RPRE: acc_rdata = {9'b0, t_rpre};
      ADDR_T_RRD_S: acc_rdata = {12'b0, t_rrd_s};
      ADDR_T_RRD_L: acc_rdata = {12'b0, t_rrd_l};
      ADDR_T_FAW: acc_rdata = {10'b0, t_faw};
      ADDR_T_CCD_L: acc_rdata = {13'b0, t_ccd_l};
      ADDR_RELEASES: acc_rdata = releases;
      default: acc_rdata = '0;
    endcase
  end

endmodule
