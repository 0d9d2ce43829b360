module tap_filter (
  input  logic        clk,
  input  logic [63:0] samples,
  input  logic [47:0] coefficients,
  output logic [15:0] result
);

  logic        [21:0] low_product [4];
  logic signed [21:0] high_product [4];
  logic signed [27:0] product [4];
  logic signed [28:0] pair_sum [2];
  logic signed [19:0] total;

  // split multiply, low six coefficient bits unsigned and high six signed
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 4; tap++) begin
      low_product[tap] <= samples[16*tap +: 16] * coefficients[12*tap +: 6];
      high_product[tap] <= $signed({1'b0, samples[16*tap +: 16]}) * $signed(coefficients[12*tap+6 +: 6]);
    end
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 4; tap++) begin
      product[tap] <= $signed({high_product[tap], 6'd0}) + $signed({6'd0, low_product[tap]});
    end
  end

  // tap sums in two steps, the rounding constant in the second, only the bits above the shift kept
  always_ff @(posedge clk) begin
    pair_sum[0] <= 29'(product[0]) + 29'(product[1]);
    pair_sum[1] <= 29'(product[2]) + 29'(product[3]);
  end

  always_ff @(posedge clk) begin
    total <= 20'((30'(pair_sum[0]) + 30'(pair_sum[1]) + 30'sd512) >>> 10);
  end

  // clamp to 16 bits
  always_ff @(posedge clk) begin
    if (total[19]) begin
      result <= 16'd0;
    end else if (|total[18:16]) begin
      result <= 16'hffff;
    end else begin
      result <= total[15:0];
    end
  end

endmodule
