module output_stage
  import fusion_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                hsync,
  input  logic                period_vsync,
  input  logic                slot,
  input  logic                slot_last,

  input  logic                lane_valid,
  input  logic [16*LANES-1:0] lane_a,
  input  logic [16*LANES-1:0] lane_b,
  input  logic [4*LANES-1:0]  lane_class,

  output logic                out_vsync,
  output logic                out_hsync,
  output logic                out_de,
  output logic [36*LANES-1:0] out_data,
  output logic                frame_end
);

  localparam int WIDTH = 16 * LANES;

  // hsync arrives at stage 2, so the chain covers stages 3 to OUTPUT_DELAY - 1
  localparam int CHAIN = OUTPUT_DELAY - 3;

  logic [CHAIN-1:0]        hsync_chain;
  logic                    hsync_last;
  logic                    period_begin;
  logic                    enabled;
  logic                    last_row;
  logic [FRAME_TAIL-1:0]   tail;

  logic [LANE_LATENCY-1:0] align_valid;
  logic                    align_clock;
  logic [WIDTH-1:0]        align_a [LANE_LATENCY];
  logic [WIDTH-1:0]        align_b [LANE_LATENCY];

  // output markers
  assign period_begin = hsync_chain[CHAIN-1] & ~hsync_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hsync_chain <= '0;
      hsync_last <= 1'b0;
      enabled <= 1'b0;
      out_hsync <= 1'b0;
      out_vsync <= 1'b0;
    end else begin
      hsync_chain <= {hsync_chain[CHAIN-2:0], hsync};
      hsync_last <= hsync_chain[CHAIN-1];
      if (period_begin && period_vsync) begin
        enabled <= 1'b1;
      end
      out_hsync <= hsync_chain[CHAIN-1] & (enabled | (period_begin & period_vsync));
      if (period_begin) begin
        out_vsync <= period_vsync;
      end
    end
  end

  // A and resampled B wait for the class
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= '0;
    end else begin
      align_valid <= {align_valid[LANE_LATENCY-2:0], lane_valid};
    end
  end

  clock_gate u_align_gate (
    .clk       (clk),
    .enable    (lane_valid | (|align_valid[LANE_LATENCY-2:0])),
    .test_mode (test_mode),
    .gated_clk (align_clock)
  );

  always_ff @(posedge align_clock) begin
    align_a[0] <= lane_a;
    align_b[0] <= lane_b;
    for (int stage = 1; stage < LANE_LATENCY; stage++) begin
      align_a[stage] <= align_a[stage-1];
      align_b[stage] <= align_b[stage-1];
    end
  end

  // port registers, data forced to 0 outside out_de
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_de <= 1'b0;
      out_data <= '0;
    end else begin
      out_de <= align_valid[LANE_LATENCY-1];
      for (int lane = 0; lane < LANES; lane++) begin
        if (align_valid[LANE_LATENCY-1]) begin
          out_data[36*lane +: 36] <= {lane_class[4*lane +: 4], align_b[LANE_LATENCY-1][16*lane +: 16],
                                      align_a[LANE_LATENCY-1][16*lane +: 16]};
        end else begin
          out_data[36*lane +: 36] <= 36'd0;
        end
      end
    end
  end

  // frame end, FRAME_TAIL cycles after out_de falls on the last row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_row <= 1'b0;
      tail <= '0;
    end else begin
      if (slot) begin
        last_row <= slot_last;
      end
      tail <= {tail[FRAME_TAIL-2:0], out_de & ~align_valid[LANE_LATENCY-1] & last_row};
    end
  end

  assign frame_end = tail[FRAME_TAIL-1];

endmodule
