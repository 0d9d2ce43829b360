module b_line_store #(
  parameter int LANES = 4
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

  output logic [4:0]            row_phase,
  output logic                  row_setup,
  output logic                  tap_valid,
  output logic                  tap_replicate,
  output logic [2:0]            tap_index,
  output logic [64*LANES-1:0]   tap_samples,
  output logic                  window_miss
);

  localparam int WIDTH = 16 * LANES;

  // line ring state
  logic              in_line;
  logic [1:0]        write_pointer;
  logic [1:0]        live_buffer;
  logic [11:0]       line_number;
  logic [8:0]        word_count;
  logic [1:0]        current_id;
  logic [1:0]        write_buffer;
  logic [8:0]        write_address;
  logic [3:0]        tag_valid;
  logic [1:0]        tag_id [4];
  logic [11:0]       tag_line [4];

  // macro requests
  logic [3:0]        line_enable;
  logic [3:0]        line_write;
  logic [8:0]        line_address [4];
  logic [63:0]       line_wdata;
  logic [63:0]       line_rdata [4];

  // live tap
  logic              skid_clock;
  logic [WIDTH-1:0]  skid [8];
  logic [WIDTH-1:0]  skid_sample;

  // row setup
  logic [4:0]        slot_delay;
  logic [27:0]       row_position;
  logic [47:0]       snap_line;
  logic [3:0]        snap_in_window;
  logic [1:0]        snap_pointer;
  logic [11:0]       snap_new_line;
  logic              snap_new_in_window;
  logic              snap_line_begun;
  logic [47:0]       live_line;
  logic [3:0]        live_in_window;
  logic [47:0]       tap_line;
  logic [7:0]        held_source;
  logic              held_miss;
  logic              held_empty;
  logic [7:0]        live_source;
  logic              live_miss;
  logic              live_empty;
  logic [7:0]        tap_source;
  logic              live_row;
  logic              zero_row;

  // word schedule
  logic              read_active;
  logic [10:0]       read_cycle;
  logic [10:0]       read_limit;
  logic [10:0]       read_word;
  logic signed [18:0] read_error;
  logic              issue;
  logic [8:0]        read_address;
  logic [2:0]        read_valid;
  logic [2:0]        read_replicate;
  logic [2:0]        read_index [3];
  logic [2:0]        skid_index [2];
  logic              tap_clock;

  assign write_buffer = in_line ? live_buffer : write_pointer;
  assign write_address = in_line ? word_count : 9'd0;

  // line ring and tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line <= 1'b0;
      write_pointer <= 2'd0;
      live_buffer <= 2'd0;
      line_number <= 12'd0;
      word_count <= 9'd0;
      current_id <= 2'd0;
    end else begin
      if (line_start) begin
        in_line <= 1'b0;
      end else if (b_word_valid) begin
        in_line <= 1'b1;
        word_count <= write_address + 9'd1;
        if (!in_line) begin
          live_buffer <= write_pointer;
          write_pointer <= write_pointer + 2'd1;
          line_number <= line_number + 12'd1;
        end
      end
      if (b_frame_start) begin
        line_number <= 12'd0;
        current_id <= b_frame_id;
      end
    end
  end

  // at an A frame start only lines of that frame and the one before stay valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 4'd0;
      for (int entry = 0; entry < 4; entry++) begin
        tag_id[entry] <= 2'd0;
        tag_line[entry] <= 12'd0;
      end
    end else begin
      for (int entry = 0; entry < 4; entry++) begin
        if (b_word_valid && !in_line && write_pointer == 2'(entry)) begin
          tag_valid[entry] <= 1'b1;
          tag_id[entry] <= current_id;
          tag_line[entry] <= line_number;
        end else if (a_frame_start && tag_id[entry] != a_frame_id && tag_id[entry] != a_frame_id + 2'd1) begin
          tag_valid[entry] <= 1'b0;
        end
      end
    end
  end

  // skid buffer for the line in progress
  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (b_word_valid),
    .test_mode (test_mode),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (b_word_valid && write_address[2:0] == 3'(entry)) begin
        skid[entry] <= b_word;
      end
    end
  end

  // macro requests, a write takes the cycle over a read
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      line_enable <= 4'd0;
      line_write <= 4'd0;
    end else begin
      for (int buffer = 0; buffer < 4; buffer++) begin
        if (b_word_valid && write_buffer == 2'(buffer)) begin
          line_enable[buffer] <= 1'b1;
          line_write[buffer] <= 1'b1;
        end else begin
          line_enable[buffer] <= issue & ~(in_line & live_buffer == 2'(buffer));
          line_write[buffer] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 4; buffer++) begin
      if (b_word_valid && write_buffer == 2'(buffer)) begin
        line_address[buffer] <= write_address;
      end else if (issue) begin
        line_address[buffer] <= read_address;
      end
    end
    if (b_word_valid) begin
      line_wdata <= 64'(b_word);
    end
  end

  sram_512x64 u_b_line0 (
    .clk    (clk),
    .enable (line_enable[0]),
    .write  (line_write[0]),
    .addr   (line_address[0]),
    .wdata  (line_wdata),
    .rdata  (line_rdata[0])
  );

  sram_512x64 u_b_line1 (
    .clk    (clk),
    .enable (line_enable[1]),
    .write  (line_write[1]),
    .addr   (line_address[1]),
    .wdata  (line_wdata),
    .rdata  (line_rdata[1])
  );

  sram_512x64 u_b_line2 (
    .clk    (clk),
    .enable (line_enable[2]),
    .write  (line_write[2]),
    .addr   (line_address[2]),
    .wdata  (line_wdata),
    .rdata  (line_rdata[2])
  );

  sram_512x64 u_b_line3 (
    .clk    (clk),
    .enable (line_enable[3]),
    .write  (line_write[3]),
    .addr   (line_address[3]),
    .wdata  (line_wdata),
    .rdata  (line_rdata[3])
  );

  // row position and window snapshot at the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_delay <= 5'd0;
      row_position <= 28'd0;
      snap_line <= 48'd0;
      snap_in_window <= 4'd0;
      snap_pointer <= 2'd0;
      snap_new_line <= 12'd0;
      snap_new_in_window <= 1'b0;
      snap_line_begun <= 1'b0;
    end else begin
      slot_delay <= {slot_delay[3:0], slot};
      if (slot) begin
        if (slot_first) begin
          row_position <= {12'd0, offset_y};
        end else begin
          row_position <= row_position + 28'(step_y);
        end
        for (int entry = 0; entry < 4; entry++) begin
          snap_line[12*entry +: 12] <= tag_line[entry];
          snap_in_window[entry] <= tag_valid[entry] & (tag_id[entry] == slot_frame_id);
        end
        snap_pointer <= write_pointer;
        snap_new_line <= line_number;
        snap_new_in_window <= current_id == slot_frame_id;
        snap_line_begun <= in_line;
      end
    end
  end

  assign row_phase = row_position[15:11];
  assign row_setup = slot_delay[1];

  // the line delivered in this period replaces the oldest held line
  always_comb begin
    live_line = snap_line;
    live_in_window = snap_in_window;
    for (int entry = 0; entry < 4; entry++) begin
      if (snap_pointer == 2'(entry)) begin
        live_line[12*entry +: 12] = snap_new_line;
      end
    end
    live_in_window[snap_pointer] = snap_new_in_window;
  end

  // vertical taps clamped to the frame
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 4; tap++) begin
      logic signed [13:0] line;
      line = $signed({2'd0, row_position[27:16]}) + 14'(tap - 1);
      if (line < 0) begin
        tap_line[12*tap +: 12] <= 12'd0;
      end else if (line[11:0] > b_height - 12'd1 || line[12]) begin
        tap_line[12*tap +: 12] <= b_height - 12'd1;
      end else begin
        tap_line[12*tap +: 12] <= line[11:0];
      end
    end
  end

  vertical_window u_held_window (
    .clk             (clk),
    .entry_line      (snap_line),
    .entry_in_window (snap_in_window),
    .tap_line        (tap_line),
    .tap_source      (held_source),
    .tap_miss        (held_miss),
    .window_empty    (held_empty)
  );

  vertical_window u_live_window (
    .clk             (clk),
    .entry_line      (live_line),
    .entry_in_window (live_in_window),
    .tap_line        (tap_line),
    .tap_source      (live_source),
    .tap_miss        (live_miss),
    .window_empty    (live_empty)
  );

  // choose the window once word 0 of a live line must have arrived
  // a line that began before the slot is already in the snapshot with its own frame, so the held window is
  // taken; replacing the next entry as well would drop a line that the row still uses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_source <= 8'd0;
      live_row <= 1'b0;
      zero_row <= 1'b0;
      window_miss <= 1'b0;
    end else begin
      window_miss <= 1'b0;
      if (slot_delay[4]) begin
        live_row <= in_line & ~snap_line_begun;
        if (in_line && !snap_line_begun) begin
          tap_source <= live_source;
          zero_row <= live_empty;
          window_miss <= live_miss;
        end else begin
          tap_source <= held_source;
          zero_row <= held_empty;
          window_miss <= held_miss;
        end
      end
    end
  end

  // one word per due cycle, word w at floor(w / step) after the start
  assign issue = read_active & (read_error > 19'sd0);
  assign read_address = (read_word < 11'(b_width)) ? read_word[8:0] : 9'(b_width - 10'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_cycle <= 11'd0;
      read_limit <= 11'd0;
      read_word <= 11'd0;
      read_error <= 19'sd0;
    end else begin
      if (slot_delay[1]) begin
        read_active <= 1'b1;
        read_cycle <= 11'd0;
        read_limit <= 11'(slot_length) + 11'd3;
        read_word <= 11'd0;
        read_error <= $signed({2'd0, step_x});
      end else if (read_active) begin
        read_cycle <= read_cycle + 11'd1;
        if (read_cycle == read_limit) begin
          read_active <= 1'b0;
        end
        if (issue) begin
          read_word <= read_word + 11'd1;
          read_error <= read_error + $signed({2'd0, step_x}) - 19'sd65536;
        end else begin
          read_error <= read_error + $signed({2'd0, step_x});
        end
      end
    end
  end

  // read pipeline, macro data three cycles after the issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 3'd0;
      read_replicate <= 3'd0;
      for (int stage = 0; stage < 3; stage++) begin
        read_index[stage] <= 3'd0;
      end
      for (int stage = 0; stage < 2; stage++) begin
        skid_index[stage] <= 3'd0;
      end
    end else begin
      read_valid <= {read_valid[1:0], issue};
      read_replicate <= {read_replicate[1:0], read_word >= 11'(b_width)};
      read_index[0] <= read_word[2:0];
      read_index[1] <= read_index[0];
      read_index[2] <= read_index[1];
      skid_index[0] <= read_address[2:0];
      skid_index[1] <= skid_index[0];
    end
  end

  clock_gate u_tap_gate (
    .clk       (clk),
    .enable    (read_valid[1] | read_valid[2]),
    .test_mode (test_mode),
    .gated_clk (tap_clock)
  );

  always_ff @(posedge tap_clock) begin
    skid_sample <= skid[skid_index[1]];
  end

  // tap routing, the live line comes from the skid buffer
  always_ff @(posedge tap_clock) begin
    for (int tap = 0; tap < 4; tap++) begin
      logic [1:0] source;
      source = tap_source[2*tap +: 2];
      if (zero_row) begin
        tap_samples[WIDTH*tap +: WIDTH] <= '0;
      end else if (live_row && source == snap_pointer) begin
        tap_samples[WIDTH*tap +: WIDTH] <= skid_sample;
      end else begin
        tap_samples[WIDTH*tap +: WIDTH] <= line_rdata[source][WIDTH-1:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_replicate <= 1'b0;
      tap_index <= 3'd0;
    end else begin
      tap_valid <= read_valid[2];
      tap_replicate <= read_replicate[2];
      tap_index <= read_index[2];
    end
  end

endmodule
