// Scoreboard SRAM with its read and write ports on the core clock.
module rsch_sram_sb (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic read_enable;
  logic write_enable;

  assign read_enable = ren & ~scan_mode;
  assign write_enable = wen & ~scan_mode;

  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (raddr),
    .rdata_out(rdata),
    .wen_in   (write_enable),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in (wmask)
  );

endmodule
