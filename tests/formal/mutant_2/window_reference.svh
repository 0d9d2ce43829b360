function automatic logic [11:0] window_lowest(input logic [47:0] line, input logic [3:0] in_window);
  logic [11:0] value;
  value = 12'hfff;
  for (int entry = 0; entry < 4; entry++) begin
    if (in_window[entry] && line[12*entry +: 12] < value) begin
      value = line[12*entry +: 12];
    end
  end
  return value;
endfunction

function automatic logic [11:0] window_highest(input logic [47:0] line, input logic [3:0] in_window);
  logic [11:0] value;
  value = 12'd0;
  for (int entry = 0; entry < 4; entry++) begin
    if (in_window[entry] && line[12*entry +: 12] > value) begin
      value = line[12*entry +: 12];
    end
  end
  return value;
endfunction

function automatic logic [47:0] window_clamped(input logic [47:0] tap_line, input logic [11:0] lowest,
                                               input logic [11:0] highest);
  logic [47:0] value;
  for (int tap = 0; tap < 4; tap++) begin
    if (tap_line[12*tap +: 12] < lowest) begin
      value[12*tap +: 12] = lowest;
    end else if (tap_line[12*tap +: 12] > highest) begin
      value[12*tap +: 12] = highest;
    end else begin
      value[12*tap +: 12] = tap_line[12*tap +: 12];
    end
  end
  return value;
endfunction

function automatic logic [7:0] window_source(input logic [47:0] line, input logic [3:0] in_window,
                                             input logic [47:0] clamped);
  logic [7:0] value;
  for (int tap = 0; tap < 4; tap++) begin
    value[2*tap +: 2] = 2'd0;
    for (int entry = 0; entry < 4; entry++) begin
      if (in_window[entry] && line[12*entry +: 12] == clamped[12*tap +: 12]) begin
        value[2*tap +: 2] = 2'(entry);
      end
    end
  end
  return value;
endfunction

// One tap of a row keeps its source when the replaced entry leaves the window, as long as the held window
// is empty or the tap takes its clamped line from another entry of the window.
function automatic logic tap_keeps_source(input logic [47:0] line, input logic [3:0] in_window,
                                          input logic [1:0] pointer, input logic [11:0] new_line,
                                          input logic [11:0] tap_line);
  logic [47:0] held_clamped;
  logic [1:0]  held_source;
  logic [47:0] live_line;
  logic [3:0]  live_in_window;
  logic [47:0] live_clamped;
  logic [1:0]  live_source;
  logic [7:0]  sources;
  logic        unused;

  held_clamped = window_clamped({4{tap_line}}, window_lowest(line, in_window), window_highest(line, in_window));
  sources = window_source(line, in_window, held_clamped);
  held_source = sources[1:0];

  live_line = line;
  live_in_window = in_window;
  for (int entry = 0; entry < 4; entry++) begin
    if (pointer == 2'(entry)) begin
      live_line[12*entry +: 12] = new_line;
      live_in_window[entry] = 1'b0;
    end
  end
  live_clamped = window_clamped({4{tap_line}}, window_lowest(live_line, live_in_window),
                                window_highest(live_line, live_in_window));
  sources = window_source(live_line, live_in_window, live_clamped);
  live_source = sources[1:0];

  unused = held_source != pointer;
`ifndef GAPS_IGNORED
  for (int entry = 0; entry < 4; entry++) begin
    if (held_source == 2'(entry) && !(in_window[entry] && line[12*entry +: 12] == held_clamped[11:0])) begin
      unused = 1'b0;
    end
  end
`endif
  if (in_window == 4'd0) begin
    unused = 1'b1;
  end

  return !unused || live_source == held_source;
endfunction
