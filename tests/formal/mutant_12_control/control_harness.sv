module control_harness (
  input  logic         global_clock,
  input  logic         pix_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  input  logic [11:0]  coef_rdata,
  input  logic         frame_begin,
  input  logic         frame_end,
  input  logic         window_miss,
  input  logic         loops_empty,
  input  logic [127:0] build_read_data,
  input  logic [127:0] mem_rdata,
  input  logic         lane_valid,
  input  logic [15:0]  lane_a,
  input  logic [15:0]  lane_b
);

  localparam int LANES = 4;

  logic         clk = 1'b0;
  logic [1:0]   reset_cycles = 2'd0;
  logic         started;

  logic         rst_n;
  logic         sync_rst_n;

  logic         fab_reset_n;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_done;
  logic         reg_error;
  logic [31:0]  reg_rdata;
  logic         frame_count;
  logic         frame_class_zero;
  logic         build_start;
  logic         build_clear;
  logic         build_busy;
  logic [269:0] floors;
  logic [LANES-1:0] mem_read;
  logic [LANES-1:0] mem_write;
  logic         mem_table;
  logic [8:0]   mem_addr;
  logic [31:0]  mem_wdata;

  logic         build_read;
  logic [8:0]   build_read_addr;
  logic         build_clear_write;
  logic [8:0]   build_clear_addr;
  logic         build_table_write;
  logic [7:0]   build_table_addr;
  logic [15:0]  build_table_data;


  logic         outstanding = 1'b0;
  logic [LANES-1:0] read_past1 = '0;
  logic [LANES-1:0] read_past2 = '0;
  logic         table_past1 = 1'b0;
  logic         table_past2 = 1'b0;

  // one pixel clock cycle is two steps of the model checker
  always_ff @(posedge global_clock) begin
    clk <= ~clk;
  end

  // reset for the first three cycles, free after them
  always_ff @(posedge clk) begin
    if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
  end

  assign started = reset_cycles == 2'd3;

  always_comb begin
    if (!started) begin
      assume (!pix_rst_n);
    end
  end

  logic pix_release_permit;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_in_n   (pix_rst_n),
    .release_permit (pix_release_permit),
    .test_mode  (1'b0),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_reset_sync_fab (
    .clk        (fab_clk),
    .rst_in_n   (fab_rst_n),
    .release_permit (1'b1),
    .test_mode  (1'b0),
    .rst_n      (fab_reset_n),
    .sync_rst_n ()
  );

  // the fabric side runs on its own free clock
  register_bridge u_register_bridge (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_reset_n),
    .pix_rst_in_n  (pix_rst_n),
    .test_mode     (1'b0),
    .pix_release_permit (pix_release_permit),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .pix_clk       (clk),
    .pix_rst_n     (rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_error     (reg_error),
    .reg_rdata     (reg_rdata)
  );

  control_registers #(
    .LANES (LANES)
  ) u_control_registers (
    .clk              (clk),
    .rst_n            (rst_n),
    .sync_rst_n       (sync_rst_n),
    .test_mode        (1'b0),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_done         (reg_done),
    .reg_error        (reg_error),
    .reg_rdata        (reg_rdata),
    .a_width          (),
    .a_height         (),
    .b_width          (),
    .b_height         (),
    .step_x           (),
    .step_y           (),
    .offset_x         (),
    .offset_y         (),
    .coef_write       (),
    .coef_read        (),
    .coef_bank        (),
    .coef_index       (),
    .coef_wdata       (),
    .coef_rdata       (coef_rdata),
    .frame_begin      (frame_begin),
    .frame_end        (frame_end),
    .window_miss      (window_miss),
    .loops_empty      (loops_empty),
    .frame_count      (frame_count),
    .frame_class_zero (frame_class_zero),
    .build_start      (build_start),
    .build_clear      (build_clear),
    .build_busy       (build_busy),
    .floors           (floors),
    .mem_read         (mem_read),
    .mem_write        (mem_write),
    .mem_table        (mem_table),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_rdata        (mem_rdata)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  table_builder #(
    .LANES (LANES)
  ) u_table_builder (
    .clk               (clk),
    .rst_n             (rst_n),
    .sync_rst_n        (sync_rst_n),
    .test_mode         (1'b0),
    .build_start       (build_start),
    .build_clear       (build_clear),
    .floors            (floors),
    .build_busy        (build_busy),
    .build_read        (build_read),
    .build_read_addr   (build_read_addr),
    .build_read_data   (build_read_data),
    .build_clear_write (build_clear_write),
    .build_clear_addr  (build_clear_addr),
    .build_table_write (build_table_write),
    .build_table_addr  (build_table_addr),
    .build_table_data  (build_table_data)
  );

  for (genvar index = 0; index < LANES; index++) begin : g_lane
    logic [3:0]  pix_class;
    logic        loop_empty;
    logic [31:0] build_data;
    logic [31:0] mem_data;

    lane #(
      .LANE (index)
    ) u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .sync_rst_n        (sync_rst_n),
      .test_mode         (1'b0),
      .pix_valid         (lane_valid),
      .pix_a             (lane_a),
      .pix_b             (lane_b),
      .count_enable      (frame_count),
      .class_zero        (frame_class_zero),
      .pix_class         (pix_class),
      .loop_empty        (loop_empty),
      .build_read        (build_read),
      .build_read_addr   (build_read_addr),
      .build_read_data   (build_data),
      .build_clear_write (build_clear_write),
      .build_clear_addr  (build_clear_addr),
      .build_table_write (build_table_write),
      .build_table_addr  (build_table_addr),
      .build_table_data  (build_table_data),
      .mem_read          (mem_read[index]),
      .mem_write         (mem_write[index]),
      .mem_table         (mem_table),
      .mem_addr          (mem_addr),
      .mem_wdata         (mem_wdata),
      .mem_rdata         (mem_data)
    );

    // invariants: lookups only while no build can write
    always_comb begin
      if (started) begin
        assert ((u_lane.lookup & ~u_lane.valid) == 5'd0);
`ifndef FRAME_RULE_DROPPED
        if (u_lane.lookup[1] || u_lane.lookup[2]) begin
          assert (!build_busy);
        end
        if (u_lane.lookup[1]) begin
          assert (!build_start);
        end
`endif
      end
    end

    // the rule of the lane proof
    always_comb begin
      if (started) begin
        assert (!(build_table_write && u_lane.lookup[3]));
        assert (!(mem_table && mem_write[index] && u_lane.lookup[3]));
        assert (!(build_table_write && mem_table && mem_read[index]));
        assert (!(mem_read[index] && mem_write[index]));
      end
    end
  end

  // pixel path: a valid pixel only inside an output frame
`ifndef FRAME_RULE_DROPPED
  always_comb begin
    assume (!lane_valid || u_control_registers.frame_active);
  end
`endif

  // register bridge: a request comes at least seven cycles after the one before, or after a
  // pixel reset (bridge proof); the control registers have answered by then
  logic [2:0] since_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_request <= 3'd7;
    end else if (reg_req) begin
      since_request <= 3'd1;
    end else if (since_request != 3'd7) begin
      since_request <= since_request + 3'd1;
    end
  end

  always_comb begin
    if (reg_req) begin
      assume (since_request == 3'd7);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
    end else begin
      outstanding <= reg_req | (outstanding & ~reg_done);
    end
  end

  always_comb begin
    if (started && rst_n) begin
      assert (!(reg_req && outstanding));
      if (outstanding) begin
        assert (since_request != 3'd7);
      end
      if (u_control_registers.execute) begin
        assert (since_request == 3'd1);
      end
      if (u_control_registers.memory_request || u_control_registers.coef_read) begin
        assert (since_request == 3'd2);
      end
      if (|mem_read || |mem_write || u_control_registers.coef_capture) begin
        assert (since_request == 3'd3);
      end
      if (u_control_registers.memory_wait) begin
        assert (since_request == 3'd4);
      end
      if (u_control_registers.memory_capture) begin
        assert (since_request == 3'd5);
      end
    end
  end

  // invariants: the pixel reset's release follows the bridge's status pair, which pix_rst_n clears,
  // so neither synchronizer has a later stage released ahead of an earlier one
  always_comb begin
    if (started) begin
      if (u_register_bridge.u_sync_pix_reset.q) begin
        assert (u_register_bridge.u_sync_pix_reset.meta);
      end
      if (u_reset_sync.release_meta) begin
        assert (pix_release_permit);
      end
      if (u_reset_sync.release_q) begin
        assert (u_reset_sync.release_meta);
      end
    end
  end

  // invariants: builds, frames and lookups
  always_comb begin
    if (started) begin
      assert (!(u_control_registers.build_pending && build_start));
      assert (!(u_control_registers.build_pending && build_busy));
      assert (!(build_start && build_busy));
      if (u_control_registers.frame_active && !frame_class_zero) begin
        assert (!build_start && !build_busy);
      end
    end
  end

  // invariants: the builder's pipeline is empty while it is idle, and the words in flight follow
  // each other without a gap, the last one being word 511
  logic       stage_valid [6];
  logic [8:0] stage_addr [6];

  always_comb begin
    stage_valid[0] = build_read;
    stage_addr[0] = build_read_addr;
    stage_valid[1] = u_table_builder.read_delayed;
    stage_addr[1] = build_clear_addr;
    stage_valid[2] = u_table_builder.data_valid;
    stage_addr[2] = u_table_builder.data_addr;
    stage_valid[3] = u_table_builder.pair_valid;
    stage_addr[3] = u_table_builder.pair_addr;
    stage_valid[4] = u_table_builder.sum_valid;
    stage_addr[4] = u_table_builder.sum_addr;
    stage_valid[5] = build_table_write;
    stage_addr[5] = {build_table_addr, 1'b1};
  end

  always_comb begin
    if (started) begin
      if (!build_busy) begin
        assert (!build_read && !u_table_builder.read_delayed && !u_table_builder.data_valid);
        assert (!u_table_builder.pair_valid && !u_table_builder.sum_valid && !build_table_write);
        assert (!build_clear_write);
      end
      assert (build_clear_write == (u_table_builder.read_delayed && u_table_builder.clear_enable));
      for (int down = 1; down < 6; down++) begin
        for (int up = 0; up < down; up++) begin
          if (stage_valid[down] && stage_valid[up]) begin
            assert (32'(stage_addr[down]) + down - up == 32'(stage_addr[up]));
          end
        end
      end
    end
  end

  // capture of a memory read, two cycles after it and from the lane and memory that it read
  always_ff @(posedge clk) begin
    read_past1 <= mem_read;
    read_past2 <= read_past1;
    table_past1 <= mem_table;
    table_past2 <= table_past1;
  end

  always_comb begin
    if (started && rst_n) begin
      if (u_control_registers.execute) begin
        assert (outstanding);
      end
      if (u_control_registers.memory_request) begin
        assert (!u_control_registers.execute);
        assert (outstanding || u_control_registers.memory_write);
      end
      if (|mem_read || |mem_write) begin
        assert (!u_control_registers.execute && !u_control_registers.memory_request);
      end
      if (|mem_read) begin
        assert (outstanding);
      end
      for (int index = 0; index < LANES; index++) begin
        if (mem_read[index] || mem_write[index]) begin
          assert (32'(u_control_registers.memory_lane) == index);
        end
      end
      if (u_control_registers.memory_wait) begin
        assert (outstanding && !u_control_registers.execute && !u_control_registers.memory_request);
        assert (mem_read == '0 && mem_write == '0);
        assert (read_past1[u_control_registers.memory_lane] && mem_table == table_past1);
      end
    end
  end

  always_comb begin
    if (started && u_control_registers.memory_capture) begin
      assert (read_past2[u_control_registers.memory_lane]);
      assert (mem_table == table_past2);
    end
  end

  // reachability
  always_comb begin
    if (started) begin
      cover (g_lane[0].u_lane.lookup[3] && !build_busy && u_control_registers.build_pending);
      cover (build_table_write);
      cover (mem_table && mem_write[3]);
      cover (mem_table && u_control_registers.memory_capture);
    end
  end

endmodule
