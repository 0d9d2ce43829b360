module control_registers #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                sync_rst_n,
  input  logic                test_mode,
  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_done,
  output logic                reg_error,
  output logic [31:0]         reg_rdata,
  output logic [9:0]          a_width,
  output logic [11:0]         a_height,
  output logic [9:0]          b_width,
  output logic [11:0]         b_height,
  output logic [16:0]         step_x,
  output logic [16:0]         step_y,
  output logic [15:0]         offset_x,
  output logic [15:0]         offset_y,
  output logic                coef_write,
  output logic                coef_read,
  output logic                coef_bank,
  output logic [6:0]          coef_index,
  output logic [11:0]         coef_wdata,
  input  logic [11:0]         coef_rdata,
  input  logic                frame_begin,
  input  logic                frame_end,
  input  logic                window_miss,
  input  logic                loops_empty,
  output logic                frame_count,
  output logic                frame_class_zero,
  output logic                build_start,
  output logic                build_clear,
  input  logic                build_busy,
  output logic [15*18-1:0]    floors,
  output logic [LANES-1:0]    mem_read,
  output logic [LANES-1:0]    mem_write,
  output logic                mem_table,
  output logic [8:0]          mem_addr,
  output logic [31:0]         mem_wdata,
  input  logic [LANES*32-1:0] mem_rdata
);

  localparam int FLOORS = fusion_pkg::FLOORS;
  localparam logic [31:0] IDENTITY = {16'h4645, 8'(LANES), 8'h01};

  logic [13:0] word;
  logic        decode_identity;
  logic        decode_control;
  logic        decode_status;
  logic        decode_geometry;
  logic        decode_floor;
  logic        decode_coef;
  logic        decode_hist;
  logic        decode_table;
  logic        execute;
  logic        hit_identity;
  logic        hit_control;
  logic        hit_status;
  logic        hit_geometry;
  logic        hit_floor;
  logic        hit_coef;
  logic        hit_hist;
  logic        hit_table;
  logic        hit_memory;
  logic [3:0]  floor_index;
  logic [1:0]  request_lane;
  logic        mapped;
  logic        refused;
  logic        access_error;
  logic        deferred;
  logic        register_write;
  logic        control_write;
  // kept by name: the respin's sticky flag clears on it in metal
  (* keep *) logic        status_write;
  logic        build_request;

  logic        accumulate_request;
  logic        accumulating;
  logic        accumulate_pending;
  logic        build_pending;
  logic        build_active;
  logic        clear_bit;
  logic        frame_active;
  logic        frame_in_progress;
  logic        apply_point;
  logic        window_miss_flag;
  logic        build_overlap_flag;
  logic        saturation_flag;
  logic        unused_test_mode;

  logic        coef_capture;
  logic        memory_request;
  logic        memory_write;
  logic        memory_wait;
  logic        memory_capture;
  logic [1:0]  memory_lane;
  logic [31:0] memory_value;
  logic [31:0] read_value;

  assign unused_test_mode = test_mode;

  // address decode, registered so that the request fields reach one rank of registers only
  assign word = reg_addr[15:2];
  assign decode_identity = word == 14'h0000;
  assign decode_control = word == 14'h0001;
  assign decode_status = word == 14'h0002;
  assign decode_geometry = (word[13:2] == 12'd1) | (word[13:2] == 12'd2);
  assign decode_floor = (word[13:4] == 10'd1) & (word[3:0] != 4'hF);
  assign decode_coef = word[13:8] == 6'b000001;
  assign decode_hist = (word[13:11] == 3'b001) & (32'(reg_addr[12:11]) < LANES);
  assign decode_table = (word[13:10] == 4'b0100) & (32'(reg_addr[11:10]) < LANES);

  assign mapped = (reg_addr[1:0] == 2'b00)
                & (decode_identity | decode_control | decode_status | decode_geometry | decode_floor
                   | decode_coef | decode_hist | decode_table);

  // memory guards
  assign frame_in_progress = frame_active | frame_begin;
  assign build_active = build_pending | build_start | build_busy;
  assign refused = ~mapped
                 | (decode_hist & (build_active | (accumulating & frame_in_progress)))
                 | (decode_table & (build_active | frame_in_progress));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      execute <= 1'b0;
      hit_identity <= 1'b0;
      hit_control <= 1'b0;
      hit_status <= 1'b0;
      hit_geometry <= 1'b0;
      hit_floor <= 1'b0;
      hit_coef <= 1'b0;
      hit_hist <= 1'b0;
      hit_table <= 1'b0;
      access_error <= 1'b0;
    end else begin
      execute <= reg_req;
      if (reg_req) begin
        hit_identity <= decode_identity;
        hit_control <= decode_control;
        hit_status <= decode_status;
        hit_geometry <= decode_geometry;
        hit_floor <= decode_floor;
        hit_coef <= decode_coef;
        hit_hist <= decode_hist;
        hit_table <= decode_table;
        access_error <= refused;
      end
    end
  end

  assign hit_memory = hit_hist | hit_table;
  assign floor_index = word[3:0];
  assign request_lane = hit_table ? reg_addr[11:10] : reg_addr[12:11];

  assign deferred = ~reg_write & (hit_coef | hit_memory) & ~access_error;
  assign register_write = execute & reg_write & ~access_error;
  assign control_write = register_write & hit_control;
  assign status_write = register_write & hit_status;
  assign build_request = control_write & reg_wdata[1] & ~build_active;

  // requests take effect between output frames with the loops empty
  assign apply_point = ~frame_in_progress & loops_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_request <= 1'b0;
      clear_bit <= 1'b0;
    end else if (control_write) begin
      accumulate_request <= reg_wdata[0];
      clear_bit <= reg_wdata[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulating <= 1'b0;
      accumulate_pending <= 1'b0;
      build_pending <= 1'b0;
      build_start <= 1'b0;
      build_clear <= 1'b0;
    end else begin
      if (apply_point & accumulate_pending) begin
        accumulating <= accumulate_request;
      end
      accumulate_pending <= control_write | (accumulate_pending & ~apply_point);
      build_pending <= build_request | (build_pending & ~apply_point);
      build_start <= build_pending & apply_point;
      if (build_request) begin
        build_clear <= reg_wdata[2];
      end
    end
  end

  // frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_count <= 1'b0;
      frame_class_zero <= 1'b0;
    end else begin
      if (frame_begin) begin
        frame_active <= 1'b1;
        frame_count <= accumulating & ~build_active;
        frame_class_zero <= build_active;
      end else if (frame_end) begin
        frame_active <= 1'b0;
      end
    end
  end

  // sticky status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_miss_flag <= 1'b0;
      build_overlap_flag <= 1'b0;
    end else begin
      window_miss_flag <= window_miss | (window_miss_flag & ~(status_write & reg_wdata[8]));
      build_overlap_flag <= (frame_begin & build_active) | (build_overlap_flag & ~(status_write & reg_wdata[9]));
    end
  end

  // respin provision: a metal change rewires this bit to the saturation flag
  tie_low u_saturation_tie (
    .value (saturation_flag)
  );

  // geometry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_width <= 10'd512;
      a_height <= 12'd1024;
      b_width <= 10'd512;
      b_height <= 12'd1024;
      step_x <= 17'h10000;
      step_y <= 17'h10000;
      offset_x <= 16'd0;
      offset_y <= 16'd0;
    end else if (register_write & hit_geometry) begin
      case (word[3:0])
        4'h4: a_width <= reg_wdata[9:0];
        4'h5: a_height <= reg_wdata[11:0];
        4'h6: b_width <= reg_wdata[9:0];
        4'h7: b_height <= reg_wdata[11:0];
        4'h8: step_x <= reg_wdata[16:0];
        4'h9: step_y <= reg_wdata[16:0];
        4'hA: offset_x <= reg_wdata[15:0];
        default: offset_y <= reg_wdata[15:0];
      endcase
    end
  end

  // the floors reach the decision tables through the builder, so they take the synchronous reset
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      floors <= {FLOORS{18'h3FFFF}};
    end else if (register_write & hit_floor) begin
      for (int floor = 0; floor < FLOORS; floor++) begin
        if (32'(floor_index) == floor) begin
          floors[18 * floor +: 18] <= reg_wdata[17:0];
        end
      end
    end
  end

  // coefficient port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write <= 1'b0;
      coef_read <= 1'b0;
      coef_capture <= 1'b0;
    end else begin
      coef_write <= execute & reg_write & hit_coef & ~access_error;
      coef_read <= execute & ~reg_write & hit_coef & ~access_error;
      coef_capture <= coef_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_bank <= 1'b0;
      coef_index <= 7'd0;
      coef_wdata <= 12'd0;
    end else if (execute & hit_coef) begin
      coef_bank <= word[7];
      coef_index <= word[6:0];
      coef_wdata <= reg_wdata[11:0];
    end
  end

  // memory port: the enables follow a registered request, so that a reset asserted while a
  // transfer arrives can change only registers that the macros sample a cycle later
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      memory_request <= 1'b0;
      mem_read <= '0;
      mem_write <= '0;
      memory_wait <= 1'b0;
      memory_capture <= 1'b0;
    end else begin
      memory_request <= execute & hit_memory & ~access_error;
      for (int index = 0; index < LANES; index++) begin
        mem_read[index] <= memory_request & ~memory_write & (32'(memory_lane) == index);
        mem_write[index] <= memory_request & memory_write & (32'(memory_lane) == index);
      end
      memory_wait <= |mem_read;
      memory_capture <= memory_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      mem_table <= 1'b0;
      mem_addr <= 9'd0;
      mem_wdata <= 32'd0;
      memory_lane <= 2'd0;
      memory_write <= 1'b0;
    end else if (execute & hit_memory) begin
      mem_table <= hit_table;
      mem_addr <= hit_table ? {1'b0, reg_addr[9:2]} : reg_addr[10:2];
      mem_wdata <= reg_wdata;
      memory_lane <= request_lane;
      memory_write <= reg_write;
    end
  end

  always_comb begin
    memory_value = mem_rdata[31:0];
    for (int index = 1; index < LANES; index++) begin
      if (32'(memory_lane) == index) begin
        memory_value = mem_rdata[32 * index +: 32];
      end
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    if (hit_identity) begin
      read_value = IDENTITY;
    end
    if (hit_control) begin
      read_value = {29'd0, clear_bit, build_active, accumulate_request};
    end
    if (hit_status) begin
      read_value = {21'd0, saturation_flag, build_overlap_flag, window_miss_flag, 4'd0,
                    frame_active, build_start | build_busy, accumulate_pending | build_pending, accumulating};
    end
    if (hit_geometry) begin
      case (word[3:0])
        4'h4: read_value = 32'(a_width);
        4'h5: read_value = 32'(a_height);
        4'h6: read_value = 32'(b_width);
        4'h7: read_value = 32'(b_height);
        4'h8: read_value = 32'(step_x);
        4'h9: read_value = 32'(step_y);
        4'hA: read_value = 32'(offset_x);
        default: read_value = 32'(offset_y);
      endcase
    end
    if (hit_floor) begin
      for (int floor = 0; floor < FLOORS; floor++) begin
        if (32'(floor_index) == floor) begin
          read_value = 32'(floors[18 * floor +: 18]);
        end
      end
    end
  end

  // response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= (execute & ~deferred) | coef_capture | memory_capture;
    end
  end

  // the response is held for the fabric side while the acknowledge crosses, so a pixel
  // reset must not change it: no reset here
  always_ff @(posedge clk) begin
    if (execute) begin
      reg_error <= access_error;
    end
  end

  always_ff @(posedge clk) begin
    if (execute & ~deferred) begin
      reg_rdata <= read_value;
    end else if (coef_capture) begin
      reg_rdata <= {{20{coef_rdata[11]}}, coef_rdata};
    end else if (memory_capture) begin
      reg_rdata <= memory_value;
    end
  end

endmodule
