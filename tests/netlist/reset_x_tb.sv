`timescale 1ns / 1ps

module reset_x_tb;

  localparam real PIX_PERIOD = 7.8125;
  localparam real FAB_PERIOD = 20.0;
  localparam int RESET_FAB_CYCLES = 8;
  localparam int RUN_FAB_CYCLES = 24;

  logic pix_clk;
  logic fab_clk;
  logic pix_rst_n;
  logic fab_rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic a_vsync;
  logic a_hsync;
  logic a_de;
  logic [63:0] a_data;
  logic b_vsync;
  logic b_hsync;
  logic b_de;
  logic [63:0] b_data;
  logic out_vsync;
  logic out_hsync;
  logic out_de;
  logic [143:0] out_data;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  fusion_engine dut (
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .a_vsync       (a_vsync),
    .a_hsync       (a_hsync),
    .a_de          (a_de),
    .a_data        (a_data),
    .b_vsync       (b_vsync),
    .b_hsync       (b_hsync),
    .b_de          (b_de),
    .b_data        (b_data),
    .out_vsync     (out_vsync),
    .out_hsync     (out_hsync),
    .out_de        (out_de),
    .out_data      (out_data),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both resets are low from time 0 and the clocks start only after the first check, so the outputs
  // must be known from the asynchronous assertion alone.
  initial begin
    pix_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    {a_vsync, a_hsync, a_de, a_data} = '0;
    {b_vsync, b_hsync, b_de, b_data} = '0;
    {ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hburst, ahb_hprot, ahb_hwdata} = '0;
    ahb_hsize = 3'd2;
    ahb_hready = 1'b1;
  end

  initial begin
    pix_clk = 0;
    #5.0;
    forever
      #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    fab_clk = 0;
    #6.3;
    forever
      #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  int failures;
  string phase;

  task automatic check(string name, logic [143:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20)
        $display("%t FAIL %s has unknown bits %s", $realtime, name, phase);
    end
  endtask

  // scan_out is gated by scan_en, so it must be 0 rather than merely known
  task automatic check_scan_out();
    if (scan_out !== 16'h0) begin
      failures++;
      if (failures <= 20)
        $display("%t FAIL scan_out is %b with scan_en 0 %s", $realtime, scan_out, phase);
    end
  endtask

  task automatic check_fabric();
    check("ahb_hreadyout", ahb_hreadyout);
    check("ahb_hresp", ahb_hresp);
    check_scan_out();
  endtask

  task automatic check_pixel();
    check("out_vsync", out_vsync);
    check("out_hsync", out_hsync);
    check("out_de", out_de);
    check("out_data", out_data);
    check_scan_out();
  endtask

  // every cycle, at the falling edge of the output's own clock
  bit running;

  always @(negedge fab_clk)
    if (running)
      check_fabric();

  always @(negedge pix_clk)
    if (running)
      check_pixel();

  initial begin
    $timeformat(-9, 3, " ns", 12);
    phase = "at the reset assertion";
    #2.0;
    check_fabric();
    check_pixel();

    phase = "in reset";
    running = 1;
    #(RESET_FAB_CYCLES * FAB_PERIOD + 1.3);
    pix_rst_n = 1'b1;
    phase = "after the pixel reset";
    #(FAB_PERIOD + 2.9);
    fab_rst_n = 1'b1;
    phase = "after both resets";
    #(RUN_FAB_CYCLES * FAB_PERIOD);

    if (failures == 0) begin
      $display("RESET X PASS: control outputs known from the assertion through %0d fab_clk cycles after release",
               RUN_FAB_CYCLES);
    end else begin
      $display("RESET X FAIL: %0d failed samples of control outputs", failures);
      $error("control outputs failed");
    end
    $finish;
  end

endmodule
