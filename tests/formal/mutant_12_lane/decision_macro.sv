// decision table macro after the kit's behavioural model: a read loads the output register, a write
// with A_REN also loads it with the written word (write-through), otherwise it holds
module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  // the array is not modelled: the word at A_ADDR is free, and the harness ties it between the two
  // designs, which is sound while both see the same writes and addresses
  (* anyseq *) wire [15:0] stored_word;
  logic [15:0] output_word;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_REN) begin
        output_word <= (stored_word & ~A_BM) | (A_DIN & A_BM);
      end
    end else if (A_MEN && A_REN) begin
      output_word <= stored_word;
    end
  end

  assign A_DOUT = output_word;

endmodule
