module request_harness (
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

  logic        pix_release_permit;
  logic        release_permit;
  logic        pix_reset_n;
  logic        pix_sync_reset_n;
  logic        fab_reset_n;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;

  // one pixel clock cycle is two steps; a fabric clock edge comes at least four steps after the
  // one before, as fab_clk runs at most at half of pix_clk's frequency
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
    if (fab_clk && !fab_clk_last) begin
      assume (fab_gap >= 3'd4);
    end
    if (steps < 4'd8) begin
      assume (!pix_rst_n && !fab_rst_n);
    end
  end

  // the self-test releases the pixel domain without the permit
`ifdef WITHOUT_PERMIT
  assign release_permit = 1'b1;
`else
  assign release_permit = pix_release_permit;
`endif

  reset_sync u_reset_sync_pix (
    .clk            (pix_clk),
    .rst_in_n       (pix_rst_n),
    .release_permit (release_permit),
    .test_mode      (1'b0),
    .rst_n          (pix_reset_n),
    .sync_rst_n     (pix_sync_reset_n)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_reset_sync_fab (
    .clk            (fab_clk),
    .rst_in_n       (fab_rst_n),
    .release_permit (1'b1),
    .test_mode      (1'b0),
    .rst_n          (fab_reset_n),
    .sync_rst_n     ()
  );

  register_bridge u_register_bridge (
    .fab_clk            (fab_clk),
    .fab_rst_n          (fab_reset_n),
    .pix_rst_in_n       (pix_rst_n),
    .test_mode          (1'b0),
    .pix_release_permit (pix_release_permit),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (3'd0),
    .ahb_hprot          (4'd0),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (),
    .ahb_hrdata         (),
    .ahb_hresp          (),
    .pix_clk            (pix_clk),
    .pix_rst_n          (pix_reset_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_done           (reg_done),
    .reg_error          (reg_error),
    .reg_rdata          (reg_rdata)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The bridge may raise a request up to two fab_clk edges after pix_rst_n falls, before it sees
  // the reset. No request may reach the pixel side from the fall until pix_rst_n has been high for
  // four fab_clk edges, by which time the bridge has dropped every such request.
  logic       fab_edge;
  logic [2:0] edges_high;
  logic       barred;

  assign fab_edge = fab_clk && !fab_clk_last;

  always_ff @(posedge global_clock) begin
    if (!pix_rst_n) begin
      edges_high <= 3'd0;
      barred <= 1'b1;
    end else begin
      if (fab_edge && edges_high != 3'd7) begin
        edges_high <= edges_high + 3'd1;
      end
      if (edges_high >= 3'd4) begin
        barred <= 1'b0;
      end
    end
  end

  always_comb begin
    if (steps == 4'd15) begin
      assert (!(barred && reg_req));
    end
  end

  // reachability: a request executed after a pixel reset pulse shorter than a fab_clk cycle
  logic [2:0] pulse_steps;
  logic       short_pulse;
  logic       executed_after;

  always_ff @(posedge global_clock) begin
    if (!pix_rst_n) begin
      if (pulse_steps != 3'd7) begin
        pulse_steps <= pulse_steps + 3'd1;
      end
    end else begin
      pulse_steps <= 3'd0;
    end
    if (steps != 4'd15) begin
      short_pulse <= 1'b0;
      executed_after <= 1'b0;
    end else begin
      if (!pix_rst_n && pulse_steps < 3'd3) begin
        short_pulse <= 1'b1;
      end
      if (short_pulse && pix_rst_n && reg_req) begin
        executed_after <= 1'b1;
      end
    end
  end

  always_comb begin
    cover (executed_after);
  end

endmodule
