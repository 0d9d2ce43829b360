module table_builder #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                sync_rst_n,
  input  logic                test_mode,
  input  logic                build_start,
  input  logic                build_clear,
  input  logic [15*18-1:0]    floors,
  output logic                build_busy,
  output logic                build_read,
  output logic [8:0]          build_read_addr,
  input  logic [LANES*32-1:0] build_read_data,
  output logic                build_clear_write,
  output logic [8:0]          build_clear_addr,
  output logic                build_table_write,
  output logic [7:0]          build_table_addr,
  output logic [15:0]         build_table_data
);

  localparam int FLOORS = fusion_pkg::FLOORS;
  localparam int PAIRS = (LANES + 1) / 2;

  logic        builder_clk;
  logic        unused_reset;
  logic        clear_enable;
  logic        read_last;

  logic        read_delayed;
  logic        data_valid;
  logic [8:0]  data_addr;

  logic        pair_valid;
  logic [8:0]  pair_addr;
  logic [16:0] low_pair [PAIRS];
  logic [16:0] high_pair [PAIRS];
  logic [17:0] low_total;
  logic [17:0] high_total;

  logic        sum_valid;
  logic [8:0]  sum_addr;
  logic [17:0] low_sum;
  logic [17:0] high_sum;

  logic [14:0] low_reached;
  logic [14:0] high_reached;
  logic [3:0]  low_class;
  logic [3:0]  high_class;
  logic [7:0]  even_classes;
  logic        last_write;

  // the gate also runs while reset is asserted, so that the memory enables always clear
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (build_busy | build_start | ~sync_rst_n),
    .test_mode (test_mode),
    .gated_clk (builder_clk)
  );

  // every register here takes the synchronous reset
  assign unused_reset = rst_n;

  assign read_last = build_read_addr == 9'd511;
  assign last_write = build_table_write & (build_table_addr == 8'd255);

  // read sequence and control
  always_ff @(posedge builder_clk) begin
    if (!sync_rst_n) begin
      build_busy <= 1'b0;
      build_read <= 1'b0;
      build_clear_write <= 1'b0;
      read_delayed <= 1'b0;
      data_valid <= 1'b0;
      pair_valid <= 1'b0;
      sum_valid <= 1'b0;
      build_table_write <= 1'b0;
    end else begin
      build_busy <= build_start | (build_busy & ~last_write);
      build_read <= build_start | (build_read & ~read_last);
      build_clear_write <= build_read & clear_enable;
      read_delayed <= build_read;
      data_valid <= read_delayed;
      pair_valid <= data_valid;
      sum_valid <= pair_valid;
      build_table_write <= sum_valid & sum_addr[0];
    end
  end

  always_ff @(posedge builder_clk) begin
    if (!sync_rst_n) begin
      clear_enable <= 1'b0;
    end else if (build_start) begin
      clear_enable <= build_clear;
    end
  end

  always_ff @(posedge builder_clk) begin
    if (!sync_rst_n || build_start) begin
      build_read_addr <= 9'd0;
    end else if (build_read) begin
      build_read_addr <= build_read_addr + 9'd1;
    end
  end

  // each word is cleared in the cycle after its read
  always_ff @(posedge builder_clk) begin
    if (!sync_rst_n) begin
      build_clear_addr <= 9'd0;
      data_addr <= 9'd0;
    end else begin
      build_clear_addr <= build_read_addr;
      data_addr <= build_clear_addr;
    end
  end

  // sums over the lanes, in pairs first because the read data come from every lane
  always_ff @(posedge builder_clk) begin
    if (!sync_rst_n) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        low_pair[pair] <= 17'd0;
        high_pair[pair] <= 17'd0;
      end
      pair_addr <= 9'd0;
    end else if (data_valid) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (2 * pair + 1 < LANES) begin
          low_pair[pair] <= 17'(build_read_data[64 * pair +: 16]) + 17'(build_read_data[64 * pair + 32 +: 16]);
          high_pair[pair] <= 17'(build_read_data[64 * pair + 16 +: 16]) + 17'(build_read_data[64 * pair + 48 +: 16]);
        end else begin
          low_pair[pair] <= 17'(build_read_data[64 * pair +: 16]);
          high_pair[pair] <= 17'(build_read_data[64 * pair + 16 +: 16]);
        end
      end
      pair_addr <= data_addr;
    end
  end

  always_comb begin
    low_total = 18'd0;
    high_total = 18'd0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      low_total = low_total + 18'(low_pair[pair]);
      high_total = high_total + 18'(high_pair[pair]);
    end
  end

  always_ff @(posedge builder_clk) begin
    if (!sync_rst_n) begin
      low_sum <= 18'd0;
      high_sum <= 18'd0;
      sum_addr <= 9'd0;
    end else if (pair_valid) begin
      low_sum <= low_total;
      high_sum <= high_total;
      sum_addr <= pair_addr;
    end
  end

  // class is the number of floors reached
  function automatic logic [3:0] reached_count(input logic [14:0] reached);
    logic [2:0] lower;
    logic [2:0] upper;
    lower = 3'(reached[0]) + 3'(reached[1]) + 3'(reached[2]) + 3'(reached[3])
          + 3'(reached[4]) + 3'(reached[5]) + 3'(reached[6]);
    upper = 3'(reached[7]) + 3'(reached[8]) + 3'(reached[9]) + 3'(reached[10])
          + 3'(reached[11]) + 3'(reached[12]) + 3'(reached[13]);
    return 4'(lower) + 4'(upper) + 4'(reached[14]);
  endfunction

  always_comb begin
    for (int floor = 0; floor < FLOORS; floor++) begin
      low_reached[floor] = low_sum >= floors[18 * floor +: 18];
      high_reached[floor] = high_sum >= floors[18 * floor +: 18];
    end
  end

  assign low_class = reached_count(low_reached);
  assign high_class = reached_count(high_reached);

  // table word t from histogram words 2t and 2t + 1
  always_ff @(posedge builder_clk) begin
    if (!sync_rst_n) begin
      even_classes <= 8'd0;
    end else if (sum_valid & ~sum_addr[0]) begin
      even_classes <= {high_class, low_class};
    end
  end

  always_ff @(posedge builder_clk) begin
    if (!sync_rst_n) begin
      build_table_addr <= 8'd0;
      build_table_data <= 16'd0;
    end else if (sum_valid & sum_addr[0]) begin
      build_table_addr <= sum_addr[8:1];
      build_table_data <= {high_class, low_class, even_classes};
    end
  end

endmodule
