module vertical_filter #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                row_setup,
  input  logic [47:0]         row_coefficients,

  input  logic                tap_valid,
  input  logic                tap_replicate,
  input  logic [2:0]          tap_index,
  input  logic [64*LANES-1:0] tap_samples,

  output logic                v_valid,
  output logic [2:0]          v_index,
  output logic [16*LANES-1:0] v_word
);

  localparam int WIDTH = 16 * LANES;

  logic [47:0]         coefficients;
  logic [4:0]          stage_valid;
  logic [4:0]          stage_replicate;
  logic [2:0]          stage_index [5];
  logic                filter_clock;
  logic [16*LANES-1:0] result;

  // coefficients of the row's phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficients <= 48'd0;
    end else if (row_setup) begin
      coefficients <= row_coefficients;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 5'd0;
      stage_replicate <= 5'd0;
      for (int stage = 0; stage < 5; stage++) begin
        stage_index[stage] <= 3'd0;
      end
    end else begin
      stage_valid <= {stage_valid[3:0], tap_valid};
      stage_replicate <= {stage_replicate[3:0], tap_replicate};
      stage_index[0] <= tap_index;
      for (int stage = 1; stage < 5; stage++) begin
        stage_index[stage] <= stage_index[stage-1];
      end
    end
  end

  clock_gate u_filter_gate (
    .clk       (clk),
    .enable    (tap_valid | (|stage_valid[3:0])),
    .test_mode (test_mode),
    .gated_clk (filter_clock)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tap_filter u_filter (
      .clk          (filter_clock),
      .samples      ({tap_samples[3*WIDTH+16*lane +: 16], tap_samples[2*WIDTH+16*lane +: 16],
                      tap_samples[WIDTH+16*lane +: 16], tap_samples[16*lane +: 16]}),
      .coefficients (coefficients),
      .result       (result[16*lane +: 16])
    );
  end

  // past the last word of a line every lane repeats the last sample
  assign v_valid = stage_valid[4];
  assign v_index = stage_index[4];
  assign v_word = stage_replicate[4] ? {LANES{result[16*LANES-1 -: 16]}} : result;

endmodule
