`timescale 1ns / 1ps

package fusion_tb_pkg;

  import fusion_model_pkg::*;

  class random_source;
    int unsigned state;
    longint draws;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (state == 0)
        state = 1;
      repeat (8)
        void'(next());
    endfunction

    function int unsigned next();
      draws++;
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % unsigned'(high - low + 1));
    endfunction

    // pixel with a spread of magnitudes, so that every bin is reached
    function int unsigned pixel();
      int shift;
      shift = range(0, 16);
      return (next() >> 16) >> shift;
    endfunction

    // value that falls into a given bin
    function int unsigned value_in_bin(int bin);
      int lead;
      int unsigned value;
      if (bin < 2)
        return range(0, 1);
      lead = bin / 2;
      value = (1 << lead) | ((bin % 2) << (lead - 1));
      if (lead >= 2)
        value |= next() & ((1 << (lead - 1)) - 1);
      return value;
    endfunction
  endclass

  class frame_data;
    int id;
    int a_width;
    int a_height;
    int b_width;
    int b_height;
    int unsigned a_pixels[];
    int unsigned b_samples[];

    // raster options
    int blank_before;
    int late_lines;
    bit no_b;
    int first_line_mode;
    int word_jitter;
    bit values_undefined;

    // state seen by the scoreboard
    bit started;
    bit class_zero;
    bit counted;
    bit a_done;
    bit output_done;
    real row0_time;
    real end_time;

    function new(int id, fusion_model model);
      this.id = id;
      a_width = model.a_width;
      a_height = model.a_height;
      b_width = model.b_width;
      b_height = model.b_height;
      a_pixels = new[a_height * LANES * a_width];
      b_samples = new[b_height * LANES * b_width];
      blank_before = 3;
      late_lines = 0;
      no_b = 0;
      first_line_mode = 0;
      word_jitter = 4;
      values_undefined = 0;
    endfunction

    function void fill_random(random_source random);
      foreach (a_pixels[i])
        a_pixels[i] = random.pixel();
      foreach (b_samples[i])
        b_samples[i] = random.pixel();
    endfunction

    // every pixel drawn evenly from the full 16-bit range
    function void fill_uniform(random_source random);
      foreach (a_pixels[i])
        a_pixels[i] = random.next() & 'hFFFF;
      foreach (b_samples[i])
        b_samples[i] = random.next() & 'hFFFF;
    endfunction

    function int unsigned a_group(int row, int group, int lane);
      return a_pixels[(row * a_width + group) * LANES + lane];
    endfunction

    function int unsigned b_word(int line, int word, int lane);
      return b_samples[(line * b_width + word) * LANES + lane];
    endfunction
  endclass

  class line_period;
    int length;
    int hsync_width;
    int de_offset;
    bit vsync;
    bit b_vsync;
    frame_data frame;
    int row;
    frame_data b_frame;
    int b_line;
    int word_cycle[];

    // filled in as the period is driven
    longint index;
    longint start_cycle;
    real start_time;
    bit vsync_rise;

    function new(int length, int hsync_width, int de_offset);
      this.length = length;
      this.hsync_width = hsync_width;
      this.de_offset = de_offset;
      vsync = 0;
      b_vsync = 0;
      frame = null;
      row = -1;
      b_frame = null;
      b_line = -1;
    endfunction
  endclass

  // word timing of one B line inside its period, with jitter of 0 to 4 cycles
  function automatic void schedule_words(line_period period, int words, int step_x, random_source random,
                                         int jitter);
    int cycle;
    int slot;
    int previous;
    period.word_cycle = new[words];
    previous = -1;
    for (int w = 0; w < words; w++) begin
      slot = period.de_offset + word_slot(w, step_x);
      cycle = slot + random.range(0, jitter);
      if (cycle <= previous)
        cycle = previous + 1;
      if (cycle > slot + 4 || cycle >= period.length)
        $fatal(1, "plan: B word %0d does not fit its slot", w);
      period.word_cycle[w] = cycle;
      previous = cycle;
    end
  endfunction

  function automatic void place_line(line_period plan[], int index, frame_data frame, int line, int step_x,
                                     random_source random);
    if (index >= plan.size())
      $fatal(1, "plan: line %0d of frame %0d falls after the plan", line, frame.id);
    if (plan[index].b_line >= 0)
      $fatal(1, "plan: two B lines in period %0d", index);
    plan[index].b_frame = frame;
    plan[index].b_line = line;
    schedule_words(plan[index], frame.b_width, step_x, random, frame.word_jitter);
  endfunction

  // whether every row of the previous frame still finds its lines if a line of another frame comes in period index
  function automatic bit keeps_previous_rows(fusion_model model, line_period plan[], int index, frame_data previous,
                                             int previous_row0);
    int period;
    int taken;
    int low;
    int high;
    if (previous.no_b)
      return 1;
    for (int k = 0; k < previous.a_height; k++) begin
      period = previous_row0 + k + 2;
      if (period < index || period >= plan.size())
        continue;
      low = 1;
      high = 0;
      taken = 0;
      for (int i = period; i >= 0 && taken < 4; i--) begin
        if (i != index && plan[i].b_line < 0)
          continue;
        taken++;
        if (i == index || plan[i].b_frame != previous)
          continue;
        if (high < low) begin
          low = plan[i].b_line;
          high = plan[i].b_line;
        end else begin
          if (plan[i].b_line < low)
            low = plan[i].b_line;
          if (plan[i].b_line > high)
            high = plan[i].b_line;
        end
      end
      if (high < low || model.row_tap(k, 0, previous.b_height) < low ||
          model.row_tap(k, TAPS - 1, previous.b_height) > high)
        return 0;
    end
    return 1;
  endfunction

  // line periods of a run of frames, with every B line at its lead
  function automatic void plan_frames(fusion_model model, random_source random, frame_data frames[$],
                                      int period_length, int length_jitter, int de_offset, int lead_in,
                                      int trailing, ref line_period periods[$]);
    line_period plan[];
    int total;
    int row0;
    int previous_row0;
    int previous_last_row;
    int previous_last_line;
    int previous_needs;
    int earliest;
    int first;
    int b_start;
    int early_end;
    int lead;
    int index;
    int length;
    int hsync_width;

    total = lead_in + trailing;
    foreach (frames[f])
      total += frames[f].a_height + ((f > 0) ? frames[f].blank_before : 0);
    plan = new[total];
    foreach (plan[i]) begin
      length = period_length + random.range(0, length_jitter);
      if (random.range(0, 3) == 0)
        hsync_width = random.range(1, de_offset + 8);
      else
        hsync_width = random.range(1, 4);
      plan[i] = new(length, hsync_width, de_offset);
    end

    row0 = lead_in;
    previous_row0 = -100;
    previous_last_row = -100;
    previous_last_line = -1;
    previous_needs = 0;
    foreach (frames[f]) begin
      frame_data frame;
      frame = frames[f];
      if (f > 0)
        row0 += frame.blank_before;
      plan[row0 - 1].vsync = 1;
      if (row0 - 2 > previous_last_row + 1 && random.range(0, 1) == 1)
        plan[row0 - 2].vsync = 1;
      for (int k = 0; k < frame.a_height; k++) begin
        plan[row0 + k].frame = frame;
        plan[row0 + k].row = k;
      end

      if (!frame.no_b) begin
        if (frame.first_line_mode == 1 && f > 0) begin
          // Lines 0 to 2 each go into the first period after the previous frame's last row in which every
          // remaining row of that frame still finds its own lines among the four newest.
          index = previous_last_row + 1;
          if (index <= previous_last_line)
            index = previous_last_line + 1;
          first = index;
          for (int m = 0; m < 3 && m < frame.b_height; m++) begin
            while (!keeps_previous_rows(model, plan, index, frames[f - 1], previous_row0)) begin
              index++;
              if (index > row0 + m)
                $fatal(1, "plan: no room for line %0d of frame %0d", m, frame.id);
            end
            if (m == 0)
              first = index;
            place_line(plan, index, frame, m, model.step_x, random);
            early_end = index;
            index++;
          end
          plan[first].b_vsync = 1;
        end else begin
          if (f == 0)
            earliest = row0 - 3;
          else
            earliest = previous_last_row + 2 + ((previous_needs > 3) ? 1 : 0);
          if (earliest <= previous_last_line)
            earliest = previous_last_line + 1;
          if (earliest > row0)
            $fatal(1, "plan: no room for the first B lines of frame %0d", frame.id);
          case (frame.first_line_mode)
            1: first = earliest;
            2: first = row0;
            default: first = random.range(earliest, row0);
          endcase
          b_start = first;
          if (first == row0 && row0 - 1 > previous_last_line && row0 - 1 > previous_last_row)
            b_start = row0 - 1;
          plan[b_start].b_vsync = 1;
          for (int m = 0; m < 3 && m < frame.b_height; m++) begin
            place_line(plan, first + m, frame, m, model.step_x, random);
            early_end = first + m;
          end
        end
        for (int m = 3; m < frame.b_height; m++) begin
          lead = model.lead_row(m, frame.a_height);
          if (lead < 0)
            $fatal(1, "plan: line %0d of frame %0d is needed by no row", m, frame.id);
          index = row0 + lead + 2 + frame.late_lines;
          place_line(plan, index, frame, m, model.step_x, random);
        end
        previous_last_line = (frame.b_height > 3) ?
                             row0 + model.lead_row(frame.b_height - 1, frame.a_height) + 2 + frame.late_lines :
                             early_end;
      end
      previous_row0 = row0;
      previous_last_row = row0 + frame.a_height - 1;
      previous_needs = model.row_needs(frame.a_height - 1, frame.b_height);
      row0 += frame.a_height;
    end

    foreach (plan[i])
      periods.push_back(plan[i]);
  endfunction

  // status bit as read over AHB, known outside the windows in which it may change
  class bit_track;
    real change_from[$];
    real change_to[$];
    bit change_value[$];

    function new();
      change_from.push_back(-1.0);
      change_to.push_back(-1.0);
      change_value.push_back(0);
    endfunction

    function void change(real from, real to, bit value);
      change_from.push_back(from);
      change_to.push_back(to);
      change_value.push_back(value);
    endfunction

    function bit known(real t0, real t1, output bit value);
      real latest;
      latest = -2.0;
      value = 0;
      foreach (change_from[i]) begin
        if (change_from[i] <= t1 && change_to[i] >= t0)
          return 0;
        if (change_to[i] < t0 && change_to[i] >= latest) begin
          latest = change_to[i];
          value = change_value[i];
        end
      end
      return 1;
    endfunction
  endclass

endpackage
