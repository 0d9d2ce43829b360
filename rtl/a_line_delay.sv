module a_line_delay #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                sync_rst_n,
  input  logic                test_mode,

  input  logic                row_de,
  input  logic [16*LANES-1:0] row_data,
  input  logic                row_odd,

  input  logic                slot,
  input  logic [9:0]          slot_length,
  input  logic                slot_odd,

  output logic                delayed_valid,
  output logic [16*LANES-1:0] delayed_a
);

  localparam int WIDTH = 16 * LANES;

  // stream group g leaves the macros in slot + g + 4 and is held until slot + g + 23
  localparam int HOLD = 19;

  logic              de_previous;
  logic              last_odd;
  logic              group_odd;
  logic              low_pending;
  logic [7:0]        write_pair;
  logic [WIDTH-1:0]  low_group;
  logic              write_request;
  logic [127:0]      write_word;

  logic              read_active;
  logic              read_turn;
  logic [7:0]        read_pair;
  logic [8:0]        read_remaining;
  logic              read_request;
  logic              read_first;
  logic              read_last;

  logic              delay_enable;
  logic              delay_write;
  logic [8:0]        delay_address;
  logic [127:0]      delay_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]      delay_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [3:0]        read_valid;
  logic [3:0]        read_high;
  logic              stream_valid;
  logic [HOLD-1:0]   hold_valid;
  logic              hold_clock;
  logic [WIDTH-1:0]  stream;
  logic [WIDTH-1:0]  hold [HOLD];

  // pairs of groups written as they arrive, an odd last group with an empty partner
  assign group_odd = de_previous & ~last_odd;
  assign write_request = (row_de & group_odd) | (~row_de & low_pending);
  assign write_word = row_de ? {64'(row_data), 64'(low_group)} : {64'd0, 64'(low_group)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      de_previous <= 1'b0;
      last_odd <= 1'b0;
      low_pending <= 1'b0;
      write_pair <= 8'd0;
    end else begin
      de_previous <= row_de;
      if (row_de) begin
        last_odd <= group_odd;
        low_pending <= ~group_odd;
      end else begin
        low_pending <= 1'b0;
      end
      if (row_de && !de_previous) begin
        write_pair <= 8'd0;
      end else if (write_request) begin
        write_pair <= write_pair + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_de && !group_odd) begin
      low_group <= row_data;
    end
  end

  // reads of the output row on the cycles between the writes, each before its pair is rewritten
  assign read_first = slot & (slot_length != 10'd0);
  assign read_request = read_first | (read_active & read_turn);
  assign read_last = read_first ? (slot_length <= 10'd2) : (read_remaining == 9'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_turn <= 1'b0;
      read_pair <= 8'd0;
      read_remaining <= 9'd0;
    end else begin
      if (slot) begin
        read_active <= slot_length > 10'd2;
        read_turn <= 1'b0;
        read_pair <= 8'd1;
        read_remaining <= 9'((slot_length + 10'd1) >> 1) - 9'd1;
      end else if (read_active) begin
        read_turn <= ~read_turn;
        if (read_turn) begin
          read_pair <= read_pair + 8'd1;
          read_remaining <= read_remaining - 9'd1;
          if (read_remaining == 9'd1) begin
            read_active <= 1'b0;
          end
        end
      end
    end
  end

  // macro requests, a write takes the cycle over a read
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      delay_enable <= 1'b0;
      delay_write <= 1'b0;
    end else begin
      delay_enable <= write_request | read_request;
      delay_write <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      delay_address <= {row_odd, write_pair};
      delay_wdata <= write_word;
    end else if (read_request) begin
      delay_address <= {slot_odd, read_first ? 8'd0 : read_pair};
    end
  end

  sram_512x64 u_a_delay0 (
    .clk    (clk),
    .enable (delay_enable),
    .write  (delay_write),
    .addr   (delay_address),
    .wdata  (delay_wdata[63:0]),
    .rdata  (delay_rdata[63:0])
  );

  sram_512x64 u_a_delay1 (
    .clk    (clk),
    .enable (delay_enable),
    .write  (delay_write),
    .addr   (delay_address),
    .wdata  (delay_wdata[127:64]),
    .rdata  (delay_rdata[127:64])
  );

  // pair to group stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 4'd0;
      read_high <= 4'd0;
      stream_valid <= 1'b0;
      hold_valid <= '0;
    end else begin
      read_valid <= {read_valid[2:0], read_request};
      read_high <= {read_high[2:0], ~(read_last & slot_length[0])};
      stream_valid <= read_valid[2] | (read_valid[3] & read_high[3]);
      hold_valid <= {hold_valid[HOLD-2:0], stream_valid};
    end
  end

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (read_valid[2] | read_valid[3] | stream_valid | (|hold_valid[HOLD-2:0])),
    .test_mode (test_mode),
    .gated_clk (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (read_valid[2]) begin
      stream <= delay_rdata[WIDTH-1:0];
    end else begin
      stream <= delay_rdata[64 +: WIDTH];
    end
    hold[0] <= stream;
    for (int stage = 1; stage < HOLD; stage++) begin
      hold[stage] <= hold[stage-1];
    end
  end

  assign delayed_valid = hold_valid[HOLD-1];
  assign delayed_a = hold[HOLD-1];

endmodule
