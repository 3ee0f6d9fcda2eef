// Accept seen from one bank: whether the queue it granted takes it.
module rsch_accept
  import rsch_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic granted,
  input  logic prefer,                       // the queue prefers a group not turning
  input  logic [NUM_BANKS-1:0] same_queue,   // bank granted the same queue
  input  logic [NUM_GROUPS-1:0] turn_mask,
  input  logic [NUM_BANKS-1:0] bank_first,   // bank at or above the slot's bank pointer
  output logic accepted
);

  localparam int GROUP_BANKS = NUM_BANKS / NUM_GROUPS;

  logic turning;
  logic [NUM_BANKS-1:0] earlier;
  logic [NUM_BANKS-1:0] beaten;

  assign turning = turn_mask[BANK / GROUP_BANKS];

  // ROTATING ORDER
  // Bank c comes before this bank when c is at or above the pointer and this
  // bank is not, or when both sit on the same side and c is lower.
  always_comb begin
    for (int c = 0; c < NUM_BANKS; c++) begin
      if (c < BANK) begin
        earlier[c] = bank_first[c] | ~bank_first[BANK];
      end else begin
        earlier[c] = bank_first[c] & ~bank_first[BANK];
      end
    end
  end

  // RIVALS
  // With the preference set, a bank whose group is not turning beats a
  // turning one wherever it lies. Otherwise the earlier bank wins.
  always_comb begin
    for (int c = 0; c < NUM_BANKS; c++) begin
      if (c == BANK) begin
        beaten[c] = 1'b0;
      end else if (prefer && (turning != turn_mask[c / GROUP_BANKS])) begin
        beaten[c] = same_queue[c] & turning;
      end else begin
        beaten[c] = same_queue[c] & earlier[c];
      end
    end
  end

  assign accepted = granted & ~(|beaten);

endmodule
