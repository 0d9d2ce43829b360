module b_line_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        line_start,
  input  logic        b_word_valid,
  input  logic [63:0] b_word,
  input  logic        b_frame_start,
  input  logic [1:0]  b_frame_id,
  input  logic        a_frame_start,
  input  logic [1:0]  a_frame_id,
  input  logic        slot,
  input  logic        slot_first,
  input  logic [1:0]  slot_frame_id,
  input  logic [9:0]  slot_length,
  input  logic [9:0]  b_width,
  input  logic [11:0] b_height,
  input  logic [16:0] step_x,
  input  logic [16:0] step_y,
  input  logic [15:0] offset_y,
  input  logic [47:0] row_coefficients
);

  `define GOLD_STORE gold.u_b_line_store
  `define GATE_STORE gate.u_b_line_store

  // the invariants of the reference design alone are proved on their own, the row phases and windows
  // (ROW_PROOF) apart from the window choice during late lines (LATE_PROOF), which assumes them
`ifdef ROW_PROOF
  `define STORE_PROOF
`endif
`ifdef LATE_PROOF
  `define STORE_PROOF
`endif

  // both resets held over the first two clock edges
  logic       initial_step = 1'b1;
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges != 2'd2) begin
      assume (!rst_n);
      assume (!sync_rst_n);
    end
  end

  // a quarter on every tap makes the filter multipliers shifts for a bounded search through them
  logic [47:0] coefficients;

`ifdef FIXED_COEFFICIENTS
  assign coefficients = {4{12'd256}};
`else
  assign coefficients = row_coefficients;
`endif

  // the two designs, with or without late lines of another frame
`ifdef NEXT_FRAME_LINES
  localparam bit NEXT_FRAME = 1'b1;
