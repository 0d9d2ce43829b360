module frame_harness (
  input  logic        clk,
  input  logic        pix_rst_n,
  input  logic        a_vsync,
  input  logic        a_hsync,
  input  logic        a_de,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        build_busy,
  input  logic        loops_empty
);

  localparam int LANES = 4;

  logic [1:0]  reset_cycles = 2'd0;
  logic        started;

  logic        rst_n;
  logic        sync_rst_n;

  logic [11:0] a_height;
  logic        frame_begin;
  logic        frame_end;
  logic        hsync;
  logic        line_start;
  logic        row_de;
  logic        row_odd;
  logic        period_vsync;
  logic        slot;
  logic [9:0]  slot_length;
  logic        slot_first;
  logic        slot_last;
  logic        slot_odd;
  logic        lane_valid;

  // reset for the first three cycles
  always_ff @(posedge clk) begin
    if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
  end

  assign started = reset_cycles == 2'd3;

  always_comb begin
    if (!started) begin
      assume (!pix_rst_n);
    end
  end

  // no fabric side here: the pixel domain's release permit is held high
  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_in_n   (pix_rst_n),
    .release_permit (1'b1),
    .test_mode  (1'b0),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  control_registers #(
    .LANES (LANES)
  ) u_control_registers (
    .clk              (clk),
    .rst_n            (rst_n),
    .sync_rst_n       (sync_rst_n),
    .test_mode        (1'b0),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_done         (),
    .reg_error        (),
    .reg_rdata        (),
    .a_width          (),
    .a_height         (a_height),
    .b_width          (),
    .b_height         (),
    .step_x           (),
    .step_y           (),
    .offset_x         (),
    .offset_y         (),
    .coef_write       (),
    .coef_read        (),
    .coef_bank        (),
    .coef_index       (),
    .coef_wdata       (),
    .coef_rdata       (12'd0),
    .frame_begin      (frame_begin),
    .frame_end        (frame_end),
    .window_miss      (1'b0),
    .loops_empty      (loops_empty),
    .frame_count      (),
    .frame_class_zero (),
    .build_start      (),
    .build_clear      (),
    .build_busy       (build_busy),
    .floors           (),
    .mem_read         (),
    .mem_write        (),
    .mem_table        (),
    .mem_addr         (),
    .mem_wdata        (),
    .mem_rdata        ('0)
  );

  input_stage #(
    .LANES (LANES)
  ) u_input_stage (
    .clk           (clk),
    .rst_n         (rst_n),
    .a_vsync       (a_vsync),
    .a_hsync       (a_hsync),
    .a_de          (a_de),
    .a_data        ('0),
    .b_vsync       (1'b0),
    .b_de          (1'b0),
    .b_data        ('0),
    .a_height      (a_height),
    .hsync         (hsync),
    .line_start    (line_start),
    .row_de        (row_de),
    .row_data      (),
    .row_odd       (row_odd),
    .frame_begin   (frame_begin),
    .a_frame_start (),
    .a_frame_id    (),
    .b_word_valid  (),
    .b_word        (),
    .b_frame_start (),
    .b_frame_id    (),
    .period_vsync  (period_vsync),
    .slot          (slot),
    .slot_length   (slot_length),
    .slot_first    (slot_first),
    .slot_last     (slot_last),
    .slot_odd      (slot_odd),
    .slot_frame_id ()
  );

  a_line_delay #(
    .LANES (LANES)
  ) u_a_line_delay (
    .clk           (clk),
    .rst_n         (rst_n),
    .sync_rst_n    (sync_rst_n),
    .test_mode     (1'b0),
    .row_de        (row_de),
    .row_data      ('0),
    .row_odd       (row_odd),
    .slot          (slot),
    .slot_length   (slot_length),
    .slot_odd      (slot_odd),
    .delayed_valid (lane_valid),
    .delayed_a     ()
  );

  output_stage #(
    .LANES (LANES)
  ) u_output_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .hsync        (hsync),
    .period_vsync (period_vsync),
    .slot         (slot),
    .slot_last    (slot_last),
    .lane_valid   (lane_valid),
    .lane_a       ('0),
    .lane_b       ('0),
    .lane_class   ('0),
    .out_vsync    (),
    .out_hsync    (),
    .out_de       (),
    .out_data     (),
    .frame_end    (frame_end)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // channel A as the interface specification allows it, traced at the input stage's second register,
  // which follows the ports by two cycles once the reset is over
  logic        line_start_now;
  logic        de_now;
  logic        row_start;
  logic        row_end;
  logic        armed;
  logic [11:0] row_count;
  logic [11:0] period_now;
  logic        frame_in_progress;

  assign line_start_now = u_input_stage.line_start;
  assign de_now = u_input_stage.de;
  assign row_start = u_input_stage.row_start;
  assign row_end = ~u_input_stage.de & u_input_stage.de_previous & u_input_stage.current_row;
  assign armed = u_input_stage.armed;
  assign row_count = u_input_stage.row_count;
  assign period_now = u_input_stage.period_now;
  assign frame_in_progress = u_control_registers.frame_in_progress;

  logic [12:0] position = 13'h1FFF;
  logic [12:0] position_now;
  logic [12:0] row_position = 13'd0;
  logic        vsync_last = 1'b1;
  logic        have_frame;
  logic [11:0] frame_height = 12'd0;
  logic [11:0] frame_offset = 12'd0;
  logic [9:0]  frame_length = 10'd0;
  logic        frame_in_progress_last = 1'b0;
  logic [11:0] a_height_last = 12'd0;
  logic        first_row_started;
  logic [5:0]  quiet = 6'h3F;

  assign position_now = line_start_now ? 13'd0 : (position == 13'h1FFF ? position : position + 13'd1);

  always_ff @(posedge clk) begin
    position <= position_now;
    vsync_last <= u_input_stage.vsync;
    frame_in_progress_last <= frame_in_progress;
    a_height_last <= a_height;
    quiet <= de_now ? 6'd0 : (quiet == 6'h3F ? quiet : quiet + 6'd1);
  end

  // the frame record starts again with the pixel path after a reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_frame <= 1'b0;
      first_row_started <= 1'b0;
    end else begin
      first_row_started <= row_start && row_count == 12'd0;
      if (row_start) begin
        have_frame <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      row_position <= position_now;
      frame_height <= a_height;
      if (row_count == 12'd0) begin
        frame_offset <= period_now;
      end
    end
    if (row_end && row_count == 12'd1) begin
      frame_length <= u_input_stage.current_length;
    end
  end

  // line periods and frames, once the input stage holds port values
  logic [1:0] released = 2'd0;
  logic       settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 2'd0;
    end else if (released != 2'd3) begin
      released <= released + 2'd1;
    end
  end

  assign settled = released == 2'd3;

  always_comb begin
    if (settled) begin
      if (u_input_stage.vsync != vsync_last) begin
        assume (line_start_now);
      end
      if (de_now) begin
        assume (!u_input_stage.vsync);
      end
      if (de_now && !u_input_stage.de_previous) begin
        assume (!line_start_now && position_now >= 13'd4);
      end
      if (armed && de_now && u_input_stage.current_row) begin
        assume (u_input_stage.current_length != 10'd512);
      end
      if (row_start) begin
        assume (!u_input_stage.current_row);
`ifndef FRAME_RULES_DROPPED
        assume (row_count < a_height);
        assume (row_count == 12'd0 || row_count != frame_height);
`endif
        if (row_count != 12'd0) begin
          assume (period_now == u_input_stage.previous_offset);
        end else if (have_frame) begin
          assume (!u_input_stage.previous_row && !u_input_stage.output_row);
        end
      end
      if (row_end && row_count != 12'd1) begin
        assume (u_input_stage.current_length == frame_length);
      end
      if (line_start_now && armed) begin
`ifndef FRAME_RULES_DROPPED
        if (u_input_stage.current_row) begin
          assume (quiet >= 6'd40);
        end else begin
          assume (row_count == 12'd0 || row_count >= frame_height);
          if (have_frame) begin
            assume (int'(position) + 1 >= int'(frame_offset) + int'(frame_length) + 40);
          end
        end
`endif
      end
      if (u_input_stage.a_vsync_rise && armed) begin
        assume (row_count == 12'd0 || row_count == frame_height);
      end
      if ((frame_in_progress_last && frame_in_progress) || first_row_started) begin
        assume (a_height == a_height_last);
      end
    end
  end

  // output of a row, counted from its slot
  logic [9:0]  since_slot_last;
  logic [9:0]  length_last;
  logic        slot_seen_last;
  logic [9:0]  since_slot;
  logic [9:0]  length;
  logic        slot_seen;
  logic        slot_done;
  logic [9:0]  pairs;

  assign since_slot = slot ? 10'd0 : (since_slot_last == 10'h3FF ? since_slot_last : since_slot_last + 10'd1);
  assign length = slot ? slot_length : length_last;
  assign slot_seen = ~line_start_now & (slot | slot_seen_last);
  assign slot_done = slot | slot_seen_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_slot_last <= 10'h3FF;
      length_last <= 10'd0;
      slot_seen_last <= 1'b0;
    end else begin
      since_slot_last <= since_slot;
      length_last <= length;
      slot_seen_last <= slot_seen;
    end
  end

  assign pairs = (length + 10'd1) >> 1;

  function automatic logic in_window(input logic [9:0] value, input int low, input int high);
    return int'(value) >= low && int'(value) <= high;
  endfunction

  function automatic int saturated(input int value);
    return value > 8191 ? 8191 : value;
  endfunction

  // every valid pixel inside an output frame
  always_comb begin
    if (started) begin
      assert (!lane_valid || u_control_registers.frame_active);
    end
  end

  // reachability run: a fixed input sequence of line periods of 50 cycles, A_HEIGHT set to 1, a
  // frame start in period 1 and 5, one row of two groups in period 2 and 6
`ifdef REACH
  logic [8:0] cycle = 9'd0;
  logic [5:0] phase;
  logic [2:0] period;

  always_ff @(posedge clk) begin
    if (cycle != 9'h1FF) begin
      cycle <= cycle + 9'd1;
    end
  end

  assign phase = 6'(cycle % 50);
  assign period = 3'(cycle / 50);

  always_comb begin
    assume (a_hsync == (phase == 6'd0));
    assume (a_vsync == (period == 3'd1 || period == 3'd5));
    assume (a_de == ((period == 3'd2 || period == 3'd6) && (phase == 6'd4 || phase == 6'd5)));
    assume (reg_req == (cycle == 9'd10));
    assume (reg_write && reg_addr == 16'h0014 && reg_wdata == 32'd1);
    assume (!build_busy && loops_empty);
    if (started) begin
      assume (pix_rst_n);
    end
  end
`endif

  // reachability: a pixel of the first frame, its end, and the start of the next frame
  logic frame_ended = 1'b0;

  always_ff @(posedge clk) begin
    if (frame_end) begin
      frame_ended <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      cover (lane_valid);
      cover (frame_end);
      cover (frame_ended && u_input_stage.frame_begin);
    end
  end

  // the self-test compares at the property alone
`ifndef FRAME_RULES_DROPPED

  // invariants: the output pipeline as a function of the cycles since the slot
  always_comb begin
    if (started) begin
      assert (length <= 10'd512);
      for (int stage = 0; stage < 4; stage++) begin
        assert (u_a_line_delay.read_valid[stage] == (int'(since_slot) >= stage + 1
                && since_slot[0] == 1'((stage + 1) % 2) && int'(since_slot) - stage - 1 <= 2 * int'(pairs) - 2));
        if (u_a_line_delay.read_valid[stage]) begin
          assert (u_a_line_delay.read_high[stage] == !(length[0] && int'(since_slot) - stage - 1 == 2 * int'(pairs) - 2));
        end
      end
      assert (u_a_line_delay.read_active == (since_slot != 10'd0 && int'(since_slot) <= 2 * int'(pairs) - 2));
      if (u_a_line_delay.read_active) begin
        assert (u_a_line_delay.read_turn == !since_slot[0]);
        assert (int'(u_a_line_delay.read_remaining) == int'(pairs) - 1 - (int'(since_slot) - 1) / 2);
      end
      assert (u_a_line_delay.stream_valid == in_window(since_slot, 4, 3 + int'(length)));
      for (int stage = 0; stage < 19; stage++) begin
        assert (u_a_line_delay.hold_valid[stage] == in_window(since_slot, 5 + stage, 4 + stage + int'(length)));
      end
      for (int stage = 0; stage < 6; stage++) begin
        assert (u_output_stage.align_valid[stage] == in_window(since_slot, 24 + stage, 23 + stage + int'(length)));
      end
      assert (u_output_stage.out_de == in_window(since_slot, 30, 29 + int'(length)));
      for (int stage = 0; stage < 8; stage++) begin
        assert (u_output_stage.tail[stage] == (u_output_stage.last_row && int'(since_slot) == 30 + int'(length) + stage));
      end
    end
  end

  // invariants: slots, records and frames
  always_comb begin
    if (started) begin
      if (armed) begin
        assert (int'(period_now) == (int'(position_now) > 4095 ? 4095 : int'(position_now)));
      end
      if (!slot_seen) begin
        assert (int'(since_slot) >= 38 + int'(length));
      end else begin
        assert (u_input_stage.output_row && length == u_input_stage.slot_length);
        if (!slot) begin
          assert (u_output_stage.last_row == u_input_stage.slot_last);
        end
        assert (int'(since_slot) == (int'(position_now) - int'(u_input_stage.output_offset) > 1023 ? 1023
                                    : int'(position_now) - int'(u_input_stage.output_offset)));
      end
      if (u_input_stage.output_row && !slot_seen && !line_start_now) begin
        assert (int'(position_now) < int'(u_input_stage.output_offset));
      end
      if (u_input_stage.current_row || u_input_stage.previous_row || u_input_stage.output_row) begin
        assert (armed && have_frame);
      end
      if (u_input_stage.current_row) begin
        assert (int'(row_position) >= int'(u_input_stage.current_offset));
        assert (u_input_stage.current_last == (row_count == frame_height));
        assert (row_count != 12'd0);
        assert (u_input_stage.current_offset == frame_offset);
        if (!de_now && !row_end) begin
          assert (u_input_stage.current_length == frame_length);
        end
        if (de_now) begin
          assert (int'(position_now) == saturated(int'(row_position) + int'(u_input_stage.current_length)));
        end else if (!line_start_now) begin
          assert (int'(position_now) >= saturated(int'(row_position) + int'(u_input_stage.current_length) + int'(quiet)));
        end
        assert (u_input_stage.current_length != 10'd0 && u_input_stage.current_length <= 10'd512);
      end
      if (u_input_stage.current_row && row_count == 12'd1) begin
        assert (!u_input_stage.previous_row && !u_input_stage.output_row);
      end
      if (u_input_stage.current_row && row_count == 12'd2) begin
        assert (u_input_stage.previous_row && !u_input_stage.previous_last && !u_input_stage.output_row);
      end
      if (u_input_stage.current_row && row_count > 12'd2) begin
        assert (u_input_stage.previous_row && !u_input_stage.previous_last);
        assert (u_input_stage.output_row && !u_input_stage.slot_last);
      end
      if (!u_input_stage.current_row && u_input_stage.previous_row) begin
        assert (u_input_stage.previous_last == u_input_stage.current_last);
        if (!u_input_stage.current_last) begin
          assert (u_input_stage.output_row == (row_count > 12'd1));
        end
      end
      if (u_input_stage.previous_row && u_input_stage.output_row) begin
        assert (!u_input_stage.slot_last);
      end
      if (u_input_stage.previous_row) begin
        assert (u_input_stage.previous_offset == frame_offset && u_input_stage.previous_length == frame_length);
      end
      if (u_input_stage.output_row) begin
        assert (u_input_stage.output_offset == frame_offset && u_input_stage.slot_length == frame_length);
      end
      assert (frame_length <= 10'd512);
      if (have_frame) begin
        assert (frame_offset >= 12'd4);
      end
      if (have_frame && !u_input_stage.current_row) begin
        assert (frame_length != 10'd0);
      end
      if (u_input_stage.previous_row && u_input_stage.previous_last) begin
        assert (!u_input_stage.current_row && u_input_stage.current_last);
      end
      if (u_input_stage.output_row && u_input_stage.slot_last) begin
        assert (!u_input_stage.previous_row && !u_input_stage.current_row && u_input_stage.current_last);
      end
      if (u_input_stage.previous_row && !u_input_stage.previous_last) begin
        assert (u_input_stage.current_row || !u_input_stage.current_last);
      end
      if (u_input_stage.output_row && !u_input_stage.slot_last) begin
        assert (u_input_stage.previous_row);
      end
      if (u_input_stage.current_row && !u_input_stage.current_last) begin
        assert (row_count < frame_height);
      end

      // frames
      if (u_input_stage.current_row) begin
        assert (u_control_registers.frame_active || u_input_stage.frame_begin);
      end
      assert (u_input_stage.frame_begin == first_row_started);
      if (u_input_stage.previous_row) begin
        assert (u_control_registers.frame_active);
      end
      if (u_input_stage.output_row && (!u_input_stage.slot_last || !slot_done || int'(since_slot) < 38 + int'(length))) begin
        assert (u_control_registers.frame_active);
      end
      if (u_input_stage.output_row && u_input_stage.slot_last && slot_done && int'(since_slot) >= 38 + int'(length)) begin
        assert (!u_control_registers.frame_active);
      end
      if (!u_input_stage.current_row && !u_input_stage.previous_row && !u_input_stage.output_row) begin
        assert (!u_control_registers.frame_active && !u_input_stage.frame_begin);
      end
      if (!u_input_stage.current_row && !u_input_stage.previous_row && !u_input_stage.output_row) begin
        assert (row_count == 12'd0 || row_count == frame_height || !have_frame);
      end
      if (frame_in_progress) begin
        assert (frame_height == a_height);
      end
      if (have_frame) begin
        assert (u_input_stage.frame_last_row == frame_height - 12'd1);
        assert (row_count <= frame_height);
        if (u_input_stage.current_last) begin
          assert (row_count == 12'd0 || row_count == frame_height);
        end else begin
          assert (row_count != 12'd0 && row_count < frame_height);
        end
      end else begin
        assert (row_count == 12'd0 && !u_control_registers.frame_active);
      end
    end
  end

`endif

endmodule
