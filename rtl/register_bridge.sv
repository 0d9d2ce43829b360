module register_bridge (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        pix_rst_in_n,
  input  logic        test_mode,
  output logic        pix_release_permit,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    REQUEST,
    ERROR_FIRST,
    ERROR_LAST
  } bridge_state_t;

  bridge_state_t state;

  logic        transfer;
  logic        ready_state;
  logic        size_error;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        request_seen;
  logic        request_previous;
  logic        pixel_released;
  logic        pixel_released_delay;
  logic        pixel_running;
  logic        unused_inputs;

  // request held for the pixel side, no reset so that a fabric reset cannot change it
  logic [15:2] address_hold;
  logic        write_hold;
  logic [31:0] wdata_hold;

  // bursts and protection are not decoded
  assign unused_inputs = ^{ahb_htrans[0], ahb_hburst, ahb_hprot, test_mode};

  // pixel reset status: set asynchronously, then two more stages that the pixel reset does not touch.
  // The status is also the pixel domain's release permit. The bridge may raise a request for up to
  // two fab_clk edges after pix_rst_n falls, before pixel_running shows the reset, and drops it at the
  // third. pixel_released is cleared at the fall and is high again two fab_clk edges after the rise at
  // the earliest, so the pixel domain leaves reset only after the last such request has risen: its
  // request synchronizer then reads the line high from the start and takes no edge from it.
  assign pix_release_permit = pixel_released;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_sync_pix_reset (
    .clk   (fab_clk),
    .rst_n (pix_rst_in_n),
    .d     (1'b1),
    .q     (pixel_released)
  );

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      pixel_released_delay <= 1'b1;
      pixel_running <= 1'b1;
    end else begin
      pixel_released_delay <= pixel_released;
      pixel_running <= pixel_released_delay;
    end
  end

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_sync_acknowledge (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // slave responses
  assign ready_state = (state == IDLE) | (state == ERROR_LAST);
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1] & ready_state;
  assign size_error = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);

  // the fabric reset itself holds the response at ERROR, and the reset state gives the closing cycle
  assign ahb_hreadyout = fab_rst_n & ready_state;
  assign ahb_hresp = ~fab_rst_n | (state == ERROR_FIRST) | (state == ERROR_LAST);

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      state <= ERROR_LAST;
      request <= 1'b0;
      ahb_hrdata <= 32'd0;
    end else begin
      case (state)
        CAPTURE: begin
          state <= pixel_running ? REQUEST : ERROR_FIRST;
        end
        REQUEST: begin
          if (!pixel_running) begin
            request <= 1'b0;
            state <= ERROR_FIRST;
          end else if (request && acknowledge_seen) begin
            request <= 1'b0;
            ahb_hrdata <= reg_rdata;
            state <= reg_error ? ERROR_FIRST : IDLE;
          end else if (!request && !acknowledge_seen) begin
            request <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        default: begin
          if (transfer) begin
            state <= (size_error | ~pixel_running) ? ERROR_FIRST : CAPTURE;
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge fab_clk) begin
    if (transfer) begin
      address_hold <= ahb_haddr[15:2];
      write_hold <= ahb_hwrite;
    end
  end

  always_ff @(posedge fab_clk) begin
    if ((state == CAPTURE) && write_hold) begin
      wdata_hold <= ahb_hwdata;
    end
  end

  assign reg_addr = {address_hold, 2'b00};
  assign reg_write = write_hold;
  assign reg_wdata = wdata_hold;

  // pixel side: a request is taken on a rising edge of the synchronized line, and the
  // synchronizer resets high so that a line still high after a pixel reset is not taken
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_sync_request (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      request_previous <= 1'b1;
      reg_req <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_previous <= request_seen;
      reg_req <= request_seen & ~request_previous;
      acknowledge <= request_seen & (acknowledge | reg_done);
    end
  end

endmodule
