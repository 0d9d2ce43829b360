module horizontal_resampler #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                slot,
  input  logic [9:0]          slot_length,
  input  logic [16:0]         step_x,
  input  logic [15:0]         offset_x,

  input  logic                v_valid,
  input  logic [2:0]          v_index,
  input  logic [16*LANES-1:0] v_word,

  output logic [5*LANES-1:0]  lane_phase,
  input  logic [48*LANES-1:0] lane_coefficients,
  output logic [16*LANES-1:0] lane_b
);

  localparam int WIDTH = 16 * LANES;
  localparam int WINDOW = LANES + 3;

  // group 0 is stepped 15 cycles after the slot, so that its window is read in slot + 16
  localparam int START_WAIT = 13;

  logic              buffer_clock;
  logic [WIDTH-1:0]  buffer [8];

  logic              waiting;
  logic [3:0]        wait_count;
  logic [9:0]        row_length;
  logic              group_active;
  logic              group_first;
  logic [9:0]        group_remaining;
  logic [15:0]       group_fraction;
  logic [2:0]        group_word;
  logic [1:0]        group_offset;
  logic [18:0]       group_total;
  logic [2:0]        offset_sum;

  logic [17:0]       lane_step [1:LANES-1];
  logic [1:0]        lane_relative [LANES];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0]       lane_position [LANES];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]        window_word;
  logic [1:0]        window_offset;
  logic              window_first;

  logic [6:0]        stage_valid;
  logic              filter_clock;
  logic [15:0]       window [WINDOW];
  logic [3*WIDTH-1:0] words;
  logic [63:0]       tap_samples [LANES];
  logic [47:0]       tap_coefficients [LANES];
  logic [15:0]       result [LANES];

  // vertical results, eight words ahead of the window
  clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (v_valid),
    .test_mode (test_mode),
    .gated_clk (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (v_valid && v_index == 3'(entry)) begin
        buffer[entry] <= v_word;
      end
    end
  end

  // phase accumulator of lane 0
  assign group_total = {3'd0, group_fraction} + 19'(LANES) * {2'd0, step_x};
  assign offset_sum = {1'b0, group_offset} + group_total[18:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      wait_count <= 4'd0;
      row_length <= 10'd0;
      group_active <= 1'b0;
      group_first <= 1'b0;
      group_remaining <= 10'd0;
      group_fraction <= 16'd0;
      group_word <= 3'd0;
      group_offset <= 2'd0;
    end else begin
      if (slot) begin
        waiting <= 1'b1;
        wait_count <= 4'(START_WAIT);
        row_length <= slot_length;
      end else if (waiting) begin
        wait_count <= wait_count - 4'd1;
        if (wait_count == 4'd0) begin
          waiting <= 1'b0;
        end
      end
      if (waiting && wait_count == 4'd0) begin
        group_active <= row_length != 10'd0;
        group_first <= 1'b1;
        group_remaining <= row_length;
        group_fraction <= offset_x;
        group_word <= 3'd7;
        group_offset <= 2'(LANES - 1);
      end else if (group_active) begin
        group_first <= 1'b0;
        group_remaining <= group_remaining - 10'd1;
        if (group_remaining == 10'd1) begin
          group_active <= 1'b0;
        end
        group_fraction <= group_total[15:0];
        if (offset_sum >= 3'(LANES)) begin
          group_offset <= 2'(offset_sum - 3'(LANES));
          group_word <= group_word + 3'd1;
        end else begin
          group_offset <= offset_sum[1:0];
        end
      end
    end
  end

  // lane phases, registered once before they fan out
  always_ff @(posedge clk) begin
    for (int lane = 1; lane < LANES; lane++) begin
      lane_step[lane] <= 18'(lane) * {1'b0, step_x};
    end
  end

  always_comb begin
    lane_position[0] = {2'd0, group_fraction};
    for (int lane = 1; lane < LANES; lane++) begin
      lane_position[lane] = {2'd0, group_fraction} + lane_step[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_relative[lane] <= 2'd0;
        lane_phase[5*lane +: 5] <= 5'd0;
      end
      window_word <= 3'd0;
      window_offset <= 2'd0;
      window_first <= 1'b0;
      stage_valid <= 7'd0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_relative[lane] <= lane_position[lane][17:16];
        lane_phase[5*lane +: 5] <= lane_position[lane][15:11];
      end
      window_word <= group_word;
      window_offset <= group_offset;
      window_first <= group_first;
      stage_valid <= {stage_valid[5:0], group_active};
    end
  end

  // window of samples from lane 0's first tap, the sample left of the line repeats sample 0
  assign words = {buffer[window_word + 3'd2], buffer[window_word + 3'd1], buffer[window_word]};

  always_comb begin
    for (int position = 0; position < WINDOW; position++) begin
      window[position] = words[16*(32'(window_offset) + position) +: 16];
    end
    if (window_first) begin
      window[0] = window[1];
    end
  end

  clock_gate u_filter_gate (
    .clk       (clk),
    .enable    (|stage_valid),
    .test_mode (test_mode),
    .gated_clk (filter_clock)
  );

  // tap select and coefficients of each lane's phase
  always_ff @(posedge filter_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tap = 0; tap < 4; tap++) begin
        tap_samples[lane][16*tap +: 16] <= window[32'(lane_relative[lane]) + tap];
      end
      tap_coefficients[lane] <= lane_coefficients[48*lane +: 48];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tap_filter u_filter (
      .clk          (filter_clock),
      .samples      (tap_samples[lane]),
      .coefficients (tap_coefficients[lane]),
      .result       (result[lane])
    );
  end

  // pipeline register toward the lanes
  always_ff @(posedge filter_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_b[16*lane +: 16] <= result[lane];
    end
  end

endmodule
