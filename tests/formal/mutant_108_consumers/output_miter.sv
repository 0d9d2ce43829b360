module output_miter
  import fusion_pkg::*;
#(
  parameter bit B_RULE = 1'b1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hsync,
  input  logic          period_vsync,
  input  logic          slot,
  input  logic          slot_last,
  input  logic          lane_valid,
  input  logic [63:0]   lane_a,
  input  logic [63:0]   lane_b,
  input  logic [63:0]   lane_b_other,
  input  logic [15:0]   lane_class
);

  localparam int LANES = 4;

  logic          vsync_first;
  logic          hsync_first;
  logic          de_first;
  logic [143:0]  data_first;
  logic          end_first;
  logic          vsync_second;
  logic          hsync_second;
  logic          de_second;
  logic [143:0]  data_second;
  logic          end_second;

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

  // the two copies see different lane_b only in cycles without lane_valid
  always_comb begin
    if (B_RULE && lane_valid) begin
      assume (lane_b == lane_b_other);
    end
  end

  output_stage #(
    .LANES (LANES)
  ) first (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .hsync        (hsync),
    .period_vsync (period_vsync),
    .slot         (slot),
    .slot_last    (slot_last),
    .lane_valid   (lane_valid),
    .lane_a       (lane_a),
    .lane_b       (lane_b),
    .lane_class   (lane_class),
    .out_vsync    (vsync_first),
    .out_hsync    (hsync_first),
    .out_de       (de_first),
    .out_data     (data_first),
    .frame_end    (end_first)
  );

  output_stage #(
    .LANES (LANES)
  ) second (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .hsync        (hsync),
    .period_vsync (period_vsync),
    .slot         (slot),
    .slot_last    (slot_last),
    .lane_valid   (lane_valid),
    .lane_a       (lane_a),
    .lane_b       (lane_b_other),
    .lane_class   (lane_class),
    .out_vsync    (vsync_second),
    .out_hsync    (hsync_second),
    .out_de       (de_second),
    .out_data     (data_second),
    .frame_end    (end_second)
  );

  // outputs
  always_comb begin
    assert (vsync_first == vsync_second);
    assert (hsync_first == hsync_second);
    assert (de_first == de_second);
    assert (data_first == data_second);
    assert (end_first == end_second);
  end

  // registers alike, the aligned words while they hold a pixel
  always_comb begin
    if (B_RULE) begin
      assert (first.hsync_chain == second.hsync_chain);
      assert (first.hsync_last == second.hsync_last);
      assert (first.enabled == second.enabled);
      assert (first.last_row == second.last_row);
      assert (first.tail == second.tail);
      assert (first.align_valid == second.align_valid);
      for (int stage = 0; stage < LANE_LATENCY; stage++) begin
        if (first.align_valid[stage]) begin
          assert (first.align_a[stage] == second.align_a[stage]);
          assert (first.align_b[stage] == second.align_b[stage]);
        end
      end
    end
  end

endmodule
