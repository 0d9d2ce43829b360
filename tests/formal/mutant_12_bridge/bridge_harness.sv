module bridge_harness (
  input  logic        global_clock,
  input  logic        fab_clk,
  input  logic        pix_rst_n,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  logic        pix_clk = 1'b0;
  logic        fab_clk_last = 1'b0;
  logic [2:0]  fab_gap = 3'd7;
  logic [3:0]  steps = 4'd0;

  logic        pix_reset_n;
  logic        pix_sync_reset_n;
  logic        fab_reset_n;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;

  // one pixel clock cycle is two steps; a fabric clock edge comes at least four steps after the
  // one before, as 20 ns always hold two rising edges of a 7.8125 ns clock
  always_ff @(posedge global_clock) begin
    pix_clk <= ~pix_clk;
    fab_clk_last <= fab_clk;
    if (fab_clk && !fab_clk_last) begin
      fab_gap <= 3'd1;
    end else if (fab_gap != 3'd7) begin
      fab_gap <= fab_gap + 3'd1;
    end
    if (steps != 4'd15) begin
      steps <= steps + 4'd1;
    end
  end

  always_comb begin
`ifndef FAST_FABRIC
    if (fab_clk && !fab_clk_last) begin
      assume (fab_gap >= 3'd4);
    end
`endif
    if (steps < 4'd8) begin
      assume (!pix_rst_n && !fab_rst_n);
    end
  end

  logic        pix_release_permit;

  reset_sync u_reset_sync_pix (
    .clk        (pix_clk),
    .rst_in_n   (pix_rst_n),
    .release_permit (pix_release_permit),
    .test_mode  (1'b0),
    .rst_n      (pix_reset_n),
    .sync_rst_n (pix_sync_reset_n)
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
  /* verilator lint_on PINCONNECTEMPTY */

  // pixel cycles since the last request, or since a pixel reset
  logic [2:0] since_request;

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      since_request <= 3'd7;
    end else if (reg_req) begin
      since_request <= 3'd1;
    end else if (since_request != 3'd7) begin
      since_request <= since_request + 3'd1;
    end
  end

  // a request at least seven pixel cycles after the one before, by which time the control
  // registers have answered every request
  always_comb begin
    if (steps == 4'd15) begin
      assert (!reg_req || since_request == 3'd7);
    end
  end

  // reachability: two requests without a pixel reset between them
  logic [1:0] requests;

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      requests <= 2'd0;
    end else if (reg_req && requests != 2'd3) begin
      requests <= requests + 2'd1;
    end
  end

  always_comb begin
    cover (requests == 2'd2);
  end

endmodule