`else
  localparam bit NEXT_FRAME = 1'b0;
`endif

  logic [4:0]  gold_row_phase;
  logic        gold_window_miss;
  logic        gold_v_valid;
  logic [2:0]  gold_v_index;
  logic [63:0] gold_v_word;
  logic [4:0]  gate_row_phase;
  logic        gate_window_miss;
  logic        gate_v_valid;
  logic [2:0]  gate_v_index;
  logic [63:0] gate_v_word;

  b_line_rule #(
    .NEXT_FRAME_LINES (NEXT_FRAME)
  ) gold (
    .clk              (clk),
    .rst_n            (rst_n),
    .sync_rst_n       (sync_rst_n),
    .test_mode        (1'b0),
    .line_start       (line_start),
    .b_word_valid     (b_word_valid),
    .b_word           (b_word),
    .b_frame_start    (b_frame_start),
    .b_frame_id       (b_frame_id),
    .a_frame_start    (a_frame_start),
    .a_frame_id       (a_frame_id),
    .slot             (slot),
    .slot_first       (slot_first),
    .slot_frame_id    (slot_frame_id),
    .slot_length      (slot_length),
    .b_width          (b_width),
    .b_height         (b_height),
    .step_x           (step_x),
    .step_y           (step_y),
    .offset_y         (offset_y),
    .row_coefficients (coefficients),
    .row_phase        (gold_row_phase),
    .window_miss      (gold_window_miss),
    .v_valid          (gold_v_valid),
    .v_index          (gold_v_index),
    .v_word           (gold_v_word)
  );

  b_line_rule_mutant #(
    .NEXT_FRAME_LINES (NEXT_FRAME)
  ) gate (
    .clk              (clk),
    .rst_n            (rst_n),
    .sync_rst_n       (sync_rst_n),
    .test_mode        (1'b0),
    .line_start       (line_start),
    .b_word_valid     (b_word_valid),
    .b_word           (b_word),
    .b_frame_start    (b_frame_start),
    .b_frame_id       (b_frame_id),
    .a_frame_start    (a_frame_start),
    .a_frame_id       (a_frame_id),
    .slot             (slot),
    .slot_first       (slot_first),
    .slot_frame_id    (slot_frame_id),
    .slot_length      (slot_length),
    .b_width          (b_width),
    .b_height         (b_height),
    .step_x           (step_x),
    .step_y           (step_y),
    .offset_y         (offset_y),
    .row_coefficients (coefficients),
    .row_phase        (gate_row_phase),
    .window_miss      (gate_window_miss),
    .v_valid          (gate_v_valid),
    .v_index          (gate_v_index),
    .v_word           (gate_v_word)
  );

`ifndef STORE_PROOF
  // ports
  always_comb begin
    assert (gold_row_phase == gate_row_phase);
    assert (gold_window_miss == gate_window_miss);
    assert (gold_v_valid == gate_v_valid);
    if (gold_v_valid) begin
      assert (gold_v_index == gate_v_index);
      assert (gold_v_word == gate_v_word);
    end
  end

  // line buffers: equal pins give equal read data
  `define LINE_BUFFER(name) \
    always_comb begin \
      assume (`GOLD_STORE.name.u_macro.A_DOUT == `GATE_STORE.name.u_macro.A_DOUT); \
      assert (`GOLD_STORE.name.u_macro.A_MEN == `GATE_STORE.name.u_macro.A_MEN); \
      if (`GOLD_STORE.name.u_macro.A_MEN) begin \
        assert (`GOLD_STORE.name.u_macro.A_WEN == `GATE_STORE.name.u_macro.A_WEN); \
        assert (`GOLD_STORE.name.u_macro.A_REN == `GATE_STORE.name.u_macro.A_REN); \
        assert (`GOLD_STORE.name.u_macro.A_ADDR == `GATE_STORE.name.u_macro.A_ADDR); \
        if (`GOLD_STORE.name.u_macro.A_WEN) begin \
          assert (`GOLD_STORE.name.u_macro.A_DIN == `GATE_STORE.name.u_macro.A_DIN); \
        end \
      end \
    end

  `LINE_BUFFER(u_b_line0)
  `LINE_BUFFER(u_b_line1)
  `LINE_BUFFER(u_b_line2)
  `LINE_BUFFER(u_b_line3)

`ifdef FILTER_CUT
  // filter multipliers: equal samples and coefficients at every enabled edge give equal results
  for (genvar lane = 0; lane < 4; lane++) begin : g_filter
    always_comb begin
      assume (gold.u_vertical_filter.g_lane[lane].u_filter.result == gate.u_vertical_filter.g_lane[lane].u_filter.result);
    end
  end

  always_comb begin
    if (gold.u_vertical_filter.u_filter_gate.enable) begin
      assert (gold.u_vertical_filter.tap_samples == gate.u_vertical_filter.tap_samples);
      assert (gold.u_vertical_filter.coefficients == gate.u_vertical_filter.coefficients);
    end
  end
`endif

  // every register of the two designs but tap_source and tap_samples
  logic registers_equal;

  always_comb begin
    registers_equal = 1'b1;

    // rule state
    registers_equal &= gold.slot_shift == gate.slot_shift;
    registers_equal &= gold.guard_active == gate.guard_active;
    registers_equal &= gold.guard_cycle == gate.guard_cycle;
    registers_equal &= gold.guard_limit == gate.guard_limit;
    registers_equal &= gold.guard_tail == gate.guard_tail;
    registers_equal &= gold.held_height == gate.held_height;
    registers_equal &= gold.since_slot == gate.since_slot;
    registers_equal &= gold.period_slot == gate.period_slot;
    registers_equal &= gold.line_open == gate.line_open;
    registers_equal &= gold.dropping == gate.dropping;
    registers_equal &= gold.row_frame_id == gate.row_frame_id;

    // line ring and tags
    registers_equal &= `GOLD_STORE.in_line == `GATE_STORE.in_line;
    registers_equal &= `GOLD_STORE.write_pointer == `GATE_STORE.write_pointer;
    registers_equal &= `GOLD_STORE.live_buffer == `GATE_STORE.live_buffer;
    registers_equal &= `GOLD_STORE.line_number == `GATE_STORE.line_number;
    registers_equal &= `GOLD_STORE.word_count == `GATE_STORE.word_count;
    registers_equal &= `GOLD_STORE.current_id == `GATE_STORE.current_id;
    registers_equal &= `GOLD_STORE.tag_valid == `GATE_STORE.tag_valid;
    for (int entry = 0; entry < 4; entry++) begin
      registers_equal &= `GOLD_STORE.tag_id[entry] == `GATE_STORE.tag_id[entry];
      registers_equal &= `GOLD_STORE.tag_line[entry] == `GATE_STORE.tag_line[entry];
    end

    // skid buffer and macro requests
    for (int entry = 0; entry < 8; entry++) begin
      registers_equal &= `GOLD_STORE.skid[entry] == `GATE_STORE.skid[entry];
    end
    registers_equal &= `GOLD_STORE.skid_sample == `GATE_STORE.skid_sample;
    registers_equal &= `GOLD_STORE.line_enable == `GATE_STORE.line_enable;
    registers_equal &= `GOLD_STORE.line_write == `GATE_STORE.line_write;
    for (int buffer = 0; buffer < 4; buffer++) begin
      registers_equal &= `GOLD_STORE.line_address[buffer] == `GATE_STORE.line_address[buffer];
    end
    registers_equal &= `GOLD_STORE.line_wdata == `GATE_STORE.line_wdata;
    registers_equal &= `GOLD_STORE.u_b_line0.rdata == `GATE_STORE.u_b_line0.rdata;
    registers_equal &= `GOLD_STORE.u_b_line1.rdata == `GATE_STORE.u_b_line1.rdata;
    registers_equal &= `GOLD_STORE.u_b_line2.rdata == `GATE_STORE.u_b_line2.rdata;
    registers_equal &= `GOLD_STORE.u_b_line3.rdata == `GATE_STORE.u_b_line3.rdata;

    // row setup and windows
    registers_equal &= `GOLD_STORE.slot_delay == `GATE_STORE.slot_delay;
    registers_equal &= `GOLD_STORE.row_position == `GATE_STORE.row_position;
    registers_equal &= `GOLD_STORE.snap_line == `GATE_STORE.snap_line;
    registers_equal &= `GOLD_STORE.snap_in_window == `GATE_STORE.snap_in_window;
    registers_equal &= `GOLD_STORE.snap_pointer == `GATE_STORE.snap_pointer;
    registers_equal &= `GOLD_STORE.snap_new_line == `GATE_STORE.snap_new_line;
    registers_equal &= `GOLD_STORE.snap_new_in_window == `GATE_STORE.snap_new_in_window;
    registers_equal &= `GOLD_STORE.snap_line_begun == `GATE_STORE.snap_line_begun;
    registers_equal &= `GOLD_STORE.tap_line == `GATE_STORE.tap_line;
    registers_equal &= `GOLD_STORE.u_held_window.lowest == `GATE_STORE.u_held_window.lowest;
    registers_equal &= `GOLD_STORE.u_held_window.highest == `GATE_STORE.u_held_window.highest;
    registers_equal &= `GOLD_STORE.u_held_window.window_empty == `GATE_STORE.u_held_window.window_empty;
    registers_equal &= `GOLD_STORE.u_held_window.clamped == `GATE_STORE.u_held_window.clamped;
    registers_equal &= `GOLD_STORE.u_held_window.tap_miss == `GATE_STORE.u_held_window.tap_miss;
    registers_equal &= `GOLD_STORE.u_held_window.tap_source == `GATE_STORE.u_held_window.tap_source;
    registers_equal &= `GOLD_STORE.u_live_window.lowest == `GATE_STORE.u_live_window.lowest;
    registers_equal &= `GOLD_STORE.u_live_window.highest == `GATE_STORE.u_live_window.highest;
    registers_equal &= `GOLD_STORE.u_live_window.window_empty == `GATE_STORE.u_live_window.window_empty;
    registers_equal &= `GOLD_STORE.u_live_window.clamped == `GATE_STORE.u_live_window.clamped;
    registers_equal &= `GOLD_STORE.u_live_window.tap_miss == `GATE_STORE.u_live_window.tap_miss;
    registers_equal &= `GOLD_STORE.u_live_window.tap_source == `GATE_STORE.u_live_window.tap_source;
    registers_equal &= `GOLD_STORE.live_row == `GATE_STORE.live_row;
    registers_equal &= `GOLD_STORE.zero_row == `GATE_STORE.zero_row;
    registers_equal &= `GOLD_STORE.window_miss == `GATE_STORE.window_miss;

    // word schedule and read pipeline
    registers_equal &= `GOLD_STORE.read_active == `GATE_STORE.read_active;
    registers_equal &= `GOLD_STORE.read_cycle == `GATE_STORE.read_cycle;
    registers_equal &= `GOLD_STORE.read_limit == `GATE_STORE.read_limit;
    registers_equal &= `GOLD_STORE.read_word == `GATE_STORE.read_word;
    registers_equal &= `GOLD_STORE.read_error == `GATE_STORE.read_error;
    registers_equal &= `GOLD_STORE.read_valid == `GATE_STORE.read_valid;
    registers_equal &= `GOLD_STORE.read_replicate == `GATE_STORE.read_replicate;
    for (int stage = 0; stage < 3; stage++) begin
      registers_equal &= `GOLD_STORE.read_index[stage] == `GATE_STORE.read_index[stage];
    end
    for (int stage = 0; stage < 2; stage++) begin
      registers_equal &= `GOLD_STORE.skid_index[stage] == `GATE_STORE.skid_index[stage];
    end
    registers_equal &= `GOLD_STORE.tap_valid == `GATE_STORE.tap_valid;
    registers_equal &= `GOLD_STORE.tap_replicate == `GATE_STORE.tap_replicate;
    registers_equal &= `GOLD_STORE.tap_index == `GATE_STORE.tap_index;

    // vertical filter control
    registers_equal &= gold.u_vertical_filter.coefficients == gate.u_vertical_filter.coefficients;
    registers_equal &= gold.u_vertical_filter.stage_valid == gate.u_vertical_filter.stage_valid;
    registers_equal &= gold.u_vertical_filter.stage_replicate == gate.u_vertical_filter.stage_replicate;
    for (int stage = 0; stage < 5; stage++) begin
      registers_equal &= gold.u_vertical_filter.stage_index[stage] == gate.u_vertical_filter.stage_index[stage];
    end
  end

  // registers without a reset power up alike in both designs
  always_comb begin
    if (initial_step) begin
      assume (registers_equal);
      assume (`GOLD_STORE.tap_samples == `GATE_STORE.tap_samples);
    end
  end

`endif

`ifndef PORTS_ONLY
  // window reference, the vertical window's function of its inputs
  `include "window_reference.svh"

  function automatic logic [47:0] row_tap_lines(input logic [27:0] row_position, input logic [11:0] height);
    logic [47:0] value;
    for (int tap = 0; tap < 4; tap++) begin
      logic signed [13:0] line;
      line = $signed({2'd0, row_position[27:16]}) + 14'(tap - 1);
      if (line < 0) begin
        value[12*tap +: 12] = 12'd0;
      end else if (line[11:0] > height - 12'd1 || line[12]) begin
        value[12*tap +: 12] = height - 12'd1;
      end else begin
        value[12*tap +: 12] = line[11:0];
      end
    end
    return value;
  endfunction

  `define WINDOW_RANGES(window) \
    (window.lowest == window_lowest(window.entry_line, window.entry_in_window) \
     && window.highest == window_highest(window.entry_line, window.entry_in_window))
  `define WINDOW_CLAMPED(window) \
    (window.clamped == window_clamped(window.tap_line, window.lowest, window.highest))
  `define WINDOW_SOURCE(window) \
    (window.tap_source == window_source(window.entry_line, window.entry_in_window, window.clamped))

  // row phases of the reference design
  logic [4:0]  slot_delay;
  logic        read_active;
  logic [10:0] read_cycle;
  logic [10:0] read_limit;
  logic [2:0]  read_valid;
  logic        tap_valid;
  logic [4:0]  stage_valid;
  logic [7:0]  guard_tail;
  logic        busy;
  logic        settled;
  logic [7:0]  choice;
  logic        late_line;

  assign slot_delay = `GOLD_STORE.slot_delay;
  assign read_active = `GOLD_STORE.read_active;
  assign read_cycle = `GOLD_STORE.read_cycle;
  assign read_limit = `GOLD_STORE.read_limit;
  assign read_valid = `GOLD_STORE.read_valid;
  assign tap_valid = `GOLD_STORE.tap_valid;
  assign stage_valid = gold.u_vertical_filter.stage_valid;
  assign guard_tail = gold.guard_tail;
  assign busy = gold.busy;

  // from 6 cycles after the slot to the end of the guard
  assign settled = read_active ? read_cycle >= 11'd3 : guard_tail != 8'd0;

  assign choice = (`GOLD_STORE.in_line && !`GOLD_STORE.snap_line_begun) ? `GOLD_STORE.live_source
                                                                         : `GOLD_STORE.held_source;

  // a line that began after the window choice of the row
  assign late_line = settled && `GOLD_STORE.in_line && !`GOLD_STORE.snap_line_begun && !`GOLD_STORE.live_row;

`ifdef ROW_PROOF
  `define ROW_CHECK assert
`else
  `define ROW_CHECK assume
`endif
`ifdef LATE_PROOF
  `define LATE_CHECK assert
`elsif ROW_PROOF
`else
  `define LATE_CHECK assume
`endif

  always_comb begin
    // rule state follows the store
    `ROW_CHECK (gold.slot_shift == slot_delay);
    `ROW_CHECK (gold.guard_active == read_active);
    `ROW_CHECK (gold.guard_cycle == read_cycle);
    `ROW_CHECK (gold.guard_limit == read_limit);
    `ROW_CHECK (gold.line_open == `GOLD_STORE.in_line);

    // slot delay and word schedule
    `ROW_CHECK ((slot_delay & (slot_delay - 5'd1)) == 5'd0);
    if (read_active) begin
      `ROW_CHECK (read_cycle <= read_limit);
      `ROW_CHECK (read_limit >= 11'd3);
    end
    if (slot_delay[0] || slot_delay[1]) begin
      `ROW_CHECK (!read_active && guard_tail == 8'd0);
    end
    `ROW_CHECK (slot_delay[2] == (read_active && read_cycle == 11'd0));
    `ROW_CHECK (slot_delay[3] == (read_active && read_cycle == 11'd1));
    `ROW_CHECK (slot_delay[4] == (read_active && read_cycle == 11'd2));
    if (!read_active && guard_tail != 8'd0) begin
      `ROW_CHECK (slot_delay == 5'd0);
    end
    for (int stage = 0; stage < 8; stage++) begin
      if (read_active) begin
        `ROW_CHECK (guard_tail[stage] == (read_cycle > 11'(stage)));
      end
    end

    // read pipeline and filter stages within the guard
    if (read_valid[0]) begin
      `ROW_CHECK (read_active ? read_cycle >= 11'd1 : guard_tail[0]);
    end
    if (read_valid[1]) begin
      `ROW_CHECK (read_active ? read_cycle >= 11'd2 : guard_tail[1:0] != 2'd0);
    end
    if (read_valid[2]) begin
      `ROW_CHECK (read_active ? read_cycle >= 11'd3 : guard_tail[2:0] != 3'd0);
    end
    if (tap_valid) begin
      `ROW_CHECK (read_active ? read_cycle >= 11'd4 : guard_tail[3:0] != 4'd0);
    end
    for (int stage = 0; stage < 4; stage++) begin
      if (stage_valid[stage]) begin
        `ROW_CHECK (read_active ? read_cycle >= 11'(5 + stage) : (guard_tail & 8'((1 << (5 + stage)) - 1)) != 8'd0);
      end
    end

    // late lines are dropped from the choice to the end of the guard
    if (busy) begin
      `ROW_CHECK (gold.period_slot);
    end
    for (int stage = 0; stage < 5; stage++) begin
      if (slot_delay[stage]) begin
        `ROW_CHECK (gold.since_slot == 3'(stage + 1));
      end
    end
    if (settled) begin
      `ROW_CHECK (gold.since_slot >= 3'd6);
    end

    // tap lines and both windows settle while the row holds its inputs
    if (busy && !slot_delay[0]) begin
      `ROW_CHECK (`GOLD_STORE.tap_line == row_tap_lines(`GOLD_STORE.row_position, gold.held_height));
      `ROW_CHECK (`WINDOW_RANGES(`GOLD_STORE.u_held_window));
      `ROW_CHECK (`WINDOW_RANGES(`GOLD_STORE.u_live_window));
    end
    if (busy && slot_delay[1:0] == 2'd0) begin
      `ROW_CHECK (`WINDOW_CLAMPED(`GOLD_STORE.u_held_window));
      `ROW_CHECK (`WINDOW_CLAMPED(`GOLD_STORE.u_live_window));
    end
    if (busy && slot_delay[2:0] == 3'd0) begin
      `ROW_CHECK (`WINDOW_SOURCE(`GOLD_STORE.u_held_window));
      `ROW_CHECK (`WINDOW_SOURCE(`GOLD_STORE.u_live_window));
    end

  end

`ifdef LATE_CHECK
  always_comb begin
    // window lemma, proved for free inputs on its own
    for (int tap = 0; tap < 4; tap++) begin
      assume (tap_keeps_source(`GOLD_STORE.snap_line, `GOLD_STORE.snap_in_window, `GOLD_STORE.snap_pointer,
                               `GOLD_STORE.snap_new_line, `GOLD_STORE.tap_line[12*tap +: 12]));
    end

    // a late line passes only from another frame and replaces no entry that the row needs, so both
    // windows give every tap the same source
    if (settled && `GOLD_STORE.live_row) begin
      `LATE_CHECK (`GOLD_STORE.in_line && !`GOLD_STORE.snap_line_begun);
    end
    if (NEXT_FRAME && busy) begin
      `LATE_CHECK (`GOLD_STORE.snap_new_in_window == !gold.other_frame);
    end
    if (late_line) begin
      `LATE_CHECK (NEXT_FRAME && gold.other_frame && !gold.replaced_needed);
      `LATE_CHECK (`GOLD_STORE.live_source == `GOLD_STORE.held_source);
    end

    // the window choice holds
    if (settled) begin
      `LATE_CHECK (`GOLD_STORE.tap_source == choice);
    end
  end
`endif

`ifndef STORE_PROOF
`ifndef GOALS_ONLY
  always_comb begin
    assert (registers_equal);

    // the mutant's tap_source follows the choice while the row reads
    if (settled) begin
      assert (`GATE_STORE.tap_source == `GOLD_STORE.tap_source);
    end
    // the first tap clock of a row, 5 cycles after the slot, can load tap_samples from the mutant's new
    // choice while the filter is idle; the next tap clock replaces them before the filter takes any
    if ((read_valid[1] || read_valid[2]) && (read_valid[2] || tap_valid || stage_valid[2:0] != 3'd0)) begin
      assert (`GATE_STORE.tap_source == `GOLD_STORE.tap_source);
    end
    if (tap_valid || stage_valid[3:0] != 4'd0) begin
      assert (`GATE_STORE.tap_samples == `GOLD_STORE.tap_samples);
    end
  end
`endif
`endif
`endif

endmodule
