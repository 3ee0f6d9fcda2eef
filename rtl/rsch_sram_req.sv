// Request SRAM of one bank.
module rsch_sram_req (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);

  logic macro_enable;

  assign macro_enable = ce & ~scan_mode;

  fakeram7_256x34 u_macro (
    .clk    (clk),
    .ce_in  (macro_enable),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
