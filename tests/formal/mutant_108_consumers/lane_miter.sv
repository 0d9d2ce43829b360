module lane_miter #(
  parameter bit B_RULE = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        pix_valid,
  input  logic [15:0] pix_a,
  input  logic [15:0] pix_b,
  input  logic [15:0] pix_b_other,
  input  logic        count_enable,
  input  logic        class_zero,
  input  logic        build_read,
  input  logic [8:0]  build_read_addr,
  input  logic        build_clear_write,
  input  logic [8:0]  build_clear_addr,
  input  logic        build_table_write,
  input  logic [7:0]  build_table_addr,
  input  logic [15:0] build_table_data,
  input  logic        mem_read,
  input  logic        mem_write,
  input  logic        mem_table,
  input  logic [8:0]  mem_addr,
  input  logic [31:0] mem_wdata
);

  logic [3:0]  class_first;
  logic        empty_first;
  logic [31:0] build_data_first;
  logic [31:0] mem_data_first;
  logic [3:0]  class_second;
  logic        empty_second;
  logic [31:0] build_data_second;
  logic [31:0] mem_data_second;

  // clock of the model checker
  (* gclk *) logic global_clock;
  logic clock_phase;

  always_ff @(posedge global_clock) begin
    clock_phase <= !clock_phase;
  end

  always_comb begin
    assume (clk == clock_phase);
  end

  // both resets in the first cycle, free after it; the copies are compared from the first edge on
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (!sync_rst_n);
    end
  end

  // the two copies see different pix_b only in cycles without pix_valid
  always_comb begin
    if (B_RULE && pix_valid) begin
      assume (pix_b == pix_b_other);
    end
  end

  lane first (
    .clk               (clk),
    .rst_n             (rst_n),
    .sync_rst_n        (sync_rst_n),
    .test_mode         (1'b0),
    .pix_valid         (pix_valid),
    .pix_a             (pix_a),
    .pix_b             (pix_b),
    .count_enable      (count_enable),
    .class_zero        (class_zero),
    .pix_class         (class_first),
    .loop_empty        (empty_first),
    .build_read        (build_read),
    .build_read_addr   (build_read_addr),
    .build_read_data   (build_data_first),
    .build_clear_write (build_clear_write),
    .build_clear_addr  (build_clear_addr),
    .build_table_write (build_table_write),
    .build_table_addr  (build_table_addr),
    .build_table_data  (build_table_data),
    .mem_read          (mem_read),
    .mem_write         (mem_write),
    .mem_table         (mem_table),
    .mem_addr          (mem_addr),
    .mem_wdata         (mem_wdata),
    .mem_rdata         (mem_data_first)
  );

  lane second (
    .clk               (clk),
    .rst_n             (rst_n),
    .sync_rst_n        (sync_rst_n),
    .test_mode         (1'b0),
    .pix_valid         (pix_valid),
    .pix_a             (pix_a),
    .pix_b             (pix_b_other),
    .count_enable      (count_enable),
    .class_zero        (class_zero),
    .pix_class         (class_second),
    .loop_empty        (empty_second),
    .build_read        (build_read),
    .build_read_addr   (build_read_addr),
    .build_read_data   (build_data_second),
    .build_clear_write (build_clear_write),
    .build_clear_addr  (build_clear_addr),
    .build_table_write (build_table_write),
    .build_table_addr  (build_table_addr),
    .build_table_data  (build_table_data),
    .mem_read          (mem_read),
    .mem_write         (mem_write),
    .mem_table         (mem_table),
    .mem_addr          (mem_addr),
    .mem_wdata         (mem_wdata),
    .mem_rdata         (mem_data_second)
  );

  // macro outputs follow equal pins
  always_comb begin
    assume (first.u_histogram.macro_dout == second.u_histogram.macro_dout);
    assume (first.u_decision.macro_dout == second.u_decision.macro_dout);
  end

  always_comb begin
    if (B_RULE && started) begin
      assert (first.hist_port_read == second.hist_port_read);
      if (first.hist_port_read) begin
        assert (first.hist_read_addr == second.hist_read_addr);
      end
      assert (first.hist_port_write == second.hist_port_write);
      if (first.hist_port_write) begin
        assert (first.hist_write_addr == second.hist_write_addr);
        assert (first.hist_wdata == second.hist_wdata);
      end
      assert (first.table_enable == second.table_enable);
      if (first.table_enable) begin
        assert (first.table_write == second.table_write);
        assert (first.table_addr == second.table_addr);
        if (first.table_write) begin
          assert (first.table_wdata == second.table_wdata);
        end
      end
    end
  end

  // outputs
  always_comb begin
    if (started) begin
      assert (class_first == class_second);
      assert (empty_first == empty_second);
      assert (build_data_first == build_data_second);
      assert (mem_data_first == mem_data_second);
    end
  end

  // flags alike, the bins and count words while a stage holds a pixel
  always_comb begin
    if (B_RULE && started) begin
      assert (first.valid == second.valid);
      assert (first.lookup == second.lookup);
      assert (first.count == second.count);
      assert (first.hist_read == second.hist_read);
      assert (first.hist_rdata == second.hist_rdata);
      assert (first.table_rdata == second.table_rdata);
      assert (!first.hist_read || first.valid[1]);
      assert ((first.lookup & ~first.valid) == 5'd0);
      assert ((first.count & ~first.valid) == 5'd0);
      assert (!first.select_update || first.count[4]);
      assert (!first.select_written || first.count[5]);
      if (first.valid[1]) assert (first.joint1 == second.joint1);
      if (first.valid[2]) assert (first.joint2 == second.joint2);
      if (first.valid[3]) assert (first.joint3 == second.joint3);
      if (first.valid[4]) assert (first.joint4 == second.joint4);
      if (first.valid[5]) assert (first.joint5 == second.joint5);
      if (first.count[3]) begin
        assert (first.select_update == second.select_update);
        assert (first.select_written == second.select_written);
        assert (first.select_oldest == second.select_oldest);
        assert (first.select_memory == second.select_memory);
      end
      if (first.count[4] || first.select_update) assert (first.update_word == second.update_word);
      if (first.count[5] || first.select_written) assert (first.written_word == second.written_word);
      if (first.select_oldest) assert (first.oldest_word == second.oldest_word);
    end
  end

endmodule
