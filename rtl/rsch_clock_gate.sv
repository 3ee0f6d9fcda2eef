// Integrated clock gate with the domain reset forced into its enable.
module rsch_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset,
  output logic gated_clk
);

  // Reset opens the gate so that a synchronous reset reaches the gated flops.
  logic gate_enable;

  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_L u_cell (
    .CLK (clk),
    .ENA (gate_enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
