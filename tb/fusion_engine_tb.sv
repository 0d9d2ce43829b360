`timescale 1ns / 1ps

module fusion_engine_tb;

  import fusion_model_pkg::*;
  import fusion_tb_pkg::*;

  localparam int GUARD_CLOSED = 0;
  localparam int GUARD_OPEN = 1;
  localparam int GUARD_MIXED = 2;
  localparam int FULL_RATE_ROWS = 12;
  localparam int FULL_RATE_FIRST_ROW = 4;

  // clocks and resets
  real pix_period;
  real fab_period;
  logic pix_clk;
  logic fab_clk;
  logic pix_rst_n;
  logic fab_rst_n;

  // ports
  logic                  a_vsync;
  logic                  a_hsync;
  logic                  a_de;
  logic [16*LANES-1:0]   a_data;
  logic                  b_vsync;
  logic                  b_hsync;
  logic                  b_de;
  logic [16*LANES-1:0]   b_data;
  logic                  out_vsync;
  logic                  out_hsync;
  logic                  out_de;
  logic [36*LANES-1:0]   out_data;
  logic                  ahb_hsel;
  logic [15:0]           ahb_haddr;
  logic [1:0]            ahb_htrans;
  logic                  ahb_hwrite;
  logic [2:0]            ahb_hsize;
  logic [2:0]            ahb_hburst;
  logic [3:0]            ahb_hprot;
  logic [31:0]           ahb_hwdata;
  logic                  ahb_hready;
  logic                  ahb_hreadyout;
  logic [31:0]           ahb_hrdata;
  logic                  ahb_hresp;
  logic                  test_mode;
  logic                  scan_en;
  logic [15:0]           scan_in;
  logic [15:0]           scan_out;

  fusion_engine dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .a_vsync       (a_vsync),
    .a_hsync       (a_hsync),
    .a_de          (a_de),
    .a_data        (a_data),
    .b_vsync       (b_vsync),
    .b_hsync       (b_hsync),
    .b_de          (b_de),
    .b_data        (b_data),
    .out_vsync     (out_vsync),
    .out_hsync     (out_hsync),
    .out_de        (out_de),
    .out_data      (out_data),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  ahb_master ahb (
    .clk       (fab_clk),
    .reset_n   (fab_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // run state
  string test_name;
  int seed;
  random_source random;
  fusion_model model;
  int errors;
  int mismatches;
  int frame_count;

  // raster source
  longint cycle;
  int period_length;
  int length_jitter;
  int de_offset;
  line_period pending_periods[$];
  line_period current;
  int position;
  int word_index;
  longint period_count;
  bit last_vsync;
  bit hsync_ring[64];
  line_period history[$];
  longint de_cycles;
  int unsigned stimulus_sum;
  longint b_words;

  // full-rate window, whole line periods from a row of one frame on
  frame_data window_frame;
  longint window_first;
  longint window_periods;
  real window_from_ns;
  real window_to_ns;
  longint window_cycles;
  longint window_de_cycles;
  longint window_b_cycles;

  typedef struct {
    longint    period;
    frame_data frame;
    int        line;
  } delivery_t;
  delivery_t deliveries[$];

  // scoreboard
  longint output_index;
  line_period output_period;
  line_period output_source;
  bit live;
  bit armed;
  longint live_from;
  bit row_active;
  frame_data row_frame;
  int row_number;
  int unsigned expected_b[];
  int expected_joint[];
  longint lane_matches;
  bit reset_seen;

  typedef struct {
    longint cycle;
    int     lane;
    int     joint;
  } count_entry_t;
  count_entry_t count_log[$];
  int uncertain[LANES][BINS];

  // requests and status as the model sees them
  bit in_progress;
  bit request_pending;
  bit request_build;
  bit request_clear;
  bit control_in_flight;
  real control_request_time;
  real build_time;
  bit model_miss;
  bit model_overlap;
  bit_track track_accumulating;
  bit_track track_pending;
  bit_track track_busy;
  bit_track track_active;
  bit_track track_miss;
  bit_track track_overlap;
  bit_track track_build;
  real pixel_fall_time;
  real pixel_rise_time;
  int pixel_resets;
  bit pulse_active;
  bit observe_only;
  bit vsync_seen;

  // errors

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("%t ERROR %s", $realtime, text);
  endfunction

  function automatic real cycles(real count);
    return count * pix_period;
  endfunction

  // clocks

  initial begin
    pix_period = 7.8125;
    if ($value$plusargs("period_ns=%f", pix_period))
      ;
    pix_clk = 0;
    forever
      #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    int phase;
    fab_period = 20.0;
    if (!$value$plusargs("seed=%d", phase))
      phase = 1;
    fab_clk = 0;
    #(1.0 + 0.37 * (phase % 23));
    forever
      #(fab_period / 2.0) fab_clk = ~fab_clk;
  end

  // watchdog

  initial begin
    int limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns))
      limit_ns = 20_000_000;
    #(1.0 * limit_ns);
    $display("%t watchdog expired", $realtime);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // raster source

  function automatic line_period find_period(longint index);
    longint base;
    if (history.size() == 0)
      return null;
    base = history[0].index;
    if (index < base || index - base >= history.size())
      return null;
    return history[index - base];
  endfunction

  function automatic line_period blank_like(line_period period);
    line_period blank;
    blank = new(period.length, period.hsync_width, period.de_offset);
    return blank;
  endfunction

  function automatic int unsigned mix(int unsigned sum, int value);
    return (sum ^ value) * 32'h0100_0193;
  endfunction

  function automatic logic [15:0] noise16();
    return random.next() & 'hFFFF;
  endfunction

  task automatic frame_start(frame_data frame);
    real now;
    bit value;
    now = $realtime;
    frame.started = 1;
    frame.row0_time = now;
    if (control_in_flight)
      fail($sformatf("bench: CONTROL write in flight at the start of frame %0d", frame.id));
    frame.class_zero = 0;
    if (request_pending && request_build)
      frame.class_zero = 1;
    else if (now < build_time + cycles(200))
      frame.class_zero = 1;
    else if (now < build_time + cycles(BUILD_CYCLES + 16))
      fail($sformatf("bench: frame %0d starts near the end of a build", frame.id));
    if (frame.class_zero) begin
      frame.counted = 0;
      model_overlap = 1;
      track_overlap.change(now - cycles(2), now + cycles(16), 1);
    end else begin
      if (!track_accumulating.known(now - cycles(2), now, value))
        fail($sformatf("bench: ACCUMULATING changes at the start of frame %0d", frame.id));
      frame.counted = model.accumulating;
    end
    in_progress = 1;
    track_active.change(now - cycles(2), now + cycles(8), 1);
  endtask

  task automatic drive_inputs();
    bit hsync;
    bit de;
    bit in_window;
    logic [16*LANES-1:0] word;
    if (current == null || position >= current.length) begin
      if (pending_periods.size() > 0)
        current = pending_periods.pop_front();
      else
        current = new(period_length, 2, de_offset);
      position = 0;
      word_index = 0;
      current.index = period_count++;
      current.start_cycle = cycle;
      current.start_time = $realtime;
      current.vsync_rise = current.vsync && !last_vsync;
      last_vsync = current.vsync;
      stimulus_sum = mix(stimulus_sum, current.length);
      stimulus_sum = mix(stimulus_sum, current.hsync_width);
      stimulus_sum = mix(stimulus_sum, current.de_offset);
      stimulus_sum = mix(stimulus_sum, current.row);
      stimulus_sum = mix(stimulus_sum, current.b_line);
      if (window_frame != null && current.frame == window_frame && current.row == FULL_RATE_FIRST_ROW) begin
        window_first = current.index;
        window_from_ns = $realtime;
      end
      if (window_first >= 0 && current.index == window_first + window_periods)
        window_to_ns = $realtime;
      if (armed && current.vsync_rise && current.start_time > pixel_rise_time + cycles(4)) begin
        armed = 0;
        live_from = current.index + 2;
      end
      history.push_back(current);
      if (history.size() > 64)
        void'(history.pop_front());
      if (current.b_line >= 0) begin
        delivery_t delivery;
        delivery.period = current.index;
        delivery.frame = current.b_frame;
        delivery.line = current.b_line;
        deliveries.push_back(delivery);
        if (deliveries.size() > 8)
          void'(deliveries.pop_front());
      end
    end

    hsync = position < current.hsync_width;
    hsync_ring[cycle & 63] = hsync;
    a_hsync <= hsync;
    b_hsync <= hsync;
    a_vsync <= current.vsync;
    b_vsync <= current.b_vsync;

    de = current.frame != null && position >= current.de_offset &&
         position < current.de_offset + current.frame.a_width;
    a_de <= de;
    in_window = window_first >= 0 && current.index >= window_first && current.index < window_first + window_periods;
    if (in_window) begin
      window_cycles++;
      if (de)
        window_de_cycles++;
    end
    if (de) begin
      for (int lane = 0; lane < LANES; lane++)
        word[16*lane +: 16] = current.frame.a_group(current.row, position - current.de_offset, lane);
      de_cycles++;
      if (current.row == 0 && position == current.de_offset)
        frame_start(current.frame);
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        word[16*lane +: 16] = noise16();
    end
    a_data <= word;
    if (current.frame != null && current.row == current.frame.a_height - 1 &&
        position == current.de_offset + current.frame.a_width)
      current.frame.a_done = 1;

    if (current.b_line >= 0 && word_index < current.b_frame.b_width && position == current.word_cycle[word_index]) begin
      for (int lane = 0; lane < LANES; lane++)
        word[16*lane +: 16] = current.b_frame.b_word(current.b_line, word_index, lane);
      b_de <= 1;
      word_index++;
      b_words++;
      stimulus_sum = mix(stimulus_sum, position);
      if (in_window)
        window_b_cycles++;
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        word[16*lane +: 16] = noise16();
      b_de <= 0;
    end
    b_data <= word;
    position++;
  endtask

  // scoreboard

  task automatic frame_end(frame_data frame);
    real now;
    now = $realtime;
    frame.output_done = 1;
    frame.end_time = now;
    in_progress = 0;
    track_active.change(now - cycles(8), now + cycles(8), 0);
    if (request_pending && !control_in_flight)
      apply_request(now - cycles(2), now);
  endtask

  task automatic begin_output_period();
    frame_data frame;
    int low;
    int high;
    int taken;
    bit miss;
    if (!live && live_from >= 0 && output_index == live_from) begin
      live = 1;
      live_from = -1;
    end
    output_source = find_period(output_index - 2);
    row_active = 0;
    if (!live || output_source == null || output_source.frame == null)
      return;

    frame = output_source.frame;
    row_frame = frame;
    row_number = output_source.row;
    row_active = 1;

    // lines of the row's own B frame among the four newest
    low = 1;
    high = 0;
    taken = 0;
    for (int i = deliveries.size() - 1; i >= 0 && taken < 4; i--) begin
      if (deliveries[i].period > output_index)
        continue;
      taken++;
      if (deliveries[i].frame == frame) begin
        if (high < low) begin
          low = deliveries[i].line;
          high = deliveries[i].line;
        end else begin
          if (deliveries[i].line < low)
            low = deliveries[i].line;
          if (deliveries[i].line > high)
            high = deliveries[i].line;
        end
      end
    end
    model.resample_row(row_number, frame.b_samples, low, high, expected_b, miss);
    if (miss) begin
      model_miss = 1;
      track_miss.change(output_period.start_time - cycles(period_length),
                        output_period.start_time + cycles(3 * period_length), 1);
    end
    expected_joint = new[LANES * frame.a_width];
    foreach (expected_joint[x])
      expected_joint[x] = joint_of(frame.a_pixels[row_number * LANES * frame.a_width + x], expected_b[x]);
  endtask

  task automatic check_output();
    longint sampled;
    longint tq;
    longint offset;
    bit expected_vsync;
    bit expected_hsync;
    bit expected_de;
    logic [36*LANES-1:0] expected_data;
    int group;
    int x;
    int pixel_class;
    int unsigned a_value;
    line_period next;

    if (scan_out !== 16'h0)
      fail($sformatf("scan_out %h with scan_en 0", scan_out));

    sampled = cycle - 1;
    tq = sampled - OUTPUT_DELAY;
    if (reset_seen || pix_rst_n !== 1'b1) begin
      reset_seen = !pix_rst_n;
      if ({out_vsync, out_hsync, out_de} !== 3'b000 || out_data !== '0)
        fail("outputs not 0 in pixel reset");
      return;
    end
    if (tq < 0)
      return;

    next = find_period(output_index + 1);
    while (next != null && next.start_cycle <= tq) begin
      output_index++;
      output_period = next;
      begin_output_period();
      next = find_period(output_index + 1);
    end

    if (observe_only) begin
      if (out_vsync === 1'b1)
        vsync_seen = 1;
      return;
    end

    expected_vsync = 0;
    expected_hsync = 0;
    expected_de = 0;
    expected_data = '0;
    if (live) begin
      expected_hsync = hsync_ring[tq & 63];
      expected_vsync = (output_source != null) ? output_source.vsync : 1'b0;
      if (row_active) begin
        offset = tq - output_period.start_cycle - output_source.de_offset;
        expected_de = offset >= 0 && offset < row_frame.a_width;
        if (expected_de) begin
          group = int'(offset);
          for (int lane = 0; lane < LANES; lane++) begin
            x = LANES * group + lane;
            a_value = row_frame.a_group(row_number, group, lane);
            // a frame whose configuration changed while it ran is counted at the bins of what it outputs
            if (row_frame.values_undefined) begin
              expected_joint[x] = joint_of(a_value, out_data[36*lane+16 +: 16]);
              expected_data[36*lane +: 36] = {out_data[36*lane+16 +: 20], a_value[15:0]};
            end else begin
              pixel_class = row_frame.class_zero ? 0 : model.class_of(lane, expected_joint[x]);
              expected_data[36*lane +: 36] = {pixel_class[3:0], expected_b[x][15:0], a_value[15:0]};
            end
          end
        end
      end
    end

    if (out_vsync !== expected_vsync || out_hsync !== expected_hsync || out_de !== expected_de ||
        out_data !== expected_data) begin
      mismatches++;
      if (mismatches <= 12) begin
        if (row_active)
          $display("%t MISMATCH period %0d frame %0d row %0d offset %0d", $realtime, output_index, row_frame.id,
                   row_number, tq - output_period.start_cycle - output_source.de_offset);
        else
          $display("%t MISMATCH period %0d outside rows (live %0d)", $realtime, output_index, live);
        $display("    markers expected %b%b%b seen %b%b%b", expected_vsync, expected_hsync, expected_de, out_vsync,
                 out_hsync, out_de);
        for (int lane = 0; lane < LANES; lane++)
          $display("    lane %0d expected %h %h %h seen %h %h %h", lane, expected_data[36*lane+32 +: 4],
                   expected_data[36*lane+16 +: 16], expected_data[36*lane +: 16], out_data[36*lane+32 +: 4],
                   out_data[36*lane+16 +: 16], out_data[36*lane +: 16]);
      end
    end
    if (expected_de && out_de === 1'b1 && out_data[35:0] === expected_data[35:0])
      lane_matches++;

    if (row_active && expected_de && row_frame.counted) begin
      for (int lane = 0; lane < LANES; lane++) begin
        count_entry_t entry;
        entry.cycle = sampled;
        entry.lane = lane;
        entry.joint = expected_joint[LANES * group + lane];
        model.count(lane, entry.joint);
        count_log.push_back(entry);
      end
      while (count_log.size() > 256)
        void'(count_log.pop_front());
    end
    if (row_active && row_number == row_frame.a_height - 1 &&
        tq - output_period.start_cycle == output_source.de_offset + row_frame.a_width + FRAME_END_CYCLES)
      frame_end(row_frame);
  endtask

  always @(posedge pix_clk) begin
    cycle++;
    check_output();
    drive_inputs();
  end

  // pixel reset seen from the bench

  always @(negedge pix_rst_n) begin
    if ($realtime > 1.0)
      pixel_reset_begin();
  end

  always @(posedge pix_rst_n) begin
    pixel_rise_time = $realtime;
    armed = 1;
    live_from = -1;
    if (pixel_resets > 0) begin
      track_accumulating.change(pixel_fall_time, pixel_rise_time + 8 * fab_period, 0);
      track_pending.change(pixel_fall_time, pixel_rise_time + 8 * fab_period, 0);
      track_busy.change(pixel_fall_time, pixel_rise_time + 8 * fab_period, 0);
      track_active.change(pixel_fall_time, pixel_rise_time + 8 * fab_period, 0);
      track_miss.change(pixel_fall_time, pixel_rise_time + 8 * fab_period, 0);
      track_overlap.change(pixel_fall_time, pixel_rise_time + 8 * fab_period, 0);
      track_build.change(pixel_fall_time, pixel_rise_time + 8 * fab_period, 0);
    end
  end

  task automatic pixel_reset_begin();
    longint reset_cycle;
    longint out_cycle;
    int lane;
    pixel_fall_time = $realtime;
    pixel_resets++;
    reset_seen = 1;
    reset_cycle = cycle;

    // counts in flight may or may not land
    for (int i = 0; i < count_log.size(); i++)
      if (count_log[i].cycle >= reset_cycle - 24) begin
        model.hist[count_log[i].lane][count_log[i].joint] = (model.hist[count_log[i].lane][count_log[i].joint] + 'hFFFF) & 'hFFFF;
        uncertain[count_log[i].lane][count_log[i].joint]++;
      end
    count_log.delete();
    if (live && row_active && row_frame.counted)
      for (int x = 0; x < LANES * row_frame.a_width; x++) begin
        out_cycle = output_period.start_cycle + OUTPUT_DELAY + output_source.de_offset + x / LANES;
        if (out_cycle >= reset_cycle - 1 && out_cycle <= reset_cycle + 24)
          uncertain[x % LANES][expected_joint[x]]++;
      end

    live = 0;
    armed = 0;
    live_from = -1;
    row_active = 0;
    in_progress = 0;
    model.reset_registers();
    request_pending = 0;
    request_build = 0;
    build_time = -1.0e9;
    model_miss = 0;
    model_overlap = 0;
    pending_periods.delete();
    deliveries.delete();
    if (current != null) begin
      line_period blank;
      blank = blank_like(current);
      blank.index = current.index;
      blank.start_cycle = current.start_cycle;
      blank.start_time = current.start_time;
      current = blank;
    end
    last_vsync = 0;
  endtask

  // requests

  task automatic apply_request(real earliest, real latest);
    model.accumulating = model.requested_accumulate;
    track_accumulating.change(earliest, latest + cycles(16), model.accumulating);
    track_pending.change(earliest, latest + cycles(16), 0);
    if (request_build) begin
      model.build(request_clear);
      build_time = latest;
      track_busy.change(earliest, latest + cycles(BUILD_CYCLES + 16), 0);
      track_build.change(earliest, latest + cycles(BUILD_CYCLES + 16), 0);
    end
    request_pending = 0;
    request_build = 0;
  endtask

  task automatic control_write(int unsigned value);
    bit error;
    real t0;
    bit busy;
    t0 = $realtime;
    control_in_flight = 1;
    control_request_time = t0;
    ahb.write(ADDR_CONTROL, value, error);
    control_in_flight = 0;
    if (error)
      fail($sformatf("CONTROL write %h got ERROR", value));
    model.requested_accumulate = value[CONTROL_ACCUMULATE];
    model.clear_readback = value[CONTROL_CLEAR];
    busy = (request_pending && request_build) || ($realtime < build_time + cycles(BUILD_CYCLES + 16));
    if (value[CONTROL_BUILD] && !busy) begin
      request_build = 1;
      request_clear = value[CONTROL_CLEAR];
      track_build.change(t0, $realtime, 1);
    end
    request_pending = 1;
    track_pending.change(t0, $realtime, 1);
    if (!in_progress)
      apply_request(t0, $realtime);
  endtask

  // register access

  task automatic write_register(int address, int unsigned data);
    bit error;
    int unsigned mask;
    int index;
    register_kind_t kind;
    ahb.write(address, data, error);
    if (error)
      fail($sformatf("write %h to %h got ERROR", data, address));
    kind = model.decode(address, mask, index);
    if (kind == KIND_FIELD)
      model.write_field(address, data);
    else if (kind == KIND_COEF)
      model.write_coef(index, data);
    else
      fail($sformatf("bench: write_register to %h", address));
  endtask

  function automatic int unsigned model_register(int address);
    int unsigned mask;
    int index;
    register_kind_t kind;
    kind = model.decode(address, mask, index);
    case (kind)
      KIND_ID: return ID_VALUE;
      KIND_FIELD: return model.read_field(address);
      KIND_COEF: return model.read_coef(index);
      default: return 0;
    endcase
  endfunction

  task automatic check_register(int address);
    int unsigned data;
    bit error;
    ahb.read(address, data, error);
    if (error)
      fail($sformatf("read of %h got ERROR", address));
    else if (data !== model_register(address))
      fail($sformatf("read of %h gave %h, expected %h", address, data, model_register(address)));
  endtask

  task automatic check_bit(string name, bit_track track, real t0, real t1, bit seen);
    bit value;
    if (track.known(t0, t1, value) && value !== seen)
      fail($sformatf("%s reads %0d, expected %0d", name, seen, value));
  endtask

  task automatic check_status(output int unsigned data);
    bit error;
    real t0;
    t0 = $realtime - fab_period;
    ahb.read(ADDR_STATUS, data, error);
    if (error)
      fail("STATUS read got ERROR");
    if ((data & ~32'h30F) != 0)
      fail($sformatf("STATUS reserved bits set: %h", data));
    check_bit("ACCUMULATING", track_accumulating, t0, $realtime, data[STATUS_ACCUMULATING]);
    check_bit("PENDING", track_pending, t0, $realtime, data[STATUS_PENDING]);
    check_bit("BUILD_BUSY", track_busy, t0, $realtime, data[STATUS_BUILD_BUSY]);
    check_bit("FRAME_ACTIVE", track_active, t0, $realtime, data[STATUS_FRAME_ACTIVE]);
    check_bit("WINDOW_MISS", track_miss, t0, $realtime, data[STATUS_WINDOW_MISS]);
    check_bit("BUILD_OVERLAP", track_overlap, t0, $realtime, data[STATUS_BUILD_OVERLAP]);
  endtask

  task automatic check_control();
    int unsigned data;
    bit error;
    real t0;
    t0 = $realtime - fab_period;
    ahb.read(ADDR_CONTROL, data, error);
    if (error)
      fail("CONTROL read got ERROR");
    if ((data & ~32'h7) != 0)
      fail($sformatf("CONTROL unused bits set: %h", data));
    if (data[CONTROL_ACCUMULATE] !== model.requested_accumulate[0])
      fail($sformatf("CONTROL.ACCUMULATE reads %0d", data[CONTROL_ACCUMULATE]));
    if (data[CONTROL_CLEAR] !== model.clear_readback[0])
      fail($sformatf("CONTROL.CLEAR reads %0d", data[CONTROL_CLEAR]));
    check_bit("CONTROL.BUILD", track_build, t0, $realtime, data[CONTROL_BUILD]);
  endtask

  task automatic clear_sticky(int unsigned bits);
    bit error;
    real t0;
    t0 = $realtime;
    ahb.write(ADDR_STATUS, bits, error);
    if (error)
      fail("STATUS write got ERROR");
    if (bits[STATUS_WINDOW_MISS]) begin
      model_miss = 0;
      track_miss.change(t0, $realtime, 0);
    end
    if (bits[STATUS_BUILD_OVERLAP]) begin
      model_overlap = 0;
      track_overlap.change(t0, $realtime, 0);
    end
  endtask

  // guarded memories

  function automatic int guard(bit is_table, real t0, real t1);
    bit build;
    bit accumulating;
    bit active;
    bit known_build;
    bit known_accumulating;
    bit known_active;
    known_build = track_build.known(t0, t1, build);
    known_accumulating = track_accumulating.known(t0, t1, accumulating);
    known_active = track_active.known(t0, t1, active);
    if (known_build && build)
      return GUARD_CLOSED;
    if (!known_build)
      return GUARD_MIXED;
    if (!is_table && known_accumulating && !accumulating)
      return GUARD_OPEN;
    if (!known_active)
      return GUARD_MIXED;
    if (!active)
      return GUARD_OPEN;
    if (is_table || (known_accumulating && accumulating))
      return GUARD_CLOSED;
    return GUARD_MIXED;
  endfunction

  function automatic int hist_address(int lane, int word);
    return ADDR_HIST + 'h800 * lane + 4 * word;
  endfunction

  function automatic int table_address(int lane, int word);
    return ADDR_TABLE + 'h400 * lane + 4 * word;
  endfunction

  task automatic check_guard(string name, int state, bit error);
    if (state == GUARD_CLOSED && !error)
      fail($sformatf("%s accepted while guarded", name));
    if (state == GUARD_OPEN && error)
      fail($sformatf("%s refused while open", name));
  endtask

  task automatic hist_read(int lane, int word, bit compare, output bit error);
    int unsigned data;
    real t0;
    int state;
    t0 = $realtime - fab_period;
    ahb.read(hist_address(lane, word), data, error);
    state = guard(0, t0, $realtime);
    check_guard($sformatf("HIST[%0d][%0d] read", lane, word), state, error);
    if (!error && compare && data !== model.hist_word(lane, word))
      fail($sformatf("HIST[%0d][%0d] reads %h, expected %h", lane, word, data, model.hist_word(lane, word)));
  endtask

  task automatic hist_write(int lane, int word, int unsigned data, output bit error);
    real t0;
    int state;
    t0 = $realtime - fab_period;
    ahb.write(hist_address(lane, word), data, error);
    state = guard(0, t0, $realtime);
    check_guard($sformatf("HIST[%0d][%0d] write", lane, word), state, error);
    if (!error)
      model.write_hist_word(lane, word, data);
  endtask

  task automatic table_read(int lane, int word, output bit error);
    int unsigned data;
    real t0;
    int state;
    t0 = $realtime - fab_period;
    ahb.read(table_address(lane, word), data, error);
    state = guard(1, t0, $realtime);
    check_guard($sformatf("TABLE[%0d][%0d] read", lane, word), state, error);
    if (!error && data !== model.table_word(lane, word))
      fail($sformatf("TABLE[%0d][%0d] reads %h, expected %h", lane, word, data, model.table_word(lane, word)));
  endtask

  task automatic table_write(int lane, int word, int unsigned data, output bit error);
    real t0;
    int state;
    t0 = $realtime - fab_period;
    ahb.write(table_address(lane, word), data, error);
    state = guard(1, t0, $realtime);
    check_guard($sformatf("TABLE[%0d][%0d] write", lane, word), state, error);
    if (!error)
      model.write_table_word(lane, word, data);
  endtask

  task automatic check_all_hist();
    bit error;
    for (int lane = 0; lane < LANES; lane++)
      for (int word = 0; word < HIST_WORDS; word++) begin
        hist_read(lane, word, 1, error);
        if (error)
          fail($sformatf("HIST[%0d][%0d] read got ERROR", lane, word));
      end
  endtask

  task automatic check_all_tables();
    bit error;
    for (int lane = 0; lane < LANES; lane++)
      for (int word = 0; word < TABLE_WORDS; word++) begin
        table_read(lane, word, error);
        if (error)
          fail($sformatf("TABLE[%0d][%0d] read got ERROR", lane, word));
      end
  endtask

  task automatic check_some_hist(int per_lane);
    bit error;
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < per_lane; i++) begin
        hist_read(lane, random.range(0, HIST_WORDS - 1), 1, error);
        if (error)
          fail("HIST read got ERROR");
      end
  endtask

  task automatic random_tables(int per_lane);
    bit error;
    int word;
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < per_lane; i++) begin
        word = random.range(0, TABLE_WORDS - 1);
        table_write(lane, word, random.next(), error);
        if (error)
          fail("TABLE write got ERROR");
      end
  endtask

  // configuration

  task automatic wait_fab(int count);
    repeat (count)
      @(posedge fab_clk);
  endtask

  task automatic wait_pix(int count);
    repeat (count)
      @(posedge pix_clk);
  endtask

  // poll CONTROL.BUILD, and hold the build to its 530 cycles from the time that the model starts it
  task automatic wait_build_done();
    int id;
    int polls;
    real start;
    real length;
    polls = 0;
    do begin
      id = ahb.queue_transfer(2'b10, ADDR_CONTROL, 0, 2, 0);
      ahb.wait_done(id);
      polls++;
      if (polls > 400) begin
        fail("build never finished");
        break;
      end
      start = build_time;
      length = (ahb.transfers[id].t_accept - fab_period - start) / pix_period;
      if (!ahb.transfers[id].error && ahb.transfers[id].rdata[CONTROL_BUILD] && length > BUILD_CYCLES + 16)
        fail($sformatf("build still running %0.0f cycles after its start", length));
    end while (ahb.transfers[id].error || ahb.transfers[id].rdata[CONTROL_BUILD]);
    $display("%t build done within %0.0f cycles", $realtime, (ahb.transfers[id].t_done - start) / pix_period);
    wait_pix(BUILD_CYCLES + 20);
  endtask

  task automatic init_memories();
    control_write(32'h6);
    wait_build_done();
    control_write(32'h6);
    wait_build_done();
  endtask

  task automatic program_floors(int first, int spacing);
    for (int f = 0; f < FLOORS; f++)
      write_register(ADDR_FLOOR + 4 * f, first + f * spacing + random.range(0, spacing / 2));
  endtask

  function automatic int smooth_tap(int p, int j);
    int value;
    case (j)
      0: value = -p * p * p + 64 * p * p - 1024 * p;
      1: value = 3 * p * p * p - 160 * p * p + 65536;
      2: value = -3 * p * p * p + 128 * p * p + 1024 * p;
      default: value = p * p * p - 32 * p * p;
    endcase
    return (value + 32) >>> 6;
  endfunction

  // cubic taps with noise and a few extreme phases
  task automatic program_coefficients(int noise, int extreme);
    int phase;
    int tap;
    for (int p = 0; p < PHASES; p++)
      for (int j = 0; j < TAPS; j++) begin
        model.vcoef[p][j] = smooth_tap(p, j) + random.range(-noise, noise);
        model.hcoef[p][j] = smooth_tap(p, j) + random.range(-noise, noise);
      end
    for (int i = 0; i < extreme; i++) begin
      phase = random.range(0, PHASES - 1);
      tap = random.range(0, TAPS - 1);
      model.vcoef[phase][tap] = random.range(-2048, 2047);
      phase = random.range(0, PHASES - 1);
      tap = random.range(0, TAPS - 1);
      model.hcoef[phase][tap] = random.range(-2048, 2047);
    end
    for (int i = 0; i < 2 * PHASES * TAPS; i++)
      write_register(ADDR_VCOEF + 4 * i, model.read_coef(i) & 'hFFF);
  endtask

  task automatic identity_coefficients();
    for (int i = 0; i < 2 * PHASES * TAPS; i++)
      if (model.read_coef(i) != ((i % TAPS == 1) ? 1024 : 0))
        write_register(ADDR_VCOEF + 4 * i, (i % TAPS == 1) ? 1024 : 0);
  endtask

  // geometry, with B wide and high enough for the last taps less a trim
  task automatic configure(int a_width, int a_height, int step_x, int step_y, int offset_x, int offset_y,
                           int trim_width, int trim_height, int tail, int offset);
    int samples;
    int b_width;
    int b_height;
    model.a_width = a_width;
    model.a_height = a_height;
    model.step_x = step_x;
    model.step_y = step_y;
    model.offset_x = offset_x;
    model.offset_y = offset_y;
    samples = grid_whole(grid_position(offset_x, step_x, LANES * a_width - 1)) + 3;
    b_width = (samples + LANES - 1) / LANES - trim_width;
    if (b_width > 512)
      b_width = 512;
    if (b_width < 1)
      b_width = 1;
    b_height = model.row_line(a_height - 1) + 3 - trim_height;
    if (b_height < 3)
      b_height = 3;
    model.b_width = b_width;
    model.b_height = b_height;
    de_offset = offset;
    period_length = offset + a_width + tail;
    if (period_length < offset + word_slot(b_width - 1, step_x) + 6)
      period_length = offset + word_slot(b_width - 1, step_x) + 6;
    write_register(ADDR_A_WIDTH, a_width);
    write_register(ADDR_A_HEIGHT, a_height);
    write_register(ADDR_B_WIDTH, b_width);
    write_register(ADDR_B_HEIGHT, b_height);
    write_register(ADDR_STEP_X, step_x);
    write_register(ADDR_STEP_Y, step_y);
    write_register(ADDR_OFFSET_X, offset_x);
    write_register(ADDR_OFFSET_Y, offset_y);
  endtask

  // frames

  function automatic frame_data new_frame(int blank_before);
    frame_data frame;
    frame = new(frame_count++, model);
    frame.fill_random(random);
    frame.blank_before = blank_before;
    return frame;
  endfunction

  task automatic run_frames(frame_data frames[$], int lead_in, int trailing);
    plan_frames(model, random, frames, period_length, length_jitter, de_offset, lead_in, trailing, pending_periods);
  endtask

  task automatic wait_output_done(frame_data frame);
    while (!frame.output_done)
      @(posedge pix_clk);
  endtask

  task automatic wait_a_done(frame_data frame);
    while (!frame.a_done)
      @(posedge pix_clk);
  endtask

  task automatic wait_idle();
    while (pending_periods.size() > 0)
      @(posedge pix_clk);
    wait_pix(2 * period_length);
  endtask

  task automatic run_and_wait(frame_data frames[$], int lead_in, int trailing);
    run_frames(frames, lead_in, trailing);
    wait_output_done(frames[frames.size() - 1]);
    wait_idle();
  endtask

  task automatic wait_output_row(frame_data frame, int row, int offset);
    while (!(row_active && row_frame == frame && row_number == row &&
             cycle - 1 - OUTPUT_DELAY - output_period.start_cycle >= output_source.de_offset + offset))
      @(posedge pix_clk);
  endtask

  task automatic expect_sticky(bit miss, bit overlap);
    int unsigned status;
    check_status(status);
    if (status[STATUS_WINDOW_MISS] !== miss)
      fail($sformatf("WINDOW_MISS is %0d, expected %0d", status[STATUS_WINDOW_MISS], miss));
    if (status[STATUS_BUILD_OVERLAP] !== overlap)
      fail($sformatf("BUILD_OVERLAP is %0d, expected %0d", status[STATUS_BUILD_OVERLAP], overlap));
  endtask

  // tests

  task automatic test_workload();
    frame_data frames[$];
    int unsigned status;
    real figure;
    int offset_x;
    int offset_y;
    offset_x = random.range(0, 'hFFFF);
    offset_y = random.range(0, 'hFFFF);
    configure(32, 12, 'hA000, 'hCCCC, offset_x, offset_y, 0, 0, 40, 4);
    length_jitter = 0;
    program_coefficients(12, 2);
    program_floors(1, 3);
    init_memories();
    control_write(32'h1);

    // first swath, then a build at its end
    for (int f = 0; f < 5; f++)
      frames.push_back(new_frame(2));
    run_frames(frames, 4, 4);
    wait_a_done(frames[4]);
    wait_pix(3);
    control_write(32'h3);
    check_status(status);
    check_control();
    wait_output_done(frames[4]);

    // second swath with the new tables, and register reads alongside
    frames.delete();
    for (int f = 0; f < 5; f++)
      frames.push_back(new_frame(2));
    run_frames(frames, 12, 4);
    while (!frames[4].output_done) begin
      check_register(ADDR_ID);
      check_register(ADDR_FLOOR + 4 * random.range(0, FLOORS - 1));
      check_register(ADDR_OFFSET_Y);
    end
    wait_idle();
    expect_sticky(0, 0);
    check_some_hist(16);

    // sustained full rate: rows of 512 groups at the least blanking, B at ratio 1 with a word in every
    // cycle of its lines, and counting on
    offset_x = random.range(0, 'hFFFF);
    offset_y = random.range(0, 'hFFFF);
    configure(512, FULL_RATE_ROWS, 'h10000, 'h10000, offset_x, offset_y, 0, 0, 40, 4);
    length_jitter = 0;
    frames.delete();
    for (int f = 0; f < 2; f++) begin
      frames.push_back(new_frame(2));
      frames[f].fill_uniform(random);
      frames[f].word_jitter = 0;
    end
    window_frame = frames[1];
    window_periods = FULL_RATE_ROWS - FULL_RATE_FIRST_ROW;
    run_and_wait(frames, 4, 4);
    expect_sticky(0, 0);
    check_some_hist(16);
    if (window_first < 0 || window_to_ns <= window_from_ns)
      fail("the full-rate window was not driven");
    $display("FIGURE full_rate_from_ns %0.3f", window_from_ns);
    $display("FIGURE full_rate_to_ns %0.3f", window_to_ns);
    $display("FIGURE full_rate_group_share %0.4f", real'(window_de_cycles) / real'(window_cycles));
    $display("FIGURE full_rate_word_share %0.4f", real'(window_b_cycles) / real'(window_cycles));

    figure = (de_cycles > 0) ? real'(lane_matches) / real'(de_cycles) : 0.0;
    $display("FIGURE lane_pixels_per_cycle %0.4f", figure);
  endtask

  task automatic test_ratio(int step, int blank, int first_line_mode, int tall_height);
    frame_data frames[$];
    int trim;
    int a_width;
    int a_height;
    int offset;
    int trim_height;
    int de_offset_draw;
    a_width = random.range(12, 20);
    a_height = random.range(8, 12);
    for (int segment = 0; segment < 4; segment++) begin
      offset = (segment == 0) ? 0 : 'hC000;
      trim = random.range(0, 1);
      if (segment == 2) begin
        a_width = (random.range(0, 1) == 1) ? 512 : random.range(300, 511);
        a_height = 6;
        offset = random.range(0, 'hFFFF);
        trim = random.range(0, 3);
      end else if (segment == 3) begin
        a_width = random.range(1, 3);
        a_height = random.range(1, 3);
        offset = random.range(0, 'hFFFF);
      end
      trim_height = random.range(0, 1);
      de_offset_draw = random.range(4, 12);
      configure(a_width, a_height, step, step, offset, offset, trim, trim_height, 48, de_offset_draw);
      if (segment == 0) begin
        program_coefficients(16, 3);
        program_floors(1, 2);
        init_memories();
        random_tables(48);
        control_write(32'h1);
      end
      frames.delete();
      for (int f = 0; f < ((segment == 2) ? 2 : 3); f++) begin
        frames.push_back(new_frame((blank == 2) ? 2 : random.range(2, blank + 1)));
        frames[f].first_line_mode = first_line_mode;
      end
      run_and_wait(frames, 4, 4);
      expect_sticky(0, 0);
    end
    if (tall_height > 0)
      tall_frames(step, tall_height);
    check_some_hist(16);
  endtask

  // Two tall frames at offset 0 with B exactly as high as the rows image. The next frame's line 0 must come in
  // the output period of the second-to-last row, while the last two rows still use the old frame's last lines.
  task automatic tall_frames(int step, int a_height);
    frame_data frames[$];
    int line_position;
    int row_position;
    int earlier_mismatches;
    int a_width;
    int trim_width;
    int de_offset_draw;
    a_width = random.range(1, 4);
    trim_width = random.range(0, 1);
    de_offset_draw = random.range(4, 12);
    configure(a_width, a_height, step, step, 0, 0, trim_width, 2, 48, de_offset_draw);
    for (int f = 0; f < 2; f++) begin
      frames.push_back(new_frame(2));
      frames[f].first_line_mode = 1;
    end
    run_frames(frames, 4, 4);

    line_position = -1;
    row_position = -1;
    foreach (pending_periods[i]) begin
      if (pending_periods[i].frame == frames[0] && pending_periods[i].row == a_height - 2)
        row_position = i;
      if (pending_periods[i].b_frame == frames[1] && pending_periods[i].b_line == 0)
        line_position = i;
    end
    if (line_position != row_position + 2)
      fail($sformatf("plan: line 0 of frame %0d is %0d periods after row %0d of frame %0d, not 2", frames[1].id,
                     line_position - row_position, a_height - 2, frames[0].id));

    wait_output_row(frames[0], a_height - 3, frames[0].a_width);
    earlier_mismatches = mismatches;
    wait_output_done(frames[0]);
    $display("%t rows %0d and %0d of frame %0d over B lines %0d to %0d, line 0 of frame %0d alongside: %0d mismatches",
             $realtime, a_height - 2, a_height - 1, frames[0].id, model.row_tap(a_height - 2, 0, model.b_height),
             model.b_height - 1, frames[1].id, mismatches - earlier_mismatches);
    if (mismatches != earlier_mismatches)
      fail($sformatf("last rows of frame %0d differ from the model", frames[0].id));
    wait_output_done(frames[1]);
    wait_idle();
    expect_sticky(0, 0);
  endtask

  task automatic test_late();
    frame_data frames[$];
    configure(16, 10, 'hAAAA, 'hAAAA, 'h4000, 'h2000, 0, 0, 48, 6);
    program_coefficients(8, 0);
    init_memories();
    random_tables(32);

    frames.push_back(new_frame(3));
    run_and_wait(frames, 4, 4);
    expect_sticky(0, 0);

    // lines from 3 on one period late
    frames.delete();
    frames.push_back(new_frame(3));
    frames[0].late_lines = 1;
    run_and_wait(frames, 4, 4);
    expect_sticky(1, 0);
    clear_sticky(32'h0);
    expect_sticky(1, 0);
    clear_sticky(32'h100);
    expect_sticky(0, 0);

    // a frame without its B frame, then a normal one
    frames.delete();
    frames.push_back(new_frame(3));
    frames.push_back(new_frame(3));
    frames[0].no_b = 1;
    run_and_wait(frames, 4, 4);
    expect_sticky(1, 0);
    clear_sticky(32'h100);
    frames.delete();
    frames.push_back(new_frame(3));
    run_and_wait(frames, 4, 4);
    expect_sticky(0, 0);

    // line 0 of the next frame under the last row, with an a_de offset later than the row's
    run_offset_change(6, 15);
  endtask

  // line 0 of the next frame under the last row, with an a_de offset earlier than the row's
  task automatic test_early();
    program_coefficients(8, 0);
    init_memories();
    random_tables(32);
    run_offset_change(15, 6);
  endtask

  // two frames with different a_de offsets, the second one's B line 0 in the output period of the first one's
  // last row, which needs only three lines
  task automatic run_offset_change(int first, int second);
    frame_data frames[$];
    int offsets[];
    int shared;
    configure(16, 10, 'hAAAA, 'hAAAA, 'h4000, 'h2000, 0, 1, 48, first);
    for (int f = 0; f < 2; f++) begin
      frames.push_back(new_frame(2));
      frames[f].first_line_mode = 1;
    end
    run_frames(frames, 4, 4);
    offsets = '{first, second};
    shared = frame_offsets(frames, offsets);
    if (shared != 1)
      fail($sformatf("bench: %0d B lines under a row of the frame before, expected 1", shared));
    wait_output_done(frames[1]);
    wait_idle();
    expect_sticky(0, 0);
  endtask

  // The last B line of a frame comes in the period in which the next frame's a_vsync rises, while the next
  // frame's rows use another a_de offset. The line's words are timed by its own frame's offset.
  task automatic test_own_line(int first, int second);
    frame_data frames[$];
    int offsets[];
    int frame_index;
    int last_line_period;
    program_coefficients(8, 0);
    init_memories();
    random_tables(32);
    configure(16, 10, 'hAAAA, 'hAAAA, 'h4000, 'h2000, 0, 0, 48, first);
    for (int f = 0; f < 2; f++)
      frames.push_back(new_frame(2));
    frames[1].first_line_mode = 2;
    run_frames(frames, 4, 4);

    offsets = '{first, second};
    void'(frame_offsets(frames, offsets));
    frame_index = -1;
    last_line_period = -1;
    foreach (pending_periods[i]) begin
      line_period period;
      period = pending_periods[i];
      if (period.vsync && (i == 0 || !pending_periods[i - 1].vsync) && frame_index < 1)
        frame_index++;
      if (period.b_frame == frames[0] && period.b_line == model.b_height - 1 && frame_index == 1) begin
        last_line_period = i;
        if (period.frame != null || period.de_offset != first)
          fail($sformatf("bench: the last B line of frame %0d is timed by an offset of %0d", frames[0].id,
                         period.de_offset));
      end
    end
    if (last_line_period < 0)
      fail($sformatf("bench: the last B line of frame %0d is not in a period of frame %0d", frames[0].id,
                     frames[1].id));
    wait_output_done(frames[1]);
    wait_idle();
    expect_sticky(0, 0);
  endtask

  // a_de offset of each planned frame, with the words of every B line moved to its own frame's offset; returns
  // the number of B lines that arrive in the output period of a row of another frame
  function automatic int frame_offsets(frame_data frames[$], int offsets[]);
    line_period period;
    frame_data owner;
    int shared;
    int least;
    shared = 0;
    foreach (pending_periods[i]) begin
      period = pending_periods[i];
      owner = (period.frame != null) ? period.frame : period.b_frame;
      if (period.frame != null && period.b_frame != null && period.b_frame != period.frame)
        fail($sformatf("bench: period %0d holds a row and a B line of different frames", i));
      foreach (frames[f])
        if (frames[f] == owner)
          period.de_offset = offsets[f];
      least = period.de_offset + model.a_width + 40;
      if (period.b_line >= 0 && least < period.de_offset + word_slot(model.b_width - 1, model.step_x) + 6)
        least = period.de_offset + word_slot(model.b_width - 1, model.step_x) + 6;
      if (period.length < least)
        period.length = least;
      if (period.b_line >= 0) begin
        schedule_words(period, model.b_width, model.step_x, random, 4);
        if (i >= 2 && pending_periods[i - 2].frame != null && pending_periods[i - 2].frame != period.b_frame)
          shared++;
      end
    end
    return shared;
  endfunction

  function automatic int pattern_joint(int row, int group, int lane, int frame, int alphabet[]);
    int phase;
    int last;
    last = model.a_width - 1;
    if (group >= last - 3)
      return alphabet[(row + lane) % 2 == 0 ? 0 : 4];
    case ((row + frame + lane) % 4)
      0: begin
        // the two bins of one word 1, 2, 3 and 4 cycles apart
        phase = group % 10;
        case (phase)
          0, 2, 5, 9: return alphabet[0];
          1, 4, 8: return alphabet[1];
          default: return alphabet[2 + (group % 2)];
        endcase
      end
      1: return alphabet[random.range(0, 4)];
      2: return alphabet[(group % 7 == 3) ? 1 : 4];
      default: return alphabet[random.range(0, 1)];
    endcase
  endfunction

  task automatic test_histogram();
    frame_data frames[$];
    int alphabet[];
    int joint;
    int polls;
    bit error;
    configure(16, 8, 'h10000, 'h10000, 0, 0, 0, 0, 48, 6);
    program_floors(1, 2);
    init_memories();

    alphabet = new[5];
    alphabet = '{656, 657, 100, 101, 1023};
    for (int lane = 0; lane < LANES; lane++) begin
      table_write(lane, 164, random.next(), error);
      table_write(lane, 25, random.next(), error);
      table_write(lane, 255, random.next(), error);
      table_write(lane, 0, random.next(), error);
    end
    hist_write(0, 328, 32'hFFFD_FFFE, error);
    hist_write(1, 511, 32'hFFFF_FFF0, error);
    hist_write(2, 50, 32'h0001_FFFF, error);
    control_write(32'h1);

    for (int f = 0; f < 3; f++) begin
      frame_data frame;
      frame = new_frame(3);
      for (int row = 0; row < model.a_height; row++)
        for (int group = 0; group < model.a_width; group++)
          for (int lane = 0; lane < LANES; lane++) begin
            joint = pattern_joint(row, group, lane, f, alphabet);
            frame.a_pixels[(row * model.a_width + group) * LANES + lane] = random.value_in_bin(joint / 32);
            frame.b_samples[(row * model.b_width + group) * LANES + lane] = random.value_in_bin(joint % 32);
          end
      frames.push_back(frame);
    end
    run_frames(frames, 4, 4);

    // the counts of the swath's last pixels, read as soon as the guard opens
    wait_a_done(frames[2]);
    polls = 0;
    do begin
      hist_read(0, 328, 1, error);
      polls++;
    end while (error && polls < 200);
    if (error)
      fail("HIST never opened after the swath");
    hist_read(3, 511, 1, error);
    wait_idle();

    check_all_hist();
    control_write(32'h6);
    wait_build_done();
    check_all_tables();
    check_some_hist(16);
  endtask

  task automatic test_build();
    frame_data frames[$];
    frame_data later[$];
    int unsigned status;
    int levels[FLOORS];
    int word;
    bit error;
    fusion_model other;
    configure(16, 8, 'hAAAA, 'hAAAA, 'h1000, 'h3000, 0, 1, 48, 6);
    program_coefficients(8, 1);
    program_floors(1, 2);
    init_memories();
    control_write(32'h1);

    // build with CLEAR and ACCUMULATE off, requested as A's frame ends
    frames.push_back(new_frame(12));
    frames.push_back(new_frame(12));
    run_frames(frames, 4, 4);
    wait_a_done(frames[1]);
    control_write(32'h6);
    check_status(status);
    if (!status[STATUS_PENDING])
      fail("PENDING is 0 after a build request in a frame");
    check_control();
    wait_output_done(frames[1]);

    // ACCUMULATE on in mid-frame, then a build that the next frame overlaps
    for (int f = 0; f < 5; f++)
      later.push_back(new_frame(12));
    later[3].blank_before = 2;
    run_frames(later, 12, 4);
    wait_output_row(later[1], 2, 0);
    control_write(32'h1);
    check_status(status);
    check_control();
    wait_a_done(later[2]);
    wait_pix(2);
    control_write(32'h3);
    control_write(32'h7);
    check_control();
    check_status(status);
    wait_output_done(later[4]);
    wait_idle();

    expect_sticky(0, 1);
    clear_sticky(32'h200);
    expect_sticky(0, 0);
    check_control();
    check_all_hist();
    check_all_tables();

    // floors in no order, and sums beyond 16 bits
    levels = '{0, 1, 5, 40, 'h100, 'hFFFF, 'h10000, 'h1FFFF, 'h20000, 'h2FFFC, 'h30000, 'h3FFFC, 'h3FFFF, 3, 'h18000};
    for (int f = FLOORS - 1; f > 0; f--) begin
      int other;
      int swap;
      other = random.range(0, f);
      swap = levels[f];
      levels[f] = levels[other];
      levels[other] = swap;
    end
    for (int f = 0; f < FLOORS; f++)
      write_register(ADDR_FLOOR + 4 * f, levels[f]);
    for (int i = 0; i < 24; i++) begin
      word = random.range(0, HIST_WORDS - 1);
      for (int lane = 0; lane < LANES; lane++)
        hist_write(lane, word, (i % 3 == 0) ? 32'hFFFF_FFFF : random.next() | 32'hC000_8000, error);
    end
    control_write(32'h2);
    wait_build_done();
    check_all_tables();
    check_some_hist(8);

    // a FLOOR write during a build gives each bin the old or the new floor
    other = new();
    other.hist = model.hist;
    other.floor_level = model.floor_level;
    control_write(32'h2);
    word = random.range(0, FLOORS - 1);
    write_register(ADDR_FLOOR + 4 * word, model.floor_level[word] ^ 'h3);
    other.floor_level[word] = model.floor_level[word];
    other.build(0);
    wait_build_done();
    check_tables_either(other);

    // odd floors, even bins one below, on and one above each, odd bins on it, so that bit 0 of both sums counts
    for (int f = 0; f < FLOORS; f++)
      write_register(ADDR_FLOOR + 4 * f, 4 * f + 3);
    for (int i = 0; i < 3 * FLOORS; i++) begin
      int level;
      int unsigned low;
      level = 4 * (i / 3) + 3;
      low = level + i % 3 - 1;
      for (int lane = 0; lane < LANES; lane++)
        hist_write(lane, i, (lane == i % LANES) ? {16'(level), 16'(low)} : 32'h0, error);
    end
    control_write(32'h2);
    wait_build_done();
    check_all_tables();
  endtask

  task automatic check_tables_either(fusion_model other);
    int unsigned data;
    bit error;
    int seen;
    for (int lane = 0; lane < LANES; lane++)
      for (int word = 0; word < TABLE_WORDS; word++) begin
        ahb.read(table_address(lane, word), data, error);
        if (error)
          fail($sformatf("TABLE[%0d][%0d] read got ERROR", lane, word));
        for (int j = 0; j < 4; j++) begin
          seen = (data >> (4 * j)) & 'hF;
          if (seen != model.class_table[lane][4 * word + j] && seen != other.class_table[lane][4 * word + j])
            fail($sformatf("TABLE[%0d] bin %0d is %0d, expected %0d or %0d", lane, 4 * word + j, seen,
                           model.class_table[lane][4 * word + j], other.class_table[lane][4 * word + j]));
          model.class_table[lane][4 * word + j] = seen;
        end
      end
  endtask

  task automatic test_ahb();
    int addresses[$];
    int unmapped[$];
    int unsigned data;
    int unsigned value;
    bit error;
    int ids[$];
    frame_data frames[$];
    int word;

    // reset values
    addresses = '{ADDR_ID, ADDR_A_WIDTH, ADDR_A_HEIGHT, ADDR_B_WIDTH, ADDR_B_HEIGHT, ADDR_STEP_X, ADDR_STEP_Y,
                  ADDR_OFFSET_X, ADDR_OFFSET_Y};
    for (int f = 0; f < FLOORS; f++)
      addresses.push_back(ADDR_FLOOR + 4 * f);
    foreach (addresses[i])
      check_register(addresses[i]);
    for (int i = 0; i < 2 * PHASES * TAPS; i++)
      check_register(ADDR_VCOEF + 4 * i);
    check_control();
    check_status(data);
    if (data != 0)
      fail($sformatf("STATUS resets to %h", data));

    // read and write of every field
    for (int i = 1; i < addresses.size(); i++) begin
      write_register(addresses[i], 32'hFFFF_FFFF);
      check_register(addresses[i]);
      write_register(addresses[i], 32'h0);
      check_register(addresses[i]);
      write_register(addresses[i], random.next());
      check_register(addresses[i]);
      write_register(addresses[i], model.reset_value(addresses[i]));
    end
    for (int i = 0; i < 2 * PHASES * TAPS; i++)
      write_register(ADDR_VCOEF + 4 * i, (i % 3 == 0) ? 32'hFFFF_F800 | random.next() : random.next());
    for (int i = 0; i < 2 * PHASES * TAPS; i++)
      check_register(ADDR_VCOEF + 4 * i);

    // taps again in descending order, so that every tap is followed by a write to another tap of its phase in
    // one of the two passes and a write that also reaches a neighbouring tap shows in the read-back
    for (int i = 2 * PHASES * TAPS - 1; i >= 0; i--)
      write_register(ADDR_VCOEF + 4 * i, random.next());
    for (int i = 0; i < 2 * PHASES * TAPS; i++)
      check_register(ADDR_VCOEF + 4 * i);
    write_register(ADDR_VCOEF + 4 * 5, 32'h0000_0800);
    check_register(ADDR_VCOEF + 4 * 5);
    write_register(ADDR_HCOEF + 4 * 7, 32'h0000_07FF);
    check_register(ADDR_HCOEF + 4 * 7);

    // read-only and W1C
    ahb.write(ADDR_ID, 32'h0, error);
    if (error)
      fail("ID write got ERROR");
    check_register(ADDR_ID);
    ahb.write(ADDR_STATUS, 32'hFFFF_FCFF, error);
    if (error)
      fail("STATUS write got ERROR");
    check_status(data);
    control_write(32'h5);
    check_control();
    control_write(32'h0);
    check_control();
    wait_pix(40);
    check_status(data);

    // memories while open
    init_memories();
    for (int lane = 0; lane < LANES; lane++) begin
      hist_write(lane, 0, random.next(), error);
      hist_write(lane, HIST_WORDS - 1, random.next(), error);
      word = random.range(1, HIST_WORDS - 2);
      hist_write(lane, word, random.next(), error);
      table_write(lane, 0, 32'hFFFF_FFFF, error);
      table_write(lane, TABLE_WORDS - 1, random.next(), error);
      word = random.range(1, TABLE_WORDS - 2);
      table_write(lane, word, random.next(), error);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      hist_read(lane, 0, 1, error);
      hist_read(lane, HIST_WORDS - 1, 1, error);
      table_read(lane, 0, error);
      table_read(lane, TABLE_WORDS - 1, error);
    end

    // memories while the builder runs, which takes at least 200 cycles
    control_write(32'h2);
    ahb.read(ADDR_STATUS, data, error);
    if (error || !data[STATUS_BUILD_BUSY])
      fail($sformatf("STATUS %h just after a build started", data));
    hist_read(3, 100, 1, error);
    if (!error)
      fail("HIST read accepted during a build");
    table_write(0, 9, 32'h1111, error);
    if (!error)
      fail("TABLE write accepted during a build");
    wait_build_done();
    table_read(0, 9, error);

    // transfer sizes
    write_register(ADDR_OFFSET_X, 'h1357);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ids.delete();
      ids.push_back(ahb.queue_transfer(2'b10, ADDR_OFFSET_X, 1, size, 32'h0000_2468));
      ids.push_back(ahb.queue_transfer(2'b10, ADDR_OFFSET_X, 0, size, 0));
      ids.push_back(ahb.queue_transfer(2'b10, hist_address(1, 3), 1, size, 32'h0BAD_0BAD));
      ahb.wait_done(ids[2]);
      foreach (ids[i])
        if (!ahb.transfers[ids[i]].error)
          fail($sformatf("hsize %0d transfer %0d not refused", size, i));
    end
    check_register(ADDR_OFFSET_X);
    hist_read(1, 3, 1, error);

    // misaligned
    for (int low = 1; low < 4; low++) begin
      ahb.write(ADDR_OFFSET_X + low, 32'h0000_FFFF, error);
      if (!error)
        fail($sformatf("misaligned write at +%0d accepted", low));
      ahb.read(ADDR_ID + low, data, error);
      if (!error)
        fail($sformatf("misaligned read at +%0d accepted", low));
      ahb.write(table_address(2, 4) + low, 32'h0000_FFFF, error);
      if (!error)
        fail($sformatf("misaligned TABLE write at +%0d accepted", low));
    end
    check_register(ADDR_OFFSET_X);
    table_read(2, 4, error);

    // unmapped
    unmapped = '{'h000C, 'h0030, 'h0034, 'h0038, 'h003C, 'h007C, 'h0080, 'h0200, 'h03FC, 'h0800, 'h1000,
                 'h1FFC, 'h5000, 'h6000, 'h8000, 'hFFFC};
    foreach (unmapped[i]) begin
      ahb.read(unmapped[i], data, error);
      if (!error)
        fail($sformatf("unmapped read at %h accepted", unmapped[i]));
      ahb.write(unmapped[i], 32'hFFFF_FFFF, error);
      if (!error)
        fail($sformatf("unmapped write at %h accepted", unmapped[i]));
    end
    foreach (addresses[i])
      check_register(addresses[i]);
    check_control();

    // a burst with BUSY and IDLE beats, pipelined
    ids.delete();
    ids.push_back(ahb.queue_transfer(2'b10, ADDR_FLOOR, 1, 2, 32'h11, 3));
    ids.push_back(ahb.queue_transfer(2'b01, ADDR_FLOOR + 4, 0, 2, 0, 3));
    ids.push_back(ahb.queue_transfer(2'b11, ADDR_FLOOR + 4, 1, 2, 32'h222, 3));
    ids.push_back(ahb.queue_transfer(2'b11, ADDR_FLOOR + 8, 1, 2, 32'h3333, 3));
    ids.push_back(ahb.queue_transfer(2'b01, ADDR_FLOOR + 12, 1, 2, 0, 3));
    ids.push_back(ahb.queue_transfer(2'b11, ADDR_FLOOR + 12, 1, 2, 32'h4_4444, 3));
    ids.push_back(ahb.queue_transfer(2'b00, ADDR_FLOOR, 0, 2, 0));
    ids.push_back(ahb.queue_transfer(2'b10, ADDR_FLOOR, 0, 2, 0, 1));
    ids.push_back(ahb.queue_transfer(2'b11, ADDR_FLOOR + 4, 0, 2, 0, 1));
    ids.push_back(ahb.queue_transfer(2'b11, ADDR_FLOOR + 8, 0, 2, 0, 1));
    ids.push_back(ahb.queue_transfer(2'b10, ADDR_FLOOR + 12, 0, 2, 0));
    ids.push_back(ahb.queue_transfer(2'b10, ADDR_STEP_X, 1, 2, 32'h9000));
    ids.push_back(ahb.queue_transfer(2'b10, ADDR_STEP_X, 0, 2, 0));
    ahb.wait_done(ids[ids.size() - 1]);
    model.write_field(ADDR_FLOOR, 32'h11);
    model.write_field(ADDR_FLOOR + 4, 32'h222);
    model.write_field(ADDR_FLOOR + 8, 32'h3333);
    model.write_field(ADDR_FLOOR + 12, 32'h4_4444);
    model.write_field(ADDR_STEP_X, 32'h9000);
    foreach (ids[i]) begin
      if (ahb.transfers[ids[i]].error)
        fail($sformatf("burst beat %0d got ERROR", i));
      if (ahb.transfers[ids[i]].trans[1] && !ahb.transfers[ids[i]].write &&
          ahb.transfers[ids[i]].rdata !== model_register(ahb.transfers[ids[i]].address))
        fail($sformatf("burst beat %0d reads %h", i, ahb.transfers[ids[i]].rdata));
    end

    // address phases held while another slave stretches its data phase
    ids.delete();
    ids.push_back(ahb.queue_transfer(2'b10, ADDR_FLOOR + 20, 1, 2, 32'h0BAD, 0, 4));
    ids.push_back(ahb.queue_transfer(2'b10, ADDR_FLOOR + 24, 1, 2, 32'h2_4680));
    ids.push_back(ahb.queue_transfer(2'b10, ADDR_FLOOR + 24, 0, 2, 0, 0, 3));
    ids.push_back(ahb.queue_transfer(2'b10, ADDR_FLOOR + 24, 0, 2, 0));
    ids.push_back(ahb.queue_transfer(2'b10, ADDR_CONTROL, 1, 2, 32'h6, 0, 0));
    ids.push_back(ahb.queue_transfer(2'b10, ADDR_FLOOR + 20, 0, 2, 0));
    ids.push_back(ahb.queue_transfer(2'b11, ADDR_FLOOR + 28, 1, 2, 32'h1, 0, 2));
    ids.push_back(ahb.queue_transfer(2'b10, ADDR_FLOOR + 28, 0, 2, 0));
    ahb.wait_done(ids[ids.size() - 1]);
    model.write_field(ADDR_FLOOR + 24, 32'h2_4680);
    foreach (ids[i])
      if (ahb.transfers[ids[i]].stretch < 0) begin
        if (ahb.transfers[ids[i]].error)
          fail($sformatf("transfer %0d after another slave's wait got ERROR", i));
        if (!ahb.transfers[ids[i]].write &&
            ahb.transfers[ids[i]].rdata !== model_register(ahb.transfers[ids[i]].address))
          fail($sformatf("transfer %0d after another slave's wait reads %h", i, ahb.transfers[ids[i]].rdata));
      end
    check_control();

    // guards with traffic
    configure(12, 8, 'h10000, 'h10000, 0, 0, 0, 0, 48, 6);
    identity_coefficients();
    program_floors(1, 1);
    random_tables(16);
    control_write(32'h1);
    for (int f = 0; f < 3; f++)
      frames.push_back(new_frame(6));
    run_frames(frames, 4, 4);

    wait_output_row(frames[0], 1, 2);
    word = random.range(0, HIST_WORDS - 1);
    hist_read(0, word, 1, error);
    if (!error)
      fail("HIST read accepted while counting");
    hist_write(1, word, 32'hDEAD_BEEF, error);
    if (!error)
      fail("HIST write accepted while counting");
    table_read(2, 5, error);
    if (!error)
      fail("TABLE read accepted in a frame");
    table_write(3, 6, 32'h5555, error);
    if (!error)
      fail("TABLE write accepted in a frame");
    check_status(data);
    control_write(32'h0);

    wait_output_row(frames[1], 1, 2);
    hist_read(0, word, 1, error);
    if (error)
      fail("HIST read refused with counting off");
    hist_write(2, word, 32'h1234_5678, error);
    if (error)
      fail("HIST write refused with counting off");
    table_read(2, 5, error);
    if (!error)
      fail("TABLE read accepted in a frame with counting off");

    wait_output_row(frames[2], 1, 2);
    control_write(32'h2);
    hist_read(0, word, 1, error);
    if (!error)
      fail("HIST read accepted while a build is pending");
    table_read(1, 7, error);
    if (!error)
      fail("TABLE read accepted while a build is pending");
    check_control();
    wait_output_done(frames[2]);
    wait_idle();
    wait_build_done();
    for (int lane = 0; lane < LANES; lane++) begin
      hist_read(lane, word, 1, error);
      table_read(lane, 6, error);
      table_read(lane, 5, error);
    end
    frames.delete();
    frames.push_back(new_frame(3));
    run_and_wait(frames, 4, 4);
  endtask

  // outcome of a transfer around a pixel reset
  task automatic check_reset_transfer(int id, string name, bit data_check, int unsigned expected);
    real fall;
    real rise;
    bit may_pass;
    bit must_pass;
    fall = pixel_fall_time;
    rise = pixel_rise_time;
    if (ahb.transfers[id].t_accept < fall)
      may_pass = ahb.transfers[id].t_done <= fall + 3 * fab_period + 0.01;
    else
      may_pass = ahb.transfers[id].t_accept <= fall + 3 * fab_period + 0.01 ||
                 ahb.transfers[id].t_accept > rise;
    must_pass = ahb.transfers[id].t_accept > rise + 6 * fab_period + 0.01;
    $display("%t %s: accepted %0.1f ns after the fall, %0.1f ns after the rise, %s", $realtime, name,
             ahb.transfers[id].t_accept - fall, ahb.transfers[id].t_accept - rise,
             ahb.transfers[id].error ? "ERROR" : "OKAY");
    if (!may_pass && !ahb.transfers[id].error)
      fail($sformatf("%s got OKAY in pixel reset", name));
    if (must_pass && ahb.transfers[id].error)
      fail($sformatf("%s got ERROR after pixel reset", name));
    if (!ahb.transfers[id].error && data_check && ahb.transfers[id].rdata !== expected)
      fail($sformatf("%s got OKAY with %h, expected %h", name, ahb.transfers[id].rdata, expected));
  endtask

  task automatic pulse_pixel_reset(int hold);
    @(posedge pix_clk);
    #(pix_period - 0.2);
    pix_rst_n = 0;
    wait_pix(hold);
    @(posedge pix_clk);
    #(pix_period / 2.0);
    pix_rst_n = 1;
  endtask

  task automatic check_hist_after_reset();
    int unsigned data;
    bit error;
    int seen;
    int extra;
    for (int lane = 0; lane < LANES; lane++)
      for (int word = 0; word < HIST_WORDS; word++) begin
        ahb.read(hist_address(lane, word), data, error);
        if (error) begin
          fail($sformatf("HIST[%0d][%0d] read got ERROR after reset", lane, word));
          continue;
        end
        for (int half = 0; half < 2; half++) begin
          seen = (data >> (16 * half)) & 'hFFFF;
          extra = (seen - model.hist[lane][2 * word + half]) & 'hFFFF;
          if (extra > uncertain[lane][2 * word + half])
            fail($sformatf("HIST[%0d] bin %0d is %h after reset, expected %h plus at most %0d", lane,
                           2 * word + half, seen, model.hist[lane][2 * word + half],
                           uncertain[lane][2 * word + half]));
          model.hist[lane][2 * word + half] = seen;
          uncertain[lane][2 * word + half] = 0;
        end
      end
  endtask

  task automatic setup_pixel_path(int a_width);
    configure(a_width, 10, 'hC000, 'hC000, 'h2000, 'h6000, 0, 0, 48, 6);
    program_coefficients(8, 1);
    program_floors(1, 2);
  endtask

  task automatic test_pixel_reset();
    frame_data frames[$];
    frame_data stray;
    int stray_step;
    fusion_model old_model;
    int ids[$];
    int read_id;
    int write_id;
    int unsigned coefficient;
    int unsigned old_word;
    int unsigned new_word;
    int unsigned data;
    bit error;

    setup_pixel_path(32);
    init_memories();
    random_tables(32);
    control_write(32'h1);

    // in mid-row with counting on, and a read waiting
    for (int f = 0; f < 3; f++)
      frames.push_back(new_frame(3));
    run_frames(frames, 4, 4);
    wait_output_row(frames[1], 4, 12);
    stray_step = model.step_x;
    coefficient = model.read_coef(PHASES * TAPS + 4 * 5 + 2);
    read_id = ahb.queue_transfer(2'b10, ADDR_HCOEF + 4 * (4 * 5 + 2), 0, 2, 0);
    while (!ahb.transfers[read_id].accepted)
      @(posedge fab_clk);
    #(fab_period / 2.0);
    fork
      pulse_pixel_reset(48);
    join_none
    wait (pix_rst_n == 0);
    wait_fab(4);
    ids.push_back(ahb.queue_transfer(2'b10, ADDR_ID, 0, 2, 0));
    ids.push_back(ahb.queue_transfer(2'b10, hist_address(0, 1), 1, 2, 32'h0BAD_CAFE));
    ids.push_back(ahb.queue_transfer(2'b10, ADDR_STEP_Y, 1, 2, 32'h9000));
    ahb.wait_done(ids[2]);
    if (pix_rst_n !== 1'b0)
      fail("bench: pixel reset too short for the transfers in it");
    wait (pix_rst_n == 1);
    ids.push_back(ahb.queue_transfer(2'b10, ADDR_ID, 0, 2, 0));
    write_id = ahb.queue_transfer(2'b10, ADDR_A_WIDTH, 1, 2, 7);
    for (int i = 0; i < 8; i++)
      ids.push_back(ahb.queue_transfer(2'b10, ADDR_ID, 0, 2, 0));
    ahb.wait_done(ids[ids.size() - 1]);
    check_reset_transfer(read_id, "read waiting at the reset", 1, coefficient);
    check_reset_transfer(ids[0], "read in reset", 1, ID_VALUE);
    check_reset_transfer(ids[1], "HIST write in reset", 0, 0);
    if (!ahb.transfers[ids[1]].error)
      model.write_hist_word(0, 1, 32'h0BAD_CAFE);
    check_reset_transfer(ids[2], "register write in reset", 0, 0);
    for (int i = 3; i < ids.size(); i++)
      check_reset_transfer(ids[i], $sformatf("read %0d after release", i), 1, ID_VALUE);
    check_reset_transfer(write_id, "write after release", 0, 0);
    if (!ahb.transfers[write_id].error)
      model.write_field(ADDR_A_WIDTH, 7);

    // rows and B lines with no frame start, which must leave no trace
    stray = frames[2];
    for (int i = 0; i < 6; i++) begin
      line_period period;
      period = new(period_length, 2, de_offset);
      period.frame = stray;
      period.row = 1 + i % (stray.a_height - 1);
      period.b_frame = stray;
      period.b_line = 3 + i;
      schedule_words(period, stray.b_width, stray_step, random, 4);
      pending_periods.push_back(period);
    end

    // every register back at its reset value, memories kept
    wait_fab(8);
    check_register(ADDR_A_WIDTH);
    for (int address = ADDR_A_HEIGHT; address <= ADDR_OFFSET_Y; address += 4)
      check_register(address);
    for (int f = 0; f < FLOORS; f++)
      check_register(ADDR_FLOOR + 4 * f);
    for (int i = 0; i < 2 * PHASES * TAPS; i++)
      check_register(ADDR_VCOEF + 4 * i);
    check_status(data);
    if (data != 0)
      fail($sformatf("STATUS %h after pixel reset", data));
    check_control();
    check_hist_after_reset();
    check_all_tables();

    // during a HIST write, in mid-row with counting off
    setup_pixel_path(24);
    frames.delete();
    for (int f = 0; f < 2; f++)
      frames.push_back(new_frame(3));
    run_frames(frames, 4, 4);
    wait_output_row(frames[0], 3, 8);
    old_word = model.hist_word(2, 77);
    new_word = random.next();
    write_id = ahb.queue_transfer(2'b10, hist_address(2, 77), 1, 2, new_word);
    while (!ahb.transfers[write_id].accepted)
      @(posedge fab_clk);
    #(fab_period / 2.0);
    fork
      pulse_pixel_reset(6);
    join_none
    wait (pix_rst_n == 0);
    wait (pix_rst_n == 1);
    ids.delete();
    ids.push_back(ahb.queue_transfer(2'b10, table_address(0, 3), 0, 2, 0));
    for (int i = 0; i < 6; i++)
      ids.push_back(ahb.queue_transfer(2'b10, ADDR_ID, 0, 2, 0));
    ahb.wait_done(ids[ids.size() - 1]);
    check_reset_transfer(write_id, "HIST write waiting at the reset", 0, 0);
    check_reset_transfer(ids[0], "TABLE read after release", 1, model.table_word(0, 3));
    for (int i = 1; i < ids.size(); i++)
      check_reset_transfer(ids[i], $sformatf("read %0d after release", i), 1, ID_VALUE);
    if (!ahb.transfers[write_id].error)
      model.write_hist_word(2, 77, new_word);
    wait_fab(8);
    hist_read(2, 77, 1, error);
    if (error)
      fail("HIST read after reset got ERROR");
    check_register(ADDR_STEP_X);
    check_some_hist(16);

    // the raster restarts at the next frame
    setup_pixel_path(20);
    control_write(32'h1);
    frames.delete();
    for (int f = 0; f < 2; f++)
      frames.push_back(new_frame(3));
    run_and_wait(frames, 4, 4);
    check_some_hist(16);

    // in the middle of a build with CLEAR, every class and count is old or new
    old_model = new();
    old_model.hist = model.hist;
    old_model.class_table = model.class_table;
    control_write(32'h6);
    wait_pix(random.range(20, 400));
    pulse_pixel_reset(10);
    wait_fab(10);
    check_memories_after_build_reset(old_model);
  endtask

  task automatic check_memories_after_build_reset(fusion_model old_model);
    int unsigned data;
    bit error;
    int seen;
    int changed;
    changed = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int word = 0; word < TABLE_WORDS; word++) begin
        ahb.read(table_address(lane, word), data, error);
        if (error)
          fail("TABLE read got ERROR after reset");
        for (int j = 0; j < 4; j++) begin
          seen = (data >> (4 * j)) & 'hF;
          if (seen != old_model.class_table[lane][4 * word + j] && seen != model.class_table[lane][4 * word + j])
            fail($sformatf("TABLE[%0d] bin %0d is %0d after a reset in a build, expected %0d or %0d", lane,
                           4 * word + j, seen, old_model.class_table[lane][4 * word + j],
                           model.class_table[lane][4 * word + j]));
          if (seen != old_model.class_table[lane][4 * word + j])
            changed++;
          model.class_table[lane][4 * word + j] = seen;
        end
      end
      for (int word = 0; word < HIST_WORDS; word++) begin
        ahb.read(hist_address(lane, word), data, error);
        if (error)
          fail("HIST read got ERROR after reset");
        for (int half = 0; half < 2; half++) begin
          seen = (data >> (16 * half)) & 'hFFFF;
          if (seen != old_model.hist[lane][2 * word + half] && seen != 0)
            fail($sformatf("HIST[%0d] bin %0d is %h after a reset in a build, expected %h or 0", lane,
                           2 * word + half, seen, old_model.hist[lane][2 * word + half]));
          model.hist[lane][2 * word + half] = seen;
        end
      end
    end
    $display("%t reset in a build: %0d classes changed", $realtime, changed);
  endtask

  task automatic fabric_reset_after(int id);
    while (!ahb.transfers[id].accepted)
      @(posedge fab_clk);
    #(fab_period / 2.0);
    fab_rst_n = 0;
    wait_fab(3);
    #(fab_period / 4.0);
    fab_rst_n = 1;
  endtask

  task automatic test_fabric_reset();
    frame_data frames[$];
    int first;
    int second;
    int unsigned old_value;
    int unsigned new_value;
    int unsigned data;
    bit error;
    configure(24, 10, 'hB000, 'hD000, 'h1234, 'h8000, 0, 0, 48, 6);
    program_coefficients(8, 1);
    program_floors(1, 2);
    init_memories();
    random_tables(16);
    for (int f = 0; f < 6; f++)
      frames.push_back(new_frame(3));
    run_frames(frames, 4, 4);

    // a read waiting at the reset
    wait_output_row(frames[0], 2, 0);
    first = ahb.queue_transfer(2'b10, ADDR_FLOOR + 8, 0, 2, 0);
    second = ahb.queue_transfer(2'b10, ADDR_ID, 0, 2, 0);
    fabric_reset_after(first);
    ahb.wait_done(second);
    $display("%t fabric reset: %0d ERROR wait cycles after release", $realtime, ahb.last_reset_tail);
    if (!ahb.transfers[first].error)
      fail($sformatf("read waiting at the fabric reset got OKAY with %h", ahb.transfers[first].rdata));
    if (ahb.transfers[second].error || ahb.transfers[second].rdata !== ID_VALUE)
      fail($sformatf("read in the first cycle after the fabric reset: error %0d data %h",
                     ahb.transfers[second].error, ahb.transfers[second].rdata));
    if (ahb.transfers[second].t_accept != ahb.transfers[first].t_done)
      fail("first transfer after the fabric reset not accepted in the release cycle");

    // a register write waiting at the reset
    wait_output_row(frames[1], 5, 3);
    old_value = model.floor_level[4];
    new_value = random.next() & 'h3FFFF;
    first = ahb.queue_transfer(2'b10, ADDR_FLOOR + 16, 1, 2, new_value);
    second = ahb.queue_transfer(2'b10, ADDR_FLOOR + 16, 0, 2, 0);
    fabric_reset_after(first);
    ahb.wait_done(second);
    if (!ahb.transfers[first].error)
      fail("write waiting at the fabric reset got OKAY");
    data = ahb.transfers[second].rdata;
    if (ahb.transfers[second].error || (data !== old_value && data !== new_value))
      fail($sformatf("FLOOR[4] reads %h after the fabric reset, expected %h or %h", data, old_value, new_value));
    model.floor_level[4] = data;

    // a HIST write waiting at the reset, counting off
    wait_output_row(frames[3], 1, 10);
    old_value = model.hist_word(2, 9);
    new_value = random.next();
    first = ahb.queue_transfer(2'b10, hist_address(2, 9), 1, 2, new_value);
    second = ahb.queue_transfer(2'b10, hist_address(2, 9), 0, 2, 0);
    fabric_reset_after(first);
    ahb.wait_done(second);
    if (!ahb.transfers[first].error)
      fail("HIST write waiting at the fabric reset got OKAY");
    data = ahb.transfers[second].rdata;
    if (ahb.transfers[second].error || (data !== old_value && data !== new_value))
      fail($sformatf("HIST[2][9] reads %h after the fabric reset, expected %h or %h", data, old_value, new_value));
    model.write_hist_word(2, 9, data);

    // configuration kept, pixel path still checked
    for (int address = ADDR_A_WIDTH; address <= ADDR_OFFSET_Y; address += 4)
      check_register(address);
    check_register(ADDR_VCOEF + 4 * 17);
    wait_output_done(frames[5]);
    wait_idle();
    check_some_hist(8);
    check_all_tables();
  endtask

  task automatic wait_started(frame_data frame);
    while (!frame.started)
      @(posedge pix_clk);
  endtask

  task automatic expect_frame_over(frame_data frame);
    int unsigned status;
    check_status(status);
    if (status[STATUS_FRAME_ACTIVE] || status[STATUS_PENDING])
      fail($sformatf("STATUS %h after frame %0d has left, expected FRAME_ACTIVE and PENDING 0", status, frame.id));
  endtask

  // A_HEIGHT written in counted frames, each with a build requested in it. The frame keeps the height that it
  // started with, and its b_resampled and class values are not compared.
  task automatic test_height_change();
    frame_data frames[$];
    int unsigned status;
    configure(16, 4, 'hC000, 'hC000, 'h2000, 'h6000, 0, 0, 48, 6);
    program_coefficients(8, 1);
    program_floors(1, 2);
    init_memories();
    random_tables(16);
    control_write(32'h1);

    // raised to 9 in a frame of 4 rows
    frames.push_back(new_frame(3));
    frames[0].values_undefined = 1;
    run_frames(frames, 4, 4);
    wait_started(frames[0]);
    wait_pix(3);
    write_register(ADDR_A_HEIGHT, 9);
    control_write(32'h3);
    check_status(status);
    wait_output_done(frames[0]);
    wait_pix(24);
    expect_frame_over(frames[0]);
    write_register(ADDR_A_HEIGHT, 4);
    wait_build_done();
    check_all_tables();

    // the next frame is classed by the new tables and counted
    frames.delete();
    frames.push_back(new_frame(3));
    run_and_wait(frames, 4, 4);
    expect_sticky(0, 0);
    check_all_hist();

    // lowered to 3 in a frame of 5 rows, with ACCUMULATE off and a build requested, floors at reset value
    configure(16, 5, 'hC000, 'hC000, 'h2000, 'h6000, 0, 0, 48, 6);
    for (int f = 0; f < FLOORS; f++)
      write_register(ADDR_FLOOR + 4 * f, 'h3FFFF);
    frames.delete();
    frames.push_back(new_frame(3));
    frames[0].values_undefined = 1;
    run_frames(frames, 4, 4);
    wait_started(frames[0]);
    wait_pix(3);
    write_register(ADDR_A_HEIGHT, 3);
    control_write(32'h2);
    wait_output_row(frames[0], 3, 0);
    check_status(status);
    if (status[3:0] != 4'hB)
      fail($sformatf("STATUS %h while row 3 of frame %0d leaves, expected ACCUMULATING, PENDING and FRAME_ACTIVE",
                     status, frames[0].id));
    wait_output_done(frames[0]);
    wait_pix(24);
    expect_frame_over(frames[0]);
    wait_build_done();
    check_all_tables();

    // the next frame has 3 rows, class 0 everywhere and no count
    configure(16, 3, 'hC000, 'hC000, 'h2000, 'h6000, 0, 0, 48, 6);
    frames.delete();
    frames.push_back(new_frame(3));
    run_and_wait(frames, 4, 4);
    expect_sticky(0, 0);
    check_control();
    check_all_hist();
  endtask

  task automatic reset_pulse_at(real fall, real width);
    #(fall - $realtime);
    pix_rst_n = 0;
    #(width);
    pix_rst_n = 1;
    pulse_active = 0;
  endtask

  // One write waits while a pixel reset pulse falls offset after the edge that samples its address phase, then
  // the written word is read until the pixel domain answers again.
  task automatic pulse_during_write(bit to_hist, real offset, real width, inout real last_error,
                                    inout real okay_low, inout real okay_high);
    int lane;
    int word;
    int address;
    int write_id;
    int id;
    int reads;
    int unsigned earlier;
    int unsigned old_word;
    int unsigned new_word;
    int unsigned expected;
    int unsigned data;
    real sample_edge;
    real fall;
    real rise;
    real accept;
    real first_okay;
    bit error;
    bit after_fall;

    earlier = random.range(1, 'hFFFF);
    write_register(ADDR_OFFSET_X, earlier);
    lane = random.range(0, LANES - 1);
    word = random.range(1, HIST_WORDS - 2);
    new_word = random.next();
    if (to_hist) begin
      address = hist_address(lane, word);
      old_word = model.hist_word(lane, word);
    end else begin
      address = ADDR_A_WIDTH;
      if ((new_word & 'h3FF) == 'h200)
        new_word = new_word ^ 1;
    end

    // the address phase is driven at the next edge and sampled one cycle later
    @(posedge fab_clk);
    #1;
    write_id = ahb.queue_transfer(2'b10, address, 1, 2, new_word);
    for (int i = 0; i < 8; i++)
      id = ahb.queue_transfer(2'b10, address, 0, 2, 0);
    @(posedge fab_clk);
    sample_edge = $realtime + fab_period;
    pulse_active = 1;
    fork
      reset_pulse_at(sample_edge + offset, width);
    join_none
    ahb.wait_done(id);

    // reads back to back from the cycle after the write until one is answered OKAY after the pulse
    reads = 8;
    while ((pulse_active || ahb.transfers[id].error || ahb.transfers[id].t_accept < pixel_rise_time) &&
           reads < 40) begin
      id = ahb.queue_transfer(2'b10, address, 0, 2, 0);
      ahb.wait_done(id);
      reads++;
    end
    if (ahb.transfers[id].error) begin
      fail($sformatf("no OKAY within 40 reads after a pulse of %0.1f ns", width));
      return;
    end

    // every read after the write against the reset window
    fall = pixel_fall_time;
    rise = pixel_rise_time;
    first_okay = -1.0;
    for (int i = write_id + 1; i <= id; i++) begin
      accept = ahb.transfers[i].t_accept;
      if (ahb.transfers[i].error && accept > rise + 6 * fab_period + 0.01)
        fail($sformatf("read accepted %0.2f cycles after pix_rst_n rose got ERROR", (accept - rise) / fab_period));
      if (!ahb.transfers[i].error && accept > fall + 3 * fab_period + 0.01 && accept <= rise)
        fail($sformatf("read accepted %0.2f cycles after pix_rst_n fell got OKAY in reset",
                       (accept - fall) / fab_period));
      if (ahb.transfers[i].error && accept > rise && (accept - rise) / fab_period > last_error)
        last_error = (accept - rise) / fab_period;
      if (!ahb.transfers[i].error && accept > rise && first_okay < 0.0)
        first_okay = (accept - rise) / fab_period;
    end
    if (first_okay < okay_low)
      okay_low = first_okay;
    if (first_okay > okay_high)
      okay_high = first_okay;

    error = ahb.transfers[write_id].error;
    after_fall = ahb.transfers[write_id].t_done > fall;
    data = ahb.transfers[id].rdata;
    if (to_hist) begin
      if (!error)
        expected = new_word;
      else if (ahb.transfers[write_id].t_accept > fall + 3 * fab_period + 0.01)
        expected = old_word;
      else
        expected = (data == new_word) ? new_word : old_word;
      if (data !== expected)
        fail($sformatf("HIST[%0d][%0d] reads %h after a write of %h answered %s, old word %h", lane, word, data,
                       new_word, error ? "ERROR" : "OKAY", old_word));
      model.write_hist_word(lane, word, data);
      while ($realtime < rise + 8 * fab_period)
        @(posedge fab_clk);
      hist_read(lane, word - 1, 1, error);
      hist_read(lane, word + 1, 1, error);
      hist_read((lane + 1) % LANES, word, 1, error);
    end else begin
      if (error || !after_fall)
        expected = model.reset_value(ADDR_A_WIDTH);
      else if (ahb.transfers[write_id].t_accept > fall)
        expected = new_word & 'h3FF;
      else
        expected = (data == (new_word & 'h3FF)) ? data : model.reset_value(ADDR_A_WIDTH);
      if (data !== expected)
        fail($sformatf("A_WIDTH reads %h after its write got %s, expected %h", data, error ? "ERROR" : "OKAY",
                       expected));
      model.write_field(ADDR_A_WIDTH, data);
    end

    // the reset acted on the register written before the pulse
    ahb.read(ADDR_OFFSET_X, data, error);
    if (error || data !== model.reset_value(ADDR_OFFSET_X))
      fail($sformatf("OFFSET_X reads %h after a pulse of %0.1f ns, expected %h", data, width,
                     model.reset_value(ADDR_OFFSET_X)));
  endtask

  // pulses from a fraction of a pixel cycle to two fabric cycles, falling from half a cycle before the address
  // phase of a write to one and a half cycles after it
  task automatic sweep_pulses(int positions);
    real widths[$];
    real last_error;
    real okay_low;
    real okay_high;
    widths = '{0.4 * pix_period, 0.1 * fab_period, 0.25 * fab_period, 0.5 * fab_period, 0.75 * fab_period,
               fab_period, 1.25 * fab_period, 1.45 * fab_period, 2.0 * fab_period};
    last_error = 0.0;
    okay_low = 1.0e9;
    okay_high = 0.0;
    foreach (widths[w])
      for (int i = 0; i <= positions; i++)
        for (int kind = 0; kind < 2; kind++)
          pulse_during_write(kind == 1, fab_period * (-0.5 + 2.0 * i / positions), widths[w], last_error,
                             okay_low, okay_high);
    $display("%t fabric period %0.1f ns: last ERROR accepted %0.2f cycles after pix_rst_n rose, first OKAY %0.2f to %0.2f",
             $realtime, fab_period, last_error, okay_low, okay_high);
  endtask

  // first pixel edge after pix_rst_n rises at which a rise of a_vsync starts a frame, seen on out_vsync
  task automatic frame_start_after_pulse(int pixel_edge, int delay, output bit seen);
    line_period period;
    observe_only = 1;
    vsync_seen = 0;
    wait_pix(delay);
    @(posedge pix_clk);
    #(0.25 * pix_period);
    pix_rst_n = 0;
    #(3.0 * pix_period);
    pix_rst_n = 1;
    repeat (pixel_edge - 1)
      @(negedge pix_clk);
    for (int i = 0; i < 4; i++) begin
      period = new(64, 2, 8);
      period.vsync = i == 0;
      pending_periods.push_back(period);
    end
    current.length = position;
    wait_pix(4 * 64 + 40);
    seen = vsync_seen;
  endtask

  task automatic test_pixel_reset_pulse();
    bit seen[17];
    bit missed[17];
    int first_seen;
    int always_seen;
    int delay;
    bit found;
    bit error;
    program_floors(1, 2);
    init_memories();
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < 16; i++)
        hist_write(lane, random.range(0, HIST_WORDS - 1), random.next(), error);

    sweep_pulses(16);

    // frame starts from 2 to 16 pixel edges after release, three fabric phases each
    for (int pixel_edge = 2; pixel_edge <= 16; pixel_edge++) begin
      seen[pixel_edge] = 0;
      missed[pixel_edge] = 0;
      for (int trial = 0; trial < 3; trial++) begin
        delay = random.range(0, 7);
        frame_start_after_pulse(pixel_edge, delay, found);
        if (!found && (pixel_edge - 1.25) * pix_period >= 3 * fab_period + 4 * pix_period)
          fail($sformatf("frame start with a_vsync sampled at pixel edge %0d after pix_rst_n rose not seen", pixel_edge));
        if (found)
          seen[pixel_edge] = 1;
        else
          missed[pixel_edge] = 1;
      end
    end
    pulse_pixel_reset(2);
    observe_only = 0;
    wait_fab(10);
    first_seen = 0;
    always_seen = 0;
    for (int pixel_edge = 16; pixel_edge >= 2; pixel_edge--) begin
      if (seen[pixel_edge])
        first_seen = pixel_edge;
      if (!missed[pixel_edge] && (always_seen == pixel_edge + 1 || pixel_edge == 16))
        always_seen = pixel_edge;
    end
    $display("%t frame start after pix_rst_n rises: a_vsync first seen at pixel edge %0d, in every trial from edge %0d",
             $realtime, first_seen, always_seen);

    fab_period = 97.0;
    wait_fab(4);
    sweep_pulses(8);
    fab_period = 20.0;
    wait_fab(4);
    check_all_hist();
    check_all_tables();
  endtask

  // run

  initial begin
    int unsigned data;
    bit error;
    $timeformat(-9, 3, " ns", 14);
    errors = 0;
    mismatches = 0;
    frame_count = 0;
    cycle = 0;
    period_count = 0;
    position = 0;
    current = null;
    last_vsync = 0;
    de_cycles = 0;
    stimulus_sum = 0;
    b_words = 0;
    window_frame = null;
    window_first = -1;
    window_periods = 0;
    window_from_ns = 0.0;
    window_to_ns = 0.0;
    window_cycles = 0;
    window_de_cycles = 0;
    window_b_cycles = 0;
    lane_matches = 0;
    output_index = -1;
    output_period = null;
    output_source = null;
    live = 0;
    armed = 0;
    live_from = -1;
    row_active = 0;
    reset_seen = 0;
    in_progress = 0;
    request_pending = 0;
    request_build = 0;
    request_clear = 0;
    control_in_flight = 0;
    build_time = -1.0e9;
    model_miss = 0;
    model_overlap = 0;
    pixel_fall_time = 0.0;
    pixel_rise_time = 0.0;
    pixel_resets = 0;
    pulse_active = 0;
    observe_only = 0;
    vsync_seen = 0;
    track_accumulating = new();
    track_pending = new();
    track_busy = new();
    track_active = new();
    track_miss = new();
    track_overlap = new();
    track_build = new();
    foreach (uncertain[lane, bin])
      uncertain[lane][bin] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(seed);
    model = new();
    period_length = 80;
    length_jitter = 6;
    de_offset = 8;

    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    a_vsync = 0;
    a_hsync = 0;
    a_de = 0;
    a_data = 0;
    b_vsync = 0;
    b_hsync = 0;
    b_de = 0;
    b_data = 0;
    // The resets are pulsed twice. A two-state simulator starts the synchronized resets at 0, so the flops
    // behind them see their falling edge only at the second pulse.
    pix_rst_n = 1;
    fab_rst_n = 1;
    for (int pulse = 0; pulse < 2; pulse++) begin
      #0.5;
      pix_rst_n = 0;
      fab_rst_n = 0;
      #(20 * pix_period + 1.3);
      pix_rst_n = 1;
      #(3 * fab_period + 4.1);
      fab_rst_n = 1;
      wait_fab(10);
    end

    if (self_check() != 0)
      fail("model self-check");
    ahb.read(ADDR_ID, data, error);
    if (error || data !== ID_VALUE)
      fail($sformatf("ID reads %h", data));

    $display("%t test %s seed %0d", $realtime, test_name, seed);
    case (test_name)
      "workload": test_workload();
      "ratio1": test_ratio('h10000, 3, 0, 0);
      "ratio15": test_ratio('hAAAA, 3, 0, 0);
      "ratio2": test_ratio('h8000, 2, 1, 1000);
      "ratio12": test_ratio('hD555, 3, 0, 0);
      "b_late": test_late();
      "b_early": test_early();
      "own_line_late": test_own_line(6, 15);
      "own_line_early": test_own_line(15, 6);
      "histogram": test_histogram();
      "build": begin
        test_build();
        test_height_change();
      end
      "ahb": test_ahb();
      "pix_reset": begin
        test_pixel_reset();
        test_pixel_reset_pulse();
      end
      "fab_reset": test_fabric_reset();
      "height_change": test_height_change();
      "pix_reset_pulse": test_pixel_reset_pulse();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_pix(4 * period_length);
    if (mismatches > 0)
      fail($sformatf("%0d output mismatches", mismatches));
    if (ahb.protocol_errors > 0)
      fail($sformatf("%0d AHB protocol errors", ahb.protocol_errors));
    $display("%t test %s: %0d lane 0 pixels matched in %0d a_de cycles, %0d errors", $realtime, test_name,
             lane_matches, de_cycles, errors);
    $display("stimulus: %0d line periods, %0d B words, checksum %08h, %0d random draws, state %08h", period_count,
             b_words, stimulus_sum, random.draws, random.state);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s failed with %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
