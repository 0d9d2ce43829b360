module vertical_window (
  input  logic        clk,
  input  logic [47:0] entry_line,
  input  logic [3:0]  entry_in_window,
  input  logic [47:0] tap_line,
  output logic [7:0]  tap_source,
  output logic        tap_miss,
  output logic        window_empty
);

  // the inputs hold for the whole row, so every stage reads them directly
  logic [11:0] lowest;
  logic [11:0] highest;
  logic [47:0] clamped;

  // window range over the lines of the row's own frame
  always_ff @(posedge clk) begin
    logic [11:0] low_value;
    logic [11:0] high_value;
    low_value = 12'hfff;
    high_value = 12'd0;
    for (int entry = 0; entry < 4; entry++) begin
      if (entry_in_window[entry] && entry_line[12*entry +: 12] < low_value) begin
        low_value = entry_line[12*entry +: 12];
      end
      if (entry_in_window[entry] && entry_line[12*entry +: 12] > high_value) begin
        high_value = entry_line[12*entry +: 12];
      end
    end
    lowest <= low_value;
    highest <= high_value;
    window_empty <= ~|entry_in_window;
  end

  // nearest line of the window for every tap
  always_ff @(posedge clk) begin
    logic miss;
    miss = 1'b0;
    for (int tap = 0; tap < 4; tap++) begin
      if (tap_line[12*tap +: 12] < lowest) begin
        clamped[12*tap +: 12] <= lowest;
        miss = 1'b1;
      end else if (tap_line[12*tap +: 12] > highest) begin
        clamped[12*tap +: 12] <= highest;
        miss = 1'b1;
      end else begin
        clamped[12*tap +: 12] <= tap_line[12*tap +: 12];
      end
    end
    tap_miss <= miss | window_empty;
  end

  // buffer that holds each tap line
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 4; tap++) begin
      logic [1:0] source;
      source = 2'd0;
      for (int entry = 0; entry < 4; entry++) begin
        if (entry_in_window[entry] && entry_line[12*entry +: 12] == clamped[12*tap +: 12]) begin
          source = 2'(entry);
        end
      end
      tap_source[2*tap +: 2] <= source;
    end
  end

endmodule
