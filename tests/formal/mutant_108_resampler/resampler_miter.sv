module resampler_miter #(
  parameter int LANE = 0,
  parameter bit EVERY_CYCLE = 1'b0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          slot,
  input  logic [9:0]    slot_length,
  input  logic [16:0]   step_x,
  input  logic [15:0]   offset_x,
  input  logic          v_valid,
  input  logic [2:0]    v_index,
  input  logic [63:0]   v_word,
  input  logic [191:0]  lane_coefficients
);

  localparam int LANES = 4;

  logic [19:0] phase_gold;
  logic [19:0] phase_mutant;
  logic [63:0] b_gold;
  logic [63:0] b_mutant;

  // clock of the model checker
  (* gclk *) logic global_clock;
  logic clock_phase;

  always_ff @(posedge global_clock) begin
    clock_phase <= !clock_phase;
  end

  always_comb begin
    assume (clk == clock_phase);
  end

  // reset in the first cycle, free after it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // registers without a reset power up alike in both designs
  always_comb begin
    if (!started) begin
      for (int entry = 0; entry < 8; entry++) begin
        assume (gold.buffer[entry] == mutant.buffer[entry]);
      end
      for (int lane = 1; lane < LANES; lane++) begin
        assume (gold.lane_step[lane] == mutant.lane_step[lane]);
      end
      assume (b_gold == b_mutant);
    end
  end

  // both designs, the coefficients shared because the coefficient bank reads them at lane_phase
  horizontal_resampler #(
    .LANES (LANES)
  ) gold (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .slot              (slot),
    .slot_length       (slot_length),
    .step_x            (step_x),
    .offset_x          (offset_x),
    .v_valid           (v_valid),
    .v_index           (v_index),
    .v_word            (v_word),
    .lane_phase        (phase_gold),
    .lane_coefficients (lane_coefficients),
    .lane_b            (b_gold)
  );

  horizontal_resampler_mutant #(
    .LANES (LANES)
  ) mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .slot              (slot),
    .slot_length       (slot_length),
    .step_x            (step_x),
    .offset_x          (offset_x),
    .v_valid           (v_valid),
    .v_index           (v_index),
    .v_word            (v_word),
    .lane_phase        (phase_mutant),
    .lane_coefficients (lane_coefficients),
    .lane_b            (b_mutant)
  );

  // lane_b is loaded from the last stage in the cycle after stage_valid[6]
  logic b_valid = 1'b0;

  always_ff @(posedge clk) begin
    b_valid <= gold.stage_valid[6];
  end

  // outputs
  always_comb begin
    assert (phase_gold == phase_mutant);
    if (b_valid || EVERY_CYCLE) begin
      assert (b_gold[16*LANE +: 16] == b_mutant[16*LANE +: 16]);
    end
  end

  // control and buffer alike
  always_comb begin
    if (!EVERY_CYCLE) begin
    assert (gold.waiting == mutant.waiting);
    assert (gold.wait_count == mutant.wait_count);
    assert (gold.row_length == mutant.row_length);
    assert (gold.group_active == mutant.group_active);
    assert (gold.group_first == mutant.group_first);
    assert (gold.group_remaining == mutant.group_remaining);
    assert (gold.group_fraction == mutant.group_fraction);
    assert (gold.group_word == mutant.group_word);
    assert (gold.group_offset == mutant.group_offset);
    assert (gold.window_word == mutant.window_word);
    assert (gold.window_offset == mutant.window_offset);
    assert (gold.window_first == mutant.window_first);
    assert (gold.stage_valid == mutant.stage_valid);
    for (int lane = 0; lane < LANES; lane++) begin
      assert (gold.lane_relative[lane] == mutant.lane_relative[lane]);
    end
    for (int lane = 1; lane < LANES; lane++) begin
      assert (gold.lane_step[lane] == mutant.lane_step[lane]);
    end
    for (int entry = 0; entry < 8; entry++) begin
      assert (gold.buffer[entry] == mutant.buffer[entry]);
    end
    end
  end

  // every filter stage of the lane alike while it holds a group
  always_comb begin
    if (!EVERY_CYCLE) begin
    if (gold.stage_valid[1]) begin
      assert (gold.tap_samples[LANE] == mutant.tap_samples[LANE]);
      assert (gold.tap_coefficients[LANE] == mutant.tap_coefficients[LANE]);
    end
    for (int index = 0; index < 5; index++) begin
      if (gold.stage_valid[index+2]) begin
        assert (gold.g_lane[LANE].u_filter.stage[index] == mutant.g_lane[LANE].u_filter.stage[index]);
      end
    end
    end
  end

endmodule
