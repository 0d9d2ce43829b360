module lane #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        test_mode,
  input  logic        pix_valid,
  input  logic [15:0] pix_a,
  input  logic [15:0] pix_b,
  input  logic        count_enable,
  input  logic        class_zero,
  output logic [3:0]  pix_class,
  output logic        loop_empty,
  input  logic        build_read,
  input  logic [8:0]  build_read_addr,
  output logic [31:0] build_read_data,
  input  logic        build_clear_write,
  input  logic [8:0]  build_clear_addr,
  input  logic        build_table_write,
  input  logic [7:0]  build_table_addr,
  input  logic [15:0] build_table_data,
  input  logic        mem_read,
  input  logic        mem_write,
  input  logic        mem_table,
  input  logic [8:0]  mem_addr,
  input  logic [31:0] mem_wdata,
  output logic [31:0] mem_rdata
);

  logic        lane_clk;
  logic        lane_active;

  logic [4:0]  bin_a;
  logic [4:0]  bin_b;
  logic [9:0]  joint;
  logic        read_collision;

  // stage flags
  logic [5:1]  valid;
  logic [5:1]  lookup;
  logic [5:1]  count;
  logic        hist_read;

  // stage data
  logic [9:0]  joint1;
  logic [9:0]  joint2;
  logic [9:0]  joint3;
  logic [9:0]  joint4;
  logic [9:0]  joint5;

  // updates in flight: write stage, then two words already written
  logic [31:0] update_word;
  logic [31:0] written_word;
  logic [31:0] oldest_word;

  logic        select_update;
  logic        select_written;
  logic        select_oldest;
  logic        select_memory;
  logic        match_update;
  logic        match_written;
  logic        match_oldest;

  logic [31:0] current_word;
  // kept by name: the respin's all-ones detect taps the operand in metal
  (* keep *) logic [15:0] count_value;
  logic [15:0] count_next;
  logic        count_increment;
  logic [31:0] update_next;

  logic [31:0] hist_rdata;
  logic        hist_port_read;
  logic [8:0]  hist_read_addr;
  logic        hist_port_write;
  logic [8:0]  hist_write_addr;
  logic [31:0] hist_wdata;

  logic [15:0] table_rdata;
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [15:0] table_wdata;
  logic [3:0]  class_value;

  // lane clock gate
  // The gate also runs while the synchronous reset is asserted: a lane that powers up with its valid
  // bits clear would otherwise close the gate before the reset reaches its loop and lookup registers.
  assign lane_active = pix_valid | (|valid) | ~sync_rst_n;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (lane_active),
    .test_mode (test_mode),
    .gated_clk (lane_clk)
  );

  // joint bin
  log_bin u_bin_a (
    .value (pix_a),
    .bin   (bin_a)
  );

  log_bin u_bin_b (
    .value (pix_b),
    .bin   (bin_b)
  );

  assign joint = {bin_a, bin_b};

  // the read of a word that the oldest update writes in the same cycle is skipped,
  // because the macro gives no defined result, and the word is forwarded instead
  assign read_collision = count[3] & (joint3[9:1] == joint[9:1]);

  // every register that feeds the macros takes the synchronous reset
  always_ff @(posedge lane_clk) begin
    if (!sync_rst_n) begin
      valid <= '0;
      lookup <= '0;
      count <= '0;
      hist_read <= 1'b0;
    end else begin
      valid <= {valid[4:1], pix_valid};
      lookup <= {lookup[4:1], pix_valid & ~class_zero};
      count <= {count[4:1], pix_valid & count_enable};
      hist_read <= pix_valid & count_enable & ~read_collision;
    end
  end

  // stage bins
  always_ff @(posedge lane_clk) begin
    if (!sync_rst_n) begin
      joint1 <= '0;
      joint2 <= '0;
      joint3 <= '0;
      joint4 <= '0;
      joint5 <= '0;
    end else begin
      joint1 <= joint;
      joint2 <= joint1;
      joint3 <= joint2;
      joint4 <= joint3;
      joint5 <= joint4;
    end
  end

  // forwarding compares, one cycle ahead of the increment
  assign match_update = count[3] & (joint3[9:1] == joint2[9:1]);
  assign match_written = count[4] & (joint4[9:1] == joint2[9:1]);
  assign match_oldest = count[5] & (joint5[9:1] == joint2[9:1]);

  always_ff @(posedge lane_clk) begin
    if (!sync_rst_n) begin
      select_update <= 1'b0;
      select_written <= 1'b0;
      select_oldest <= 1'b0;
      select_memory <= 1'b0;
    end else begin
      select_update <= match_update;
      select_written <= match_written & ~match_update;
      select_oldest <= match_oldest & ~match_written & ~match_update;
      select_memory <= ~(match_update | match_written | match_oldest);
    end
  end

  // youngest matching word, then the addressed count
  assign current_word = ({32{select_update}} & update_word)
                      | ({32{select_written}} & written_word)
                      | ({32{select_oldest}} & oldest_word)
                      | ({32{select_memory}} & hist_rdata);

  assign count_value = joint3[0] ? current_word[31:16] : current_word[15:0];

  // respin provision: the increment is a separate kept net, so that an all-ones
  // detect of count_value can replace the tie cell for saturating counts
  tie_high u_increment_tie (
    .value (count_increment)
  );

  assign count_next = count_value + {15'd0, count_increment};
  assign update_next = joint3[0] ? {count_next, current_word[15:0]} : {current_word[31:16], count_next};

  always_ff @(posedge lane_clk) begin
    if (!sync_rst_n) begin
      update_word <= '0;
      written_word <= '0;
      oldest_word <= '0;
    end else begin
      update_word <= update_next;
      written_word <= update_word;
      oldest_word <= written_word;
    end
  end

  // histogram ports
  assign hist_port_read = hist_read | build_read | (mem_read & ~mem_table);
  assign hist_read_addr = hist_read ? joint1[9:1] : (build_read ? build_read_addr : mem_addr);
  assign hist_port_write = count[4] | build_clear_write | (mem_write & ~mem_table);
  assign hist_write_addr = count[4] ? joint4[9:1] : (build_clear_write ? build_clear_addr : mem_addr);
  assign hist_wdata = count[4] ? update_word : (build_clear_write ? 32'd0 : mem_wdata);

  sram_2p_512x32 u_histogram (
    .clk        (clk),
    .read       (hist_port_read),
    .read_addr  (hist_read_addr),
    .rdata      (hist_rdata),
    .write      (hist_port_write),
    .write_addr (hist_write_addr),
    .wdata      (hist_wdata)
  );

  assign build_read_data = hist_rdata;

  // decision table port
  assign table_enable = lookup[3] | build_table_write | (mem_table & (mem_read | mem_write));
  assign table_write = build_table_write | (mem_table & mem_write);
  assign table_addr = lookup[3] ? joint3[9:2] : (build_table_write ? build_table_addr : mem_addr[7:0]);
  assign table_wdata = build_table_write ? build_table_data : mem_wdata[15:0];

  sram_256x16 u_decision (
    .clk    (clk),
    .enable (table_enable),
    .write  (table_write),
    .addr   (table_addr),
    .wdata  (table_wdata),
    .rdata  (table_rdata)
  );

  assign mem_rdata = mem_table ? {16'd0, table_rdata} : hist_rdata;

  // class capture
  assign class_value = table_rdata[4 * joint5[1:0] +: 4];

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_class <= 4'd0;
    end else begin
      pix_class <= lookup[5] ? class_value : 4'd0;
    end
  end

  assign loop_empty = ~(|count[4:1]);

endmodule
