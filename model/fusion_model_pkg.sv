`timescale 1ns / 1ps

package fusion_model_pkg;

  localparam int LANES = 4;
  localparam int PHASES = 32;
  localparam int TAPS = 4;
  localparam int FLOORS = 15;
  localparam int BINS = 1024;
  localparam int HIST_WORDS = 512;
  localparam int TABLE_WORDS = 256;
  localparam int BUILD_CYCLES = 530;
  localparam int OUTPUT_DELAY = 32;
  localparam int FRAME_END_CYCLES = 8;

  localparam int unsigned ID_VALUE = 32'h4645_0401;

  // register addresses
  localparam int ADDR_ID = 'h0000;
  localparam int ADDR_CONTROL = 'h0004;
  localparam int ADDR_STATUS = 'h0008;
  localparam int ADDR_A_WIDTH = 'h0010;
  localparam int ADDR_A_HEIGHT = 'h0014;
  localparam int ADDR_B_WIDTH = 'h0018;
  localparam int ADDR_B_HEIGHT = 'h001C;
  localparam int ADDR_STEP_X = 'h0020;
  localparam int ADDR_STEP_Y = 'h0024;
  localparam int ADDR_OFFSET_X = 'h0028;
  localparam int ADDR_OFFSET_Y = 'h002C;
  localparam int ADDR_FLOOR = 'h0040;
  localparam int ADDR_VCOEF = 'h0400;
  localparam int ADDR_HCOEF = 'h0600;
  localparam int ADDR_HIST = 'h2000;
  localparam int ADDR_TABLE = 'h4000;

  // status and control bits
  localparam int STATUS_ACCUMULATING = 0;
  localparam int STATUS_PENDING = 1;
  localparam int STATUS_BUILD_BUSY = 2;
  localparam int STATUS_FRAME_ACTIVE = 3;
  localparam int STATUS_WINDOW_MISS = 8;
  localparam int STATUS_BUILD_OVERLAP = 9;
  localparam int CONTROL_ACCUMULATE = 0;
  localparam int CONTROL_BUILD = 1;
  localparam int CONTROL_CLEAR = 2;

  typedef enum int {
    KIND_UNMAPPED,
    KIND_ID,
    KIND_CONTROL,
    KIND_STATUS,
    KIND_FIELD,
    KIND_COEF,
    KIND_HIST,
    KIND_TABLE
  } register_kind_t;

  // arithmetic

  function automatic int unsigned clamp16(longint value);
    if (value < 0)
      return 0;
    if (value > 65535)
      return 65535;
    return int'(value);
  endfunction

  function automatic int unsigned round_filter(longint sum);
    return clamp16((sum + 512) >>> 10);
  endfunction

  function automatic int clamp_index(int value, int high);
    if (value < 0)
      return 0;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int sign_extend12(int unsigned value);
    int field;
    field = int'(value & 32'hFFF);
    if (field >= 2048)
      field = field - 4096;
    return field;
  endfunction

  function automatic longint grid_position(int offset, int step, int index);
    return longint'(offset) + longint'(index) * longint'(step);
  endfunction

  function automatic int grid_whole(longint position);
    return int'(position >>> 16);
  endfunction

  function automatic int grid_phase(longint position);
    return int'((position >>> 11) & 31);
  endfunction

  // binning

  function automatic int bin_of(int unsigned value);
    int lead;
    if (value < 2)
      return 0;
    lead = 15;
    while (lead > 0 && ((value >> lead) & 1) == 0)
      lead--;
    return 2 * lead + int'((value >> (lead - 1)) & 1);
  endfunction

  function automatic int joint_of(int unsigned a_value, int unsigned b_value);
    return 32 * bin_of(a_value) + bin_of(b_value);
  endfunction

  // first cycle of word w of a B line, counted from the a_de offset
  function automatic int word_slot(int word, int step_x);
    return int'((longint'(word) * 65536) / longint'(step_x));
  endfunction

  class fusion_model;

    int a_width;
    int a_height;
    int b_width;
    int b_height;
    int step_x;
    int step_y;
    int offset_x;
    int offset_y;
    int vcoef[PHASES][TAPS];
    int hcoef[PHASES][TAPS];
    int floor_level[FLOORS];

    int requested_accumulate;
    int clear_readback;
    int accumulating;

    int hist[LANES][BINS];
    int class_table[LANES][BINS];

    function new();
      reset_registers();
      for (int lane = 0; lane < LANES; lane++)
        for (int bin = 0; bin < BINS; bin++) begin
          hist[lane][bin] = 0;
          class_table[lane][bin] = 0;
        end
    endfunction

    function void reset_registers();
      a_width = 512;
      a_height = 1024;
      b_width = 512;
      b_height = 1024;
      step_x = 'h10000;
      step_y = 'h10000;
      offset_x = 0;
      offset_y = 0;
      for (int p = 0; p < PHASES; p++)
        for (int j = 0; j < TAPS; j++) begin
          vcoef[p][j] = (j == 1) ? 1024 : 0;
          hcoef[p][j] = (j == 1) ? 1024 : 0;
        end
      for (int f = 0; f < FLOORS; f++)
        floor_level[f] = 'h3FFFF;
      requested_accumulate = 0;
      clear_readback = 0;
      accumulating = 0;
    endfunction

    // vertical grid

    function int row_line(int k);
      return grid_whole(grid_position(offset_y, step_y, k));
    endfunction

    function int row_phase(int k);
      return grid_phase(grid_position(offset_y, step_y, k));
    endfunction

    // smallest row whose window must hold line m, or -1 past the last row
    function int lead_row(int m, int rows);
      for (int k = 0; k < rows; k++)
        if (row_line(k) + 2 >= m)
          return k;
      return -1;
    endfunction

    function int row_tap(int k, int j, int lines);
      return clamp_index(row_line(k) - 1 + j, lines - 1);
    endfunction

    function int row_needs(int k, int lines);
      int low;
      int high;
      low = row_tap(k, 0, lines);
      high = row_tap(k, TAPS - 1, lines);
      return high - low + 1;
    endfunction

    // resampled B of row k from the lines low..high of its own B frame
    function void resample_row(int k, ref int unsigned lines[], input int window_low, input int window_high,
                               ref int unsigned b_row[], ref bit miss);
      int samples;
      int tap_line[TAPS];
      int phase_y;
      int unsigned vertical[];
      longint sum;
      longint px;
      int nx;
      int phase_x;

      samples = LANES * b_width;
      b_row = new[LANES * a_width];
      miss = 0;
      if (window_high < window_low) begin
        foreach (b_row[x])
          b_row[x] = 0;
        miss = 1;
        return;
      end

      phase_y = row_phase(k);
      for (int j = 0; j < TAPS; j++) begin
        tap_line[j] = row_tap(k, j, b_height);
        if (tap_line[j] < window_low) begin
          tap_line[j] = window_low;
          miss = 1;
        end else if (tap_line[j] > window_high) begin
          tap_line[j] = window_high;
          miss = 1;
        end
      end

      vertical = new[samples];
      for (int s = 0; s < samples; s++) begin
        sum = 0;
        for (int j = 0; j < TAPS; j++)
          sum += longint'(vcoef[phase_y][j]) * longint'(lines[tap_line[j] * samples + s]);
        vertical[s] = round_filter(sum);
      end

      for (int x = 0; x < LANES * a_width; x++) begin
        px = grid_position(offset_x, step_x, x);
        nx = grid_whole(px);
        phase_x = grid_phase(px);
        sum = 0;
        for (int j = 0; j < TAPS; j++)
          sum += longint'(hcoef[phase_x][j]) * longint'(vertical[clamp_index(nx - 1 + j, samples - 1)]);
        b_row[x] = round_filter(sum);
      end
    endfunction

    // histograms and tables

    function void count(int lane, int joint);
      hist[lane][joint] = (hist[lane][joint] + 1) & 'hFFFF;
    endfunction

    function int class_of(int lane, int joint);
      return class_table[lane][joint];
    endfunction

    function int class_of_sum(int sum);
      int level;
      level = 0;
      for (int f = 0; f < FLOORS; f++)
        if (sum >= floor_level[f])
          level++;
      return level;
    endfunction

    function void build(bit clear);
      int sum;
      for (int bin = 0; bin < BINS; bin++) begin
        sum = 0;
        for (int lane = 0; lane < LANES; lane++)
          sum += hist[lane][bin];
        sum = sum & 'h3FFFF;
        for (int lane = 0; lane < LANES; lane++)
          class_table[lane][bin] = class_of_sum(sum);
      end
      if (clear)
        for (int lane = 0; lane < LANES; lane++)
          for (int bin = 0; bin < BINS; bin++)
            hist[lane][bin] = 0;
    endfunction

    function int unsigned hist_word(int lane, int word);
      return (int'(hist[lane][2 * word + 1]) << 16) | hist[lane][2 * word];
    endfunction

    function void write_hist_word(int lane, int word, int unsigned data);
      hist[lane][2 * word] = data & 'hFFFF;
      hist[lane][2 * word + 1] = (data >> 16) & 'hFFFF;
    endfunction

    function int unsigned table_word(int lane, int word);
      int unsigned data;
      data = 0;
      for (int j = 0; j < 4; j++)
        data |= (class_table[lane][4 * word + j] & 'hF) << (4 * j);
      return data;
    endfunction

    function void write_table_word(int lane, int word, int unsigned data);
      for (int j = 0; j < 4; j++)
        class_table[lane][4 * word + j] = (data >> (4 * j)) & 'hF;
    endfunction

    // register map

    function register_kind_t decode(int address, output int unsigned mask, output int index);
      mask = 0;
      index = 0;
      if ((address & 3) != 0)
        return KIND_UNMAPPED;
      case (address)
        ADDR_ID: return KIND_ID;
        ADDR_CONTROL: begin
          mask = 'h7;
          return KIND_CONTROL;
        end
        ADDR_STATUS: begin
          mask = 'h30F;
          return KIND_STATUS;
        end
        ADDR_A_WIDTH, ADDR_B_WIDTH: begin
          mask = 'h3FF;
          return KIND_FIELD;
        end
        ADDR_A_HEIGHT, ADDR_B_HEIGHT: begin
          mask = 'hFFF;
          return KIND_FIELD;
        end
        ADDR_STEP_X, ADDR_STEP_Y: begin
          mask = 'h1FFFF;
          return KIND_FIELD;
        end
        ADDR_OFFSET_X, ADDR_OFFSET_Y: begin
          mask = 'hFFFF;
          return KIND_FIELD;
        end
        default: ;
      endcase
      if (address >= ADDR_FLOOR && address < ADDR_FLOOR + 4 * FLOORS) begin
        mask = 'h3FFFF;
        index = (address - ADDR_FLOOR) / 4;
        return KIND_FIELD;
      end
      if (address >= ADDR_VCOEF && address < ADDR_HCOEF + 4 * PHASES * TAPS) begin
        mask = 'hFFF;
        index = (address - ADDR_VCOEF) / 4;
        return KIND_COEF;
      end
      if (address >= ADDR_HIST && address < ADDR_HIST + 'h800 * LANES) begin
        mask = 'hFFFF_FFFF;
        index = (address - ADDR_HIST) / 4;
        return KIND_HIST;
      end
      if (address >= ADDR_TABLE && address < ADDR_TABLE + 'h400 * LANES) begin
        mask = 'hFFFF;
        index = (address - ADDR_TABLE) / 4;
        return KIND_TABLE;
      end
      return KIND_UNMAPPED;
    endfunction

    function int unsigned read_field(int address);
      int index;
      index = (address - ADDR_FLOOR) / 4;
      case (address)
        ADDR_A_WIDTH: return a_width & 'h3FF;
        ADDR_A_HEIGHT: return a_height & 'hFFF;
        ADDR_B_WIDTH: return b_width & 'h3FF;
        ADDR_B_HEIGHT: return b_height & 'hFFF;
        ADDR_STEP_X: return step_x & 'h1FFFF;
        ADDR_STEP_Y: return step_y & 'h1FFFF;
        ADDR_OFFSET_X: return offset_x & 'hFFFF;
        ADDR_OFFSET_Y: return offset_y & 'hFFFF;
        default: return floor_level[index] & 'h3FFFF;
      endcase
    endfunction

    function void write_field(int address, int unsigned data);
      int index;
      index = (address - ADDR_FLOOR) / 4;
      case (address)
        ADDR_A_WIDTH: a_width = data & 'h3FF;
        ADDR_A_HEIGHT: a_height = data & 'hFFF;
        ADDR_B_WIDTH: b_width = data & 'h3FF;
        ADDR_B_HEIGHT: b_height = data & 'hFFF;
        ADDR_STEP_X: step_x = data & 'h1FFFF;
        ADDR_STEP_Y: step_y = data & 'h1FFFF;
        ADDR_OFFSET_X: offset_x = data & 'hFFFF;
        ADDR_OFFSET_Y: offset_y = data & 'hFFFF;
        default: floor_level[index] = data & 'h3FFFF;
      endcase
    endfunction

    function int unsigned read_coef(int index);
      int value;
      if (index < PHASES * TAPS)
        value = vcoef[index / TAPS][index % TAPS];
      else
        value = hcoef[(index - PHASES * TAPS) / TAPS][index % TAPS];
      return unsigned'(value);
    endfunction

    function void write_coef(int index, int unsigned data);
      if (index < PHASES * TAPS)
        vcoef[index / TAPS][index % TAPS] = sign_extend12(data);
      else
        hcoef[(index - PHASES * TAPS) / TAPS][index % TAPS] = sign_extend12(data);
    endfunction

    // reset value of a register that holds no state of its own
    function int unsigned reset_value(int address);
      int unsigned mask;
      int index;
      register_kind_t kind;
      kind = decode(address, mask, index);
      case (kind)
        KIND_ID: return ID_VALUE;
        KIND_FIELD: begin
          case (address)
            ADDR_A_WIDTH, ADDR_B_WIDTH: return 512;
            ADDR_A_HEIGHT, ADDR_B_HEIGHT: return 1024;
            ADDR_STEP_X, ADDR_STEP_Y: return 'h10000;
            ADDR_OFFSET_X, ADDR_OFFSET_Y: return 0;
            default: return 'h3FFFF;
          endcase
        end
        KIND_COEF: return (index % TAPS == 1) ? 1024 : 0;
        default: return 0;
      endcase
    endfunction

  endclass

  // hand-worked cases of the arithmetic
  function automatic int self_check();
    int errors;
    fusion_model model;
    int unsigned lines[];
    int unsigned b_row[];
    bit miss;

    errors = 0;
    if (bin_of(0) != 0 || bin_of(1) != 0 || bin_of(2) != 2 || bin_of(3) != 3 || bin_of(4) != 4)
      errors++;
    if (bin_of(6) != 5 || bin_of(7) != 5 || bin_of(8) != 6 || bin_of(65535) != 31 || bin_of(32768) != 30)
      errors++;
    if (bin_of(49152) != 31 || bin_of(16384) != 28 || joint_of(3, 65535) != 127)
      errors++;
    if (round_filter(-513) != 0 || round_filter(511) != 0 || round_filter(512) != 1 || round_filter(1535) != 1)
      errors++;
    if (round_filter(1536) != 2 || round_filter(64'd67107840) != 65535 || round_filter(-64'd1000000) != 0)
      errors++;
    if (sign_extend12('hFFF) != -1 || sign_extend12('h800) != -2048 || sign_extend12('h7FF) != 2047)
      errors++;
    if (word_slot(3, 'h8000) != 6 || word_slot(5, 'hD555) != 6 || word_slot(1, 'h10000) != 1)
      errors++;

    model = new();
    model.step_y = 'h8000;
    model.offset_y = 'hC000;
    // ny(k) = floor(0.75 + k / 2) runs 0 1 1 2 2 3, phase_y runs 24 8 24 8
    if (model.row_line(0) != 0 || model.row_line(1) != 1 || model.row_line(2) != 1 || model.row_line(3) != 2)
      errors++;
    if (model.row_phase(0) != 24 || model.row_phase(1) != 8 || model.lead_row(3, 20) != 1 || model.lead_row(4, 20) != 3)
      errors++;
    if (model.row_needs(0, 10) != 3 || model.row_needs(5, 10) != 4 || model.row_needs(9, 6) != 2)
      errors++;

    // two taps at half phase average, then the edge clamps
    model = new();
    model.a_width = 1;
    model.b_width = 1;
    model.b_height = 2;
    model.offset_x = 'h8000;
    model.vcoef[0][1] = 512;
    model.vcoef[0][2] = 512;
    model.hcoef[16][1] = 512;
    model.hcoef[16][2] = 512;
    lines = new[8];
    lines = '{100, 200, 300, 400, 301, 401, 501, 601};
    model.resample_row(0, lines, 0, 1, b_row, miss);
    // v = 201 301 401 501, b(x) = (v(x) + v(x+1)) / 2 rounded, last sample clamped
    if (miss || b_row[0] != 251 || b_row[1] != 351 || b_row[2] != 451 || b_row[3] != 501)
      errors++;
    model.resample_row(0, lines, 1, 1, b_row, miss);
    if (!miss || b_row[0] != 351 || b_row[3] != 601)
      errors++;
    model.resample_row(0, lines, 1, 0, b_row, miss);
    if (!miss || b_row[0] != 0)
      errors++;

    // the table builder
    model = new();
    model.floor_level[0] = 1;
    model.floor_level[1] = 5;
    model.floor_level[2] = 'h20000;
    model.hist[0][7] = 3;
    model.hist[3][7] = 2;
    model.hist[1][9] = 'hFFFF;
    model.hist[2][9] = 'hFFFF;
    model.count(1, 9);
    model.build(1);
    if (model.class_table[2][7] != 2 || model.class_table[0][9] != 2 || model.class_table[1][0] != 0)
      errors++;
    if (model.hist[0][7] != 0 || model.hist_word(2, 4) != 0 || model.table_word(3, 1) != 'h2000)
      errors++;
    return errors;
  endfunction

endpackage
