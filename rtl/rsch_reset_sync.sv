// Reset synchronizer with asynchronous assertion and synchronous release.
module rsch_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b1;
      rst <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      rst <= first_stage;
    end
  end

endmodule
