module top_rule_harness (
  input  logic        clk,
  input  logic        pix_rst_n,
  input  logic        a_vsync,
  input  logic        a_hsync,
  input  logic        a_de,
  input  logic        b_vsync,
  input  logic        b_de,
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
  logic [1:0]  slot_frame_id;
  logic        lane_valid;
  logic [11:0] b_height;
  logic        a_frame_start;
  logic [1:0]  a_frame_id;
  logic        b_word_valid;
  logic        b_frame_start;
  logic [1:0]  b_frame_id;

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

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_in_n   (pix_rst_n),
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
    .b_height         (b_height),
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
    .b_vsync       (b_vsync),
    .b_de          (b_de),
    .b_data        ('0),
    .a_height      (a_height),
    .hsync         (hsync),
    .line_start    (line_start),
    .row_de        (row_de),
    .row_data      (),
    .row_odd       (row_odd),
    .frame_begin   (frame_begin),
    .a_frame_start (a_frame_start),
    .a_frame_id    (a_frame_id),
    .b_word_valid  (b_word_valid),
    .b_word        (),
    .b_frame_start (b_frame_start),
    .b_frame_id    (b_frame_id),
    .period_vsync  (period_vsync),
    .slot          (slot),
    .slot_length   (slot_length),
    .slot_first    (slot_first),
    .slot_last     (slot_last),
    .slot_odd      (slot_odd),
    .slot_frame_id (slot_frame_id)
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

  // the rule of the mutant 2 proof, watching the line store's inputs as the top drives them
  b_line_rule #(
    .LANES (LANES)
  ) u_rule (
    .clk              (clk),
    .rst_n            (rst_n),
    .sync_rst_n       (sync_rst_n),
    .test_mode        (1'b0),
    .line_start       (line_start),
    .b_word_valid     (b_word_valid),
    .b_word           ('0),
    .b_frame_start    (b_frame_start),
    .b_frame_id       (b_frame_id),
    .a_frame_start    (a_frame_start),
    .a_frame_id       (a_frame_id),
    .slot             (slot),
    .slot_first       (slot_first),
    .slot_frame_id    (slot_frame_id),
    .slot_length      (slot_length),
    .b_width          (10'd512),
    .b_height         (b_height),
    .step_x           (17'h10000),
    .step_y           (17'h10000),
    .offset_y         (16'd0),
    .row_coefficients ('0),
    .row_phase        (),
    .window_miss      (),
    .v_valid          (),
    .v_index          (),
    .v_word           ()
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
        assume (row_count < a_height);
        assume (row_count == 12'd0 || row_count != frame_height);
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
        if (u_input_stage.current_row) begin
          assume (quiet >= 6'd40);
        end else begin
          assume (row_count == 12'd0 || row_count >= frame_height);
`ifndef BLANKING_RULE_DROPPED
          if (have_frame) begin
            assume (int'(position) + 1 >= int'(frame_offset) + int'(frame_length) + 40);
          end
`endif
        end
      end
      if (u_input_stage.a_vsync_rise && armed) begin
        assume (row_count == 12'd0 || row_count == frame_height);
      end
      if ((frame_in_progress_last && frame_in_progress) || first_row_started) begin
        assume (a_height == a_height_last);
      end
    end
  end

  // channel B at the same register stage, with each frame named by its place against A's latest frame start
  localparam logic [1:0] NEXT = 2'd0;
  localparam logic [1:0] LATEST = 2'd1;
  localparam logic [1:0] PREVIOUS = 2'd2;
  localparam logic [1:0] OLDER = 2'd3;

  logic        b_vsync_last = 1'b1;
  logic [11:0] b_height_last = 12'd0;
  logic        row_rise;
  logic        b_first_word;
  logic        awaiting;
  logic        b_known;
  logic [1:0]  b_frame;
  logic [1:0]  b_frame_started;
  logic [1:0]  rows_frame;
  logic        row_seen;
  logic [12:0] rise_position;
  logic        word_seen;

  function automatic logic [1:0] aged(input logic [1:0] relation);
    return relation == NEXT ? LATEST : (relation == LATEST ? PREVIOUS : OLDER);
  endfunction

  function automatic logic [1:0] distance(input logic [1:0] relation);
    return relation == NEXT ? 2'd1 : (relation == LATEST ? 2'd0 : 2'd3);
  endfunction

  assign row_rise = de_now & ~u_input_stage.de_previous;
  assign b_first_word = u_input_stage.b_de_stage & ~word_seen;
  assign b_frame_started = (awaiting & ~u_input_stage.a_vsync_rise) ? LATEST : NEXT;

  always_ff @(posedge clk) begin
    b_vsync_last <= u_input_stage.b_vsync_level;
    b_height_last <= b_height;
  end

  // B frames matched to A frames by position, and the frame of the latest rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awaiting <= 1'b0;
      b_known <= 1'b0;
      b_frame <= OLDER;
      rows_frame <= OLDER;
      row_seen <= 1'b0;
      rise_position <= 13'd0;
      word_seen <= 1'b0;
    end else begin
      if (u_input_stage.a_vsync_rise) begin
        awaiting <= 1'b1;
      end else if (row_rise) begin
        awaiting <= 1'b0;
      end
      if (u_input_stage.b_vsync_rise) begin
        b_known <= 1'b1;
      end
      if (u_input_stage.b_vsync_rise) begin
        b_frame <= u_input_stage.a_vsync_rise ? aged(b_frame_started) : b_frame_started;
      end else if (u_input_stage.a_vsync_rise) begin
        b_frame <= aged(b_frame);
      end
      if (u_input_stage.a_vsync_rise) begin
        rows_frame <= aged(rows_frame);
      end else if (awaiting && row_rise) begin
        rows_frame <= LATEST;
      end
      if (line_start_now) begin
        row_seen <= 1'b0;
        word_seen <= 1'b0;
      end else begin
        if (row_rise) begin
          row_seen <= 1'b1;
          rise_position <= position_now;
        end
        if (u_input_stage.b_de_stage) begin
          word_seen <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (settled) begin
      // B_HEIGHT only between output frames
`ifndef HEIGHT_RULE_DROPPED
      if (frame_in_progress_last && frame_in_progress) begin
        assume (b_height == b_height_last);
      end
`endif

      // every frame has a row, and a row starts at most 4095 cycles into its period
      if (u_input_stage.a_vsync_rise) begin
        assume (!awaiting);
      end
      if (row_rise) begin
        assume (position_now <= 13'd4095);
      end

      // b_vsync at period starts, and no B word before the earliest a_de offset
      if (u_input_stage.b_vsync_level != b_vsync_last) begin
        assume (line_start_now);
      end
      if (u_input_stage.b_de_stage) begin
        assume (!line_start_now && position_now >= 13'd4);
      end
      // word 0 no later than 4 cycles after the offset of the period's row, or else of the line's own frame
`ifndef WORD_TIMING_DROPPED
      if (b_first_word && row_seen) begin
        assume (int'(position_now) <= int'(rise_position) + 4);
      end
      if (b_first_word && !row_seen && b_known && b_frame == rows_frame && rows_frame != OLDER) begin
        assume (int'(position_now) <= int'(frame_offset) + 4);
      end
`endif

      // no line of a frame older than the frame of the latest rows
      if (b_first_word && b_known) begin
        assume (!(rows_frame == LATEST && (b_frame == PREVIOUS || b_frame == OLDER)));
        assume (!(rows_frame == PREVIOUS && b_frame == OLDER));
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

  // cycles since the last slot before this cycle
  logic [9:0] elapsed;
  logic [2:0] elapsed_short;
  logic       slot_ever;

  assign elapsed = since_slot_last == 10'h3FF ? since_slot_last : since_slot_last + 10'd1;
  assign elapsed_short = elapsed > 10'd7 ? 3'd7 : 3'(elapsed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ever <= 1'b0;
    end else if (slot) begin
      slot_ever <= 1'b1;
    end
  end

  // the rule's filters never act, no B frame starts in a row's guard, and a late line is never of the
  // slot's frame
  always_comb begin
    if (started) begin
      if (u_rule.busy) begin
        assert (!slot);
        assert (!line_start);
        assert (b_height == u_rule.held_height);
        assert (!b_frame_start);
      end
      if (slot) begin
        assert (!b_frame_start);
      end
      if (u_rule.first_word && u_rule.late) begin
        assert (u_rule.u_b_line_store.current_id != slot_frame_id);
`ifndef GOALS_ONLY
        assert (u_rule.u_b_line_store.current_id == slot_frame_id + 2'd1);
`endif
      end
    end
  end

  // reachability run: line periods of 50 cycles, A_HEIGHT set to 2, a frame start in period 1 with rows in
  // periods 2 and 3, a B frame with the A frame and a line of it in period 4, and a B frame of the next A
  // frame from period 5 with a line that begins 20 cycles into period 5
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
    assume (a_vsync == (period == 3'd1));
    assume (a_de == ((period == 3'd2 || period == 3'd3) && (phase == 6'd4 || phase == 6'd5)));
    assume (b_vsync == (period == 3'd1 || period == 3'd5));
    assume (b_de == ((period == 3'd4 && phase == 6'd6) || (period == 3'd5 && phase == 6'd20)));
    assume (reg_req == (cycle == 9'd10));
    assume (reg_write && reg_addr == 16'h0014 && reg_wdata == 32'd2);
    assume (!build_busy && loops_empty);
    if (started) begin
      assume (pix_rst_n);
    end
  end
`endif

  // reachability: a line of the slot's frame in time, and a line of the next frame after the choice
  always_comb begin
    if (started) begin
      cover (u_rule.first_word && u_rule.period_slot && u_rule.since_slot <= 3'd4 && !row_seen);
      cover (u_rule.first_word && u_rule.late);
    end
  end

`ifndef GOALS_ONLY

  // invariants: the rule's guard and late-line state against the cycles since the slot
  always_comb begin
    if (started) begin
      for (int stage = 0; stage < 5; stage++) begin
        assert (u_rule.slot_shift[stage] == (int'(elapsed) == stage + 1));
      end
      assert (u_rule.guard_active == in_window(elapsed, 3, 6 + int'(length_last)));
      if (u_rule.guard_active) begin
        assert (int'(u_rule.guard_cycle) == int'(elapsed) - 3);
        assert (int'(u_rule.guard_limit) == int'(length_last) + 3);
      end
      for (int stage = 0; stage < 8; stage++) begin
        assert (u_rule.guard_tail[stage] == in_window(elapsed, 4 + stage, 7 + stage + int'(length_last)));
      end
      assert (u_rule.period_slot == slot_seen_last);
      assert (u_rule.since_slot == (slot_ever ? elapsed_short : 3'd0));
      if (u_input_stage.b_taken) begin
        assert ((u_rule.line_open || u_rule.dropping) == word_seen);
      end else begin
        assert (!u_rule.line_open && !u_rule.dropping);
      end
    end
  end

  // invariants: frame identities of the spec model against the input stage and the line store
  always_comb begin
    if (started) begin
      assert (awaiting == u_input_stage.awaiting_row0);
      assert (awaiting == (armed && row_count == 12'd0));
      assert (rows_frame != NEXT);
      if (awaiting) begin
        assert (b_frame != NEXT);
      end
      if (rows_frame == PREVIOUS) begin
        assert (awaiting);
      end
      if (row_count != 12'd0) begin
        assert (rows_frame == LATEST);
      end
      assert (b_known == u_input_stage.b_taken);
      if (b_known && b_frame != OLDER) begin
        assert (u_rule.u_b_line_store.current_id == a_frame_id + distance(b_frame));
      end
      if (armed) begin
        assert (row_seen == u_input_stage.current_row);
      end
      if (u_input_stage.current_row) begin
        assert (rows_frame == LATEST);
        assert (u_input_stage.current_frame_id == a_frame_id);
        assert (rise_position == 13'(u_input_stage.current_offset));
      end
      if (u_input_stage.previous_row) begin
        assert (rows_frame != OLDER && rows_frame != NEXT);
        assert (u_input_stage.previous_frame_id == a_frame_id + distance(rows_frame));
      end
      if (u_input_stage.output_row) begin
        assert (rows_frame != OLDER && rows_frame != NEXT);
        assert (slot_frame_id == a_frame_id + distance(rows_frame));
      end
      if (awaiting) begin
        assert (armed && row_count == 12'd0 && !u_input_stage.current_row);
        assert (rows_frame != LATEST && rows_frame != NEXT);
      end
    end
  end

  // every valid pixel inside an output frame
  always_comb begin
    if (started) begin
      assert (!lane_valid || u_control_registers.frame_active);
    end
  end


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
