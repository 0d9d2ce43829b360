module lane_miter (
  (* gclk *) input logic global_clock,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        pix_valid,
  input  logic [15:0] pix_a,
  input  logic [15:0] pix_b,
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

  logic        clk = 1'b0;
  logic        started = 1'b0;

  logic [3:0]  gold_class;
  logic [3:0]  gate_class;
  logic        gold_empty;
  logic        gate_empty;
  logic [31:0] gold_build_data;
  logic [31:0] gate_build_data;
  logic [31:0] gold_mem_data;
  logic [31:0] gate_mem_data;

  logic        table_read_cycle;
  logic        table_write_cycle;
  logic        read_past1 = 1'b0;
  logic        read_past2 = 1'b0;
  logic        table_past1 = 1'b0;
  logic        table_past2 = 1'b0;
  logic        table_read_past1 = 1'b0;
  logic        table_read_past2 = 1'b0;
  logic        table_write_past1 = 1'b0;

  // one pixel clock cycle is two steps of the model checker
  always_ff @(posedge global_clock) begin
    clk <= ~clk;
  end

  lane gold (
    .clk               (clk),
    .rst_n             (rst_n),
    .sync_rst_n        (sync_rst_n),
    .test_mode         (1'b0),
    .pix_valid         (pix_valid),
    .pix_a             (pix_a),
    .pix_b             (pix_b),
    .count_enable      (count_enable),
    .class_zero        (class_zero),
    .pix_class         (gold_class),
    .loop_empty        (gold_empty),
    .build_read        (build_read),
    .build_read_addr   (build_read_addr),
    .build_read_data   (gold_build_data),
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
    .mem_rdata         (gold_mem_data)
  );

  lane_mutant gate (
    .clk               (clk),
    .rst_n             (rst_n),
    .sync_rst_n        (sync_rst_n),
    .test_mode         (1'b0),
    .pix_valid         (pix_valid),
    .pix_a             (pix_a),
    .pix_b             (pix_b),
    .count_enable      (count_enable),
    .class_zero        (class_zero),
    .pix_class         (gate_class),
    .loop_empty        (gate_empty),
    .build_read        (build_read),
    .build_read_addr   (build_read_addr),
    .build_read_data   (gate_build_data),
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
    .mem_rdata         (gate_mem_data)
  );

  // reset in the first cycle, free after it
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n && !sync_rst_n);
    end
  end

  // the capture register of the histogram has no reset and powers up alike in both designs, as the
  // mutation leaves it alone; the decision table's registers are left free
  always_comb begin
    if (!started) begin
      assume (gold.u_histogram.rdata == gate.u_histogram.rdata);
    end
  end

  // macro contents: equal write histories and addresses give equal words
  always_comb begin
    assume (gold.u_decision.u_macro.stored_word == gate.u_decision.u_macro.stored_word);
    assume (gold.u_histogram.u_macro.read_word == gate.u_histogram.u_macro.read_word);
  end

  // the rule: no table write in a cycle with a table read
  assign table_read_cycle = gold.lookup[3] | (mem_table & mem_read);
  assign table_write_cycle = build_table_write | (mem_table & mem_write);

`ifndef RULE_DROPPED
  always_comb begin
    assume (!(table_read_cycle && table_write_cycle));
  end
`else
  // self-test: a write may meet a lookup
  always_comb begin
    assume (!(mem_table && mem_read && table_write_cycle));
  end
`endif

  // register side capture two cycles after a read
  always_ff @(posedge clk) begin
    read_past1 <= mem_read;
    read_past2 <= read_past1;
    table_past1 <= mem_table;
    table_past2 <= table_past1;
    table_read_past1 <= mem_table & mem_read;
    table_read_past2 <= table_read_past1;
    table_write_past1 <= table_write_cycle;
  end

  // ports
  always_comb begin
    if (started) begin
      assert (gold_class == gate_class);
      assert (gold_empty == gate_empty);
      assert (gold_build_data == gate_build_data);
      if (read_past2 && mem_table == table_past2) begin
        assert (gold_mem_data == gate_mem_data);
      end
    end
  end

  // macro pins
  always_comb begin
    if (started) begin
      assert (gold.u_decision.u_macro.A_MEN == gate.u_decision.u_macro.A_MEN);
      if (gold.u_decision.u_macro.A_MEN) begin
        assert (gold.u_decision.u_macro.A_WEN == gate.u_decision.u_macro.A_WEN);
        assert (gold.u_decision.u_macro.A_ADDR == gate.u_decision.u_macro.A_ADDR);
        if (gold.u_decision.u_macro.A_WEN) begin
          assert (gold.u_decision.u_macro.A_DIN == gate.u_decision.u_macro.A_DIN);
        end
      end
      assert (gold.u_histogram.u_macro.A_MEN == gate.u_histogram.u_macro.A_MEN);
      if (gold.u_histogram.u_macro.A_MEN) begin
        assert (gold.u_histogram.u_macro.A_ADDR == gate.u_histogram.u_macro.A_ADDR);
      end
      assert (gold.u_histogram.u_macro.B_MEN == gate.u_histogram.u_macro.B_MEN);
      if (gold.u_histogram.u_macro.B_MEN) begin
        assert (gold.u_histogram.u_macro.B_ADDR == gate.u_histogram.u_macro.B_ADDR);
        assert (gold.u_histogram.u_macro.B_DIN == gate.u_histogram.u_macro.B_DIN);
      end
    end
  end

  // invariants: the lanes agree in every register but the decision table's output path
  always_comb begin
    if (started) begin
      assert (gold.valid == gate.valid);
      assert (gold.lookup == gate.lookup);
      assert ((gold.lookup & ~gold.valid) == 5'd0);
      assert ((gold.count & ~gold.valid) == 5'd0);
      assert (gold.count == gate.count);
      assert (gold.hist_read == gate.hist_read);
      assert (gold.joint1 == gate.joint1);
      assert (gold.joint2 == gate.joint2);
      assert (gold.joint3 == gate.joint3);
      assert (gold.joint4 == gate.joint4);
      assert (gold.joint5 == gate.joint5);
      assert (gold.select_update == gate.select_update);
      assert (gold.select_written == gate.select_written);
      assert (gold.select_oldest == gate.select_oldest);
      assert (gold.select_memory == gate.select_memory);
      assert (gold.update_word == gate.update_word);
      assert (gold.written_word == gate.written_word);
      assert (gold.oldest_word == gate.oldest_word);
      assert (gold.u_histogram.rdata == gate.u_histogram.rdata);
      assert (gold.u_clock_gate.u_cell.enable_latched == gate.u_clock_gate.u_cell.enable_latched);
    end
  end

  // invariants: the decision table's output agrees one cycle after a read, its capture register two;
  // the self-test drops them with the rule, so that only the ports are compared
`ifndef RULE_DROPPED
  always_comb begin
    if (started) begin
      if (gold.lookup[4] || table_read_past1) begin
        assert (gold.u_decision.u_macro.output_word == gate.u_decision.u_macro.output_word);
      end
      if (gold.lookup[5] || table_read_past2) begin
        assert (gold.u_decision.rdata == gate.u_decision.rdata);
      end
    end
  end
`endif

  // reachability: a write in the cycle after a read sets the two macros apart before the capture
  always_comb begin
    if (started) begin
      cover (gold.lookup[5] && table_write_past1 && gold_class != 4'd0
             && gold.u_decision.u_macro.output_word != gate.u_decision.u_macro.output_word);
      cover (table_read_past2 && mem_table && table_write_past1
             && gold.u_decision.u_macro.output_word != gate.u_decision.u_macro.output_word);
    end
  end

endmodule
