module b_line_rule #(
  parameter int LANES = 4,
  parameter bit NEXT_FRAME_LINES = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sync_rst_n,
  input  logic                  test_mode,

  input  logic                  line_start,
  input  logic                  b_word_valid,
  input  logic [16*LANES-1:0]   b_word,
  input  logic                  b_frame_start,
  input  logic [1:0]            b_frame_id,
  input  logic                  a_frame_start,
  input  logic [1:0]            a_frame_id,

  input  logic                  slot,
  input  logic                  slot_first,
  input  logic [1:0]            slot_frame_id,
  input  logic [9:0]            slot_length,

  input  logic [9:0]            b_width,
  input  logic [11:0]           b_height,
  input  logic [16:0]           step_x,
  input  logic [16:0]           step_y,
  input  logic [15:0]           offset_y,
  input  logic [47:0]           row_coefficients,

  output logic [4:0]            row_phase,
  output logic                  window_miss,
  output logic                  v_valid,
  output logic [2:0]            v_index,
  output logic [16*LANES-1:0]   v_word
);

  // From a slot until 8 cycles after the row's last read, no further slot or line start and no
  // change of B_HEIGHT reaches the line store, and with NEXT_FRAME_LINES no frame start either. The
  // guard follows the store's own read schedule.
  logic        [4:0]  slot_shift;
  logic               guard_active;
  logic        [10:0] guard_cycle;
  logic        [10:0] guard_limit;
  logic        [7:0]  guard_tail;
  logic               busy;
  logic               row_slot;
  logic               row_line_start;
  logic        [11:0] held_height;
  logic        [11:0] row_height;

  // late lines
  logic        [2:0]  since_slot;
  logic               period_slot;
  logic               late;
  logic               line_open;
  logic               dropping;
  logic               first_word;
  logic               drop_word;
  logic               row_word_valid;

  // late lines of another frame
  logic        [1:0]  row_frame_id;
  logic               row_frame_start;
  logic               other_frame;
  logic               replaced_needed;
  logic               late_pass;

  // line store and vertical filter
  logic               row_setup;
  logic               tap_valid;
  logic               tap_replicate;
  logic        [2:0]  tap_index;
  logic [64*LANES-1:0] tap_samples;
  logic [16*LANES-1:0] filter_word;

  assign busy = (|slot_shift) | guard_active | (|guard_tail);
  assign row_slot = slot & ~busy;
  assign row_line_start = line_start & ~busy;
  assign row_height = busy ? held_height : b_height;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_shift <= 5'd0;
      guard_active <= 1'b0;
      guard_cycle <= 11'd0;
      guard_limit <= 11'd0;
      guard_tail <= 8'd0;
      held_height <= 12'd0;
    end else begin
      slot_shift <= {slot_shift[3:0], row_slot};
      if (slot_shift[1]) begin
        guard_active <= 1'b1;
        guard_cycle <= 11'd0;
        guard_limit <= 11'(slot_length) + 11'd3;
      end else if (guard_active) begin
        guard_cycle <= guard_cycle + 11'd1;
        if (guard_cycle == guard_limit) begin
          guard_active <= 1'b0;
        end
      end
      guard_tail <= {guard_tail[6:0], guard_active};
      held_height <= row_height;
    end
  end

  // a line whose first word comes 5 or more cycles after the slot of its period is dropped whole
  assign late = ~row_slot & period_slot & (since_slot >= 3'd5);
  assign first_word = b_word_valid & ~line_open & ~dropping;
  assign drop_word = dropping | (first_word & late & ~late_pass);
  assign row_word_valid = b_word_valid & ~drop_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_slot <= 3'd0;
      period_slot <= 1'b0;
      line_open <= 1'b0;
      dropping <= 1'b0;
    end else begin
      if (row_slot) begin
        since_slot <= 3'd1;
      end else if (since_slot != 3'd0 && since_slot != 3'd7) begin
        since_slot <= since_slot + 3'd1;
      end
      if (row_slot) begin
        period_slot <= 1'b1;
      end else if (row_line_start) begin
        period_slot <= 1'b0;
      end
      if (row_line_start) begin
        line_open <= 1'b0;
        dropping <= 1'b0;
      end else begin
        if (row_word_valid) begin
          line_open <= 1'b1;
        end
        if (first_word && late && !late_pass) begin
          dropping <= 1'b1;
        end
      end
    end
  end

  // with NEXT_FRAME_LINES a late line passes if the store files it under another frame than the row's
  // and the row does not need the entry that it replaces
  assign row_frame_start = b_frame_start & ~(NEXT_FRAME_LINES & (busy | slot));
  assign other_frame = u_b_line_store.current_id != row_frame_id;

  // The row needs the replaced entry unless its held window is empty or every tap takes its clamped
  // line from another entry. A tap whose line falls into a gap of the window takes entry 0, which holds
  // no line of the window, and such a tap can move when the replaced line leaves the window's range.
  always_comb begin
    replaced_needed = 1'b0;
    for (int tap = 0; tap < 4; tap++) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (u_b_line_store.held_source[2*tap +: 2] == 2'(entry)
            && (u_b_line_store.snap_pointer == 2'(entry)
                || !u_b_line_store.snap_in_window[entry]
                || u_b_line_store.snap_line[12*entry +: 12] != u_b_line_store.u_held_window.clamped[12*tap +: 12])) begin
          replaced_needed = 1'b1;
        end
      end
    end
    if (u_b_line_store.snap_in_window == 4'd0) begin
      replaced_needed = 1'b0;
    end
  end

  assign late_pass = NEXT_FRAME_LINES & other_frame & ~replaced_needed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_frame_id <= 2'd0;
    end else if (row_slot) begin
      row_frame_id <= slot_frame_id;
    end
  end

  b_line_store #(
    .LANES (LANES)
  ) u_b_line_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .sync_rst_n    (sync_rst_n),
    .test_mode     (test_mode),
    .line_start    (row_line_start),
    .b_word_valid  (row_word_valid),
    .b_word        (b_word),
    .b_frame_start (row_frame_start),
    .b_frame_id    (b_frame_id),
    .a_frame_start (a_frame_start),
    .a_frame_id    (a_frame_id),
    .slot          (row_slot),
    .slot_first    (slot_first),
    .slot_frame_id (slot_frame_id),
    .slot_length   (slot_length),
    .b_width       (b_width),
    .b_height      (row_height),
    .step_x        (step_x),
    .step_y        (step_y),
    .offset_y      (offset_y),
    .row_phase     (row_phase),
    .row_setup     (row_setup),
    .tap_valid     (tap_valid),
    .tap_replicate (tap_replicate),
    .tap_index     (tap_index),
    .tap_samples   (tap_samples),
    .window_miss   (window_miss)
  );

  vertical_filter #(
    .LANES (LANES)
  ) u_vertical_filter (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .row_setup        (row_setup),
    .row_coefficients (row_coefficients),
    .tap_valid        (tap_valid),
    .tap_replicate    (tap_replicate),
    .tap_index        (tap_index),
    .tap_samples      (tap_samples),
    .v_valid          (v_valid),
    .v_index          (v_index),
    .v_word           (filter_word)
  );

  // the horizontal resampler takes a vertical word only with v_valid
  assign v_word = v_valid ? filter_word : '0;

endmodule
