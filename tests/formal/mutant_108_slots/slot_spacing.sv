// After a slot with slot_length L, no further slot and no change of slot_length for the next
// L + GAP - 1 cycles. kept is 0 in a cycle that breaks this.
module slot_spacing #(
  parameter int GAP = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot,
  input  logic [9:0]  slot_length,
  output logic        seen,
  output logic [10:0] since,
  output logic [9:0]  length,
  output logic        busy,
  output logic        kept
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
      since <= 11'd0;
      length <= 10'd0;
    end else if (slot) begin
      seen <= 1'b1;
      since <= 11'd1;
      length <= slot_length;
    end else if (since != 11'h7ff) begin
      since <= since + 11'd1;
    end
  end

  assign busy = seen && since < 11'(length) + 11'(GAP);
  assign kept = !busy || (!slot && slot_length == length);

endmodule
