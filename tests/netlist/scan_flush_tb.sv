`timescale 1ns / 1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  localparam int PATTERN_BITS = 1024;
  localparam real SHIFT_PERIOD = 40.0;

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

  // shift clocks, out of phase with each other
  initial begin
    pix_clk = 0;
    #5.0;
    forever
      #(SHIFT_PERIOD / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    fab_clk = 0;
    #17.0;
    forever
      #(SHIFT_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // functional inputs held still
  initial begin
    {a_vsync, a_hsync, a_de, a_data} = '0;
    {b_vsync, b_hsync, b_de, b_data} = '0;
    {ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hburst, ahb_hprot, ahb_hwdata} = '0;
    ahb_hsize = 3'd2;
    ahb_hready = 1'b1;
  end

  // a different pseudo-random sequence for every chain
  bit pattern [CHAINS][PATTERN_BITS];

  initial begin
    int unsigned state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_F491 + 32'h9E37_79B9 * unsigned'(chain + 1);
      for (int i = 0; i < PATTERN_BITS; i++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][i] = state[7];
      end
    end
  end

  bit started;
  bit chain_done [CHAINS];
  int chain_errors [CHAINS];

  // Each chain shifts on its own clock. At the falling edge after rising edge n, scan_out holds the bit that
  // entered at rising edge n - length + 1, so the bit driven for edge k is compared length cycles later.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clk = CHAIN_ON_FAB_CLK[chain] ? fab_clk : pix_clk;

    initial begin
      int length;
      int first_error;
      int delay;
      logic seen [];
      length = CHAIN_LENGTH[chain];
      seen = new[length + PATTERN_BITS];
      first_error = -1;
      scan_in[chain] = 1'b0;
      wait (started);
      @(negedge shift_clk);
      for (int n = 0; n < length + PATTERN_BITS; n++) begin
        seen[n] = scan_out[chain];
        if (n >= length && seen[n] !== pattern[chain][n - length]) begin
          chain_errors[chain]++;
          if (first_error < 0)
            first_error = n - length;
        end
        scan_in[chain] = (n < PATTERN_BITS) ? pattern[chain][n] : 1'b0;
        @(negedge shift_clk);
      end
      if (chain_errors[chain] == 0) begin
        $display("%t chain %0d on %s: %0d bits back after %0d cycles", $realtime, chain,
                 CHAIN_ON_FAB_CLK[chain] ? "fab_clk" : "pix_clk", PATTERN_BITS, length);
      end else begin
        // the shortest delay that would have returned the pattern, for the report
        delay = -1;
        for (int d = 1; d < length + PATTERN_BITS / 2 && delay < 0; d++) begin
          delay = d;
          for (int n = d; n < length + PATTERN_BITS && n - d < PATTERN_BITS; n++)
            if (seen[n] !== pattern[chain][n - d]) begin
              delay = -1;
              break;
            end
        end
        $display("%t FAIL chain %0d on %s: %0d of %0d bits differ, the first at bit %0d; length %0d, pattern %s",
                 $realtime, chain, CHAIN_ON_FAB_CLK[chain] ? "fab_clk" : "pix_clk", chain_errors[chain],
                 PATTERN_BITS, first_error, length,
                 (delay < 0) ? "not seen at any delay" : $sformatf("seen after %0d cycles", delay));
      end
      chain_done[chain] = 1;
    end
  end

  initial begin
    int failed;
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    if (PATTERN_BITS <= longest)
      $fatal(1, "pattern of %0d bits is not longer than chain of %0d flops", PATTERN_BITS, longest);

    $timeformat(-9, 3, " ns", 12);

    // resets pulsed once, then released for the whole shift
    test_mode = 1'b1;
    scan_en = 1'b1;
    pix_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(4 * SHIFT_PERIOD);
    pix_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #(2 * SHIFT_PERIOD);
    started = 1;

    for (int chain = 0; chain < CHAINS; chain++)
      wait (chain_done[chain]);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_errors[chain] != 0)
        failed++;
    if (failed == 0) begin
      $display("SCAN FLUSH PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan flush failed");
    end
    $finish;
  end

  initial begin
    #(1.0e3 * SHIFT_PERIOD * 4);
    $display("SCAN FLUSH FAIL: time-out");
    $error("time-out");
    $finish;
  end

endmodule
