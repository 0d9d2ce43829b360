`timescale 1ns / 1ps

module gate_duty (
  input logic clk,
  input logic gated_clk
);

  longint unsigned cycles = 0;
  longint unsigned pulses = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  always @(posedge gated_clk) begin
    pulses <= pulses + 1;
  end

  final begin
    $display("DUTY gate %m pulses %0d cycles %0d", pulses, cycles);
  end

endmodule

bind clock_gate gate_duty u_gate_duty (
  .clk       (clk),
  .gated_clk (gated_clk)
);
