module resampler_timing #(
  parameter bit RULE = 1'b1,
  parameter bit INVARIANTS = 1'b1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          sync_rst_n,
  input  logic          slot,
  input  logic [9:0]    slot_length,
  input  logic          slot_odd,
  input  logic          row_de,
  input  logic [63:0]   row_data,
  input  logic          row_odd,
  input  logic [16:0]   step_x,
  input  logic [15:0]   offset_x,
  input  logic          v_valid,
  input  logic [2:0]    v_index,
  input  logic [63:0]   v_word,
  input  logic [191:0]  lane_coefficients
);

  localparam int LANES = 4;

  logic        lane_valid;
  logic [63:0] lane_a;
  logic [19:0] lane_phase;
  logic [63:0] lane_b;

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

  // slot rule, proved at the input stage
  logic        seen;
  logic [10:0] since;
  logic [9:0]  length;
  logic        busy;
  logic        kept;

  slot_spacing u_rule (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot        (slot),
    .slot_length (slot_length),
    .seen        (seen),
    .since       (since),
    .length      (length),
    .busy        (busy),
    .kept        (kept)
  );

  always_comb begin
    if (RULE) begin
      assume (kept);
    end
  end

  a_line_delay #(
    .LANES (LANES)
  ) u_a_line_delay (
    .clk           (clk),
    .rst_n         (rst_n),
    .sync_rst_n    (sync_rst_n),
    .test_mode     (1'b0),
    .row_de        (row_de),
    .row_data      (row_data),
    .row_odd       (row_odd),
    .slot          (slot),
    .slot_length   (slot_length),
    .slot_odd      (slot_odd),
    .delayed_valid (lane_valid),
    .delayed_a     (lane_a)
  );

  horizontal_resampler #(
    .LANES (LANES)
  ) u_horizontal_resampler (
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
    .lane_phase        (lane_phase),
    .lane_coefficients (lane_coefficients),
    .lane_b            (lane_b)
  );

  // lane_b is loaded from the last filter stage in the cycle after stage_valid[6]
  logic b_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= u_horizontal_resampler.stage_valid[6];
    end
  end

  always_comb begin
    assert (lane_valid == b_valid);
  end

  // both units as functions of the cycles since the slot
  logic [10:0] pairs;
  logic [10:0] groups;
  logic [10:0] request_position;
  logic        request_last;

  assign pairs = (11'(length) + 11'd1) >> 1;
  assign groups = 11'(length);

  always_comb begin
    if (!INVARIANTS) begin
    end else if (!seen) begin
      assert (!u_horizontal_resampler.waiting);
      assert (u_horizontal_resampler.wait_count == 4'd0);
      assert (!u_horizontal_resampler.group_active);
      assert (u_horizontal_resampler.group_remaining == 10'd0);
      assert (u_horizontal_resampler.stage_valid == 7'd0);
      assert (!b_valid);
      assert (!u_a_line_delay.read_active);
      assert (!u_a_line_delay.read_turn);
      assert (u_a_line_delay.read_valid == 4'd0);
      assert (!u_a_line_delay.stream_valid);
      assert (u_a_line_delay.hold_valid == '0);
    end else begin
      assert (since != 11'd0);

      // resampler
      assert (u_horizontal_resampler.waiting == (since <= 11'd14));
      assert (u_horizontal_resampler.wait_count == ((since <= 11'd14) ? 4'(11'd14 - since) : 4'd15));
      assert (u_horizontal_resampler.row_length == length);
      assert (u_horizontal_resampler.group_active == (since >= 11'd15 && since < 11'd15 + groups));
      assert (u_horizontal_resampler.group_remaining ==
              ((since >= 11'd15 && since < 11'd15 + groups) ? 10'(groups + 11'd15 - since) : 10'd0));
      for (int stage = 0; stage < 7; stage++) begin
        assert (u_horizontal_resampler.stage_valid[stage] ==
                (since >= 11'(16 + stage) && since < 11'(16 + stage) + groups));
      end
      assert (b_valid == (since >= 11'd23 && since < 11'd23 + groups));

      // A line delay reads
      assert (u_a_line_delay.read_active == (length > 10'd2 && since + 11'd2 <= 2 * pairs));
      assert (u_a_line_delay.read_turn == (u_a_line_delay.read_active && !since[0]));
      if (u_a_line_delay.read_active) begin
        assert (u_a_line_delay.read_remaining == 9'(pairs - ((since + 11'd1) >> 1)));
      end
      for (int stage = 0; stage < 4; stage++) begin
        request_position = since - 11'(1 + stage);
        request_last = request_position + 11'd2 == 2 * pairs;
        assert (u_a_line_delay.read_valid[stage] ==
                (since >= 11'(1 + stage) && groups != 11'd0 && !request_position[0]
                 && request_position + 11'd2 <= 2 * pairs));
        if (u_a_line_delay.read_valid[stage]) begin
          assert (u_a_line_delay.read_high[stage] == !(request_last && length[0]));
        end
      end
      assert (u_a_line_delay.stream_valid == (since >= 11'd4 && since < 11'd4 + groups));
      for (int stage = 0; stage < 19; stage++) begin
        assert (u_a_line_delay.hold_valid[stage] == (since >= 11'(5 + stage) && since < 11'(5 + stage) + groups));
      end
    end
  end

endmodule
