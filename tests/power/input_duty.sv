`timescale 1ns / 1ps

module input_duty (
  input logic pix_clk,
  input logic a_de,
  input logic b_de
);

  longint unsigned cycles = 0;
  longint unsigned a_words = 0;
  longint unsigned b_words = 0;

  always @(posedge pix_clk) begin
    cycles <= cycles + 1;
    if (a_de === 1'b1) begin
      a_words <= a_words + 1;
    end
    if (b_de === 1'b1) begin
      b_words <= b_words + 1;
    end
  end

  final begin
    $display("DUTY input %m a_de %0d cycles %0d", a_words, cycles);
    $display("DUTY input %m b_de %0d cycles %0d", b_words, cycles);
    $display("DUTY run %m ns %0.3f", $realtime);
  end

endmodule

bind fusion_engine input_duty u_input_duty (
  .pix_clk (pix_clk),
  .a_de    (a_de),
  .b_de    (b_de)
);
