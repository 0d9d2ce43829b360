module log_bin (
  input  logic [15:0] value,
  output logic [4:0]  bin
);

  // two bins per octave: leading one position and the bit below it
  always_comb begin
    bin = 5'd0;
    for (int position = 1; position < 16; position++) begin
      if (value[position]) begin
        bin = {4'(position), value[position - 1]};
      end
    end
  end

endmodule
