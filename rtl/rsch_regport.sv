// Four-phase register port and its crossings between reg_clk and clk.
module rsch_regport (
  // REG_CLK SIDE
  input  logic reg_clk,
  input  logic reg_rst,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic reg_ack,
  output logic [15:0] reg_rdata,

  // CLK SIDE
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic core_ready,
  input  logic [15:0] acc_rdata,
  output logic acc_valid,
  output logic acc_write,
  output logic [7:0] acc_addr,
  output logic [15:0] acc_wdata
);

  logic req_in;
  logic write_in;
  logic [7:0] addr_in;
  logic [15:0] wdata_in;
  logic ack_synced;

  logic req_synced;
  logic capture_valid;
  logic capture_load;
  logic capture_clk;
  logic core_ack;
  logic [15:0] core_rdata;

  // BOUNDARY REGISTERS
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      req_in <= 1'b0;
      write_in <= 1'b0;
      addr_in <= '0;
      wdata_in <= '0;
    end else begin
      req_in <= reg_req;
      write_in <= reg_write;
      addr_in <= reg_addr;
      wdata_in <= reg_wdata;
    end
  end

  // ACKNOWLEDGE TO REG_CLK
  // The acknowledge rises only for a request that is up, so an acknowledge
  // still in the synchronizer after a port reset is not taken for a new one.
  rsch_sync #(.WIDTH(1)) u_ack_sync (
    .clk(reg_clk),
    .d  (core_ack),
    .q  (ack_synced)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= ack_synced & (req_in | reg_ack);
      if (ack_synced && req_in && !reg_ack) begin
        reg_rdata <= core_rdata;
      end
    end
  end

  // REQUEST TO CLK
  rsch_sync #(.WIDTH(1)) u_req_sync (
    .clk(clk),
    .d  (req_in),
    .q  (req_synced)
  );

  // CAPTURE
  // Direction, address and data are held by the protocol, so they are
  // sampled once, in the first cycle that sees the synchronized request.
  assign capture_load = req_synced & ~core_ack & ~capture_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= req_synced & ~core_ack;
    end
  end

  rsch_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture_load),
    .test_enable(scan_en),
    .reset      (rst),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (rst) begin
      acc_write <= 1'b0;
      acc_addr <= '0;
      acc_wdata <= '0;
    end else begin
      acc_write <= write_in;
      acc_addr <= addr_in;
      acc_wdata <= wdata_in;
    end
  end

  // ACCESS
  // Built from flops only. The core reset is asserted asynchronously and must
  // not reach the acknowledge and data flops below, which no reset clears, so
  // an access taken at the first edge in reset is served from the values held
  // before it, and core_ready stops the next one.
  assign acc_valid = req_synced & capture_valid & ~core_ack & core_ready;

  // ACKNOWLEDGE AND READ DATA
  // No core reset here: an acknowledged transfer keeps its acknowledge and
  // data until the request falls, so reg_clk never sees a short pulse.
  always_ff @(posedge clk) begin
    if (!req_synced) begin
      core_ack <= 1'b0;
      core_rdata <= '0;
    end else if (acc_valid) begin
      core_ack <= 1'b1;
      core_rdata <= acc_rdata;
    end
  end

endmodule
