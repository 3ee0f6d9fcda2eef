// PAYLOADS WHILE A VALID IS LOW
// The interface document (Figures for verification) has the payload fields of cmd_act_ and
// cmd_rd_ at 0 while their valid is low. The bench compares a payload with the model only while
// its valid is high, so this checker, instantiated in the bench on the block's pins, holds the
// pins to the rule at every clk edge from the third edge with rst_n low on: through every later
// core reset, the sweep and traffic. A payload register that a reset leaves holding a value, or
// sets to 1, fails here. Like the bench, it samples the pins at the clk edge, as the registers
// left them at the edge before, and it fails through the bench's own report.
module rsch_payload_check (
  input logic        clk,
  input logic        rst_n,
  input logic        cmd_act_valid,
  input logic [3:0]  cmd_act_bank,
  input logic [14:0] cmd_act_row,
  input logic        cmd_rd_valid,
  input logic [3:0]  cmd_rd_bank,
  input logic [4:0]  cmd_rd_column,
  input logic        cmd_rd_autopre,
  input logic [9:0]  cmd_rd_tag
);

  int low_edges = 0;                             // clk edges seen with rst_n low, up to 2

  always @(posedge clk) begin
    if (low_edges == 2) begin
      if (cmd_act_valid === 1'b0 && {cmd_act_bank, cmd_act_row} !== '0)
        rsch_tb.fail($sformatf("cmd_act_ carries bank %0h row %0h with its valid low%s", cmd_act_bank,
                               cmd_act_row, rst_n === 1'b0 ? " during a core reset" : ""));
      if (cmd_rd_valid === 1'b0 && {cmd_rd_bank, cmd_rd_column, cmd_rd_autopre, cmd_rd_tag} !== '0)
        rsch_tb.fail($sformatf("cmd_rd_ carries bank %0h column %0h autopre %b tag %0h with its valid low%s",
                               cmd_rd_bank, cmd_rd_column, cmd_rd_autopre, cmd_rd_tag,
                               rst_n === 1'b0 ? " during a core reset" : ""));
    end
    if (rst_n === 1'b0 && low_edges < 2) low_edges++;
  end

endmodule
