module input_stage #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                a_vsync,
  input  logic                a_hsync,
  input  logic                a_de,
  input  logic [16*LANES-1:0] a_data,
  input  logic                b_vsync,
  input  logic                b_de,
  input  logic [16*LANES-1:0] b_data,
  input  logic [11:0]         a_height,

  output logic                hsync,
  output logic                line_start,
  output logic                row_de,
  output logic [16*LANES-1:0] row_data,
  output logic                row_odd,
  output logic                frame_begin,
  output logic                a_frame_start,
  output logic [1:0]          a_frame_id,

  output logic                b_word_valid,
  output logic [16*LANES-1:0] b_word,
  output logic                b_frame_start,
  output logic [1:0]          b_frame_id,

  output logic                period_vsync,
  output logic                slot,
  output logic [9:0]          slot_length,
  output logic                slot_first,
  output logic                slot_last,
  output logic                slot_odd,
  output logic [1:0]          slot_frame_id
);

  logic                a_vsync_q;
  logic                a_hsync_q;
  logic                a_de_q;
  logic [16*LANES-1:0] a_data_q;
  logic                b_vsync_q;
  logic                b_de_q;
  logic [16*LANES-1:0] b_data_q;

  logic                vsync;
  logic                b_vsync_level;
  logic                a_vsync_rise;
  logic                b_vsync_rise;
  logic                de;
  logic                de_previous;
  logic                b_de_stage;
  logic                armed;
  logic                b_taken;
  logic                awaiting_row0;
  logic [11:0]         row_count;
  logic [11:0]         frame_last_row;
  logic [11:0]         last_row;
  logic [11:0]         period_count;
  logic [11:0]         period_now;
  logic                row_start;

  logic                current_row;
  logic [11:0]         current_offset;
  logic [9:0]          current_length;
  logic                current_vsync;
  logic                current_first;
  logic                current_last;
  logic [1:0]          current_frame_id;

  logic                previous_row;
  logic [11:0]         previous_offset;
  logic [9:0]          previous_length;
  logic                previous_vsync;
  logic                previous_first;
  logic                previous_last;
  logic                previous_odd;
  logic [1:0]          previous_frame_id;

  logic                output_row;
  logic [11:0]         output_offset;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_vsync_q <= 1'b1;
      a_hsync_q <= 1'b0;
      a_de_q <= 1'b0;
      b_vsync_q <= 1'b1;
      b_de_q <= 1'b0;
    end else begin
      a_vsync_q <= a_vsync;
      a_hsync_q <= a_hsync;
      a_de_q <= a_de;
      b_vsync_q <= b_vsync;
      b_de_q <= b_de;
    end
  end

  always_ff @(posedge clk) begin
    a_data_q <= a_data;
    b_data_q <= b_data;
  end

  // markers at stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hsync <= 1'b1;
      vsync <= 1'b1;
      b_vsync_level <= 1'b1;
      line_start <= 1'b0;
      a_vsync_rise <= 1'b0;
      b_vsync_rise <= 1'b0;
      de <= 1'b0;
      de_previous <= 1'b0;
      b_de_stage <= 1'b0;
    end else begin
      hsync <= a_hsync_q;
      vsync <= a_vsync_q;
      b_vsync_level <= b_vsync_q;
      line_start <= a_hsync_q & ~hsync;
      a_vsync_rise <= a_vsync_q & ~vsync;
      b_vsync_rise <= b_vsync_q & ~b_vsync_level;
      de <= a_de_q;
      de_previous <= de;
      b_de_stage <= b_de_q;
    end
  end

  always_ff @(posedge clk) begin
    row_data <= a_data_q;
    b_word <= b_data_q;
  end

  assign period_now = line_start ? 12'd0 : period_count;
  // a frame's height is taken from A_HEIGHT at its row 0 and kept for its later rows
  assign last_row = (row_count == 12'd0) ? a_height - 12'd1 : frame_last_row;
  assign row_start = de & ~de_previous & armed;
  assign row_de = de & armed;
  assign b_word_valid = b_de_stage & b_taken;
  assign a_frame_start = a_vsync_rise;
  assign b_frame_start = b_vsync_rise;

  // a B frame that starts before row 0 of an A frame belongs to that frame, any other to the next one
  assign b_frame_id = awaiting_row0 ? a_frame_id : a_frame_id + 2'd1;

  // frame and row tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      b_taken <= 1'b0;
      awaiting_row0 <= 1'b0;
      a_frame_id <= 2'd0;
      row_count <= 12'd0;
      frame_last_row <= 12'd0;
      period_count <= 12'd0;
      frame_begin <= 1'b0;
    end else begin
      frame_begin <= row_start & (row_count == 12'd0);
      if (period_now != 12'hfff) begin
        period_count <= period_now + 12'd1;
      end else begin
        period_count <= period_now;
      end
      if (b_vsync_rise) begin
        b_taken <= 1'b1;
      end
      if (a_vsync_rise) begin
        armed <= 1'b1;
        awaiting_row0 <= 1'b1;
        a_frame_id <= a_frame_id + 2'd1;
        row_count <= 12'd0;
      end else if (row_start) begin
        awaiting_row0 <= 1'b0;
        row_count <= row_count + 12'd1;
        frame_last_row <= last_row;
      end
    end
  end

  // current period record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_row <= 1'b0;
      current_offset <= 12'd0;
      current_length <= 10'd0;
      current_vsync <= 1'b0;
      current_first <= 1'b0;
      current_last <= 1'b0;
      row_odd <= 1'b0;
      current_frame_id <= 2'd0;
    end else begin
      if (line_start) begin
        current_row <= 1'b0;
        current_length <= 10'd0;
        current_vsync <= vsync & (armed | a_vsync_rise);
      end else if (row_start) begin
        current_row <= 1'b1;
        current_offset <= period_now;
        current_length <= 10'd1;
        current_first <= row_count == 12'd0;
        current_last <= row_count == last_row;
        row_odd <= row_count[0];
        current_frame_id <= a_frame_id;
      end else if (row_de && current_row) begin
        current_length <= current_length + 10'd1;
      end
    end
  end

  // history of two periods
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_row <= 1'b0;
      previous_offset <= 12'd0;
      previous_length <= 10'd0;
      previous_vsync <= 1'b0;
      previous_first <= 1'b0;
      previous_last <= 1'b0;
      previous_odd <= 1'b0;
      previous_frame_id <= 2'd0;
      output_row <= 1'b0;
      output_offset <= 12'd0;
      slot_length <= 10'd0;
      period_vsync <= 1'b0;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      slot_odd <= 1'b0;
      slot_frame_id <= 2'd0;
    end else if (line_start) begin
      previous_row <= current_row;
      previous_offset <= current_offset;
      previous_length <= current_length;
      previous_vsync <= current_vsync;
      previous_first <= current_first;
      previous_last <= current_last;
      previous_odd <= row_odd;
      previous_frame_id <= current_frame_id;
      output_row <= previous_row;
      output_offset <= previous_offset;
      slot_length <= previous_length;
      period_vsync <= previous_vsync;
      slot_first <= previous_first;
      slot_last <= previous_last;
      slot_odd <= previous_odd;
      slot_frame_id <= previous_frame_id;
    end
  end

  // slot of the output row, at the row's own a_de offset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
    end else begin
      slot <= output_row & ~line_start & (period_now + 12'd1 == output_offset);
    end
  end

endmodule
