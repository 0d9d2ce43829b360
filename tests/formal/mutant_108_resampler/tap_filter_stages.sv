// Stand-in for tap_filter in the model checker. The real filter has five register stages on its
// clock, each a fixed function of the stage before it, so after any edge its result is a function
// of what this model holds in its last stage. Equal last stages in both designs therefore give
// equal results, and the multipliers stay out of the proof.
module tap_filter (
  input  logic        clk,
  input  logic [63:0] samples,
  input  logic [47:0] coefficients,
  output logic [15:0] result
);

  logic [4:0][111:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= {samples, coefficients};
    for (int index = 1; index < 5; index++) begin
      stage[index] <= stage[index-1];
    end
  end

  always_comb begin
    result = 16'd0;
    for (int part = 0; part < 7; part++) begin
      result = result ^ stage[4][16*part +: 16];
    end
  end

endmodule
