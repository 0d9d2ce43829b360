`timescale 1ns / 1ps

module macro_duty #(
  parameter string PORT = "A"
) (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren
);

  // cycles by the state of MEN, WEN and REN at the clock edge, as the Liberty's power conditions name them
  longint unsigned states [8];
  longint unsigned unknown = 0;
  longint unsigned cycles = 0;

  initial begin
    foreach (states[state]) begin
      states[state] = 0;
    end
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if ($isunknown({men, wen, ren})) begin
      unknown <= unknown + 1;
    end else begin
      states[{men, wen, ren}] <= states[{men, wen, ren}] + 1;
    end
  end

  final begin
    $display("DUTY macro %m port %s states %0d %0d %0d %0d %0d %0d %0d %0d unknown %0d cycles %0d", PORT,
             states[0], states[1], states[2], states[3], states[4], states[5], states[6], states[7], unknown, cycles);
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_duty #(.PORT("A")) u_port_a_duty (
  .clk (A_CLK),
  .men (A_MEN),
  .wen (A_WEN),
  .ren (A_REN)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist macro_duty #(.PORT("A")) u_port_a_duty (
  .clk (A_CLK),
  .men (A_MEN),
  .wen (A_WEN),
  .ren (A_REN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist macro_duty #(.PORT("A")) u_port_a_duty (
  .clk (A_CLK),
  .men (A_MEN),
  .wen (A_WEN),
  .ren (A_REN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist macro_duty #(.PORT("B")) u_port_b_duty (
  .clk (B_CLK),
  .men (B_MEN),
  .wen (B_WEN),
  .ren (B_REN)
);
