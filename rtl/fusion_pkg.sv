package fusion_pkg;

  // output period starts this many cycles after the a_hsync rise
  localparam int OUTPUT_DELAY = 32;

  // lane latency from lane_valid to lane_class
  localparam int LANE_LATENCY = 6;

  // output frame ends this many cycles after the last out_de
  localparam int FRAME_TAIL = 8;

  localparam int COEF_BITS = 12;
  localparam int PHASES = 32;
  localparam int TAPS = 4;
  localparam int FLOORS = 15;

endpackage
