module coefficient_bank
  import fusion_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                coef_write,
  input  logic                coef_read,
  input  logic                coef_bank,
  input  logic [6:0]          coef_index,
  input  logic [11:0]         coef_wdata,
  output logic [11:0]         coef_rdata,

  input  logic [4:0]          row_phase,
  output logic [47:0]         row_coefficients,
  input  logic [5*LANES-1:0]  lane_phase,
  output logic [48*LANES-1:0] lane_coefficients
);

  localparam int WORD = TAPS * COEF_BITS;

  logic [WORD-1:0] bank_word [2][PHASES];

  // one clock gate per phase word, opened by its write strobe
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar phase = 0; phase < PHASES; phase++) begin : g_phase
      logic            word_clock;
      logic [WORD-1:0] word;

      // the gate also opens during reset, so that the reset value is clocked in where the reset has no edge
      clock_gate u_gate (
        .clk       (clk),
        .enable    ((coef_write && coef_bank == 1'(bank) && coef_index[6:2] == 5'(phase)) || !rst_n),
        .test_mode (test_mode),
        .gated_clk (word_clock)
      );

      always_ff @(posedge word_clock or negedge rst_n) begin
        if (!rst_n) begin
          word <= {12'd0, 12'd0, 12'd1024, 12'd0};
        end else if (coef_write && coef_bank == 1'(bank) && coef_index[6:2] == 5'(phase)) begin
          for (int tap = 0; tap < 4; tap++) begin
            if (coef_index[1:0] == 2'(tap)) begin
              word[12*tap +: 12] <= coef_wdata;
            end
          end
        end
      end

      assign bank_word[bank][phase] = word;
    end
  end

  // register read port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rdata <= 12'd0;
    end else if (coef_read) begin
      coef_rdata <= bank_word[coef_bank][coef_index[6:2]][12*coef_index[1:0] +: 12];
    end
  end

  // filter read ports
  assign row_coefficients = bank_word[0][row_phase];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_coefficients[48*lane +: 48] = bank_word[1][lane_phase[5*lane +: 5]];
  end

endmodule
