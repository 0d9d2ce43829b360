// the multipliers of the vertical filter are cut out: the result is free and held equal in both
// designs, while the harness checks that both filters take equal samples and coefficients
module tap_filter (
  input  logic        clk,
  input  logic [63:0] samples,
  input  logic [47:0] coefficients,
  output logic [15:0] result
);

  (* anyseq *) logic [15:0] value;

  assign result = value;

endmodule

module tap_filter_mutant (
  input  logic        clk,
  input  logic [63:0] samples,
  input  logic [47:0] coefficients,
  output logic [15:0] result
);

  (* anyseq *) logic [15:0] value;

  assign result = value;

endmodule
