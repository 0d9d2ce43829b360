module fusion_engine #(
  parameter int LANES = 4
) (
  input  logic                pix_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                pix_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic                a_vsync,
  input  logic                a_hsync,
  input  logic                a_de,
  input  logic [16*LANES-1:0] a_data,
  input  logic                b_vsync,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                b_hsync,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                b_de,
  input  logic [16*LANES-1:0] b_data,

  output logic                out_vsync,
  output logic                out_hsync,
  output logic                out_de,
  output logic [36*LANES-1:0] out_data,

  input  logic                fab_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                fab_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                ahb_hsel,
  input  logic [15:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [2:0]          ahb_hburst,
  input  logic [3:0]          ahb_hprot,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hresp,

  input  logic                test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]         scan_out
);

  localparam int WIDTH = 16 * LANES;

  // resets
  logic                pix_reset_n;
  logic                pix_release_permit;
  logic                pix_sync_reset_n;
  logic                fab_reset_n;

  // register access
  logic                reg_req;
  logic                reg_write;
  logic [15:0]         reg_addr;
  logic [31:0]         reg_wdata;
  logic                reg_done;
  logic                reg_error;
  logic [31:0]         reg_rdata;

  // configuration
  logic [11:0]         a_height;
  logic [9:0]          b_width;
  logic [11:0]         b_height;
  logic [16:0]         step_x;
  logic [16:0]         step_y;
  logic [15:0]         offset_x;
  logic [15:0]         offset_y;

  // coefficients
  logic                coef_write;
  logic                coef_read;
  logic                coef_bank;
  logic [6:0]          coef_index;
  logic [11:0]         coef_wdata;
  logic [11:0]         coef_rdata;
  logic [4:0]          row_phase;
  logic [47:0]         row_coefficients;
  logic [5*LANES-1:0]  lane_phase;
  logic [48*LANES-1:0] lane_coefficients;

  // frames and histograms
  logic                frame_begin;
  logic                frame_end;
  logic                window_miss;
  logic [LANES-1:0]    loop_empty;
  logic                frame_count;
  logic                frame_class_zero;
  logic                build_start;
  logic                build_clear;
  logic                build_busy;
  logic [15*18-1:0]    floors;
  logic                build_read;
  logic [8:0]          build_read_addr;
  logic [LANES*32-1:0] build_read_data;
  logic                build_clear_write;
  logic [8:0]          build_clear_addr;
  logic                build_table_write;
  logic [7:0]          build_table_addr;
  logic [15:0]         build_table_data;
  logic [LANES-1:0]    mem_read;
  logic [LANES-1:0]    mem_write;
  logic                mem_table;
  logic [8:0]          mem_addr;
  logic [31:0]         mem_wdata;
  logic [LANES*32-1:0] mem_rdata;

  // pixel path
  logic                hsync;
  logic                line_start;
  logic                row_de;
  logic [WIDTH-1:0]    row_data;
  logic                row_odd;
  logic                a_frame_start;
  logic [1:0]          a_frame_id;
  logic                b_word_valid;
  logic [WIDTH-1:0]    b_word;
  logic                b_frame_start;
  logic [1:0]          b_frame_id;
  logic                period_vsync;
  logic                slot;
  logic [9:0]          slot_length;
  logic                slot_first;
  logic                slot_last;
  logic                slot_odd;
  logic [1:0]          slot_frame_id;
  logic                row_setup;
  logic                tap_valid;
  logic                tap_replicate;
  logic [2:0]          tap_index;
  logic [4*WIDTH-1:0]  tap_samples;
  logic                v_valid;
  logic [2:0]          v_index;
  logic [WIDTH-1:0]    v_word;
  logic                lane_valid;
  logic [WIDTH-1:0]    lane_a;
  logic [WIDTH-1:0]    lane_b;
  logic [4*LANES-1:0]  lane_class;

  assign scan_out = 16'd0;

  reset_sync u_reset_sync_pix (
    .clk            (pix_clk),
    .rst_in_n       (pix_rst_n),
    .release_permit (pix_release_permit),
    .test_mode      (test_mode),
    .rst_n          (pix_reset_n),
    .sync_rst_n     (pix_sync_reset_n)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_reset_sync_fab (
    .clk            (fab_clk),
    .rst_in_n       (fab_rst_n),
    .release_permit (1'b1),
    .test_mode      (test_mode),
    .rst_n          (fab_reset_n),
    .sync_rst_n     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  register_bridge u_register_bridge (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_reset_n),
    .pix_rst_in_n  (pix_rst_n),
    .test_mode     (test_mode),
    .pix_release_permit (pix_release_permit),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_reset_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_error     (reg_error),
    .reg_rdata     (reg_rdata)
  );

  // A_WIDTH is kept for software, the pixel path replays each row's measured length
  /* verilator lint_off PINCONNECTEMPTY */
  control_registers #(
    .LANES (LANES)
  ) u_control_registers (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .sync_rst_n       (pix_sync_reset_n),
    .test_mode        (test_mode),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_done         (reg_done),
    .reg_error        (reg_error),
    .reg_rdata        (reg_rdata),
    .a_width          (),
    .a_height         (a_height),
    .b_width          (b_width),
    .b_height         (b_height),
    .step_x           (step_x),
    .step_y           (step_y),
    .offset_x         (offset_x),
    .offset_y         (offset_y),
    .coef_write       (coef_write),
    .coef_read        (coef_read),
    .coef_bank        (coef_bank),
    .coef_index       (coef_index),
    .coef_wdata       (coef_wdata),
    .coef_rdata       (coef_rdata),
    .frame_begin      (frame_begin),
    .frame_end        (frame_end),
    .window_miss      (window_miss),
    .loops_empty      (&loop_empty),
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

  coefficient_bank #(
    .LANES (LANES)
  ) u_coefficient_bank (
    .clk               (pix_clk),
    .rst_n             (pix_reset_n),
    .test_mode         (test_mode),
    .coef_write        (coef_write),
    .coef_read         (coef_read),
    .coef_bank         (coef_bank),
    .coef_index        (coef_index),
    .coef_wdata        (coef_wdata),
    .coef_rdata        (coef_rdata),
    .row_phase         (row_phase),
    .row_coefficients  (row_coefficients),
    .lane_phase        (lane_phase),
    .lane_coefficients (lane_coefficients)
  );

  input_stage #(
    .LANES (LANES)
  ) u_input_stage (
    .clk           (pix_clk),
    .rst_n         (pix_reset_n),
    .a_vsync       (a_vsync),
    .a_hsync       (a_hsync),
    .a_de          (a_de),
    .a_data        (a_data),
    .b_vsync       (b_vsync),
    .b_de          (b_de),
    .b_data        (b_data),
    .a_height      (a_height),
    .hsync         (hsync),
    .line_start    (line_start),
    .row_de        (row_de),
    .row_data      (row_data),
    .row_odd       (row_odd),
    .frame_begin   (frame_begin),
    .a_frame_start (a_frame_start),
    .a_frame_id    (a_frame_id),
    .b_word_valid  (b_word_valid),
    .b_word        (b_word),
    .b_frame_start (b_frame_start),
    .b_frame_id    (b_frame_id),
    .period_vsync  (period_vsync),
    .slot          (slot),
    .slot_length   (slot_length),
    .slot_first    (slot_first),
    .slot_last     (slot_last),
    .slot_odd      (slot_odd),
    .slot_frame_id (slot_frame_id)
  );

  a_line_delay #(
    .LANES (LANES)
  ) u_a_line_delay (
    .clk           (pix_clk),
    .rst_n         (pix_reset_n),
    .sync_rst_n    (pix_sync_reset_n),
    .test_mode     (test_mode),
    .row_de        (row_de),
    .row_data      (row_data),
    .row_odd       (row_odd),
    .slot          (slot),
    .slot_length   (slot_length),
    .slot_odd      (slot_odd),
    .delayed_valid (lane_valid),
    .delayed_a     (lane_a)
  );

  b_line_store #(
    .LANES (LANES)
  ) u_b_line_store (
    .clk           (pix_clk),
    .rst_n         (pix_reset_n),
    .sync_rst_n    (pix_sync_reset_n),
    .test_mode     (test_mode),
    .line_start    (line_start),
    .b_word_valid  (b_word_valid),
    .b_word        (b_word),
    .b_frame_start (b_frame_start),
    .b_frame_id    (b_frame_id),
    .a_frame_start (a_frame_start),
    .a_frame_id    (a_frame_id),
    .slot          (slot),
    .slot_first    (slot_first),
    .slot_frame_id (slot_frame_id),
    .slot_length   (slot_length),
    .b_width       (b_width),
    .b_height      (b_height),
    .step_x        (step_x),
    .step_y        (step_y),
    .offset_y      (offset_y),
    .row_phase     (row_phase),
    .row_setup     (row_setup),
    .tap_valid     (tap_valid),
    .tap_replicate (tap_replicate),
    .tap_index     (tap_index),
    .tap_samples   (tap_samples),
    .window_miss   (window_miss)
  );

  vertical_filter #(
    .LANES (LANES)
  ) u_vertical_filter (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .test_mode        (test_mode),
    .row_setup        (row_setup),
    .row_coefficients (row_coefficients),
    .tap_valid        (tap_valid),
    .tap_replicate    (tap_replicate),
    .tap_index        (tap_index),
    .tap_samples      (tap_samples),
    .v_valid          (v_valid),
    .v_index          (v_index),
    .v_word           (v_word)
  );

  horizontal_resampler #(
    .LANES (LANES)
  ) u_horizontal_resampler (
    .clk               (pix_clk),
    .rst_n             (pix_reset_n),
    .test_mode         (test_mode),
    .slot              (slot),
    .slot_length       (slot_length),
    .step_x            (step_x),
    .offset_x          (offset_x),
    .v_valid           (v_valid),
    .v_index           (v_index),
    .v_word            (v_word),
    .lane_phase        (lane_phase),
    .lane_coefficients (lane_coefficients),
    .lane_b            (lane_b)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lane #(
      .LANE (i)
    ) u_lane (
      .clk               (pix_clk),
      .rst_n             (pix_reset_n),
      .sync_rst_n        (pix_sync_reset_n),
      .test_mode         (test_mode),
      .pix_valid         (lane_valid),
      .pix_a             (lane_a[16*i +: 16]),
      .pix_b             (lane_b[16*i +: 16]),
      .count_enable      (frame_count),
      .class_zero        (frame_class_zero),
      .pix_class         (lane_class[4*i +: 4]),
      .loop_empty        (loop_empty[i]),
      .build_read        (build_read),
      .build_read_addr   (build_read_addr),
      .build_read_data   (build_read_data[32*i +: 32]),
      .build_clear_write (build_clear_write),
      .build_clear_addr  (build_clear_addr),
      .build_table_write (build_table_write),
      .build_table_addr  (build_table_addr),
      .build_table_data  (build_table_data),
      .mem_read          (mem_read[i]),
      .mem_write         (mem_write[i]),
      .mem_table         (mem_table),
      .mem_addr          (mem_addr),
      .mem_wdata         (mem_wdata),
      .mem_rdata         (mem_rdata[32*i +: 32])
    );
  end

  table_builder #(
    .LANES (LANES)
  ) u_table_builder (
    .clk               (pix_clk),
    .rst_n             (pix_reset_n),
    .sync_rst_n        (pix_sync_reset_n),
    .test_mode         (test_mode),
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

  output_stage #(
    .LANES (LANES)
  ) u_output_stage (
    .clk          (pix_clk),
    .rst_n        (pix_reset_n),
    .test_mode    (test_mode),
    .hsync        (hsync),
    .period_vsync (period_vsync),
    .slot         (slot),
    .slot_last    (slot_last),
    .lane_valid   (lane_valid),
    .lane_a       (lane_a),
    .lane_b       (lane_b),
    .lane_class   (lane_class),
    .out_vsync    (out_vsync),
    .out_hsync    (out_hsync),
    .out_de       (out_de),
    .out_data     (out_data),
    .frame_end    (frame_end)
  );

endmodule
