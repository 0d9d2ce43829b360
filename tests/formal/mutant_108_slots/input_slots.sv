// The line period rules of channel A, taken on the input stage's second register (hsync, de and
// their edges), which carries the ports two cycles late from the third cycle after the reset on.
module input_slots #(
  parameter bit BLANK_RULE = 1'b1,
  parameter bit INVARIANTS = 1'b1,
  parameter bit REACH = 1'b0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          a_vsync,
  input  logic          a_hsync,
  input  logic          a_de,
  input  logic [63:0]   a_data,
  input  logic          b_vsync,
  input  logic          b_de,
  input  logic [63:0]   b_data,
  input  logic [11:0]   a_height
);

  localparam int GAP = 32;

  logic        slot;
  logic [9:0]  slot_length;

  /* verilator lint_off PINCONNECTEMPTY */
  input_stage #(
    .LANES (4)
  ) u_input_stage (
    .clk           (clk),
    .rst_n         (rst_n),
    .a_vsync       (a_vsync),
    .a_hsync       (a_hsync),
    .a_de          (a_de),
    .a_data        (a_data),
    .b_vsync       (b_vsync),
    .b_de          (b_de),
    .b_data        (b_data),
    .a_height      (a_height),
    .hsync         (),
    .line_start    (),
    .row_de        (),
    .row_data      (),
    .row_odd       (),
    .frame_begin   (),
    .a_frame_start (),
    .a_frame_id    (),
    .b_word_valid  (),
    .b_word        (),
    .b_frame_start (),
    .b_frame_id    (),
    .period_vsync  (),
    .slot          (slot),
    .slot_length   (slot_length),
    .slot_first    (),
    .slot_last     (),
    .slot_odd      (),
    .slot_frame_id ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // reset in the first cycle, free after it
  logic       started = 1'b0;
  logic [1:0] settle;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'd0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (REACH) begin
      assume (rst_n == started);
    end
  end

  // line periods as the input stage sees them
  logic line_start;
  logic de;
  logic rise;
  logic fall;
  logic settled;

  assign line_start = u_input_stage.line_start;
  assign de = u_input_stage.de;
  assign rise = de && !u_input_stage.de_previous;
  assign fall = !de && u_input_stage.de_previous;
  assign settled = settle == 2'd3;

  logic        synced;
  logic [12:0] count;
  logic        row;
  logic [11:0] offset;
  logic [9:0]  width;
  logic [5:0]  gap;
  logic        previous_row;
  logic [11:0] previous_offset;
  logic [9:0]  previous_width;
  logic        output_row;
  logic [11:0] output_offset;
  logic [9:0]  output_width;
  logic [11:0] offset_now;

  assign offset_now = (count > 13'd4095) ? 12'd4095 : count[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
    end else if (line_start && settled) begin
      synced <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    gap <= de ? 6'd0 : (gap == 6'd63 ? gap : gap + 6'd1);
    if (line_start && settled) begin
      count <= 13'd1;
      row <= 1'b0;
      width <= 10'd0;
      previous_row <= synced && row;
      previous_offset <= offset;
      previous_width <= width;
      output_row <= synced && previous_row;
      output_offset <= previous_offset;
      output_width <= previous_width;
    end else begin
      if (count != 13'h1fff) begin
        count <= count + 13'd1;
      end
      if (rise) begin
        row <= 1'b1;
        offset <= offset_now;
        width <= 10'd1;
      end else if (de) begin
        width <= width + 10'd1;
      end
    end
  end

  // "Line periods and frames", channel A: a_vsync changes only at a period start, a_de is 0 there
  always_comb begin
    if (settled) begin
      assume (!u_input_stage.a_vsync_rise || line_start);
      assume (!line_start || !de);
    end
  end

  // a_de rises at least 4 cycles into its period, once per period, for 1 to 512 cycles (A_WIDTH);
  // rows of a frame are in successive periods with the same offset and width, and two periods
  // without a_de separate frames ("The lead of channel B" and "Registers" fix offset and A_WIDTH
  // for a frame)
  always_comb begin
    if (synced && !line_start) begin
      if (rise) begin
        assume (count >= 13'd4);
        assume (!row);
        assume (previous_row || !output_row);
        if (previous_row) begin
          assume (offset_now == previous_offset);
        end
      end
      if (de) begin
        assume (width < 10'd512);
        if (previous_row) begin
          assume (width < previous_width);
        end
      end
      if (fall && previous_row) begin
        assume (width == previous_width);
      end
    end
  end

  // a_de falls at least 40 cycles before the next period starts, and the first two periods
  // without a_de after a frame last at least the frame's offset plus A_WIDTH plus 40 cycles
  always_comb begin
    if (synced && line_start) begin
      if (row) begin
        assume (gap >= 6'd40);
      end else if (BLANK_RULE && previous_row) begin
        assume (count >= 13'(previous_offset) + 13'(previous_width) + 13'd40);
      end else if (BLANK_RULE && output_row) begin
        assume (count >= 13'(output_offset) + 13'(output_width) + 13'd40);
      end
    end
  end

  // the slot rule that the resampler proof assumes
  logic        seen;
  logic [10:0] since;
  logic [9:0]  length;
  logic        busy;
  logic        kept;

  slot_spacing #(
    .GAP (GAP)
  ) u_rule (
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
    assert (kept);
  end

  // the rules leave room for output rows in successive periods, so a self-test finds one
  always_comb begin
    if (REACH) begin
      assert (!(slot && seen && u_input_stage.previous_row));
    end
  end

  // invariants: the rule monitor and the input stage keep the same rows
  always_comb begin
    if (INVARIANTS && !rst_n) begin
      assert (settle == 2'd0);
      assert (!synced);
    end
    if (INVARIANTS && rst_n) begin
      if (settle <= 2'd1) begin
        assert (u_input_stage.vsync);
      end
      if (settle <= 2'd2) begin
        assert (!u_input_stage.a_vsync_rise);
        assert (!synced);
      end
      if (!synced) begin
        assert (!u_input_stage.armed);
        assert (!u_input_stage.current_row);
        assert (!u_input_stage.previous_row);
        assert (!u_input_stage.output_row);
        assert (u_input_stage.current_length == 10'd0);
        assert (u_input_stage.previous_length == 10'd0);
        assert (u_input_stage.slot_length == 10'd0);
        assert (!slot);
        assert (!seen);
      end else begin
        assert (settled);

        // monitor
        assert (width <= 10'd512);
        if (row) begin
          assert (offset >= 12'd4);
          assert (width >= 10'd1);
          if (de) begin
            assert (count >= 13'(offset) + 13'(width));
          end else begin
            assert (count >= 13'(offset) + 13'(width) + 13'(gap));
          end
        end else begin
          assert (width == 10'd0);
          assert (!de || rise);
        end
        if (previous_row) begin
          assert (previous_offset >= 12'd4);
          assert (previous_width >= 10'd1);
          assert (previous_width <= 10'd512);
        end
        if (output_row) begin
          assert (output_offset >= 12'd4);
          assert (output_width >= 10'd1);
          assert (output_width <= 10'd512);
        end
        if (previous_row && output_row) begin
          assert (previous_offset == output_offset);
          assert (previous_width == output_width);
        end
        if (row && previous_row) begin
          assert (offset == previous_offset);
          assert (width <= previous_width);
          if (!de) begin
            assert (width == previous_width);
          end
        end
        if (!previous_row && output_row) begin
          assert (!row);
        end

        // input stage
        assert (u_input_stage.period_count == ((count > 13'd4095) ? 12'd4095 : count[11:0]));
        if (u_input_stage.current_row) begin
          assert (row);
          assert (u_input_stage.current_offset == offset);
          assert (u_input_stage.current_length == width);
        end else begin
          assert (u_input_stage.current_length == 10'd0);
        end
        if (u_input_stage.previous_row) begin
          assert (previous_row);
          assert (u_input_stage.previous_offset == previous_offset);
          assert (u_input_stage.previous_length == previous_width);
        end else begin
          assert (u_input_stage.previous_length == 10'd0);
        end
        if (u_input_stage.output_row) begin
          assert (output_row);
          assert (u_input_stage.output_offset == output_offset);
          assert (u_input_stage.slot_length == output_width);
        end else begin
          assert (u_input_stage.slot_length == 10'd0);
        end
        assert (slot == (u_input_stage.output_row && count == 13'(u_input_stage.output_offset)));

        // slot rule monitor
        if (busy) begin
          assert (u_input_stage.output_row);
          assert (count > 13'(u_input_stage.output_offset));
          assert (13'(since) == count - 13'(u_input_stage.output_offset));
          assert (length == u_input_stage.slot_length);
        end
        if (u_input_stage.output_row && count > 13'(u_input_stage.output_offset)) begin
          assert (seen);
          assert (length == u_input_stage.slot_length);
          if (count - 13'(u_input_stage.output_offset) >= 13'd2047) begin
            assert (since == 11'd2047);
          end else begin
            assert (13'(since) == count - 13'(u_input_stage.output_offset));
          end
        end else begin
          assert (!busy);
        end
      end
    end
  end

endmodule
